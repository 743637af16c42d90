#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# output_timing.py : serializer output timing from a skew report
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

CORNERS = (("slow", "SS"), ("fast", "FF"))
GROUPS = 4


def fail(message):
    sys.exit(f"output_timing: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed number '{text}' in {where}")


def read_report(path):
    with open(path) as handle:
        text = handle.read()
    sections = re.split(r"(?m)^(?=Lane-group skew at the south pins, )", text)
    corners = {}
    for section in sections:
        if not section.strip():
            continue
        title = re.match(r"Lane-group skew at the south pins, (\w+) corner \((\w+)\)$", section.splitlines()[0])
        if not title:
            fail(f"unparsed section start in {path}: {section.splitlines()[0]}")
        corner = title.group(1)
        figures = {"library": title.group(2)}
        for key in ("Database", "Parasitics"):
            match = re.search(rf"(?m)^{key}\s+(.+)$", section)
            if not match:
                fail(f"{corner}: no {key} line")
            figures[key.lower()] = match.group(1).strip()
        clocks = re.findall(r"(?m)^fwd_clk\[(\d)\]\s+(\S+)\s+(\S+)$", section)
        if [int(index) for index, _, _ in clocks] != list(range(GROUPS)):
            fail(f"{corner}: forwarded clock table incomplete")
        figures["clocks"] = [(number(early, corner), number(late, corner)) for _, early, late in clocks]
        spread = re.search(r"(?m)^Spread\s+(\S+)\s+(\S+)$", section)
        if not spread:
            fail(f"{corner}: no spread line")
        figures["spread"] = (number(spread.group(1), corner), number(spread.group(2), corner))
        rows = re.findall(r"(?m)^(\d)\s+(ser_data\[\d+:\d+\])\s+(\S+)\s+(\S+)\s+(\S+)\s+"
                          r"(ser_data\[\d+\] (?:rise|fall) (?:early|late))\s+(\S+)\s+(\S+)$", section)
        if [int(row[0]) for row in rows] != list(range(GROUPS)):
            fail(f"{corner}: lane group table incomplete")
        figures["groups"] = [{
            "bits": bits, "min": number(low, corner), "max": number(high, corner),
            "worst": number(worst, corner), "worst_at": worst_at,
            "transition": number(transition, corner), "transition_at": pin,
        } for _, bits, low, high, worst, worst_at, transition, pin in rows]
        verdicts = re.findall(rf"(?m)^(PASS|FAIL) {corner} (.+?): (.+)$", section)
        expected = 2 * GROUPS + (2 if corner == "slow" else 1)
        if len(verdicts) != expected:
            fail(f"{corner}: {len(verdicts)} verdict lines, expected {expected}")
        figures["verdicts"] = {rule: (result, detail) for result, rule, detail in verdicts}
        summary = re.search(rf"(?m)^skew_report: {corner}, (\d+) of (\d+) limits failed$", section)
        if not summary:
            fail(f"{corner}: no summary line")
        figures["failed"] = (int(summary.group(1)), int(summary.group(2)))
        limit = re.search(r"limit \+-(\d+) ps", figures["verdicts"]["lane group 0 skew"][1])
        figures["skew_limit"] = limit.group(1) if limit else fail(f"{corner}: no skew limit")
        corners[corner] = figures
    for corner, _ in CORNERS:
        if corner not in corners:
            fail(f"{path} has no {corner} corner")
    return corners


# The output buffer at each serializer pin, from the netlist
def port_drivers(path):
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"(?m)^\s*(\w+)\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\((?:ser_data|fwd_clk)\[\d+\]\)\);", text)
    if len(found) != 260:
        fail(f"{path}: {len(found)} single-input drivers on the 260 serializer pins")
    return Counter(found)


def output_load(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"(?m)^set_load\s+(\S+)\s+\[all_outputs\]", text)
    if not match:
        fail(f"{path} has no set_load on all outputs")
    return match.group(1)


