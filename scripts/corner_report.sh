#!/bin/bash
# ---------------------------------------------------------------------------
# corner_report.sh : skew or clock report of tgen at SS and FF
# ---------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage="usage: corner_report.sh skew|clock [--selftest]"
report=${1:-}
case $report in
  skew|clock) ;;
  *) echo "$usage"; exit 2 ;;
esac
selftest=0
case ${2:-} in
  "") ;;
  --selftest) selftest=1 ;;
  *) echo "$usage"; exit 2 ;;
esac

export PLATFORM_SETTINGS=${PLATFORM_SETTINGS:-build/tgen/synth/platform.tcl}
database=${REPORT_DB:-build/tgen/final/6_final.odb}
spef=${REPORT_SPEF:-}
parasitics=${REPORT_PARASITICS:-${spef:-extract}}
out=${REPORT_DIR:-build/tgen/report}
threads=${THREADS:-4}
mkdir -p "$out"

# One session at one corner: database, corner, run name. The status is 0
# within limits, 1 over a limit, 2 for anything that could not be measured.
run_corner() {
  local database=$1 corner=$2 name=$3 status=0
  rm -f "$out/$name.rpt"
  CORNER=$corner REPORT_DB=$database REPORT_PARASITICS=$parasitics REPORT_FILE=$out/$name.rpt \
    /usr/bin/time -f '%e s, %M kB' -o "$out/$name.time" \
    openroad -no_init -no_splash -threads "$threads" -exit "scripts/${report}_report.tcl" \
    > "$out/$name.log" 2>&1 || status=$?
  if [ "$status" -le 1 ] && ! grep -q "^${report}_report: $corner, " "$out/$name.rpt" 2>/dev/null; then
    echo "FAIL $corner ${report}_report: the session ended without a verdict, see $out/$name.log"
    tail -n 5 "$out/$name.log"
    return 2
  fi
  if [ "$status" -gt 2 ]; then
    echo "FAIL $corner ${report}_report: openroad exited with $status, see $out/$name.log"
    tail -n 5 "$out/$name.log"
    return 2
  fi
  return "$status"
}

# ===========================================================================
# Both corners
# ===========================================================================

if [ "$selftest" -eq 0 ]; then
  result=0
  for corner in slow fast; do
    run_corner "$database" "$corner" "${report}_$corner"
    status=$?
    [ -f "$out/${report}_$corner.rpt" ] && cat "$out/${report}_$corner.rpt"
    echo "${report}_report: $corner session $(tail -n 1 "$out/${report}_$corner.time" 2>/dev/null)"
    echo
    [ "$status" -eq 0 ] || result=1
  done
  cat "$out/${report}_slow.rpt" "$out/${report}_fast.rpt" > "$out/${report}_report.rpt" 2>/dev/null
  if [ "$result" -ne 0 ]; then
    echo "${report}-report: FAIL at SS or FF, report in $out/${report}_report.rpt"
    exit 1
  fi
  echo "${report}-report: PASS at SS and FF, report in $out/${report}_report.rpt"
  exit 0
fi

# ===========================================================================
# Self-test
# ===========================================================================

# A copy of the database gets one late path, and the slow-corner report of
# the copy must fail on it while the rest reads as on the original.
work=$out/selftest
mkdir -p "$work"
case $report in
  skew)  edits="late_bit late_forwarded_clock" ;;
  clock) edits=late_clock ;;
esac
chain=12
forwarded_chain=1
late_bit=141
group=$((late_bit / 64))

run_corner "$database" slow "${report}_baseline"
if [ $? -gt 1 ]; then
  echo "${report}-report-selftest: the original database could not be measured"
  exit 1
fi
baseline=$out/${report}_baseline.rpt

