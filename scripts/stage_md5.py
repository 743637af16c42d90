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

The SPEF holds the time it was written in its *DATE line, and the GDS in
the time stamps of its library and of each structure, so two builds of one
database differ there. Each SPEF and GDS gets a second line too: the MD5
of the SPEF without its *DATE line, and of the GDS with those time stamps
set to zero. A GDS whose records cannot be read stops the script.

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
SPEF_DATE = re.compile(rb"^\*DATE\s")
GDS_STAMPED = (0x01, 0x05)   # BGNLIB and BGNSTR: 12 two-byte time stamps
GDS_ENDLIB = 0x04


class GdsError(Exception):
    pass


def gds_digest(path):
    """MD5 of a GDS stream with the time stamps of BGNLIB and BGNSTR zeroed."""
    md5 = hashlib.md5()
    data = pathlib.Path(path).read_bytes()
    offset = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise GdsError(f"{path}: {len(data) - offset} bytes after the last record")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length == 0 and ended:
            # padding after ENDLIB
            md5.update(data[offset:])
            break
        if length < 4 or length % 2 or offset + length > len(data):
            raise GdsError(f"{path}: record of length {length} at byte {offset}")
        if kind in GDS_STAMPED:
            if length != 28:
                raise GdsError(f"{path}: time-stamp record of length {length} at byte {offset}")
            md5.update(data[offset:offset + 4] + bytes(24))
        else:
            md5.update(data[offset:offset + length])
        if kind == GDS_ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise GdsError(f"{path}: no ENDLIB record")
    return md5.hexdigest()


def digest(path, without=None):
    if without == "time stamps":
        return gds_digest(path)
    skipped = {"src attributes": SOURCE_ATTRIBUTE, "its date": SPEF_DATE}.get(without)
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        if skipped is not None:
            for line in handle:
                if not skipped.match(line):
                    md5.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                md5.update(block)
    return md5.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_md5.py BUILD  (the folder that holds tgen/)")
    root = pathlib.Path(sys.argv[1]) / "tgen"
    entries = []
    for name in STAGES + ["views/" + view for view in VIEWS]:
        entries.append((name, None))
        if name.endswith(".v") and name.startswith("synth/"):
            entries.append((name, "src attributes"))
        elif name.endswith(".spef"):
            entries.append((name, "its date"))
        elif name.endswith(".gds"):
            entries.append((name, "time stamps"))
    missing = 0
    for name, without in entries:
        label = name + ({"src attributes": " without src attributes", "its date": " without its date",
                         "time stamps": " with time stamps zeroed"}[without] if without else "")
        path = root / name
        if not path.is_file():
            print(f"{'missing':32}  {label}")
            missing += 1
            continue
        try:
            print(f"{digest(path, without)}  {label}")
        except GdsError as error:
            sys.exit(f"stage_md5: {error}")
    if missing:
        print(f"stage_md5: {missing} of {len(entries)} files missing under {root}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
