No-return ECO (release 1.1)
===========================

Release 1.1 skips no-return beams in the score (specification, "Scoring" and
"No-return ECO"). The change is made on release 1.0's signed-off database
(``build/orfs/results/asap7/rayl/eco/6_final.odb``, the timing ECO's) by
``make eco-no-return``, whose netlist edit is ``flow/eco_no_return.tcl`` and
whose routing is ``flow/eco_route.tcl``. The estimates in the specification
(220 cells added, 310 nets rerouted, 0 moved) were committed before the first
routed run, and ``signoff/rayl_no_return.toml`` bounds the figures at twice
them.

Netlist edit without routing
----------------------------

Synthesis of the patched RTL gives exactly 31 new registers and renames none,
once the stage 6 mask is written as ``lookup & {24{!no_return_stage5}}``: the
first form, ``no_return_stage5 ? '0 : lookup``, made Yosys infer a
synchronous reset on the 24 ``entry_stage6`` registers and rename them
``$_SDFF_PP0_``, which would have forced a rename in the layout. The added
logic, synthesized alone from ``flow/eco_no_return_logic.sv``, maps to 172
cells. A trial edit of the release database without routing was checked by
sign-off against the patched synthesis::

    PASS  structure    7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  rtl          ... (3 passed)
    PASS  frozen       5 of 5 items passed, 106 s
    figures: cells_added=224 cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=0

The seven removed cells were the tie cells of ``score_data[61:55]``, which
then drove nothing and dropped out of the netlist although they stayed in
place. Each now keeps a net of its own with no load. Placement estimates at
FF showed ``no_return_stage5`` at -11.5 ps of hold (its D is one inverter
from ``no_return_stage4``, on another gated clock), so the edit adds hold
buffers (``BUFx2_ASAP7_75t_R``) on its changed inputs until they have 10 ps
at FF; two were needed, at -11.5 and -0.2 ps.

Routing
-------

Run 1 routed the 308 touched nets with every other net held as special
wiring (run record "Routing baseline for the routed ECO"). The router went
from 1,175 markers to 278, 223, 49 and 37, then stayed near 30 for five
iterations at 2 to 3 minutes each, so we stopped it. The markers were shorts
between new routes and held wires next to the new cells, which the router
cannot move.

Run 2 released the held nets that markers name and routed again in the same
session. A second full global route left them unconnected
(``DRT-0218 Guide is not connected to design``), and the incremental global
route crashed in ``grt::GlobalRouter::addDirtyNet`` when their pins were
connected again. So the stage now routes in passes of whole sessions: the
first pass runs the router for 3 iterations and lists the held nets in its
markers (73 markers, 27 nets), and the next pass repeats the same edit with
those nets routed too.

Run 3 was that second pass, by hand::

    eco_route: 80950 nets held, 329 to route, 14 s
    [INFO DRT-0199]   Number of violations = 1668.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco_route: markers 0, nets rerouted 334, held nets in markers 0

The whole stage by make
-----------------------

The first ``make eco-no-return-only`` (6 threads, 28 min 37 s) routed the
edit clean in two passes, but the timing ECO that follows found::

    eco: before: setup slow -33.8 ps, hold fast 5.4 ps, hold slow 15.8 ps
    eco: before: 21 pins over their max slew at the slow corner
    eco: after: setup slow -941.6 ps, hold fast 5.4 ps, hold slow 15.8 ps

The 21 pins were loads of ``_012403_``, the QN of the scan flop
``tag_stage6[1]``, which drives 7 gates in 1.0 and got 13 more from the added
logic. Its slew swaps (13 added cells and one flop to R) then left setup at
-941.6 ps. We did not trace that number further, since its cause was clear:
an input of the added logic that feeds more than three of its gates now gets
a buffer of its own (``BUFx4f``, or ``BUFx6f`` above twelve loads). Eight were
needed. The second run (43 min 19 s) then needed three routing passes::

    eco: router markers 39, nets rerouted 323, held nets in markers 16
    eco: router markers 3, nets rerouted 339, held nets in markers 1
    eco: router markers 0, nets rerouted 340, held nets in markers 0

and the timing ECO made no change::

    eco: before: setup slow 24.2 ps, hold fast 5.8 ps, hold slow 15.6 ps
    eco: before: 0 pins over their max slew at the slow corner

Sign-off of the first ECO layout
--------------------------------

``signoff run signoff/rayl_no_return.toml`` on that layout passed lock,
design, bench (15 of 15), size, structure, placement, grid, crossings, equiv,
coverage, frozen, parasitics, electrical, slack (36 of 36), corners, macros,
exceptions, constrained, clocks, sdc and ir, and the own clock report, Vt and
utilization report, scan shift and both four-state checks passed on it. lvs
failed::

    FAIL  lvs          6 of 7 items passed, 288 s
            fail shorts: 18 shorts: _001922_ to _001994_ to _003977_ to _003997_,
            _002001_ to eco_nr_no_returns_d_6, _001998_ to _039584_ to
            eco_nr_no_returns_d_14, ...

The router had reported 0 markers, so the shorts were against something it
did not see. The held nets' special wiring was built from the wire's path
shapes, and the path iterator gives no shape for a patch (a ``RECT`` in the
wire, 125,320 of them on 56,718 nets in the release DEF). The router saw
none of them and routed through some. Held nets now also carry their patches,
read from a DEF of the database written at the start of the stage
(``flow/eco_route_patches.py``). The baseline passes with them as before.

Second ECO layout: patches held
-------------------------------

With the patches held the stage again needed three passes (37, 6 and 0
markers, 339 nets rerouted), and the timing ECO again made no change (setup
at SS +24.1 ps, hold at FF +5.7 ps). Sign-off still found 20 shorts, nearly
the same nets as before::

    FAIL  lvs          6 of 7 items passed, 346 s
            fail shorts: 20 shorts: _001922_ to _001994_ to _003997_ to _065051_,
            _002001_ to eco_nr_no_returns_d_6, ...

The router's own checker on the finished database, in a box of 14 by 14 um
around the new accumulator counts, showed where they are::

    violation type: Short
        srcs: net:_003957_ inst:u_range_scorer.g_acc\[3\].no_returns\[0\]$_SDFF_PP0_
        bbox = (154.8850, 23.5620) - (155.4530, 23.5800) on Layer M2
    violation type: Short
        srcs: net:net6061 inst:u_range_scorer.g_acc\[3\].no_returns\[0\]$_SDFF_PP0_

A scan flop has M2 shapes of its own (its D, SI and QN pins). The new flops
sit in space that was free in 1.0, under M2 wires of 1.0 nets that were held.
The router sees both the held wire and the cell as fixed, so it checks
neither against the other, and the shorts reach the GDS. The fix routes again
every 1.0 net with an M1 shape over a new cell, or an M2 shape over a new
cell that has M2 shapes (75 nets in a trial edit, so 391 nets are routed
instead of 316).

Third ECO layout: nets over new cells released
----------------------------------------------

With the 75 nets over new cells routed too, the stage took two passes (61
and 0 markers, 411 nets in its own wire comparison) and the timing ECO again
made no change (setup at SS +24.2 ps, hold at FF +5.8 ps). Sign-off::

    PASS  lvs          7 of 7 items passed, 261 s
    FAIL  drc          3 of 5 items passed, 744 s
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    FAIL  routing      5 of 8 items passed, 879 s
            fail rules/Corner_Spacing/M2: 18 ...
            fail rules/Corner_Spacing/M3: 40 ...
            fail rules/Lef58EolKeepOut/M2: 3 ... _039577_ and inst:u_range_scorer.g_acc[0].no_returns[3]$_SDFF_PP0_
    SIGNOFF FAIL rayl_no_return (not signed off): 27 passed; failed: routing, drc

The shorts are gone. What is left is corner-to-corner spacing between a
rerouted wire and a held one, some of it far from the new cells where
rerouted scan-chain and clock nets run (65.5, 79.6 um), and one held M2 wire
within the end-of-line keep-out of a new flop's pin. The router checks
shorts and plain spacing against special wiring but, as these show, not
corner spacing, and the release rule above looks only for overlap, not for
a keep-out distance. Both are open (``signoff/pending``). The next step is
to release held nets found by the router's own checker around the rerouted
wires, in a further pass, and to widen the over-cell test by the keep-out.

================================  ============  ============  ============
sign-off of the ECO layout        first         second        third
================================  ============  ============  ============
held patches                      no            yes           yes
nets over new cells released      no            no            75
routing passes (last markers)     3 (0)         3 (0)         2 (0)
cells added / moved / removed     --            220 / 0 / 0   220 / 0 / 0
nets rerouted (sign-off)          --            332           404
setup SS / hold FF                24.2 / 5.8    24.1 / 5.9    24.2 / 5.9
lvs shorts                        18            20            0
routing: shorts                   37            39            0
routing: corner spacing           58            59            58
routing: end of line              32            28            3
drc misses (M2.S.6, M3.S.6)       12            14            9
checks passed                     26            26            27
================================  ============  ============  ============

The own checks passed on the third layout: clock report at SS and FF, stage
slack (setup at SS box stage 1 +24.2 ps, triangle stage 9 +64.6 ps; hold at
FF box stage 4 +9.8 ps, triangle stage 2 +8.8 ps), Vt and utilization (SLVT
5.7%), scan shift (8 chains, 1,720 shifts), and the four-state checks on the
patched RTL and its synthesis (run on the first layout's copy, which is the
same patched source). The third layout was made by the stage's commands run
by hand into the flow variant ``eco_no_return_c``, with the edit of commit
``2a296f0``; ``make eco-no-return`` itself was run on the second layout's
scripts (commit ``d2809c3``, 43 min 19 s).

Fourth attempt: the router's checker after each pass
----------------------------------------------------

The third layout's misses are markers that the router's own checker
(``drt::check_drc``) finds too: run on that database over five boxes that
cover every rerouted wire and new cell (4,496 um2 in all; 69 s, 10 GB), it
gave the same 61 markers as sign-off's routing check, naming 55 held nets.
So the stage was given the checker as a step of its own
(``flow/eco_route_check.tcl``, commit ``c2c91aa``), to name the held nets
for a next pass to release. Inside the routing session the checker found
nothing on a pass whose written database, read afresh, has 62 markers: in
that session it reuses the router's view, with the held nets as special
wiring. That first trial is why it runs in a session of its own.

The checker fails on a bad input in every run below: it ended with status 2
(markers that name held nets) on each routed pass's database until the
stage stopped.

Two ways of acting on its markers were run through ``make
eco-no-return-only`` in the workspace (8 threads):

===========================  =========================================
release and route again from the 1.0 database (commit ``15b5196``)
----------------------------------------------------------------------
pass 1 (3 iterations)        61 router markers, 19 held nets
pass 2                       0 router markers, 415 nets rerouted;
                             checker 62 markers, 57 held nets
pass 3                       4 router markers, 464 nets rerouted;
                             checker 42 markers, 39 held nets
stopped                      each pass routes every ECO net anew, and
                             the new wires meet other held wires
===========================  =========================================

===========================  =========================================
repair passes on the last database (commit ``cff8664``)
----------------------------------------------------------------------
passes 1, 2                  as above; checker 62 markers, 57 held nets
repair 1 (96 nets)           4 router markers; checker 43 markers
                             (25 held nets, 15 between nets of
                             different routing sessions)
repair 2 (58 nets)           6 router markers; checker 44 markers
repair 3                     killed by the out-of-memory killer while a
                             clean-clone run was in its 1.0 detailed
                             route
===========================  =========================================

Neither converges, and for the same reason: the router does not check corner
spacing or end-of-line keep-outs against special wiring, so every wire that
it routes again next to a held one can break them, whichever wires it
reroutes. The repair passes count markers between two rerouted nets that
different sessions routed, since each was special wiring to the other.

Fifth attempt: held nets as obstructions
----------------------------------------

The router computes corners, and so corner spacing and end-of-line
keep-outs, for a fixed shape only where the shape's owner is a net or an
obstruction; special wiring it checks for shorts and spacing only, which is
what the first four attempts show. So each held net now stands in as routing
obstructions, one a shape of its wire, via or patch (commit ``f30c648``).
The net itself stays special with no shapes and its cell pins off it, so no
router sees it, and the obstructions go again when the net gets its wire
back. A marker against an obstruction names no net, so the stage traces it
to the held net whose obstruction on that layer lies within 0.1 um of the
marker. The baseline still passes (0 markers, 0 nets rerouted, 1.2 to 1.4
min).

``make eco-no-return-only`` in the workspace (8 threads):

===========================  =========================================
step                         result
===========================  =========================================
pass 1 (3 iterations)        75 router markers, 38 held nets in them
pass 2                       2 router markers, 2 held nets; 432 nets
                             rerouted
pass 3                       0 router markers, 433 nets rerouted
checker on pass 3            7 markers (3 held nets): two end-of-line
                             keep-outs of held wires, at a rerouted
                             clock net on M4 and at a new flop's pin
                             (``_039577_``), and one M4 corner spacing
                             between a held net and a rerouted clock net
repair 1 (5 nets)            checker 0 markers; the router left 5
                             spacing markers on the clock net
                             ``clknet_0_u_range_scorer.g_acc[0].sum_clk``
repair 2 (that net)          checker 0 markers; the router left 6
===========================  =========================================

The router's markers in repairs 1 and 2 are spacings of that clock net to
held obstructions on M3 and to VSS on M2, 18 to 27 nm: the clock tree gave
the net a double-spacing rule (``CTS_NDR_152``), and the router measures it
by that rule, which the technology rules, the checker and sign-off do not ask
for. The loop at that commit went on while the router had markers, so it was
stopped in repair 3, and it now ends when the checker finds none and lists
the router's leftover markers in ``eco_route_router_markers.txt`` (commit
``05f7990``). The layout is the database of repair 2, taken to
``6_final.odb`` with the stage's own commands and its content key, so that
``make signoff-no-return`` at ``05f7990`` went on from there (timing ECO,
sign-off and own checks). That stage has not yet run from the start at
``05f7990`` or later, in the workspace or a clean clone.

