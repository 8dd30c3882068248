#!/usr/bin/env bash
# Bad copies of a spares layout, each of which a check must reject
#   tests/spares_bad_inputs.sh [LAYOUT_DIR] [WORK_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
layout=$(realpath "${1:-build/orfs/results/asap7/rayl/eco_spares}")
work=$(realpath -m "${2:-build/spares-bad}")
threads=${THREADS:-4}
openroad=(openroad -no_init -threads "$threads" -exit)
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

# A case passes when its check exits non-zero and prints the expected line.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  echo "=== $name"
  if "$@" > "$log" 2>&1; then
    echo "=== $name: the check passed a bad input"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$log"; then
    grep -m3 -- "$pattern" "$log"
    echo "=== $name: rejected"
    passed=$((passed + 1))
  else
    tail -5 "$log"
    echo "=== $name: failed without '$pattern'"
    failed=$((failed + 1))
  fi
}

# Spare list of the good layout
SPARE_DB=$layout/6_final.odb SPARE_OUT=$work/good "${openroad[@]}" scripts/spare_report.tcl \
  > "$work/good.log" 2>&1 || { tail "$work/good.log"; echo "spares_bad_inputs: the good layout fails"; exit 1; }
spares=$work/good/spares.txt

# Spare report: groups of a quarter taken out, one input left open
for case in quarter open_input; do
  INPUT=$layout/6_final.odb OUTPUT=$work/$case "${openroad[@]}" tests/cases/spare_report_$case.tcl \
    > "$work/$case.make.log" 2>&1 || { tail "$work/$case.make.log"; failed=$((failed + 1)); continue; }
done
expect_failure spare_report_quarter "^FAIL reach:" \
  env SPARE_DB="$work/quarter/6_final.odb" SPARE_OUT="$work/quarter" "${openroad[@]}" scripts/spare_report.tcl
expect_failure spare_report_open_input "^FAIL untied:" \
  env SPARE_DB="$work/open_input/6_final.odb" SPARE_OUT="$work/open_input" "${openroad[@]}" scripts/spare_report.tcl

# Scan shift and clock report: a spare list without one flop, and a tied
# flop outside the spare names
tests/cases/spares_unlisted_flop.sh "$spares" "$work/unlisted.txt"
mkdir -p "$work/stray"
INPUT=$layout/6_final.odb OUTPUT=$work/stray/6_final.odb "${openroad[@]}" tests/cases/spares_stray_flop.tcl \
  > "$work/stray.make.log" 2>&1 || { tail "$work/stray.make.log"; failed=$((failed + 1)); }

expect_failure scan_shift_unlisted "scan flops on no chain" \
  env SCAN_WORK="$work/scan_unlisted" SPARES="$work/unlisted.txt" THREADS="$threads" \
  scripts/scan_shift/scan_shift.sh "$layout/6_final.odb"
expect_failure scan_shift_stray "first eco_stray_flop" \
  env SCAN_WORK="$work/scan_stray" SPARES="$spares" THREADS="$threads" \
  scripts/scan_shift/scan_shift.sh "$work/stray/6_final.odb"
for corner in slow fast; do
  tag=$([[ $corner == slow ]] && echo SS || echo FF)
  expect_failure clock_report_unlisted_$corner "registers whose clock pin traces to no clock port" \
    env RESULTS="$layout" CORNER=$corner SPEF="$layout/6_final.spef" SPARES="$work/unlisted.txt" \
    PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 "${openroad[@]}" scripts/clock_report.tcl
  expect_failure clock_report_stray_$corner "registers whose clock pin traces to no clock port" \
    env RESULTS="$work/stray" CORNER=$corner SPEF="$layout/6_final.spef" SPARES="$spares" \
    PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 "${openroad[@]}" scripts/clock_report.tcl
done

echo "spares_bad_inputs: $passed rejected, $failed not"
(( failed == 0 ))
