"""Lists the arcs of two timing views of one level that differ by more than a threshold, at the first entry of
each table (no slew, the constraints' 5 fF load at outputs), as the model check reads them: for each arc kind the
largest move and the pins that moved. A view that cannot be read fails."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import model_check  # noqa: E402


def arcs(path, load):
    unread = []
    if not Path(path).is_file():
        sys.exit(f"view_diff: no view {path}")
    pins = model_check.read_liberty(path, unread)
    if unread or not pins:
        sys.exit(f"view_diff: {path} not read: {'; '.join(unread[:5]) or 'no pins'}")
    return model_check.model_arcs(pins, load)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold", type=float, default=5.0, help="ps")
    parser.add_argument("--load", type=float, default=5.0, help="fF at outputs")
    args = parser.parse_args()
    old, new = arcs(args.old, args.load), arcs(args.new, args.load)
    only = sorted(set(old) ^ set(new))
    for key in only:
        print(f"only in {'the old' if key in old else 'the new'} view: {key[0]} {key[1]} {key[2]}")
    moved = {}
    for key in sorted(set(old) & set(new)):
        change = new[key][0] - old[key][0]
        kind = key[1]
        moved.setdefault(kind, []).append((change, key[0], key[2]))
    for kind, rows in sorted(moved.items()):
        rows.sort()
        over = [row for row in rows if abs(row[0]) > args.threshold]
        low, high = rows[0], rows[-1]
        print(f"{kind}: {len(rows)} arcs, {len(over)} moved by more than {args.threshold:g} ps, "
              f"from {low[0]:+.1f} ps ({low[1]} {low[2]}) to {high[0]:+.1f} ps ({high[1]} {high[2]})")
        groups = {}
        for change, pin, edge in over:
            group = pin.split("[")[0]
            entry = groups.setdefault(group, [0, change, change])
            entry[0] += 1
            entry[1] = min(entry[1], change)
            entry[2] = max(entry[2], change)
        for group, (count, least, most) in sorted(groups.items()):
            print(f"  {group}: {count} arcs, {least:+.1f} to {most:+.1f} ps")
    if only:
        sys.exit(1)


main()
