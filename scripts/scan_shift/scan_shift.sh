#!/usr/bin/env bash
# Scan shift simulation of a database or netlist:
#   scripts/scan_shift/scan_shift.sh [file.odb | file.v]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/scan_shift
input=${1:-${SCAN_DB:-$root/build/orfs/results/asap7/rayl/base/6_final.odb}}
work=${SCAN_WORK:-$root/build/scan/shift}
threads=${THREADS:-4}
start=$SECONDS

if [[ ! -f $input ]]; then
  echo "scan_shift: no file $input"
  echo "SCAN SHIFT FAIL"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Netlist
case $input in
  *.odb)
    # A running flow may rewrite the database, so we read a copy.
    cp "$input" "$work/design.odb"
    SCAN_DB=$work/design.odb SCAN_NETLIST=$work/rayl.v \
      openroad -no_init -exit -threads "$threads" "$here/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
      || { tail "$work/netlist.log"; echo "SCAN SHIFT FAIL"; exit 1; }
    ;;
  *.v)
    cp "$input" "$work/rayl.v"
    ;;
  *)
    echo "scan_shift: $input is neither a database nor a netlist"
    echo "SCAN SHIFT FAIL"
    exit 1
    ;;
esac

"$here/cell_models.sh" "$work/rayl.v" "$work"

# Chains by structure, without the flops of a spare list (SPARES)
trace=0
python3 "$here/scan_trace.py" "$work/rayl.v" --plusargs "$work/chains.args" ${SPARES:+--spares "$SPARES"} \
  --models "$work/cells.v" "$work/clock_gates.v" "$root"/tb/macros/*.sv | tee "$work/trace.log" || trace=$?
if [[ ! -f $work/chains.args ]]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi

# Simulation
# The C++ is compiled without optimization: the run is short and the build
# is most of the time.
verilator --binary --timing -O1 -j "$threads" --build-jobs "$threads" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --top-module rayl_scan_tb --Mdir "$work/obj" -o rayl_scan_tb \
  "$work/cells.v" "$work/clock_gates.v" "$root"/tb/macros/*.sv "$work/rayl.v" "$here/rayl_scan_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN SHIFT FAIL"; exit 1; }
simulation=0
"$work/obj/rayl_scan_tb" $(cat "$work/chains.args") 2>&1 | tee "$work/sim.log" || simulation=$?

echo "scan_shift: $((SECONDS - start)) s"
if (( trace != 0 || simulation != 0 )) || ! grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
