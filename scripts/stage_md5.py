#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_md5.py : MD5 of every stage database and view file of a build
# ---------------------------------------------------------------------------
"""One line for each stage result and hand-off view of a build folder, in
flow order, so that two builds can be compared line by line with diff.

The synthesized netlist names each RTL source by its path from the flow's
own folder in its src attributes, so its MD5 follows the checkout's place.
A second line gives the MD5 of the netlist with those attributes taken out,
which two checkouts of one commit share wherever they lie. The floorplan
reads no attribute, so the databases from it on do not depend on the path.

A file that is missing is listed as missing, and the script then exits 1."""

import hashlib
import pathlib
import re
import sys

STAGES = [
    "synth/1_synth.v",
    "floorplan/2_1_outline.odb", "floorplan/2_2_macros.odb", "floorplan/2_3_pins.odb",
    "floorplan/2_4_taps.odb", "floorplan/2_5_power.odb", "floorplan/2_floorplan.odb",
    "place/3_1_scan.odb", "place/3_2_global.odb", "place/3_3_stitched.odb",
    "place/3_4_detail.odb", "place/3_placed.odb",
    "cts/4_1_tree.odb", "cts/4_2_repair.odb", "cts/4_cts.odb",
    "route/5_1_global.odb", "route/5_2_route.odb", "route/5_3_1_repair.odb",
    "route/5_3_2_routed.odb", "route/5_3_eco.odb",
    "final/6_final.odb", "final/6_final.def", "final/6_final.v", "final/6_final.spef",
    "final/6_final.gds",
]
VIEWS = ["tgen.gds", "tgen.lef", "tgen.v", "tgen_pg.v", "tgen.spef", "tgen_slow.lib",
         "tgen_slow_early.lib", "tgen_fast.lib", "tgen_fast_early.lib", "tgen_func.sdc",
         "tgen_shift.sdc"]
SOURCE_ATTRIBUTE = re.compile(rb"^\s*\(\* src = \"[^\"]*\" \*\)\s*$")


def digest(path, skip_sources=False):
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        if skip_sources:
            for line in handle:
                if not SOURCE_ATTRIBUTE.match(line):
                    md5.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                md5.update(block)
    return md5.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_md5.py BUILD  (the folder that holds tgen/)")
    root = pathlib.Path(sys.argv[1]) / "tgen"
    entries = [(name, False) for name in STAGES]
    entries.insert(1, ("synth/1_synth.v", True))
    entries += [("views/" + name, False) for name in VIEWS]
    missing = 0
    for name, skip_sources in entries:
        label = name + (" without src attributes" if skip_sources else "")
        path = root / name
        if not path.is_file():
            print(f"{'missing':32}  {label}")
            missing += 1
            continue
        print(f"{digest(path, skip_sources)}  {label}")
    if missing:
        print(f"stage_md5: {missing} of {len(entries)} files missing under {root}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
