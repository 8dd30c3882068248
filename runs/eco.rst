Timing ECO stage
================

The ECO stage (``make eco``, ``flow/eco.tcl``) mends what sign-off missed on
the routed block. Every run below started from the final database of the
clean-checkout run (commit ``20db96a``, ``runs/make_signoff.rst``), with the
SS and FF parasitics that ``signoff run --only parasitics`` extracted from
it. Sign-off had found hold at -5.1 ps at FF on four input-port paths and
29 scan-enable pins at up to 344 ps of slew against Liberty's 320 ps at SS
(``runs/signoff.rst``).

Runs 1 and 2: resizer repair and an incremental route
-----------------------------------------------------

Run 1 crashed in ``repair_timing -setup`` (segmentation fault in
``rsz::RepairSetup::repairEndpoint``), so setup repair was dropped. The setup
misses in the flow SDC are ``scan_en`` paths, which sign-off holds by case
analysis.

Run 2 ran ``repair_design`` and hold repair to 5 ps::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco: 16 instances new, resized or moved; 17 nets ripped up

The global route gave every net a guide, and the detailed router then
rerouted the whole die. We stopped it after its first pass (32 min, 1,104
violations).

Run 3: route only the changed nets
----------------------------------

Run 3 first swapped Vt flavours for hold, then put a copy of the scan-enable
driver in front of the farther 32 of its 65 loads. It took the wires off that
net, off the new net, and off the gated clock that the router's own report
named, and cleared the guides of the other 82,232 nets so that only those three were
routed. Track assignment saw only those nets (59 vertical and 81 horizontal
wires), but the first pass still visited the whole die::

    [INFO DRT-0199]   Number of violations = 1038.
    Metal Spacing      346    660      5      0     (M1 M2 M3 M4)
    [INFO DRT-0267] cpu time = 03:14:00, elapsed time = 00:25:33

The second pass stood at 1,021 markers after 14 minutes. Nearly all markers
are M1 and M2 spacing in areas that the ECO did not touch, and the router
cannot rip up nets without guides, so we stopped the run as not converging.
Run 2 showed the same count with every guide kept. We take these markers to
come from reading the routed database back into the router, since the first
route ended with one marker, but the cause was not traced further.

Run 4: Vt swaps only (adopted)
------------------------------

The flavours of an ASAP7 cell share one layout, so a swap changes neither
placement nor wiring, and it needs only a new GDS. Run 4 does only that:

- Hold: every cell on the data path of an FF endpoint under 5 ps goes one
  flavour slower, as long as its SS setup stays above 50 ps. This gave ten
  buffers on four input paths, moved from L to R.
- Slew: the scan-enable branch driver ``place5939`` goes from
  ``BUFx5_ASAP7_75t_L`` to ``_SL``. That brought the worst pin from 344 to
  323 ps. Then its 65 scan-flop loads go to ``SDFHx1_ASAP7_75t_R``, whose
  ``SE`` pin is 3% lighter, which brought it to 315 ps. The worst setup slack
  of those flops went from 154.9 to 143.8 ps.

The R cells come from the kit's R LEF and Liberty. The ECO variant's GDS step
merges the R layouts (``ASAP7_USE_VT = LVT SLVT RVT``), and the project's own
scripts now read the R views as well.

The stage's own lines (``make eco-stage``, 8 threads, 1.5 min, then the
final report and the GDS in 5.5 min)::

    eco: before: setup slow 28.0 ps, hold fast -4.6 ps, hold slow 10.2 ps
    eco: before: 29 pins over their max slew at the slow corner
    eco: hold: left at 0.8 ps: u_range_scorer.g_acc[1].hyp_id[8]$_DFF_P_/D
    eco: hold: left at 2.2 ps: u_range_scorer.g_entry[45].entry[19]$_DFF_P_/SI
    eco: after: setup slow 28.0 ps, hold fast 0.8 ps, hold slow 23.1 ps
    eco: after: 0 pins over their max slew at the slow corner

The stage times with both corners loaded, and it reads FF hold 0.5 ps
better than sign-off, which loads one corner at a time.

