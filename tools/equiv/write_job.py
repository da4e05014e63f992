#!/usr/bin/env python3
"""Lay out an equivalence job in its work folder: inputs, hints and job file."""

import argparse
import pathlib
import re
import shutil
import sys

SCAN_OUTPUTS = ("scan_out",)


def strip_scan_outputs(text):
    # Scan outputs leave the port list and become plain wires, so the chain
    # that drives them stays in the netlist but is not compared.
    header = re.search(r"module\s+fife_mf\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("write_job: no module fife_mf header in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in SCAN_OUTPUTS]
    if len(kept) != len(ports) - len(SCAN_OUTPUTS):
        sys.exit("write_job: the netlist header lacks " + " ".join(SCAN_OUTPUTS))
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in SCAN_OUTPUTS:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + port + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit("write_job: no output declaration of " + port)
    return text


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["rtl", "netlist"],
                        help="rtl: the reference of the RTL against a netlist; "
                             "netlist: one netlist against another")
    parser.add_argument("--golden", help="golden netlist (kind netlist)")
    parser.add_argument("--netlist", required=True, help="candidate netlist")
    parser.add_argument("--stages", help="synthesis stages, the hints (kind rtl)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    candidate = pathlib.Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(strip_scan_outputs(candidate))

    if args.kind == "rtl":
        if not args.stages:
            sys.exit("write_job: kind rtl needs --stages")
        stages = inputs / "stages"
        if stages.exists():
            shutil.rmtree(stages)
        shutil.copytree(pathlib.Path(args.stages).resolve(), stages)
        # The reference itself is written into in/ by the caller.
        golden = quoted(["in/ref.v", "in/ref.v.boxes"])
        candidate_paths = quoted(["in/netlist.v", "in/ref.v.boxes"])
        coarse = "true"
        hints = quoted(["in/stages"])
    else:
        if not args.golden:
            sys.exit("write_job: kind netlist needs --golden")
        golden_text = pathlib.Path(args.golden).read_text()
        (inputs / "golden.v").write_text(strip_scan_outputs(golden_text))
        golden = quoted(["in/golden.v"])
        candidate_paths = quoted(["in/netlist.v"])
        coarse = "false"
        hints = "[]"

    job = pathlib.Path(args.template).read_text()
    fields = {
        "@GOLDEN@": golden,
        "@CANDIDATE@": candidate_paths,
        "@LIBERTY@": quoted(str(pathlib.Path(name).resolve()) for name in args.liberty),
        "@COARSE@": coarse,
        "@HINTS@": hints,
        "@BUDGET@": str(args.budget),
        "@THREADS@": str(args.threads),
    }
    for key, value in fields.items():
        job = job.replace(key, value)
    if "@" in job:
        sys.exit("write_job: a placeholder of the template was left unfilled")
    (work / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
