Clock trees
===========

These runs build the clock trees on the placed database of the run record
"Placement with ABC's mapper script" (commit ``99a720b``) with ``make cts``,
and repair setup and hold after the SDC is read again on the built tree. The
figures come from the flow's log (flow SDC, ``scan_en`` free, slow corner for
setup and fast for hold, placement parasitics) and from
``scripts/clock_report.tcl`` (``rayl_func.sdc``, one corner a session).

First tree
----------

The stock tree builder splits ``core_clk`` in two. The 196 clock gates go on
one tree and the 1,609 registers on the free clock on another::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 196 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1609 sinks.

We hung each macro's clock pins on a buffer fed like the nearest leaf
buffer of the free tree. Those leaves are sparse, so four macros were fed from
one leaf 95 to 100 um away. The clock report read them 50 to 269 ps after the
registers' mean at SS, and the free registers behind that leaf at up to
585 ps, which gave 243 ps of register skew. Repair then inserted 11,248 hold
buffers, most of them on the SRAM inputs (worst -117 ps before repair).

cfg_clk balancing worked as planned in every run: its tree alone reached
107 ps against 348 ps, one ``BUFx4`` stage added 24.2 ps, and ten stages
brought it to 351.0 ps (the hook's measure, the mean from the sign-off tool's SDC procedures).

Macro clocks from the tree by timing
------------------------------------

The second run fed each macro buffer from the tree buffer whose arrival came
nearest the registers' mean, and added level balancing to the tree builder.
Level balancing changed nothing that we could measure (skew 109 against
103 ps). The macros still came 43 to 71 ps late, because a 40 to 100 um
clock wire into a 25 fF pin costs far more than the estimate of 0.1 ps per um
that chose the tap. Hold buffers fell to 5,806.

The third run taps the nearest tree buffer that is at least 100 ps early and
adds delay buffers in front of the macro buffer, measured after each round,
until the macro clock lies within 12 ps of a target 40 ps ahead of the
registers' mean. Arriving early spares the 50 ps input hold of the SRAMs a
buffer chain on each of their 1,080 inputs, and the write paths into them
are short. The hook read the macros at 323 to 357 ps against a target of
332 ps. The clock report on the repaired database::

    slow core_clk all registers 10042: insertion min 349.7 mean 395.7 max 452.8 ps, skew 103.1 ps
    slow cfg_clk mean minus core_clk mean: -10.2 ps
    slow macro u_bank3.g_32x46.u_macro/wclk: insertion 317.7 ps, -78.1 ps from the register mean
    slow macro u_beam.g_64x64.u_macro/wclk: insertion 389.8 ps, -5.9 ps from the register mean
    fast core_clk all registers 10042: insertion min 216.7 mean 251.4 max 292.8 ps, skew 76.1 ps
    fast cfg_clk mean minus core_clk mean: -15.8 ps

