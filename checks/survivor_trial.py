#!/usr/bin/env python3
"""Write a copy of the RTL with one surviving mutant or planted fault put back in."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"survivor_trial: {what} not found once")
    return text.replace(old, new)


# Head macro 1's chip enable held at 1, at the wrapper's pin
def head_ce_high(folder):
    path = folder / "fife_mf.v"
    path.write_text(replace_once(path.read_text(), "        .ce(head_ce[macro]),\n",
                                 "        .ce(head_ce[macro] | (macro == 1)),\n", "the head wrapper's ce"))


# Bit 2 of the head read's check inverted at the register's output, for every reader
def read_check_inverted(folder):
    path = folder / "insert.v"
    text = path.read_text()
    text = replace_once(text, "  reg [4:0]  read_check;\n",
                        "  reg [4:0]  read_check_stored;\n  wire [4:0] read_check = read_check_stored ^ 5'b00100;\n",
                        "the read_check register")
    text = replace_once(text, "    read_check <= hash2_check;\n", "    read_check_stored <= hash2_check;\n",
                        "the load of read_check")
    path.write_text(text)


# The low head macro's read term stuck at 1 in its chip enable
def read_low_high(folder):
    path = folder / "insert.v"
    path.write_text(replace_once(path.read_text(), "sweeping | write_low | read_low}",
                                 "sweeping | write_low | 1'b1}", "the low head chip enable"))


# Order bit 4 of the age matrix inverted, with the existing ranking trial
def order_4_inverted(folder):
    script = pathlib.Path(__file__).with_name("rank_trial.py")
    path = folder / "age_matrix.v"
    subprocess.run([sys.executable, str(script), str(path), str(path), "--bit", "4"], check=True)


# Chain banks 1 and 2 trade places behind their wrappers, so each macro holds the other's words
# and the lists stay as they were
def chain_banks_swapped(folder):
    path = folder / "fife_mf.v"
    text = path.read_text()
    start = text.find("begin : gen_chain\n")
    end = text.find("      sram_chain u_sram_chain (", start)
    if start < 0 or end < 0:
        sys.exit("survivor_trial: the chain bank loop not found")
    block = re.sub(r"\bbank\b", "logical", text[start:end])
    block = block.replace("begin : gen_chain\n",
                          "begin : gen_chain\n      localparam integer logical = (bank == 1) ? 2 : (bank == 2) ? 1 : bank;\n", 1)
    path.write_text(text[:start] + block + text[end:])


# A configuration packet starts a head sweep, which enables both head macros while the block is idle
def sweep_on_packet(folder):
    path = folder / "insert.v"
    path.write_text(replace_once(path.read_text(), "    end else if (insert_finish) begin\n",
                                 "    end else if (insert_finish | cfg_load) begin\n", "the start of the head sweep"))


# The crossbar's draining flag inverted, so that a lane still draining its walker's previous walk
# ranks as if it were not
def draining_inverted(folder):
    path = folder / "window_xbar.v"
    path.write_text(replace_once(path.read_text(), "  assign draining = head_tag ^ walk_tag;\n",
                                 "  assign draining = ~(head_tag ^ walk_tag);\n", "the draining flag"))


MUTANTS = {
    "head_ce_high": head_ce_high,
    "read_check_inverted": read_check_inverted,
    "read_low_high": read_low_high,
    "order_4_inverted": order_4_inverted,
    "chain_banks_swapped": chain_banks_swapped,
    "sweep_on_packet": sweep_on_packet,
    "draining_inverted": draining_inverted,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("sources", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    args.folder.mkdir(parents=True, exist_ok=True)
    for source in args.sources:
        shutil.copyfile(source, args.folder / source.name)
    MUTANTS[args.mutant](args.folder)


if __name__ == "__main__":
    main()
