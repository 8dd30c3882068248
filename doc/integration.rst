Integration notes
=================

These notes are for the SoC team that places RAYL. The block is one flat
ASAP7 macro, 166.32 um square, with its signal pins on M4 to M7 at the edges
and its supply pins on M8 and M9 over the whole block. What is seen at the
ports is in :doc:`interface`. Figures here come from the sign-off layout
(run and commit in the README's status table) unless a section names
another run.

Outline and pins
----------------

The die is 166.32 um square (27,662.4 um2) with its origin at the lower-left
corner, and the core sits 2.16 um inside it on every side. The outline was set
from the first full synthesis at 56% utilization and does not grow. The
block's 432 signal pins sit on the die edge, each group centred on the unit
that it serves, and neighbouring pins alternate between two layers.

=======  ==================================================  ======  ====  ====
edge     ports                                               layers  pins  each
=======  ==================================================  ======  ====  ====
west     ``map_*`` (141), ``axi_*`` (106)                    M4, M6  247   124 on M4, 123 on M6
north    ``hyp_*``                                           M5, M7  98    49 on each
east     ``score_*``                                         M4, M6  66    33 on each
south    ``core_clk``, ``cfg_clk``, resets, ``scan_*``       M5, M7  21    11 on M5, 10 on M7
=======  ==================================================  ======  ====  ====

The two clock pins sit at the centre of the south edge. Signals inside the
block use M2 to M7, and the LEF abstract obstructs M1 to M7 over the whole
block, so the SoC's signal routing crosses the block only on M8 and above,
between the supply straps.

Power
-----

VDD and VSS each have 31 straps of 1.6 um on M8 and 31 on M9, at a pitch of
5.2 um, which are the block's supply pins in the abstract. The SoC's grid
joins them from above on M9. Inside the block the grid runs down to the M1
and M2 rails through M7, M6 and M5 straps.

Our static IR estimate assumes one VDD and one VSS bump every 50 um in x and
y, each about 16 um across, with the VDD grid starting 12.5 um and the VSS
grid 37.5 um from the die's lower-left corner, and every point where the
block's M9 straps of a rail pass under a bump of that rail feeding it. With
the workload's power (62.95 mW, of which the macros 33.75 mW) the block drops
0.93% (6.50 mV, on VSS) of the 2% per rail that the specification allows.
This placement of the bumps relative to the block is a requirement on the SoC
floorplan, and another bump pattern needs the drop to be analysed again. The
macros are taken at 3 mW per ``fakeram_256x128``, 1 mW per
``fakeram7_256x32`` and 0.5 mW per ``fakeregfile_64x64`` or
``fakeregfile_32x46``.

Clocks
------

``core_clk`` (1.0 GHz) and ``cfg_clk`` (500 MHz) must come from one source,
with ``cfg_clk`` divided by two by the SoC's clock controller and its rising
edges aligned with those of ``core_clk`` at the block's pins. Every path
between them is timed as synchronous, so the two pins must be balanced as one
clock. Setup uncertainty is 30 ps and hold uncertainty 8 ps.

Both trees inside the block are built to the same insertion delay. The port
budgets count from the mean clock arrival at the block's registers, so the
SoC's clock at its own registers must be balanced to the block's pin plus this
insertion delay.

=============  ===================  ===================  =====================
clock          mean insertion, SS   mean insertion, FF   register spread, SS
=============  ===================  ===================  =====================
``core_clk``   360.8 ps             215.3 ps             342 to 433 ps (late)
``cfg_clk``    360.7 ps             212.9 ps             378 to 392 ps (late)
=============  ===================  ===================  =====================

The mean insertion is sign-off's, the mean of early and late arrival over the
registers, with the clock pin driven by a ``BUFx4``. The timing models take
the clock as an ideal edge at the pin instead, and their mean insertion is
then 334.3 ps (``core_clk``) and 355.4 ps (``cfg_clk``) at SS, 205.1 ps and
210.3 ps at FF. The spread is the late arrival of ``make clock-report``.

========================  =======================  ========  ===========
interface                 ports                    clock     budget
========================  =======================  ========  ===========
map load (west)           ``map_*``                core      550 ps
AXI4-Lite (west)          ``axi_*``                cfg       1000 ps
hypotheses (north)        ``hyp_*``                core      400 ps
scores (east)             ``score_*``              core      400 ps
scan (south)              ``scan_in``,             core      550 ps
                          ``scan_out``
========================  =======================  ========  ===========

A budget is the delay that the SoC may spend outside the block on an input
(after its launch) or an output (before its capture), and the SoC must hold
each input for 0 ps after the clock at the registers. Inputs are taken as
driven by a ``BUFx4`` and outputs see 10 fF. ``scan_en`` has no budget in
functional use, where it is tied low; in scan shift it has 4.0 ns of the
scan cycle, like every port (section "Scan").

Resets
------

``core_rst_n`` and ``cfg_rst_n`` need no timing to the clocks. Each enters a
two-stage synchronizer in its own domain, which resets every other flop of
that domain synchronously, so the block has no asynchronous reset. Each reset
must be held low for its minimum length, 8 ``core_clk`` cycles and 4
``cfg_clk`` cycles, with both clocks running. The block's timing bounds each
reset to one core cycle from its pin to the first synchronizer stage.

Scan
----

In scan shift both clock ports carry the 100 MHz scan clock and ``scan_en``
is high. Every flop is a scan flop with no asynchronous reset, and every clock
gate is open while ``scan_en`` is high. Functional use ties ``scan_en`` low.
The block has eight chains, ``scan_in[k]`` to ``scan_out[k]``, with 10,141
flops in all. The scan flops have only an inverting output, so a chain of odd
length returns its data inverted.

=========  ==============  ==============  ===========
chain      clock           flops           at the port
=========  ==============  ==============  ===========
0 to 6     ``core_clk``    1,434 or 1,435  true for 1,434, inverted for 1,435
7          ``cfg_clk``     100             true
=========  ==============  ==============  ===========

The exact length of each chain is in the ``make scan-shift`` report, which
flushes every chain on the sign-off netlist.

``scan_en`` is timed in ``shift`` only, with 4.0 ns after the mean clock
arrival at the registers for its rise and its fall, and must be held for 0 ps
after it. It reaches the scan enable of each of the 10,141 scan flops (10,172 in
1.1) and 196 clock gates through at most 10 buffers. The SoC's capture cycle runs on
the scan clock: a capture at the functional 1 GHz is not timed. From the
``scan_en`` pin (``make scan-enable``, on sign-off's parasitics):

=========  ===================  ===================  ============  ============
layout     latest at flops      latest at gates      earliest      hold slack
           SS / FF              SS / FF              SS / FF       at FF
=========  ===================  ===================  ============  ============
1.0        311.7 / 227.0 ps     282.2 / 204.2 ps     82.6 / 56.5   17.9 ps
1.1        313.9 / 227.0 ps     282.2 / 204.2 ps     82.6 / 56.5   17.8 ps
=========  ===================  ===================  ============  ============

Views
-----

``make views`` builds the hand-off views from the sign-off layout into
``build/views``. None is committed, and each is rebuilt from the sources.

=====================  ==========================================================
file                   contents
=====================  ==========================================================
``rayl.gds``           the layout as streamed for sign-off (its GDS)
``rayl.lef``           abstract: outline, signal pins, supply pins on M8 and M9,
                       obstructions on M1 to M7
``rayl_ss.lib``        timing model, SS (0.63 V, 100 C), mode func
``rayl_ff.lib``        timing model, FF (0.77 V, 0 C), mode func
``rayl_ss_min.lib``    hold view of ``rayl_ss.lib``
``rayl_ff_min.lib``    hold view of ``rayl_ff.lib``
``rayl.v``             final netlist of the layout
``rayl_ss.spef``       sign-off's extraction, slow corner
``rayl_ff.spef``       sign-off's extraction, fast corner
``rayl_func.sdc``      stand-alone constraints, mode func
``rayl_shift.sdc``     stand-alone constraints, mode shift
=====================  ==========================================================

The timing models are written from the routed netlist with sign-off's
parasitics, each corner in a session of its own, and from constraints without
a driving cell or a load, so that the SoC's own drivers and loads are not
counted twice. ``write_timing_model`` ignores timing derates, so the session's
delays are written as SDF, scaled by the SDC's derates (5% on cells and nets,
10% on the SRAM views) and read back before the model is written. Against a
flat derated timing run on fifteen ports, the models agree within 0.05 ps for
setup, 1.5 ps for hold and 1 ps for clock-to-output. Next to each model,
``rayl_ss.arrival`` and ``rayl_ff.arrival`` give the mean clock insertion in
the model's frame.

``write_timing_model`` writes only the latest path from the clock to each
output, and the earliest output change comes well before it (at SS and 10 fF,
``score_data[0]`` falls from 486 ps but its model says 708 ps). Each model
therefore has a hold view beside it, which is the same model with the
earliest path in every clock-to-output table. The writer measures it in the
same session at each load point of the table, with the SDC's derates, before
the derated SDF is read. The SoC reads the hold view as the min library of the
corner, for example in OpenSTA::

    define_corners ss ff
    read_liberty -corner ss -max rayl_ss.lib
    read_liberty -corner ss -min rayl_ss_min.lib
    read_liberty -corner ff -max rayl_ff.lib
    read_liberty -corner ff -min rayl_ff_min.lib

Setup and the latest outputs then come from the model, and hold and the
earliest outputs from the hold view. The clocks must be propagated. The
models carry the block's clock insertion as clock tree path arcs, and with an
ideal clock STA takes that insertion off every clock-to-output delay. Note
that a table's load is the whole net, including the pin's own capacitance
(1.3 fF for ``score_data[0]``), as STA counts it.

The stand-alone SDCs give clocks, budgets and exceptions as numbers, with the
reason for each exception. Each budget counts from the clock arrival at one
register whose arrival is within 0.4 ps of the mean at both corners
(``u_beam_setup.sum_1[22]`` for ``core_clk``, ``u_regs.axi_rdata[6]`` for
``cfg_clk``). Read with the final netlist and sign-off's SPEF in a plain STA
session, the func SDC gives sign-off's setup slack at SS exactly (+24.15 ps)
and hold at FF within 0.07 ps (+5.85 against +5.92 ps), on the safe side,
since sign-off picks its reference register per corner.

Two checks come with the views. ``make liberty-check`` holds every port's
arcs in both models to the budgets above, in the frame that the budgets count
from. With ``T`` the clock period, ``B`` the budget and ``L`` the model's mean
insertion, an input's setup must be at most ``T - B - L`` and its hold at most
``L``, and an output's clock-to-output at 10 fF must be at most ``T - B + L``
and its earliest clock-to-output at least ``L``. For a ``hyp_*`` input at SS
this allows a setup of 1000 - 400 - 334.3 = 265.7 ps, which is stricter than
the plain 600 ps. The check takes setup and the latest output from the model,
and hold and the earliest output from the hold view, as STA does. It fails if
the two files differ in any pin or arc, or if an earliest table value is
later than the latest one. The worst margins of the models of the sign-off layout are
these (ps).

=========  ==============  ============  ===============  ==============
ports      setup SS / FF   hold SS / FF  output SS / FF   earliest SS / FF
=========  ==============  ============  ===============  ==============
map        135.6 / 271.7   46.1 / 27.5   70.2 / 258.6     164.7 / 85.8
hyp        106.4 / 292.1   29.8 / 23.7   66.2 / 299.7     237.5 / 138.9
score      367.9 / 467.7   70.0 / 36.4   193.9 / 361.4    115.7 / 67.1
axi        433.7 / 703.4   56.0 / 28.0   606.9 / 775.4    91.4 / 48.0
scan       280.0 / 360.2   53.2 / 27.0   136.1 / 270.1    170.5 / 92.0
=========  ==============  ============  ===============  ==============

Ports without arcs are left out by name, each for its reason: ``scan_en``
(held low in func mode), ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` (not
read), ``axi_bresp``, ``axi_rresp`` and ``score_data[63:55]`` (tied low), the
clocks, and the resets, whose bound of one core cycle to the first
synchronizer stage is not checked in the models. The tied outputs and unread
inputs are taken from the sign-off configuration that ``LIBERTY_CONFIG``
names (``signoff/rayl.toml`` by default). Views of release 1.1 are checked
with ``LIBERTY_CONFIG=signoff/rayl_no_return.toml``, in which only
``score_data[63:62]`` are tied.

``make abstract-check`` shows what it means for this block that the SoC
floorplan accepts the abstract. A parent design reads the kit's technology
LEF and the abstract, and places the block as a fixed macro in a die 200.88
um square. It then finds every signal pin on its planned edge and layer on
the outline, VDD and VSS with 31 shapes each on M8 and on M9 and no
obstruction over them, and M1 to M7 obstructed over the block except for a
spacing gap around each signal pin. Its router then connects one parent port
to each of the 432 signal pins on M2 to M7 with no violation. The parent
ports face the block's pins on the same layer, so these routes are short and
straight. They show that every pin can be reached from outside, not that a
crowded SoC routes around the block.

Typical-only SRAM views
-----------------------

The kit's SRAM and register-file models (``fakeram_256x128``,
``fakeram7_256x32``, ``fakeregfile_64x64`` and ``fakeregfile_32x46``) have one
typical timing view, which every corner reads with a 10% derate each way, and
their power is the fixed figure per macro given above. Every figure that
depends on a macro arc (the slack of paths through the macros, the block's
timing models at both corners, the power and the IR drop) is therefore an
estimate, and the models' headers say so.

Cells and utilization
---------------------

================================  ============================================
figure                            value
================================  ============================================
standard cells, final             80,946 (3,350 taps, 53,876 decaps and
                                  49,508 fillers not counted)
LVT                               76,334 (94.3%)
SLVT                              4,596 (5.7%, against a limit of 35%)
RVT                               16 (0.0%, hold cells of the timing ECO)
utilization at the start of       55% of the core with macros (14,467 um2),
placement                         47.0% of the 22,237 um2 outside the macros
utilization, final                57.7% of the core with macros, 50.1% of the
                                  area outside the macros
================================  ============================================

The start of placement is the flow's global placement log. The final figures
are ``make vt-util`` on the sign-off layout.

Release 1.1
-----------

Release 1.1 is an ECO on the 1.0 layout (specification, "No-return ECO").
For the SoC it changes only the score word: a beam with measured range 0
adds nothing to the score and the hit count, and ``score_data[61:55]``
counts such beams (0 to 64); ``score_data[63:62]`` stay reserved and read
as zero (interface, score table). The outline, the pins, their order, edges
and layers, the supply pins and the port budgets are those of 1.0, which
sign-off's frozen check holds.

``make release-no-return`` builds the 1.1 views from the ECO layout into
``build/views_no_return``, with the same files as above, and checks them
with the 1.1 port list. The worst margins of the 1.1 models (ps), from the
release run in a clean clone (README, "Release run of 1.1"):

=========  ==============  ============  ===============  ==============
ports      setup SS / FF   hold SS / FF  output SS / FF   earliest SS / FF
=========  ==============  ============  ===============  ==============
map        135.4 / 271.5   46.3 / 27.6   70.4 / 258.8     164.5 / 85.6
hyp        104.6 / 293.6   30.3 / 22.2   66.3 / 299.7     237.6 / 138.9
score      367.1 / 467.3   70.5 / 36.7   181.3 / 358.0    118.3 / 68.7
axi        433.7 / 703.4   56.0 / 28.0   606.9 / 775.4    91.4 / 48.0
scan       280.4 / 360.5   53.4 / 26.6   136.2 / 270.2    170.4 / 91.8
=========  ==============  ============  ===============  ==============

The ECO adds 31 scan flops, stitched into the core_clk chains: the chains
are 1,434, 1,434, 1,436, 1,434, 1,436, 1,434, 1,464 and 100 flops long
(10,172 in all), and every chain returns its data true at the port
(``make scan-shift`` on the ECO layout). Clock insertion is unchanged to
within 0.2 ps (core_clk mean 385.7 ps at SS against 385.5). The layout has
81,166 standard cells (220 added: 172 logic, 31 flops, 8 input buffers, 7
output buffers, 2 hold buffers), 5.7% SLVT, and 57.8% utilization of the
core with macros (50.2% outside them).

Release 1.2
-----------

Release 1.2 is the 1.1 layout with spare cells added (specification, "Spare
cells"), so that a later fix of a few registers and gates can be made in the
metal layers alone. Function, pins, port budgets, the clock tree and every
1.1 cell are unchanged, so the views replace the 1.1 views one for one and
the SoC needs no other change.

There are 54 groups of 18 cells over the whole core, 972 cells in all: per
group two ``SDFHx1`` scan flops, an ``XOR2x2``, two ``AO22x1``, an
``AOI21x1``, an ``OAI21x1``, two ``NAND2x1``, two ``NOR2x1``, three
``BUFx2``, two ``INVx2`` and its own ``TIEHIx1`` and ``TIELOx1``. Every
logic cell lies within 20 um of a group. They are found by name: every spare
and tie cell is ``spare_g<NN>_<kind><i>`` (``spare_g05_nand0``), and the
group's tie nets are ``spare_g<NN>_hi`` and ``spare_g<NN>_lo``. ``make
spare-report`` writes ``spares.txt`` beside the layout, one line for each
spare with its cell, its lower-left corner in um and its group, and checks
that every input is tied within its group, that no output has a load and
that no spare flop is on a clock net. The spares carry ``dont_touch`` in the
database.

Spare flops are on no clock net and in no scan chain, so the chains, their
lengths and the scan test are those of 1.1. A metal-only change that takes a
spare into use reconnects it as the specification's "Taking spares into use"
says, and the next release's notes give the new chain lengths.
