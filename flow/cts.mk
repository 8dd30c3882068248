# Clock trees: core_clk from the south centre, macros' clock pins hung on the
# register tree after the tree is built, cfg_clk brought to core_clk's
# insertion delay, then timing repair with the port budgets of the built tree

# Clock wires go on M5 (19 ohm/um) rather than the platform's 51 ohm/um
# estimate, so the tree is sized for the wires it gets.
export PRE_CTS_TCL = $(RAYL_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(RAYL_FLOW)/cts_post.tcl

# The stock arguments with level balancing: 84% of the core_clk registers sit
# behind 196 clock gates, and without it the gated registers spread over
# 102 ps and the whole clock over 243 ps at the slow corner (run record
# "Clock trees").
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# The port budgets follow the built tree, so repair waits for the SDC to be
# read again in the hook (POST_CTS_TCL).
export SKIP_CTS_REPAIR_TIMING = 1

# Margins in ps over the SDC's uncertainty: routing adds wire to every path,
# and sign-off reads hold one corner at a time.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12
