include = ["signoff/rayl.limits.toml", "signoff/rayl.power.toml"]
# The patched copy of the checkout and its design description are written by
# make eco-no-return-src.
design = "build/eco/no_return/design.json"
related_clocks = [["core_clk", "cfg_clk"]]
patience = 2

[vars]
src = "build/eco/no_return/src"
layout = "build/orfs/results/asap7/rayl/eco_no_return"

[files]
synth = "$src/build/orfs/results/asap7/rayl/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rayl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rayl_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["$src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$src/tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$src/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["$src/tb/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains after synthesis, and the ECO's new flops are stitched into those chains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "shift"]
reason = "the core reset comes from the SoC with no timing to our clocks and enters a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func", "shift"]
reason = "the configuration reset comes from the SoC with no timing to our clocks and enters a two-stage synchronizer on cfg_clk"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY, so both response buses are tied to zero"

[[allow]]
what = "constant_output"
names = ["score_data[62]", "score_data[63]"]
reason = "bits 63 and 62 of the score word are reserved and read as zero (interface, Score)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers sit at word addresses, so the byte offset within a word is ignored"

# The ECO adds the no-return logic to the release 1.0 layout and moves no cell
# of it. Logic, netlist and clock tree change on purpose.
[frozen]
start = "build/orfs/results/asap7/rayl/eco/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]

# The ECO's own targets, at twice the estimates in the specification's
# "No-return ECO" section
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 440

[[goal]]
figure = "nets_rerouted"
max = 620
