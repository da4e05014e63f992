#!/usr/bin/env python3
"""Write a copy of insert whose next block waits on the drain rule less some terms."""

import argparse
import pathlib
import re
import sys

TERMS = {"record": "~block_active", "walker": "walkers_idle", "backend": "backend_idle"}


def replace_once(pattern, replacement, text, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drain_trial: {what} not found in the insert source")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop", nargs="+", choices=sorted(TERMS), required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    rule = re.search(r"^\s*quiet <= (~block_active .*);\s*$", text, re.M)
    if rule is None:
        sys.exit("drain_trial: no drain rule (quiet <= ~block_active ...) in the insert source")
    terms = [term.strip() for term in rule.group(1).split("&")]
    for name in args.drop:
        if TERMS[name] not in terms:
            sys.exit(f"drain_trial: the drain rule has no term {TERMS[name]}")
        terms.remove(TERMS[name])

    # Packets keep the full rule, and only the next block's first beat reads the trial one
    text = replace_once(r"^(\s*)wire turnover_ok = quiet & ~sweeping;$",
                        r"\1reg         trial_quiet;\n\1wire turnover_ok = trial_quiet & ~sweeping;",
                        text, "the turnover condition (wire turnover_ok = quiet & ~sweeping)")
    trial = (f"  always @(posedge clk)\n"
             f"    if (rst)\n"
             f"      trial_quiet <= 1'b0;\n"
             f"    else\n"
             f"      trial_quiet <= {' & '.join(terms)};\n\n"
             f"endmodule")
    text = replace_once(r"^endmodule\s*\Z", trial + "\n", text, "the end of the module")
    pathlib.Path(args.target).write_text(text)


if __name__ == "__main__":
    main()