# The forwarded clock that arrives last in the original is delayed by one
# BUFx2, about 26 ps at SS. The spread before OCV then stays under 60 ps, so
# only the spread with OCV can fail the copy.
late_group=""
if [ "$report" = skew ]; then
  late_group=$(awk '/^fwd_clk\[[0-3]\] +[-0-9.]+ +[-0-9.]+$/ { if (!found || $3 > latest) { found = 1; latest = $3; group = substr($1, 9, 1) } }
                    END { if (found) print group }' "$baseline")
  if [ -z "$late_group" ]; then
    echo "${report}-report-selftest: no forwarded clock arrival in $baseline"
    exit 1
  fi
fi

# One bad copy and its slow-corner report, by the name of its case
bad_copy() {
  local edit=$1 length=$chain
  [ "$edit" = late_forwarded_clock ] && length=$forwarded_chain
  if ! INPUT_DB=$database OUTPUT_DB=$work/$edit.odb CHAIN_LENGTH=$length LATE_BIT=$late_bit LATE_GROUP=$late_group \
       openroad -no_init -no_splash -threads "$threads" -exit "tests/cases/skew/$edit.tcl" \
       > "$work/$edit.log" 2>&1; then
    tail -n 20 "$work/$edit.log"
    echo "${report}-report-selftest: the bad copy $edit could not be written"
    exit 1
  fi
  grep "^$edit:" "$work/$edit.log"
  REPORT_UNROUTED_NETS=$work/$edit.nets run_corner "$work/$edit.odb" slow "${report}_$edit"
}

caught=1
what=()
sessions="$(tail -n 1 "$out/${report}_baseline.time")"
for edit in $edits; do
  bad_copy "$edit"
  status=$?
  sessions="$sessions, $(tail -n 1 "$out/${report}_$edit.time")"
  bad=$out/${report}_$edit.rpt
  if [ "$status" -ne 1 ]; then
    echo "$edit: exit status $status, 1 expected"
    caught=0
  fi

  case $edit in
    late_bit)
      grep -E "^(PASS|FAIL) slow lane group $group skew" "$baseline" | sed 's/^/original: /'
      grep -E "^(PASS|FAIL) slow lane group $group skew" "$bad" | sed 's/^/late_bit: /'
      if ! grep -q "^FAIL slow lane group $group skew: .* at ser_data\[$late_bit\]," "$bad"; then
        echo "late_bit: lane group $group does not fail on ser_data[$late_bit]"
        caught=0
      fi
      for other in 0 1 2 3; do
        [ "$other" -eq "$group" ] && continue
        rule="^(PASS|FAIL) slow lane group $other skew"
        if [ -z "$(grep -E "$rule" "$baseline")" ] || [ "$(grep -E "$rule" "$baseline")" != "$(grep -E "$rule" "$bad")" ]; then
          echo "late_bit: lane group $other reads differently from the original"
          caught=0
        fi
      done
      rule='^(fwd_clk|Spread|Nominal spread|(PASS|FAIL) slow forwarded clock)'
      if [ "$(grep -E "$rule" "$baseline")" != "$(grep -E "$rule" "$bad")" ]; then
        echo "late_bit: the forwarded clocks read differently from the original"
        caught=0
      fi
      what+=("ser_data[$late_bit] behind $chain buffers fails lane group $group, and the other groups read as before")
      ;;
    late_forwarded_clock)
      rule='^(PASS|FAIL) slow forwarded clock spread with OCV'
      grep -E "$rule" "$baseline" | sed 's/^/original: /'
      grep -E "$rule|^Nominal spread" "$bad" | sed 's/^/late_forwarded_clock: /'
      before=$(sed -n 's/^\(PASS\|FAIL\) slow forwarded clock spread with OCV: \([0-9.]*\) ps.*/\2/p' "$baseline")
      after=$(sed -n 's/^\(PASS\|FAIL\) slow forwarded clock spread with OCV: \([0-9.]*\) ps.*/\2/p' "$bad")
      if [ -z "$before" ] || [ -z "$after" ] || ! awk -v before="$before" -v after="$after" 'BEGIN { exit !(after >= before + 15) }'; then
        echo "late_forwarded_clock: spread with OCV '$after' ps is not 15 ps or more above the original's '$before' ps"
        caught=0
      fi
      if ! grep -q "^FAIL slow forwarded clock spread with OCV: [0-9.]* ps, fwd_clk\[$late_group\] late " "$bad"; then
        echo "late_forwarded_clock: the spread with OCV does not fail on fwd_clk[$late_group]"
        caught=0
      fi
      nominal=$(sed -n 's/^Nominal spread \([0-9.]*\) ps$/\1/p' "$bad")
      if [ -z "$nominal" ] || ! awk -v spread="$nominal" 'BEGIN { exit !(spread < 60) }'; then
        echo "late_forwarded_clock: nominal spread '$nominal' ps is not under 60 ps"
        caught=0
      fi
      for other in 0 1 2 3; do
        [ "$other" -eq "$late_group" ] && continue
        rule="^(PASS|FAIL) slow lane group $other skew|^fwd_clk\[$other\] +[-0-9.]+ +[-0-9.]+$"
        if [ "$(grep -E "$rule" "$baseline" | wc -l)" -ne 2 ] || [ "$(grep -E "$rule" "$baseline")" != "$(grep -E "$rule" "$bad")" ]; then
          echo "late_forwarded_clock: lane group $other reads differently from the original"
          caught=0
        fi
      done
      what+=("fwd_clk[$late_group] behind $forwarded_chain BUFx2 fails the spread with OCV at a nominal spread of $nominal ps")
      ;;
    late_clock)
      register=$(sed -n 's/^late_clock: \(.*\) behind .*/\1/p' "$work/$edit.log")
      grep -E "^(PASS|FAIL) slow clk_core skew" "$baseline" | sed 's/^/original: /'
      grep -E "^(PASS|FAIL) slow clk_core skew|^Latest flop" "$bad" | sed 's/^/late_clock: /'
      if ! grep -qxF "Latest flop    $register" "$bad"; then
        echo "late_clock: the latest flop is not $register"
        caught=0
      fi
      before=$(sed -n 's/^[A-Z]* slow clk_core skew: \([0-9.]*\) ps.*/\1/p' "$baseline")
      after=$(sed -n 's/^FAIL slow clk_core skew: \([0-9.]*\) ps.*/\1/p' "$bad")
      if [ -z "$before" ] || [ -z "$after" ] || ! awk -v a="$after" -v b="$before" 'BEGIN { exit !(a > b && a > 80) }'; then
        echo "late_clock: skew '$after' ps is not over both the original '$before' ps and the limit"
        caught=0
      fi
      what+=("$register behind $chain buffers fails the clk_core skew")
      ;;
  esac
done

echo "${report}-report-selftest: sessions $sessions"
if [ "$caught" -ne 1 ]; then
  echo "${report}-report-selftest: a bad copy was not caught as expected"
  exit 1
fi
for line in "${what[@]}"; do
  echo "${report}-report-selftest: $line"
done
exit 0