======================================  ===============  ===============
``signoff run``, same checks            before the ECO   after run 4
======================================  ===============  ===============
hold, func and shift, FF                -5.1 ps          +0.3 ps
hold, SS                                +10.3 ps         +23.2 ps
setup, func, SS                         +28.0 ps         +28.0 ps
max-slew misses at SS                   29 (344 ps)      0 (315 ps)
R-flavour cells                         0                75
======================================  ===============  ===============

The "after" column comes from a sign-off run on run 4's layout (see
``runs/signoff.rst``, third run). The R-cell count comes from
``make vt-util`` on that layout. Hold at FF passes by only 0.3 ps. The
endpoint is ``u_range_scorer.g_acc[1].hyp_id[8]``, and its path is the
port's own input buffer, which is already in the slowest flavour. The one
larger step left would be a capture-flop swap, and trying the R flop there
broke setup at SS, so we did not take it.

Runs 5 to 7: clock swaps for the specification's clock limits
--------------------------------------------------------------

The layout checks of run 4 still failed two of the specification's own clock
limits at SS (``make clock-report``): register skew 102.1 ps against 100,
and five register-file clock pins 15 to 22 ps later than ``core_clk``'s
register mean, against 10. Each late pin sits behind its own clock gate and
buffer (``ICGx2`` and ``BUFx8`` in L), and the latest registers are behind the
triangle tester's first stage gate. Run 5 added a clock step ahead of the
hold step. The cells on a late macro pin's own branch go to SL until the pin
is within 8 ps of the mean. Then the leaf buffer of the latest register goes
to SL until the skew is within 98 ps. Each swap is undone if setup at SS
falls under 20 ps or a new hold miss appears at FF. Run 5 left
``u_bank5 rclk`` at +10.0 ps, because its branch ends at a shared leaf
buffer. Run 6 may also swap up to two shared levels, and it swapped the
leaves ``clkbuf_leaf_10`` and ``clkbuf_leaf_45``. The second of these also
feeds the latest registers' gate::

    eco: clock: before: 10042 core_clk registers, skew 102.1 ps, mean 345.7 ps
    eco: clock: clkbuf_leaf_45_core_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL (u_bank5.g_32x46.u_macro/rclk 10.1 ps late)
    eco: clock: u_bank5.g_32x46.u_macro/rclk at 4.7 ps from the register mean
    eco: clock: after: skew 96.6 ps, mean 345.6 ps
    eco: after: setup slow 28.0 ps, hold fast 0.8 ps, hold slow 23.1 ps

The step swapped 11 clock cells. The skew was already within 98 ps after
the macro branches, so the skew loop swapped nothing. Setup and hold stayed
as in run 4.

Run 7 is the same script in the default variant ``eco``. Its swap list and
netlist are identical to run 6. ``make clock-report`` on it:

======================================  ===============  ===============
SS, ``make clock-report``               run 4            run 7
======================================  ===============  ===============
``core_clk`` register skew              102.1 ps         96.6 ps
latest register-file clock pin          +21.5 ps         +6.2 ps
``cfg_clk`` mean minus ``core_clk``     +11.5 ps         +11.6 ps
verdict (FF passes in both)             FAIL             PASS
======================================  ===============  ===============

Runs 8 and 9: hold margin from the capture clock
-------------------------------------------------

Run 4 left hold at FF at +0.3 ps in sign-off. The data path of the worst
endpoint is a single input buffer that is already in R, and a block's hold
can read a few ps worse once it is timed flat in the SoC. The hold step now
goes on to the capture clock where the data path has nothing slower left.
Up to three cells of the capture branch (the leaf buffer, the buffer above
it and the clock gate) go to SL under the clock step's guards, until the
endpoint reaches the 5 ps margin. Run 8 swapped only the leaf buffer and
gained 1 ps. Run 9 (``make eco-stage``, the layout that sign-off now judges)
swapped all three on each of the four endpoints::

    eco: clock: clkbuf_1_0__f_u_range_scorer.g_acc[1].id_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL (capture clock of u_range_scorer.g_acc[1].hyp_id[8]$_DFF_P_/D at 0.8 ps)
    eco: clock: clkbuf_0_u_range_scorer.g_acc[1].id_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL (capture clock of u_range_scorer.g_acc[1].hyp_id[8]$_DFF_P_/D at 1.8 ps)
    eco: clock: u_range_scorer.g_acc[1].u_id_gate.u_icg ICGx2_ASAP7_75t_L -> ICGx2_ASAP7_75t_SL (capture clock of u_range_scorer.g_acc[1].hyp_id[8]$_DFF_P_/D at 2.5 ps)
    eco: hold: left at 3.9 ps: u_range_scorer.g_acc[1].hyp_id[8]$_DFF_P_/D
    eco: after: setup slow 28.0 ps, hold fast 3.9 ps, hold slow 23.5 ps

