#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from break_link import chain_order, si_connection


# Two flops of one chain trade places: each takes the other's scan input, and the flops after them take their
# scan inputs from each other's source. Length and inverters stay the same, so the shift alone passes.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--second", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = chain_order(args.chains, args.chain)
    if not 0 <= args.first < args.second - 1 or args.second + 1 >= len(flops):
        sys.exit(f"swap_flops: chain {args.chain} has {len(flops)} flops, positions {args.first} and {args.second} "
                 "must be apart and before its last flop")
    pairs = [(args.first, args.second), (args.first + 1, args.second + 1)]
    if any("/" in flops[position] for pair in pairs for position in pair):
        sys.exit("swap_flops: the flops lie inside a partition")
    with open(args.netlist) as handle:
        text = handle.read()

    edits = []
    for one, other in pairs:
        one_match = si_connection(text, flops[one])
        other_match = si_connection(text, flops[other])
        edits.append((one_match.start(2), one_match.end(2), other_match.group(2)))
        edits.append((other_match.start(2), other_match.end(2), one_match.group(2)))
    for start, end, source in sorted(edits, reverse=True):
        text = text[:start] + source + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"swap_flops: {flops[args.first]} and {flops[args.second]} traded places in chain {args.chain}")


if __name__ == "__main__":
    main()
