#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# estimate_compare.py : global-route estimates against extracted timing
# ---------------------------------------------------------------------------
"""Table of the worst endpoints of each mode, corner and check, with the
slack that the global-route stage's repair reads and the slack of sign-off's
view on the extracted layout."""

import argparse
import math
import sys

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
CHECKS = (("setup", 1), ("hold", 2))

# The flow's two-corner session reads the worse corner, which is SS for
# setup and FF for hold; elsewhere the table compares est with ext alone.
# The flow leaves the serializer outputs to the matching step, since with
# both corners loaded their forwarded clocks mix the corners' latencies.
FLOW_READS = {("setup", "slow"), ("hold", "fast")}


def read_slacks(path):
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL estimate_compare: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL estimate_compare: {path}:{number}: unparsed line")
            name = fields[0].strip("{}")
            values = []
            for text in fields[1:]:
                try:
                    value = float(text)
                except ValueError:
                    sys.exit(f"FAIL estimate_compare: {path}:{number}: unparsed slack {text}")
                values.append(value if abs(value) < 1e6 else math.inf)
            slacks[name] = values
    if not slacks:
        sys.exit(f"FAIL estimate_compare: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the sessions' endpoint files")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints of each table")
    parser.add_argument("--tolerance", type=float, default=5.0, help="difference in ps that is flagged")
    parser.add_argument("--run", required=True, help="run name for the title")
    arguments = parser.parse_args()

    lines = [f"Run {arguments.run}: global-route estimates against extracted timing, "
             f"the {arguments.count} worst endpoints of each mode, corner and check "
             f"(written by scripts/estimate_compare.py from make estimate-compare)", "",
             "Columns, slack in ps:",
             "  flow      global-route estimate in the flow's repair view (both corners loaded, worse of the two; "
             "gate pin of the mode left free)",
             "  est       global-route estimate in sign-off's view (one corner, constraints as stated)",
             "  ext       extracted parasitics of the detailed route in sign-off's view",
             "  view      flow - est, the part of the difference that the view makes",
             "  rc        est - ext, the part that the parasitics make",
             f"  flag      * where |flow - ext| is over {arguments.tolerance:g} ps "
             "(|est - ext| where the flow does not read that corner or endpoint)", ""]
    summary = ["Summary:", f"  {'mode':6} {'corner':6} {'check':6} {'over':>5} {'mean view':>10} {'mean rc':>9} "
               f"{'largest':>8}"]
    flagged_total = 0
    for mode in MODES:
        flow = read_slacks(f"{arguments.folder}/flow_global_{mode}.txt")
        for corner, corner_name in CORNERS:
            estimate = read_slacks(f"{arguments.folder}/signoff_global_{mode}_{corner}.txt")
            extracted = read_slacks(f"{arguments.folder}/signoff_extracted_{mode}_{corner}.txt")
            for check, column in CHECKS:
                ranked = sorted((values[column - 1], name) for name, values in extracted.items()
                                if math.isfinite(values[column - 1]))
                worst = ranked[:arguments.count]
                if len(worst) < arguments.count:
                    sys.exit(f"FAIL estimate_compare: {mode} {corner_name} {check}: "
                             f"only {len(worst)} constrained endpoints")
                lines.append(f"== mode {mode}, {corner_name}, {check}")
                lines.append(f"  {'flow':>8} {'est':>8} {'ext':>8} {'view':>7} {'rc':>7}  endpoint")
                over = 0
                view_sum = 0.0
                flow_count = 0
                rc_sum = 0.0
                largest = 0.0
                for ext_slack, name in worst:
                    if name not in flow or name not in estimate:
                        sys.exit(f"FAIL estimate_compare: {name} missing from an estimate session")
                    est_slack = estimate[name][column - 1]
                    rc = est_slack - ext_slack
                    rc_sum += rc
                    if (check, corner) in FLOW_READS and not name.startswith("ser_data["):
                        flow_slack = flow[name][column - 1]
                        view = flow_slack - est_slack
                        total = flow_slack - ext_slack
                        view_sum += view
                        flow_count += 1
                        flow_text = f"{flow_slack:8.1f}"
                        view_text = f"{view:7.1f}"
                    else:
                        total = rc
                        flow_text = f"{'-':>8}"
                        view_text = f"{'-':>7}"
                    flag = "*" if abs(total) > arguments.tolerance else " "
                    over += flag == "*"
                    if abs(total) > abs(largest):
                        largest = total
                    lines.append(f"{flag} {flow_text} {est_slack:8.1f} {ext_slack:8.1f} "
                                 f"{view_text} {rc:7.1f}  {name}")
                lines.append("")
                flagged_total += over
                view_mean = f"{view_sum / flow_count:10.1f}" if flow_count else f"{'-':>10}"
                summary.append(f"  {mode:6} {corner_name:6} {check:6} {over:5d} "
                               f"{view_mean} {rc_sum / len(worst):9.1f} {largest:8.1f}")
    text = "\n".join(summary + [""] + lines)
    print(text)
    print(f"estimate_compare: {flagged_total} endpoints over {arguments.tolerance:g} ps")


if __name__ == "__main__":
    main()