In sign-off the worst FF hold went from +0.3 to +4.5 ps, on the same
endpoint, and SS setup stayed at +28.0 ps (``runs/signoff.rst``, third run).
The clock report stayed as in run 7 (register skew 96.6 ps at SS, PASS at
both corners). That endpoint still sits 0.5 ps short of the 5 ps margin,
because a fourth level of its clock branch would be shared with other
registers.

What the ECO changed
--------------------

``signoff/rayl.toml`` has a ``[frozen]`` table that compares the ECO layout
with the flow's final database. In the whole run on run 9's layout::

    PASS  frozen       24 of 24 items passed, 310 s
    figures: cells_added=0 cells_removed=0 cells_resized=99 cells_moved=0 nets_rerouted=0

The check found no change to ports, logic, placement, pins or outline, or to
any wire or via on M1 to M9. The 99 resized cells are the 23 clock cells,
the 10 hold buffers, the scan-enable driver and its 65 loads. The clock tree is
left out of the table. In an earlier trial on run 7's layout it was in, and
the check failed with exactly that run's 11 clock-cell swaps, for example::

    fail clock_tree: 11 changes: clkbuf_leaf_10_core_clk (was BUFx12_ASAP7_75t_L on delaybuf_5_core_clk.Y at 94.068 108.27 MX, is BUFx12_ASAP7_75t_SL on delaybuf_5_core_clk.Y at 94.068 108.27 MX), ...

Not done here:

- The router's one M2 spacing marker from the first route (VDD against
  ``u_traversal.g_entry[17].u_gate.gated_clk``) stayed in this layout.
  Clearing it needed a routed ECO, which runs 2 and 3 could not finish. Its
  cause was later fixed in the clock-tree stage (run 10 below).
- The ECO is redone on every ``make signoff``, since the stage has no content
  stamp.
- ``make signoff`` with the ECO in it ran in a clean checkout at commits
  ``7d309af`` (run 7's script) and ``ec56f7c`` (run 9's). Both times it kept
  the earlier stages by their content keys and reproduced the workspace's
  swap list and sign-off figures (``runs/make_signoff.rst``). It has not run
  from an empty build folder since the ECO joined it. Every run here is
  ``make eco-stage`` or ``make eco-only`` on the clean checkout's database.

Run 10: the ECO in make signoff after the RTL change
----------------------------------------------------

Run: the ECO stage of ``make signoff`` from an empty build folder at
``0c421a4`` (``runs/make_signoff.rst``, fourth run), on a layout routed with
the clock-gate rule fix. The script is unchanged since run 9. The fifth run
at ``9cf8896`` printed the same ECO lines, word for word::

    eco: before: setup slow 24.2 ps, hold fast 1.1 ps, hold slow 3.9 ps
    eco: before: 0 pins over their max slew at the slow corner
    eco: clock: before: 10041 core_clk registers, skew 90.5 ps, mean 385.5 ps
    eco: after: setup slow 24.2 ps, hold fast 5.8 ps, hold slow 15.7 ps

This layout needed less. Skew at SS was already 90.5 ps, so the clock step
only moved three late register-file clock buffers to SL (bank 0's wclk and
rclk, bank 5's wclk, each 8 to 11 ps late before). The hold step made 16
data-path swaps to R on five accumulator inputs from ``hyp_data``. No slew
step was needed. The ``[frozen]`` check counted 19 resized cells and nothing
added, moved or rerouted, with M1 to M9 unchanged. FF hold ends at +5.8 ps,
so the ECO's own 5 ps margin holds. Sign-off read +5.9 ps.
