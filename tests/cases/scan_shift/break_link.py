#!/usr/bin/env python3
import argparse
import re
import sys


def chain_order(path, chain):
    flops = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                inside = line.startswith(f"chain {chain}:")
            elif inside:
                flops.append(line.split(None, 1)[1].strip())
    return flops


def si_connection(text, instance):
    match = re.search(r"(?<=\s)" + re.escape(instance) + r"\s*\(([^;]*?)\.SI\(([^)]*)\)", text)
    if not match:
        sys.exit(f"break_link: no SI pin of {instance} in the netlist")
    return match


# The flop at the given position takes its scan input from the one before its predecessor, so the chain
# loses one flop.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = chain_order(args.chains, args.chain)
    if not 1 <= args.position < len(flops):
        sys.exit(f"break_link: chain {args.chain} has {len(flops)} flops, no position {args.position}")
    if any("/" in flop for flop in flops[args.position - 1:args.position + 1]):
        sys.exit("break_link: the link lies inside a partition")
    with open(args.netlist) as handle:
        text = handle.read()

    source = si_connection(text, flops[args.position - 1]).group(2)
    target = si_connection(text, flops[args.position])
    text = text[:target.start(2)] + source + text[target.end(2):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break_link: SI of {flops[args.position]} moved to {source}, around {flops[args.position - 1]}")


if __name__ == "__main__":
    main()