Sign-off of the fifth ECO layout
--------------------------------

``make signoff-no-return SIGNOFF_ARGS=--record`` at ``05f7990`` in the
workspace (55 min 51 s): the route kept by its content key, the timing ECO
(no change: setup at SS +24.1 ps, hold at FF +5.8 ps, no slew miss), then
``signoff run signoff/rayl_no_return.toml`` and the own checks::

    FAIL  drc          3 of 4 items passed, 584 s
            fail pending/*: nothing fails under the pending row rayl_no_return:drc: remove the row
    FAIL  routing      6 of 7 items passed, 1921 s
            fail pending/*: nothing fails under the pending row rayl_no_return:routing: remove the row
    SIGNOFF FAIL rayl_no_return (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

("27 + 2 stale" below: 27 checks passed, and routing and drc failed only on
those rows.) The only failing items are the two rows that ``signoff/pending`` still held
for the third layout's misses: routing and drc found nothing (0 router
violations, 0 drc violations). The rows are removed, and the release run
below reads the layout again without them. Every other check passed, and so
did every own check (make exited 2 only for the sign-off verdict):

================================  ==========================================
check                             result on the fifth ECO layout
================================  ==========================================
frozen                            cells added 220, moved 0, removed 0,
                                  resized 0; nets rerouted 429
slack                             setup SS +24.1 ps, hold FF +5.9 ps
power, ir                         62.95 mW; 0.93% (6.50 mV)
``clock-report``                  PASS at SS and FF (skew 90.5 ps at SS,
                                  58.7 ps at FF)
``stage-slack``                   PASS: setup SS box stage 1 +24.1 ps,
                                  triangle stage 9 +64.5 ps; hold FF box
                                  stage 4 +9.8 ps, triangle stage 2 +8.8 ps
``vt-util``                       PASS, SLVT 5.7%
``scan-shift``                    PASS, 8 chains, 1,720 shifts
``xstate``, ``xstate-synth``      PASS, 20 of 20 each, on the patched RTL
                                  and its synthesis
================================  ==========================================

``runs/signoff.csv`` holds this run's figures (``--record``).

================================  ============  ============  ============  ============  ============
sign-off of the ECO layout        second        third         fifth         5th, release  clean clone
================================  ============  ============  ============  ============  ============
held nets as                      special       special       obstructions  obstructions  obstructions
nets over new cells released      no            75            75            75            75
routing passes, repairs           3, 0          2, 0          3, 2          3, 2          3, 1
cells added / moved / removed     220 / 0 / 0   220 / 0 / 0   220 / 0 / 0   220 / 0 / 0   220 / 0 / 0
nets rerouted (sign-off)          332           404           429           429           429
setup SS / hold FF (ps)           24.1 / 5.9    24.2 / 5.9    24.1 / 5.9    24.1 / 5.9    24.1 / 5.9
lvs shorts                        20            0             0             0             0
routing: misses                   126           61            0             0             0
drc misses (M2.S.6, M3.S.6)       14            9             0             0             0
checks passed                     26            27            27 + 2 stale  30, PASS      29, PASS
================================  ============  ============  ============  ============  ============

The last column is release 1.1's layout, made from the start in a clean
clone (section "Release layout: the stage from its start in a clean clone");
its 29 checks are without the lock, which a clone cannot compare.

Release run of the fifth ECO layout
-----------------------------------

With the stale rows gone, ``signoff run signoff/rayl_no_return.toml
--release --out build/signoff/release_no_return_ws -j 7`` at ``ad758ae`` (in
the workspace, 33 min) read::

    PASS  drc          3 of 3 items passed, 655 s
    PASS  routing      6 of 6 items passed, 1909 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rayl_no_return: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beside it, ``make release-no-return`` built the views from the ECO layout and
passed ``liberty-check`` with the 1.1 port list (least earliest-output
margin ``axi_*`` 91.4 ps at SS, 48.0 ps at FF; ``score_*`` 118.3 and
68.8 ps) and ``abstract-check`` (432 of 432 nets, 0 routing violations); it
was stopped before its own ``--release`` run, which would have repeated the
one above. None of this ran in a clean clone.

Release layout: the stage from its start in a clean clone
---------------------------------------------------------

``make signoff`` in a clean clone at ``bd354b5`` with an empty build folder
ran ``make eco-no-return`` from its start on the 1.0 database that it had
just rebuilt (run record "make signoff from a clean checkout", ninth run;
26 December 2026, 05:01 to 05:54 UTC). This is release 1.1's layout.

- Routing baseline: 0 markers, 0 nets rerouted.
- Edit: 8 input buffers, 172 logic cells, 31 flops, 7 output buffers and 2
  hold buffers (``u_range_scorer.no_return_stage5`` at -11.5 and -0.2 ps);
  75 nets of 1.0 over the new cells released; 431 nets to route.
- Routing passes 1 to 3: 75, 2 and 0 router markers, 397, 432 and 433 nets
  rerouted, the same counts as the fifth attempt's.
- Checker: 7 markers (3 held nets), repair 1 routed 5 nets again, checker:
  0 markers, so the loop ended after one repair (the fifth attempt's stage
  went on to a second under the rule of its day). The router kept 5
  spacing markers of ``clknet_0_u_range_scorer.g_acc[0].sum_clk`` under
  its double-spacing rule (3 against held wires on M3 and M4, 2 against
  VSS on M2), listed in ``eco_route_router_markers.txt``.
- Timing step: before and after, setup at SS +24.1 ps, hold at FF +5.8 ps,
  hold at SS +16.2 ps, 0 pins over their max slew; core_clk skew 90.5 ps.

Sign-off of this layout in the same ``make signoff``: **SIGNOFF PASS
rayl_no_return: 28 passed**; cells added 220, moved 0, removed 0, resized 0,
nets rerouted 429; setup at SS +24.1 ps, hold at FF +5.9 ps (1.0: +24.2 and
+5.9 ps), 62.95 mW, IR drop 0.93%, wire length 417,743 um (1.0:
415,803 um). ``make release-no-return`` in the same clone read **SIGNOFF
PASS rayl_no_return: 29 passed** with ``--release`` (record 18 of 18).
From the workspace, with the lock compared, the same ``--release`` run on
the clone's ECO layout (``-D layout=``, sign-off configuration as at
``bd354b5``, 33 min) read **SIGNOFF PASS rayl_no_return: 30 passed** (lock
1 of 1, record 18 of 18, routing 6 of 6, drc 3 of 3).
