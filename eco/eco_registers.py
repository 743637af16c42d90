#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_registers.py : registers whose next state an RTL patch changes
# ---------------------------------------------------------------------------
"""Compare the next-state functions of the base and the patched RTL.

Yosys reads both designs, turns every flip-flop into an input (its
output) and an output (its data input), and proves each signal of equal
name equal, with the other such signals as cut points. A register whose
data input depends, bit by bit through the patched design's gates, on a
signal left unproven has a changed next state. A
signal that could not be proved counts as changed, so the list can only
be too long, never too short.

    eco_registers.py BASE_DESIGN_JSON PATCHED_DESIGN_JSON WORK_FOLDER
"""
import glob
import json
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def read_design(design_json, name):
    design = json.load(open(design_json))
    libraries = sorted(glob.glob(f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*"))
    if not libraries:
        sys.exit("eco_registers: no ASAP7 Liberty found for the kit cells in the RTL")
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines.append("read_verilog -lib " + " ".join(f"models/{macro}.v" for macro in design["macros"]))
    lines.append("read_slang --top tgen -G PENDING_EDGES=2 " + " ".join(design["files"]))
    lines.append("hierarchy -top tgen")
    lines.append("proc; flatten; memory; opt_clean; expose -evert-dff; opt_clean")
    lines.append(f"rename tgen {name}")
    return lines


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], env={**os.environ, "TMPDIR": "/tmp"},
                            capture_output=True, text=True, timeout=3600)
    if result.returncode != 0:
        sys.stderr.write(result.stderr[-2000:])
        sys.exit(f"eco_registers: Yosys failed, see {log}")
    return open(log).read()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_registers.py BASE_DESIGN_JSON PATCHED_DESIGN_JSON WORK_FOLDER")
    base, patched, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)

    # Both designs read, with their signals listed
    script = os.path.join(work, "read.ys")
    lines = []
    for design, name in ((base, "gold"), (patched, "gate")):
        lines += read_design(design, name)
        lines += [f"tee -q -o {work}/{name}_signals.txt select -list x:*",
                  f"write_rtlil {work}/{name}.il", "design -reset"]
    open(script, "w").write("\n".join(lines) + "\n")
    yosys(script, os.path.join(work, "read.log"))
    signals = {}
    for name in ("gold", "gate"):
        listed = open(os.path.join(work, f"{name}_signals.txt")).read().split()
        if not listed:
            sys.exit(f"eco_registers: no signals listed for {name}")
        signals[name] = {entry.split("/", 1)[1] for entry in listed}

    # A signal that only one design has cannot be matched, so it becomes
    # internal again and the registers that it feeds are left unproven
    def internal(name, other):
        return [f"delete -port {name}/w:{escape(signal)}" for signal in sorted(signals[name] - signals[other])]

    only = {name: len(signals[name] - signals[other]) for name, other in (("gold", "gate"), ("gate", "gold"))}
    print(f"eco_registers: {only['gate']} signals only in the patched design, {only['gold']} only in the base")

    # Next-state functions compared
    script = os.path.join(work, "compare.ys")
    lines = [f"read_rtlil {work}/gold.il", f"read_rtlil {work}/gate.il"]
    lines += internal("gold", "gate") + internal("gate", "gold")
    lines += ["equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple", "equiv_status"]
    open(script, "w").write("\n".join(lines) + "\n")
    log = yosys(script, os.path.join(work, "compare.log"))
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not summary:
        sys.exit("eco_registers: no equiv_status summary in the Yosys log")
    unproven = re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold( \[\d+\])? ", log)
    if len(unproven) != int(summary.group(2)):
        sys.exit(f"eco_registers: {summary.group(2)} unproven signals, {len(unproven)} parsed")
    signals = sorted({name + (index.strip() if index else "") for name, index in unproven})
    print(f"eco_registers: {summary.group(1)} signals proven equal, {len(signals)} unproven")
    for signal in signals:
        print(f"  unproven {signal}")

    # Data inputs that the unproven signals reach
    script = os.path.join(work, "reach.ys")
    selection = " ".join("w:" + escape(re.sub(r" ?\[(\d+)\]$", r"[\1]", s)) for s in signals)
    lines = read_design(patched, "gate")
    lines += ["techmap; opt_clean; splitnets -ports; opt_clean"]
    unions = " %u" * (len(signals) - 1)
    lines += [f"select -list {selection}{unions} %co* o:* %i"] if signals else []
    open(script, "w").write("\n".join(lines) + "\n")
    log = yosys(script, os.path.join(work, "reach.log"))
    registers = sorted({name + index for name, index in re.findall(r"^gate/(\S+)\.d(\[\d+\])?$", log, flags=re.M)})
    if signals and not registers:
        sys.exit("eco_registers: unproven signals reach no register, which the cut points rule out")
    print(f"eco_registers: {len(registers)} registers with a changed next state")
    with open(os.path.join(work, "registers.txt"), "w") as handle:
        for register in registers:
            print(f"  changed {register}")
            handle.write(register + "\n")


if __name__ == "__main__":
    main()
