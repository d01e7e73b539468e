#!/usr/bin/env python3
"""Make the ECO's copy of the design: the frozen RTL, testbench and design descriptions under a build folder,
with the ECO's patches applied and the descriptions pointed at the copy.

usage: eco_copy.py OUT [PATCH ...]    (for example build/eco/src, or build/r15/src r15/rtl.patch r15/tb.patch)

OUT/rtl, OUT/tb       the frozen sources with eco/rtl.patch and eco/tb.patch applied (patch -p1), then each
                      PATCH in turn
OUT/design.json       the top's description, OUT/designs/ipp_port.json the partition's, with every RTL and
                      bench path under OUT and the bench runs of eco/bench.json added
"""
import json
import os
import shutil
import subprocess
import sys

PATCHES = ["eco/rtl.patch", "eco/tb.patch"]
DESCRIPTIONS = ["design.json", "designs/ipp_port.json"]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    out = sys.argv[1].rstrip("/")
    patches = PATCHES + sys.argv[2:]
    if os.path.isabs(out):
        sys.exit("eco_copy: give OUT relative to the project's root, as sign-off reads the paths from there")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for folder in ["rtl", "tb"]:
        shutil.copytree(folder, os.path.join(out, folder))
    for patch in patches:
        if not os.path.exists(patch):
            sys.exit(f"eco_copy: {patch} is missing")
        with open(patch) as stream:
            subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s", "-d", out], stdin=stream, check=True)
    leftovers = [name for folder in ["rtl", "tb"] for name in os.listdir(os.path.join(out, folder))
                 if name.endswith((".rej", ".orig"))]
    if leftovers:
        sys.exit(f"eco_copy: a patch did not apply cleanly: {leftovers}")

    with open("eco/bench.json") as stream:
        extra = json.load(stream)
    for name in DESCRIPTIONS:
        with open(name) as stream:
            design = json.load(stream)

        def moved(path):
            return os.path.join(out, path) if path.startswith(("rtl/", "tb/")) else path

        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
        design["bench"]["plusargs"] = design["bench"]["plusargs"] + extra["plusargs"]
        design["model"] = moved(design["model"])
        target = os.path.join(out, name)
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        with open(target, "w") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")
    print(f"eco_copy: {out} holds the frozen design with {', '.join(patches)} applied")


if __name__ == "__main__":
    main()
