#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_times.py : wall time and peak memory of each build stage
# ---------------------------------------------------------------------------
"""Table of the time files that the build's steps leave (GNU time, '%e s,
%M kB'), by stage in flow order. A step that starts sessions of its own
leaves STEP_NAME.time for each; those count towards the step's peak
memory but not its time, which holds theirs."""

import pathlib
import re
import sys

# Stage of each folder under the build, and of each step in build/tgen/route
FOLDERS = {"synth": "synthesis", "floorplan": "floorplan", "place": "placement", "cts": "clock tree",
           "final": "final layout", "views": "views", "signoff": "sign-off and project scripts"}
ROUTE_STEPS = {"global_route": "global route", "detail_route": "detailed route", "eco": "ECO",
               "eco_route": "incremental route", "fwd_match": "forwarded-clock matching"}
ORDER = ("synthesis", "floorplan", "placement", "clock tree", "global route", "detailed route", "ECO",
         "incremental route", "forwarded-clock matching", "final layout", "views",
         "sign-off and project scripts")
PATTERN = re.compile(r"^\s*([0-9.]+) s, ([0-9]+) kB\s*$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_times.py BUILD")
    root = pathlib.Path(sys.argv[1]) / "tgen"
    seconds = {stage: 0.0 for stage in ORDER}
    peaks = {stage: 0.0 for stage in ORDER}
    counts = {stage: 0 for stage in ORDER}
    unfinished = []
    for path in sorted(root.rglob("*.time")):
        folder = path.relative_to(root).parts[0]
        lines = path.read_text().strip().splitlines()
        if not lines:
            unfinished.append(path)
            continue
        match = PATTERN.match(lines[-1])
        if not match:
            sys.exit(f"FAIL stage_times: {path}: unparsed line {lines[-1]!r}")
        time, memory = float(match.group(1)), int(match.group(2)) / 1e6
        session = False
        if folder == "route":
            steps = [step for step in ROUTE_STEPS if path.stem == step or path.stem.startswith(step + "_")]
            if not steps:
                continue
            step = max(steps, key=len)
            stage = ROUTE_STEPS[step]
            session = path.stem != step
        elif folder in FOLDERS:
            stage = FOLDERS[folder]
        else:
            continue
        peaks[stage] = max(peaks[stage], memory)
        if not session:
            seconds[stage] += time
            counts[stage] += 1
    print(f"{'Stage':30} {'Steps':>5} {'Minutes':>8} {'Peak GB':>8}")
    total = 0.0
    for stage in ORDER:
        if counts[stage]:
            total += seconds[stage]
            print(f"{stage:30} {counts[stage]:5d} {seconds[stage] / 60:8.1f} {peaks[stage]:8.1f}")
        else:
            print(f"{stage:30} {0:5d} {'-':>8} {'-':>8}")
    print(f"{'all stages, one after another':36} {total / 60:8.1f} min ({total / 3600:.2f} h)")
    for path in unfinished:
        print(f"unfinished: {path}")


if __name__ == "__main__":
    main()
