include = ["signoff/rayl.limits.toml", "signoff/rayl.power.toml"]
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]
# The flat block has about 85,000 cells after routing, above the sizes that
# the tools' default time-outs are set for.
patience = 2

# The judged layout is the timing ECO's (make eco). The flow's own final
# database can be judged with -D layout=build/orfs/results/asap7/rayl/base.
[vars]
layout = "build/orfs/results/asap7/rayl/eco"

[files]
synth = "build/orfs/results/asap7/rayl/base/1_2_yosys.v"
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
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains after synthesis"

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
names = ["score_data[55]", "score_data[56]", "score_data[57]", "score_data[58]", "score_data[59]",
  "score_data[60]", "score_data[61]", "score_data[62]", "score_data[63]"]
reason = "bits 63 to 55 of the score word are reserved and read as zero (interface, Score)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers sit at word addresses, so the byte offset within a word is ignored"

# The timing ECO swaps Vt flavours only. The clock tree is left out, since its
# clock step swaps clock buffers and gates on purpose.
[frozen]
start = "build/orfs/results/asap7/rayl/base/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
