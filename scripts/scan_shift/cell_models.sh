#!/usr/bin/env bash
# Simulation models of the cells in a netlist: cell_models.sh NETLIST OUT_DIR
set -euo pipefail

netlist=$1
out=$2
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# Logic from the typical Liberty views
reads=""
for vt in LVT SLVT RVT; do
  for lib in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    reads+="read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$lib; "
  done
done
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null

# Yosys makes no model from the clock gate's state table, so each ICG gets
# the latch and AND here.
for master in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$netlist" | sort -u); do
  cat <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

EOF
done > "$out/clock_gates.v"
