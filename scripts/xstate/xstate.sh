#!/usr/bin/env bash
# Four-state reset check with Icarus:
#   scripts/xstate/xstate.sh rtl [edit.sed]     RTL, optionally a copy edited by a sed script
#   scripts/xstate/xstate.sh file.odb | file.v  gate-level netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/xstate
input=${1:-rtl}
work=${XSTATE_WORK:-$root/build/scan/xstate}
threads=${THREADS:-4}
start=$SECONDS

fail() {
  echo "xstate: $1"
  echo "XSTATE FAIL"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
plusargs=()

case $input in
  rtl)
    # The behavioural clock gate of rtl/ is the one simulated here.
    rtl=$root/rtl
    if [[ $# -ge 2 ]]; then
      mkdir -p "$work/rtl"
      cp "$root"/rtl/*.sv "$work/rtl/"
      sed -i -f "$2" "$work"/rtl/*.sv
      diff -r "$root/rtl" "$work/rtl" > "$work/edit.diff" && fail "$2 changed nothing"
      echo "xstate: RTL copy edited by $2:"
      grep '^[<>]' "$work/edit.diff" || true
      rtl=$work/rtl
    fi
    sources=("$rtl/rayl_pkg.sv")
    for file in "$rtl"/*.sv; do
      [[ $file == */rayl_pkg.sv ]] || sources+=("$file")
    done
    ;;
  *.odb | *.v)
    [[ -f $input ]] || fail "no file $input"
    if [[ $input == *.odb ]]; then
      cp "$input" "$work/design.odb"
      SCAN_DB=$work/design.odb SCAN_NETLIST=$work/rayl.v \
        openroad -no_init -exit -threads "$threads" "$root/scripts/scan_shift/write_netlist.tcl" \
        > "$work/netlist.log" 2>&1 || fail "netlist not written (see $work/netlist.log)"
    else
      cp "$input" "$work/rayl.v"
    fi
    "$root/scripts/scan_shift/cell_models.sh" "$work/rayl.v" "$work"
    sources=("$work/cells.v" "$work/clock_gates.v" "$work/rayl.v")
    if grep -q '^ *SDF[HL]x' "$work/rayl.v"; then
      plusargs+=(+scan_out_exempt)
    fi
    ;;
  *)
    fail "$input is neither rtl nor a database or netlist"
    ;;
esac

iverilog -g2012 -o "$work/rayl_xstate_tb.vvp" -s rayl_xstate_tb \
  "${sources[@]}" "$root"/tb/macros/*.sv "$here/rayl_xstate_tb.sv" > "$work/compile.log" 2>&1 \
  || { grep -v '^.*: sorry: constant selects' "$work/compile.log" | tail; fail "Icarus could not compile"; }
result=0
vvp -n "$work/rayl_xstate_tb.vvp" "${plusargs[@]}" 2>&1 | tee "$work/sim.log" || result=$?

echo "xstate: $((SECONDS - start)) s"
if (( result != 0 )) || ! grep -q "^XSTATE PASS" "$work/sim.log"; then
  echo "XSTATE FAIL"
  exit 1
fi
