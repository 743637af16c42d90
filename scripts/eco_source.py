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
"""
import json
import os
import shutil
import subprocess
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_source.py ECO_FOLDER OUTPUT_FOLDER")
    eco, out = sys.argv[1], sys.argv[2]
    patches = sorted(f for f in os.listdir(eco) if f.endswith(".patch"))
    if not patches:
        sys.exit(f"eco_source: no patch in {eco}")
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
