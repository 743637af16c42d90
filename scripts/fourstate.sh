#!/bin/bash
# ---------------------------------------------------------------------------
# fourstate.sh : four-state simulation of the RTL after reset
# ---------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/fourstate
work=$(mktemp -d "${TMPDIR:-/tmp}/fourstate.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Self-test: the core reset is never asserted, so the check must fail
plusargs=""
if [ "${1:-}" = "--selftest" ]; then
  plusargs="+selftest"
fi

# FOURSTATE_DESIGN names another design.json, such as an ECO's patched copy,
# whose source paths count from the project's root.
design=${FOURSTATE_DESIGN:-$root/design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        "$design") || { echo "FOURSTATE FAIL cannot read $design"; exit 1; }

cd "$root" || exit 1
if ! iverilog -g2012 -o "$work/fourstate.vvp" -s tgen_fourstate_tb \
     "$cases/kit_cells.v" "$cases/tgen_fourstate_tb.v" models/*.v $files > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "FOURSTATE FAIL compile"
  exit 1
fi

vvp -n "$work/fourstate.vvp" $plusargs | tee "$work/run.log"
result=$(grep -Eo "FOURSTATE (PASS|FAIL)" "$work/run.log" | head -1)

if [ -n "$plusargs" ]; then
  if [ "$result" = "FOURSTATE FAIL" ]; then
    echo "self-test passed: outputs without a core reset were reported unknown"
    exit 0
  fi
  echo "self-test failed: the check did not report the unknown outputs"
  exit 1
fi

[ "$result" = "FOURSTATE PASS" ]