def table(columns, rows):
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    rule = "  ".join("=" * size for size in widths)
    lines = [rule, "  ".join(column.ljust(size) for column, size in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Write the output-timing hand-off of tgen as a reStructuredText include.")
    parser.add_argument("report")
    parser.add_argument("sdc")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="run that made the report, named in the text")
    parser.add_argument("--target", default="make output-timing", help="make target named in the first line")
    arguments = parser.parse_args()

    corners = read_report(arguments.report)
    load = output_load(arguments.sdc)
    drivers = port_drivers(arguments.netlist)
    driver_text = " and ".join(f"{cell} ({count} pins)" if len(drivers) > 1 else cell
                               for cell, count in drivers.most_common())
    slow, fast = corners["slow"], corners["fast"]
    run = arguments.run

    lines = [
        f".. Generated by {arguments.target} from {arguments.report} of run {run} "
        f"(scripts/output_timing.py), not edited by hand.",
        "",
        f"The figures below are those of run {run}, from its skew report on the routed database at SS and FF. "
        f"The skews and edges use nominal delays, without the OCV derates and clock uncertainty of sign-off, and the spread of the forwarded clocks is also judged with the derates. Each ``ser_data`` and ``fwd_clk`` pin is driven by the block's own {driver_text} "
        f"and loaded with {load} fF, and the parasitics are those of the final extraction "
        f"(``{slow['parasitics']}``). A skew is the data arrival at its pin minus the arrival of the rising edge "
        f"of its group's forwarded clock, both launched by one ``clk_core`` edge, early against early and late "
        f"against late. A negative skew means that the data changes before the clock edge.",
        "",
        f"The data-to-clock skew of each lane group is listed below (ps), against the limit of "
        f"{slow['skew_limit']} ps either way.",
        "",
    ]
    rows = []
    for corner, library in CORNERS:
        for group, figures in enumerate(corners[corner]["groups"]):
            result = corners[corner]["verdicts"][f"lane group {group} skew"][0]
            rows.append((library, str(group), f"``{figures['bits']}``", f"{figures['min']:.1f}",
                         f"{figures['max']:.1f}", f"{figures['worst']:.1f}",
                         figures["worst_at"].replace("ser_data[", "").replace("]", ""), result.lower()))
    lines += table(("Corner", "Group", "Data bits", "Min", "Max", "Worst", "Worst bit", "Result"), rows)

    lines += ["The nominal rising edges of the four forwarded clocks at the pins are listed below (ps from the "
              "``clk_core`` pin). The spread is the latest minus the earliest edge, taken for early and for late "
              "arrivals.", ""]
    rows = []
    for group in range(GROUPS):
        rows.append((f"``fwd_clk[{group}]``",
                     *(f"{corners[corner]['clocks'][group][side]:.1f}" for corner, _ in CORNERS for side in (0, 1))))
    rows.append(("Spread", *(f"{corners[corner]['spread'][side]:.1f}" for corner, _ in CORNERS for side in (0, 1))))
    lines += table(("Clock", "SS early", "SS late", "FF early", "FF late"), rows)
    rule = "forwarded clock spread with OCV"
    pattern = (r"^([\d.]+) ps, (fwd_clk\[\d\]) late [\d.]+ ps against (fwd_clk\[\d\]) early [\d.]+ ps, "
               r"pessimism ([\d.]+) ps at (\S+), limit (\d+) ps$")
    spreads = {}
    for corner, library in CORNERS:
        if rule not in corners[corner]["verdicts"]:
            fail(f"{corner}: no verdict on the {rule}")
        result, detail = corners[corner]["verdicts"][rule]
        match = re.match(pattern, detail)
        if not match:
            fail(f"{corner}: unparsed {rule}: {detail}")
        spreads[library] = (result, match)
    limit = spreads["SS"][1].group(6)
    sentences = []
    for library, (result, match) in spreads.items():
        sentences.append(f"{match.group(1)} ps at {library} (``{match.group(2)}`` late against ``{match.group(3)}`` "
                         f"early, less {match.group(4)} ps of common-path pessimism), which "
                         f"{'meets' if result == 'PASS' else 'misses'} the limit")
    mismatch = slow["verdicts"].get("forwarded clock mismatch before OCV")
    if not mismatch:
        fail("slow: no verdict on the forwarded clock mismatch before OCV")
    budget = re.search(r"limit (\d+) ps", mismatch[1])
    if not budget:
        fail("no mismatch budget")
    lines += [f"With the derates of the constraints the spread is the late arrival of one forwarded clock less the "
              f"early arrival of another, less the pessimism of their common clock path. Against the limit of "
              f"{limit} ps, run {run} gives " + ", and ".join(sentences) + ". The nominal spread at SS "
              f"{'meets' if mismatch[0] == 'PASS' else 'misses'} the mismatch budget of {budget.group(1)} ps.", ""]

    lines += ["The largest transition at the south pins of each lane group, its forwarded clock included, "
              "is listed below (ps).", ""]
    rows = []
    for group in range(GROUPS):
        row = [str(group)]
        for corner, _ in CORNERS:
            figures = corners[corner]["groups"][group]
            result = corners[corner]["verdicts"][f"lane group {group} transition"][0]
            row += [f"{figures['transition']:.1f}", f"``{figures['transition_at']}``", result.lower()]
        rows.append(tuple(row))
    lines += table(("Group", "SS", "SS pin", "SS result", "FF", "FF pin", "FF result"), rows)
    limit = re.search(r"limit (\d+) ps", slow["verdicts"]["lane group 0 transition"][1])
    lines += [f"The transition limit is {limit.group(1) if limit else fail('no transition limit')} ps. "
              f"In run {run} the report failed {slow['failed'][0]} of its {slow['failed'][1]} limits at SS "
              f"and {fast['failed'][0]} of {fast['failed'][1]} at FF.", ""]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"output_timing: {arguments.output} from {arguments.report}, run {run}")


if __name__ == "__main__":
    main()
