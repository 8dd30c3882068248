#!/usr/bin/env bash
# Bad inputs that scripts/scan_enable.tcl must reject
#   tests/scan_enable_bad_inputs.sh LAYOUT_DIR SIGNOFF_PARASITICS [WORK_DIR]
# LAYOUT_DIR holds 6_final.odb, and SIGNOFF_PARASITICS sign-off's SS.spef
# and FF.spef for it.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
layout=$(realpath "$1")
parasitics=$(realpath "$2")
work=$(realpath -m "${3:-build/scan-enable-bad}")
threads=${THREADS:-4}
openroad=(openroad -no_init -threads "$threads" -exit)
platform=/opt/orfs/flow/platforms/asap7
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

# A case passes when the check exits non-zero and prints the expected line.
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

# scan_en held high in shift, as the mode was before the check
sed -f tests/cases/scan_enable_held.sed constraints/rayl_shift.sdc > "$work/held.sdc"
if cmp -s constraints/rayl_shift.sdc "$work/held.sdc"; then
  echo "scan_enable_bad_inputs: tests/cases/scan_enable_held.sed changed nothing"
  failed=$((failed + 1))
fi

# One scan flop's scan enable tied low instead of driven from scan_en
mkdir -p "$work/tied"
INPUT=$layout/6_final.odb OUTPUT=$work/tied/6_final.odb "${openroad[@]}" tests/cases/scan_enable_tied.tcl \
  > "$work/tied.make.log" 2>&1 || { tail "$work/tied.make.log"; failed=$((failed + 1)); }

for corner in slow fast; do
  expect_failure held_$corner "have no timed arrival or check from scan_en" \
    env RESULTS="$layout" CORNER=$corner SIGNOFF_PARASITICS="$parasitics" SDC="$work/held.sdc" \
    PLATFORM_DIR=$platform "${openroad[@]}" scripts/scan_enable.tcl
  expect_failure tied_$corner "do not trace to scan_en through buffers" \
    env RESULTS="$work/tied" CORNER=$corner SIGNOFF_PARASITICS="$parasitics" \
    PLATFORM_DIR=$platform "${openroad[@]}" scripts/scan_enable.tcl
done

echo "scan_enable_bad_inputs: $passed rejected, $failed not"
(( failed == 0 ))
