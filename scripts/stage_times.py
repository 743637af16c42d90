#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_times.py : wall time and peak memory of each build stage
# ---------------------------------------------------------------------------
"""Table of the time files that the build's steps leave (GNU time, '%e s,
%M kB'), grouped by stage in flow order."""

import pathlib
import re
import sys

STAGES = (
    ("synthesis", ("synth",)),
    ("floorplan", ("floorplan", "macros", "pins", "taps", "power")),
    ("placement", ("scan", "global_place", "scan_stitch", "detail_place", "report_func", "report_shift",
                   "pictures")),
    ("clock tree", ("cts", "cts_repair", "shift_repair")),
    ("global route", ("global_route",)),
    ("detailed route", ("detail_route",)),
    ("ECO", ("eco",)),
    ("incremental route", ("eco_route",)),
    ("forwarded-clock matching", ("fwd_match",)),
    ("final layout", ("final", "stream", "report_func_slow", "report_func_fast", "report_shift_slow",
                      "report_shift_fast")),
    ("views", ("views_layout", "views_func", "views_shift", "views_slow", "views_fast")),
    ("sign-off", ("signoff",)),
    ("project scripts", ("scripts",)),
)

PATTERN = re.compile(r"^\s*([0-9.]+) s, ([0-9]+) kB\s*$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_times.py BUILD")
    build = pathlib.Path(sys.argv[1])
    found = {}
    unfinished = []
    for path in sorted(build.rglob("*.time")):
        lines = path.read_text().strip().splitlines()
        if not lines:
            unfinished.append(path)
            continue
        match = PATTERN.match(lines[-1])
        if not match:
            sys.exit(f"FAIL stage_times: {path}: unparsed line {lines[-1]!r}")
        found.setdefault(path.stem, []).append((float(match.group(1)), int(match.group(2)) / 1e6))
    print(f"{'Stage':26} {'Steps':>5} {'Minutes':>8} {'Peak GB':>8}")
    total = 0.0
    for stage, steps in STAGES:
        seconds = 0.0
        peak = 0.0
        count = 0
        for step in steps:
            for time, memory in found.get(step, ()):
                seconds += time
                peak = max(peak, memory)
                count += 1
            # Sessions that a step starts of its own leave STEP_NAME.time
            for name, entries in found.items():
                if name.startswith(step + "_") and not any(name in names for _, names in STAGES):
                    peak = max([peak] + [memory for _, memory in entries])
        if count:
            total += seconds
            print(f"{stage:26} {count:5d} {seconds / 60:8.1f} {peak:8.1f}")
        else:
            print(f"{stage:26} {0:5d} {'-':>8} {'-':>8}")
    print(f"{'all stages, one after another':32} {total / 60:8.1f} min ({total / 3600:.2f} h)")
    for path in unfinished:
        print(f"unfinished: {path}")


if __name__ == "__main__":
    main()
