# RAYL implementation flow, times in ps and loads in fF

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable stays free here, as in sign-off's shift mode. Held at 1, it would
# stop OpenSTA from passing a clock through the gates, and shift paths would
# get no hold repair.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Map load (west)
set map_inputs [get_ports {map_valid map_sel[*] map_addr[*] map_data[*]}]
set_input_delay {*}$core_outside -max 550 $map_inputs
set_input_delay {*}$core_outside -min 0 $map_inputs
set_output_delay {*}$core_outside -max 550 [get_ports map_ready]
set_output_delay {*}$core_outside -min 0 [get_ports map_ready]

# AXI4-Lite registers (west)
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
  axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max 1000 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1000 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Hypotheses (north)
set hyp_inputs [get_ports {hyp_valid hyp_data[*]}]
set_input_delay {*}$core_outside -max 400 $hyp_inputs
set_input_delay {*}$core_outside -min 0 $hyp_inputs
set_output_delay {*}$core_outside -max 400 [get_ports hyp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hyp_ready]

# Scores (east)
set_input_delay {*}$core_outside -max 400 [get_ports score_ready]
set_input_delay {*}$core_outside -min 0 [get_ports score_ready]
set score_outputs [get_ports {score_valid score_data[*]}]
set_output_delay {*}$core_outside -max 400 $score_outputs
set_output_delay {*}$core_outside -min 0 $score_outputs

# Scan (south)
set south_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 550 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets (south). They are asynchronous, so their input delay counts from the
# clock edge at the port: a reference pin would add the tree's latency to an
# arrival that has none.
set_input_delay -clock core_clk -max 550 [get_ports {core_rst_n cfg_rst_n}]
set_input_delay -clock core_clk -min 0 [get_ports {core_rst_n cfg_rst_n}]

# Each reset enters only the first stage of its two-stage synchronizer, so its
# setup is bounded to one core cycle instead of timed against the clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# No hold check on the resets: an edge that comes early or late is taken one
# cycle apart by the synchronizer.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
