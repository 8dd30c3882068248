# Synthesis: SystemVerilog through slang, mapped at the slow corner

RTL_FILES ?= $(filter-out %/rayl_clock_gate.sv,$(wildcard $(RAYL_ROOT)/rtl/rayl_pkg.sv) \
  $(sort $(filter-out %/rayl_pkg.sv,$(wildcard $(RAYL_ROOT)/rtl/*.sv))))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_FILES) $(RAYL_FLOW)/rayl_clock_gate.sv
# TRI_II takes the RTL's default unless it is given, so that synthesis, the
# bench and sign-off read the same design.
export VERILOG_TOP_PARAMS = $(if $(TRI_II),TRI_II $(TRI_II))
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_REPEATABLE_BUILD = 1

# The stock full-adder map and ABC's own pass inside synth gave slow carry
# chains at the slow corner, so adders go to ABC as plain gates.
export ADDER_MAP_FILE =

# memory_dff would fold a register into the read port of each seed table
# and then register the table's output under another name, so registers
# stay where the RTL puts them.
export SYNTH_ARGS = -noabc -nordff

# ABC's speed script relaxes every path to the slowest one it sees before
# buffering, here a register with a fanout of about 200, and so maps wide adds
# as near-ripple chains (a 47-bit add took 889 ps in the block against 382 ps
# alone). The mapper script with buffering and sizing keeps them fast.
export ABC_AREA = 1