The hold repair of this run left -13.1 ps (RSZ-0064) on scan shift paths
such as ``u_traversal.box_trav_word[45]`` into ``u_range_scorer.range_stage3[2]``
through three hold buffers, and the database holds 8,279 hold buffers. The
worst hold path shows why: chain neighbours sit on different gated branches,
and the capture clock comes 57 ps after the launch clock at FF::

    215.0 ^ u_traversal.box_trav_word[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    272.6 ^ u_range_scorer.range_stage3[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -3.4   slack (VIOLATED)

So most hold buffers serve the scan chains, which were stitched by location
before the tree existed. ``flow/scan_reorder.tcl`` now reorders each chain on
the built tree: registers of one leaf net stay together, in falling order of
clock arrival, and the leaf groups keep the serpentine order.

=====================================  ==========  ==========  ==========
figure (flow log, SS setup, FF hold)   run 1       run 2       run 3
=====================================  ==========  ==========  ==========
worst setup slack after repair         -9.8 ps     -9.9 ps     -8.0 ps
worst hold slack after repair          +11.4 ps    +11.6 ps    -13.1 ps
hold buffers                           11,248      5,806       8,279
core_clk register skew at SS           243.1 ps    109.0 ps    103.1 ps
macro clocks against register mean     +50..+269   +43..+71    -78..-6
=====================================  ==========  ==========  ==========

The worst setup paths after repair all end on clock-gate and scan-enable pins
(``u_traversal.u_ctx2_gate.u_icg/SE``), which ``scan_en`` drives from the port
with its 550 ps budget, and which the sign-off modes hold constant.

The clock report failed on runs 2 and 3, on the macros (run 2, every macro
late) and on the register skew over 100 ps (run 3). That is a design miss
and stays open. Its limits on the macro window were set from the design
intent after run 3 (80 ps early to 10 ps late).

Chains reordered on the tree
----------------------------

With ``flow/scan_reorder.tcl`` each chain was walked in full (1,434 or 1,435
registers in 164 to 227 leaf groups, and 100 in 8 on ``cfg_clk``) and 9,926
registers moved. Hold endpoints before repair fell from 5,682 to 2,277 and
hold buffers from 8,279 to 3,709. Repair still stopped at -18.8 ps on a few
shift paths that cross from a free branch to a gated one (RSZ-0064), which
global route repairs again.

Register files behind their gates
---------------------------------

The netlist trace of the scan shift check then showed that every run so far
had left the register files' 14 read and write clock gates driving nothing:
the hook had put both clock pins of a register file on one buffer fed from
the free tree. The hook now groups the pins by the net they came off, so each
gated pin goes back behind its gate through a buffer of its own, and only the
three SRAMs tap the free tree. The gates' outputs arrive at 255 to 344 ps in
the hook, so most of them need no delay buffer, and two write clocks land
late. The clock report on this run (run 6), its lines for the late pins::

    slow core_clk all registers 10042: insertion min 349.2 mean 394.4 max 449.2 ps, skew 99.9 ps
    slow cfg_clk mean minus core_clk mean: -8.9 ps
    slow macro u_bank0.g_32x46.u_macro/wclk: insertion 407.5 ps, +13.1 ps from the register mean
    slow macro u_bank0.g_32x46.u_macro/rclk: insertion 408.1 ps, +13.7 ps from the register mean
    slow macro u_bank4.g_32x46.u_macro/wclk: insertion 405.7 ps, +11.3 ps from the register mean
    clock_report: FAIL
    fast core_clk all registers 10042: insertion min 216.6 mean 250.9 max 290.8 ps, skew 74.3 ps
    fast cfg_clk mean minus core_clk mean: -15.3 ps
    clock_report: PASS

Three pins are a miss against the specification's window (10 ps late at
most): both clocks of ``u_bank0`` and the write clock of ``u_bank4``. An
earlier version of this record named the two write clocks only; the read
clock of ``u_bank0`` is in the same report. A gate whose output is late needs
its clock input fed earlier, which the hook does not do yet.

=====================================  ==========  ==========  ==========
figure                                 run 3       run 5       run 6
=====================================  ==========  ==========  ==========
chains                                 stitch      reordered   reordered
register files' clocks                 free        free        gated
hold endpoints before repair (FF)      5,682       2,277       2,378
hold buffers in the database           8,279       3,709       4,176
worst setup slack after repair (SS)    -8.0 ps     -8.0 ps     -5.4 ps
worst hold slack after repair (FF)     -13.1 ps    -18.8 ps    +11.0 ps
core_clk register skew at SS           103.1 ps    103.1 ps    99.9 ps
standard cells (``vt_util``)           --          --          81,758
=====================================  ==========  ==========  ==========

The repair log's own count of hold buffers ("Inserted 1254 hold buffers" in
run 6, 40 in run 3) falls short of the buffers in the database, so the
table counts instances named ``hold*``. Run 6 also measured 6.6% SLVT and
58.0% utilization (``scripts/vt_util.tcl``), and the scan shift check passed
all eight chains on it (10,142 flops, 107 s).

Clock gates fed from an early tap (run 7, not adopted)
------------------------------------------------------

Trial on the placed database of run 6, in a flow variant of its own, with a
change to ``flow/cts_post.tcl`` that is not on the main line: each register
file's clock gate leaves its leaf for a BUFx4 of its own, fed from the
nearest tree buffer at least 100 ps before a target 20 ps ahead of the
registers' mean, and the delay chain then sets the gate's arrival as it does
for the SRAMs. The hook's lines for the two late gates::

    cts_post: clock gate u_bank0.u_write_gate.u_icg fed through rayl_macro_gatefeed_u_bank0_u_write_gate_u_icg from delaybuf_24_core_clk (arrival 182.7 ps, 12.0 um away)
    cts_post: clock gate u_bank4.u_write_gate.u_icg fed through rayl_macro_gatefeed_u_bank4_u_write_gate_u_icg from delaybuf_23_core_clk (arrival 221.1 ps, 2.7 um away)
    cts_post: u_bank0.g_32x46.u_macro/wclk clock at 346.7 ps after 2 delay buffers (target 351.7 ps)
    cts_post: u_bank4.g_32x46.u_macro/wclk clock at 352.2 ps after 1 delay buffers (target 351.7 ps)

The clock report (SS, placement parasitics, as for run 6) then put every
macro pin inside the window, from -52.3 to -7.7 ps, but the register skew
rose from 99.9 to 102.8 ps (max 449.2 to 453.1 ps), over the specification's
100 ps::

    slow core_clk all registers 10042: insertion min 350.3 mean 396.4 max 453.1 ps, skew 102.8 ps
    clock_report: miss: core_clk register skew 102.8 ps over 100
    clock_report: FAIL

Global route on it, against global route on run 6: setup -19.8 against
-17.9 ps, TNS -2,210 against -1,054 ps (repair's worst endpoint a clock
gate's SE pin, which scan_en drives), hold +6.9 against +6.1 ps, 156 hold
buffers added there against 7, 85,238 cells against 85,440, no overflow and
no antenna violation in either.

Decision: not adopted for the first detailed route. It trades three macro
pins for the register skew, its setup at global route is no better, and the
first detailed route had already started on run 6's scripts. The register
skew, which both runs miss or just meet, is the next thing to study in the
tree.

Not done
--------

The routed tree (run 6's scripts, clean checkout) is measured in
``runs/make_signoff.rst``: skew 102.1 ps and five register-file clocks late at
SS on the extracted wires. The cause of the remaining skew among
the 196 gated branches was not studied.
