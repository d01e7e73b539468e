#!/usr/bin/env python3
"""Copy of a partition's timing view for the top's tree builder: its shortest and longest clock tree paths
become the registers' mean insertion delay, plus a margin, so that the builder balances the partition's
registers, and not its latest register, against the top's."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--insertion", required=True,
                        help="file of 'corner insertion' lines from the partition's recovery stage, in ps")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--slew", type=float, default=15.0, help="pin transition at which the mean applies, ps")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="ps added to the mean, so that the builder leaves the partition early rather than late")
    args = parser.parse_args()

    insertion = None
    for line in open(args.insertion):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{args.insertion}: unparsed line {line.strip()!r}")
        if fields[0] == args.corner:
            insertion = float(fields[1])
    if insertion is None:
        sys.exit(f"{args.insertion} gives no {args.corner} insertion delay")

    text = open(args.lib).read()
    index = re.search(r"lu_table_template\(template_2\)\s*\{[^}]*index_1\(\"([^\"]+)\"\)", text)
    if not index:
        sys.exit(f"{args.lib}: no template_2 index for the clock tree paths")
    slews = [float(value) for value in index.group(1).split(",")]

    def at_slew(values):
        for low, high, low_value, high_value in zip(slews, slews[1:], values, values[1:]):
            if low <= args.slew <= high:
                return low_value + (high_value - low_value) * (args.slew - low) / (high - low)
        sys.exit(f"{args.lib}: pin transition {args.slew} ps outside the table")

    pattern = re.compile(r"(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\(\")"
                         r"([^\"]+)(\"\);\s*\}\s*cell_fall\(template_2\) \{\s*values\(\")([^\"]+)(\"\);)")
    found = 0

    def replace(match):
        nonlocal found
        found += 1
        rise = [float(value) for value in match.group(2).split(",")]
        fall = [float(value) for value in match.group(4).split(",")]
        shift = insertion + args.margin - at_slew(rise)
        return (match.group(1) + ",".join(f"{value + shift:.2f}" for value in rise) + match.group(3)
                + ",".join(f"{value + shift:.2f}" for value in fall) + match.group(5))

    text = pattern.sub(replace, text)
    if found != 2:
        sys.exit(f"{args.lib}: {found} clock tree path tables, expected the shortest and the longest")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
