#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_source.py : the patched copy of the design for a functional ECO
# ---------------------------------------------------------------------------
"""Copy rtl/, tb/ and design.json into a folder of the build and apply an
ECO's patches to the copy, in the order of their names.

A patch may change the copy's design.json (its bench cases, say). The
copy's design.json then names the copied sources, so that synthesis and the
sign-off command read the patched files; the block's own files are never
changed. A patch that does not apply exactly (no fuzz, no offset beyond the
patch's own lines) stops the copy.

    eco_source.py eco/eco1 build/tgen_eco1/src

With --leave-out NAME the copy is made without that patch of the folder,
for example to run a bench case on the RTL before the mend it covers.

    eco_source.py --leave-out rtl_active.patch eco/eco1 build/eco_active/without
"""
import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(prog="eco_source.py")
    parser.add_argument("--leave-out", action="append", default=[], metavar="NAME",
                        help="a patch of the folder not to apply, by file name")
    parser.add_argument("eco", metavar="ECO_FOLDER")
    parser.add_argument("out", metavar="OUTPUT_FOLDER")
    arguments = parser.parse_args()
    eco, out = arguments.eco, arguments.out
    patches = sorted(f for f in os.listdir(eco) if f.endswith(".patch"))
    if not patches:
        sys.exit(f"eco_source: no patch in {eco}")
    for name in arguments.leave_out:
        if name not in patches:
            sys.exit(f"eco_source: no patch {name} in {eco} to leave out")
        patches.remove(name)
        print(f"eco_source: left out {os.path.join(eco, name)}")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(out, folder))
    shutil.copy("design.json", os.path.join(out, "design.json"))
    for patch in patches:
        path = os.path.join(eco, patch)
        result = subprocess.run(
            ["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--batch", "--forward",
             "-d", out, "-i", os.path.abspath(path)],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "rejects" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_source: {path} does not apply exactly")
        print(f"eco_source: applied {path}")
    design = json.load(open(os.path.join(out, "design.json")))

    def moved(name):
        return os.path.join(out, name) if name.split("/")[0] in ("rtl", "tb") else name

    design["files"] = [moved(f) for f in design["files"]]
    design["bench"]["files"] = [moved(f) for f in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_source: {out}/design.json names the patched copy")


if __name__ == "__main__":
    main()
