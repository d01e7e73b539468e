import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    moment = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%dT%H:%M:%SZ")


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="hand-off folder of the level")
    parser.add_argument("--layout", required=True, help="layout folder of the level")
    parser.add_argument("--runs", default="floorplan pdn scan_swap place cts route finish",
                        help="layout stages whose logs are listed")
    parser.add_argument("files", nargs="+", help="delivered files, inside the hand-off folder")
    arguments = parser.parse_args()
    folder = Path(arguments.dir)
    layout = Path(arguments.layout)

    missing = [name for name in arguments.files if not (folder / name).is_file()]
    if missing:
        sys.exit(f"manifest {arguments.level}: missing {' '.join(missing)}")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    lines = [f"level {arguments.level}",
             f"commit {commit}" + (f", with local changes to {' '.join(changed)}" if changed else ""),
             f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ')}"]

    # the runs behind the views: each stage's log, its date and the program line it opens with
    logs = [layout / f"{stage}.log" for stage in arguments.runs.split()]
    logs += sorted(folder.glob("views_*.log"))
    absent = [str(log) for log in logs if not log.is_file()]
    if absent:
        sys.exit(f"manifest {arguments.level}: no log {' '.join(absent)}")
    for log in logs:
        with open(log, errors="replace") as channel:
            first = channel.readline().strip()
        lines.append(f"run {log} {stamp(log)} {first}")

    # mode, corner and constraints of each timing view
    for name in arguments.files:
        if not name.endswith(".lib"):
            continue
        stem = name.removeprefix(f"{arguments.level}_").removesuffix(".lib")
        mode, corner = stem.split("_") if "_" in stem else ("func", stem)
        constraints = folder / ("views.sdc" if mode == "func" else f"views_{mode}.sdc")
        log = folder / f"views_{stem}.log"
        for needed in (constraints, log):
            if not needed.is_file():
                sys.exit(f"manifest {arguments.level}: no {needed} for {name}")
        lines.append(f"view {name} mode {mode} corner {KIT_CORNERS[corner]} constraints {constraints.name} "
                     f"sha256 {sha256(constraints)}")

    # Each stage lists the sums of its inputs. An input outside build/ that has changed since means that
    # the views come from other scripts or constraints than the commit above holds.
    stale = set()
    for sums in sorted(list(layout.glob("*.sums")) + list(folder.glob("*.sums"))):
        for entry in open(sums):
            digest, name = entry.split(maxsplit=1)
            path = Path(name.strip())
            if path.parts[0] != "build" and (not path.is_file() or md5(path) != digest):
                stale.add(str(path))
    if stale:
        lines.append(f"inputs changed since the layout: {' '.join(sorted(stale))}")
    else:
        lines.append("inputs of every stage equal to the commit's")

    lines.append("")
    for name in arguments.files:
        lines.append(f"{sha256(folder / name)}  {name}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest {arguments.level}: {len(arguments.files)} files, commit {commit[:7]}"
          + (f", {len(stale)} inputs changed since the layout" if stale else ""))


main()
