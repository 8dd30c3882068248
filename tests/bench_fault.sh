#!/usr/bin/env bash
# The bench on a copy of the RTL with a fault put in by a sed script:
#   tests/bench_fault.sh EDIT.sed PATTERN PLUSARG...
# It passes only when the edit changes the RTL, the bench run with the given
# plusargs ends in BENCH FAIL, and its log has a line matching PATTERN. The
# bench builds with Verilator as tb/README.rst describes, from the macro
# models in tb/macros.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
edit=$(realpath "$1")
pattern=$2
shift 2
name=$(basename "$edit" .sed)
work=$root/build/bench-fault/$name
threads=${THREADS:-4}

fail() {
  echo "bench-fault $name: $1"
  exit 1
}

rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i -f "$edit" "$work"/rtl/*.sv
diff -r rtl "$work/rtl" > "$work/edit.diff" && fail "$edit changed nothing"
echo "bench-fault $name: RTL copy edited by $edit:"
grep '^[<>]' "$work/edit.diff"

sources=(tb/macros/*.sv "$work/rtl/rayl_pkg.sv")
for file in "$work"/rtl/*.sv; do
  [[ $file == */rayl_pkg.sv ]] || sources+=("$file")
done
sources+=(tb/rayl_tb.sv)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module rayl_tb -j "$threads" \
  --Mdir "$work/obj" -o bench "${sources[@]}" > "$work/build.log" 2>&1 ||
  { tail -20 "$work/build.log"; fail "the bench did not build (see $work/build.log)"; }
[[ -x $work/obj/bench ]] || fail "no bench binary in $work/obj"

"$work/obj/bench" "$@" > "$work/run.log" 2>&1
code=$?
grep -E "^BENCH (PASS|FAIL)" "$work/run.log" || { tail -20 "$work/run.log"; fail "the run ended without a verdict (exit $code)"; }
grep -q "^BENCH PASS" "$work/run.log" && fail "the bench passed the faulty RTL"
grep -m3 -E -- "$pattern" "$work/run.log" || fail "BENCH FAIL without a line matching '$pattern'"
echo "bench-fault $name: caught"
