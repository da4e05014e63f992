#!/usr/bin/env python3
"""Write a copy of the age matrix with one order bit inverted for every reader, its own hold included."""

import argparse
import pathlib
import sys


def replace_once(old, new, text, what):
    if text.count(old) != 1:
        sys.exit(f"rank_trial: {what} not found once in the age matrix source")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--bit", type=int, required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    flip = f"(pair_index(i, j) == {args.bit})"
    text = replace_once("              order[pair_index(i, j)] <= 1'b1;\n          end\n",
                        "              order[pair_index(i, j)] <= 1'b1;\n"
                        f"            else\n              order[pair_index(i, j)] <= order[pair_index(i, j)] ^ {flip};\n"
                        "          end\n",
                        text, "the hold of the order register")
    text = replace_once("assign age[i*LANES+j] = order[pair_index(i, j)];",
                        f"assign age[i*LANES+j] = order[pair_index(i, j)] ^ {flip};",
                        text, "the upper age assignment")
    text = replace_once("assign age[i*LANES+j] = ~order[pair_index(j, i)];",
                        f"assign age[i*LANES+j] = ~(order[pair_index(j, i)] ^ {flip.replace('i, j', 'j, i')});",
                        text, "the lower age assignment")
    pathlib.Path(args.target).write_text(text)


if __name__ == "__main__":
    main()
