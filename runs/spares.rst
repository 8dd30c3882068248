Spare cells (release 1.2)
=========================

Release 1.2 adds spare cell groups to the signed-off 1.1 layout
(specification, "Spare cells"). ``make eco-spares`` places them on the 1.1
database (``flow/eco_spares.tcl``, ``flow/eco_spares_place.tcl``) and routes
their tie nets with every other net held (``flow/eco_route.tcl``, as for
1.1), and ``signoff/rayl_spares.toml`` signs the result off. The estimates
in the specification (864 cells added, 270 nets rerouted, 0 moved or
removed) were committed at ``1580a5f``, before the first routed run.

Placement trial
---------------

``ECO_SPARES_STOP=place`` runs the placement alone and writes the database
without routing (70 s at 4 threads). On the 1.1 layout the staggered grid
gave 34 groups, 7 grid points in macro columns found no flop site and were
dropped, and 14 groups were added where logic cells were left out of reach,
along the macros and the core's edge::

    eco: groups on the grid: 34
    eco: groups: 48, worst reach under 19.5 um
    eco: spare cells: 864, of them ties: 96
    eco: spare cells with M2 shapes under routed M2: 32, their 1.1 nets: 143

``make spare-report`` passed on it (48 groups, 864 spares, 1.06% of 81,166
logic cells, worst reach 19.33 um from ``scan_out_buffer_6`` to group 03).
A trial with a wider search window for the flops (15 um along the rows, 6
across) left 21 flops under M2 wires and 90 nets to reroute, but spread
groups over up to 30 um, so the window stayed at 10 by 4 um for every cell.

Sign-off on the trial database (``--only frozen,structure``): frozen passed
8 of 8 (``clock_tree`` and ``logic`` each note that ``frozen.except`` allows
96 changes, the spare flops), and structure failed::

    FAIL  structure    6 of 7 items passed, 49 s
            fail undriven: 96 undriven nets and pins not listed under [[allow]] what = "undriven": spare_g00_flop0.CLK, ...

A copy with the flops' clocks moved to the high tie passed, which looked at
first like a rule about clock pins on a low tie, and the stage was changed to
tie them high (``ffb9cac``). The spare report then showed the cause: the
stage tied only pins of type SIGNAL, and ``SDFHx1``'s CLK is of type CLOCK,
so the 96 clock pins had no net at all. With CLOCK pins tied, every clock is
on its group's low tie as planned, and structure passed 7 of 7 on the trial
database (``b921dbd``).

The trial also showed 14 clock tree nets among the 143 nets over spare
flops. Rerouting them would change the tree's wiring, so a flop now takes
no site under a clock net's M2 (``14123f7``): 32 flops under 129 nets, none
of them a clock net, with the same groups and reach.

Routing
-------

Run 1 (``1580a5f``) and run 2 (``ffb9cac``) were stopped in their first
pass by hand when the clock pin cause above was found. Run 3 (``b921dbd``)
routed every group in one session and was killed by the kernel for memory:
the detailed router held 49 GB at 40% of its first iteration, against 18 GB
for the whole 1.1 ECO, whose nets lay in one corner. The router keeps
memory for every region in which it routes, and the groups span the die. So
the stage now routes in four horizontal bands, one session a band, each
starting from the database of the band before (``308e32b``). Band 1 peaked
at 24.4 GB. Run 4 stopped at once on a net name read without its escaped
brackets.

Run 5 (``14123f7``) routed band 1 (13 groups) in two passes. The first pass
(3 router iterations, 69 nets: 26 tie nets, 42 1.1 nets over spare flops and
the scorer's clock net) ended with 74 markers, 60 held nets in them and 8 on
the clock net, whose double-spacing rule needs room from its neighbours.
The second pass routed 129 nets with those 60 released::

    iteration   0     1    2    3    4    5   7   11   16   17   19
    markers   1,179  229  147  22   22   18  18   18   18   21   15
    memory GB   24    24   24   24   24   41  42   42   43   42   42

    eco_route: markers 15, nets rerouted 124, held nets in markers 9
    eco: router markers on clknet_0_u_range_scorer.g_acc\[0\].sum_clk: 0

The clock net was routed with its rule and no marker. The 15 markers left
were end-of-line keep-outs on M2, 12 of them on one 1.1 net over a spare flop
(``_034928_``) against held wires. The router's stubborn-tile iterations
(from the fifth on) took 2 minutes each, raised the memory from 24 to 43 GB
and removed 4 markers. With 47 GB on the machine and a sign-off run beside
the stage in ``make signoff``, that is too close, so the run was stopped
before its third pass. The passes now stop after 5 iterations, and the held
nets in the markers are released in the next pass instead (up to 6 passes a
band).

Run 6 (``665c657``) repeated band 1 with 5-iteration passes: the first pass
gave the same 74 markers and 60 held nets, the second 18 markers with 13
held nets (12 of them still end-of-line keep-outs on M2 at one spot of a
released 1.1 net, ``_034928_``, at (99.03, 36.59) um), and the third began
with 142 nets. At about 10 minutes a pass and several passes a band, the
four bands would have taken most of three hours, since every released held
net brings new neighbours. Most of the routing was for the 129 1.1 nets
over spare flops, so the run was stopped and the flops were made to anchor
their groups on sites free of M2 wires (specification, "Placement under the
1.1 wires"). The placement trial of the anchored groups::

    eco: groups on the grid: 36
    eco: groups: 54, worst reach under 20.0 um
    eco: spare cells: 972, of them ties: 108
    eco: spare cells with M2 shapes under routed M2: 16, their 1.1 nets: 67

``make spare-report`` passed on it (54 groups, 972 spares, 1.20% of the
logic cells, worst reach 19.52 um), and the worked 1.3 example was taken
again from it (13 spares, every D at least +15.7 ps of hold at FF).

Run 7 (``ab79f88``) routed band 1 (now 19 groups, 50 nets) with passes of
"5 iterations". The router's end iteration counts from 0, so the pass ran
iteration 5, the first stubborn-tile iteration, after 38 markers at
iteration 4. Memory went from 19 to 45 GB within that iteration and the
kernel killed the session. Passes and repairs now end at iteration 4.

Run 8 (``de8efc0``) routed band 1 (19 groups) in four passes of iterations
0 to 4, at most 23.2 GB::

    pass  nets  markers  held nets in them  on the clock net
    1     50    38       38                 8
    2     88    21       15                 0
    3     103   47       28                 0
    4     131   19       11                 0

The scorer's clock net was routed with its double-spacing rule and no
marker of its own from the second pass on. The markers left lie between
(152, 23) and (163, 28) um, round that net, where its rule pushes the wires
of the crowded corner below the triangle buffer: 16 end-of-line keep-outs
and 2 spacing markers on M2, 12 of them on ``net5714``. Band 2 then stopped
at once (``ODB-0370``): holding band 1's routed tie nets takes their pins
off, which ``dont_touch`` forbids. The stage now lifts ``dont_touch`` on the
spares and tie nets for the router's session and sets it again before the
database is written. Band 1's database was kept, since that change does not
touch a session without routed tie nets, and bands 2 to 4 were run from it
(run 9, ``0606df1``, ``eco_spares_route.sh`` with first band 2).

Run 9 (``0606df1``) picked up band 1 and routed bands 2 to 4 (at most 25.8
GB)::

    band  groups  pass  nets  markers  held nets in them
    2     14      1     66    26       25
                  2     91    1        2
                  3     93    0        0
    3     10      1     38    20       26
                  2     64    4        9
                  3     73    2        0
    4     11      1     22    1        2
                  2     24    0        0

The router's checker then read 25 boxes over every spare and rerouted wire
and found 15 markers that name a rerouted net or a spare (5 held nets in
them). Its first repair stopped at once on ``ODB-0370``: the shared repair
pass holds every other net as well, the spare tie nets among them. So the
stage no longer sets ``dont_touch`` in its routing sessions, and a last step
(``flow/eco_spares_finish.tcl``) sets it on the 972 spares and 108 tie nets
after the repairs (``6d8ea79``). Run 10 lifted ``dont_touch`` from band 4's
database by hand, picked up the four bands and ran the checker and repairs::

    check 0   15 markers (5 held nets, 2 with none)
    repair 1  12 nets, router markers 4
    check 1   2 markers, rerouted nets against VSS on M3
    repair 2  3 nets, router markers 24
    check 2   11 markers, none with a held net
    repair 3  5 nets, router markers 0
    check 3   0 markers
    eco_spares_finish: dont_touch on 972 spare cells and 108 tie nets

The scorer's clock net ``clknet_0_u_range_scorer.g_acc[0].sum_clk`` was
routed in band 1 with its double-spacing rule kept, and the router reported
no marker on it in the band's last pass, nor in any repair. The 1.1 item of
five single-spacing places is closed by the router's count.

Runs 9 and 10 used the stage's scripts as committed at ``6d8ea79`` for every
session they ran; band 1's database came from run 8 and had ``dont_touch``
lifted by hand, neither of which the router reads. A run of ``make
eco-spares`` from its start, as ``make signoff`` does it, has not been made
yet.

Bad inputs
----------

``make spares-bad-inputs`` on the spares layout of run 10 (``6d8ea79``, 8
min 23 s), each check run on a bad copy and expected to fail::

    FAIL reach: 19869 logic cells are more than 20.0 um from every group, the worst output666 at (2.62, 27.95) um is 86.78 um from group 51
    FAIL untied: spare_g00_ao0/A1 has no net
    scan_trace: error: 1 scan flops on no chain, first spare_g00_flop0
    scan_trace: error: 1 scan flops on no chain, first eco_stray_flop
    clock_report: miss: 1 registers whose clock pin traces to no clock port   (4 times)
    spares_bad_inputs: 8 rejected, 0 not

The first two are the spare report on a copy without the groups of the
core's south-west quarter and on one with a spare input left open. The
others are the scan shift and the clock report (at SS and FF) on a spare
list without one spare flop, and on a copy with one tied scan flop outside
the spare names (``eco_stray_flop``). CI reads ``signoff/rayl_spares.toml``
(lock, design); a copy with an unclosed array fails there with ``SIGNOFF
ERROR`` and exit status 2.

Sign-off of the workspace spares layout
---------------------------------------

``make signoff-spares-layout`` on run 10's layout (``6d8ea79``, started
12:51 UTC, the sign-off run 35 min)::

    PASS  frozen       8 of 8 items passed, 252 s
            note: clock_tree: frozen.except allows 108 changes
            note: logic: frozen.except allows 108 changes
    PASS  lvs          7 of 7 items passed, 1445 s
    PASS  routing      6 of 6 items passed, 2080 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rayl_spares: run once with --record, and commit it
    SIGNOFF FAIL rayl_spares (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but record passed. Record fails until a run with ``--record``
writes the configuration's row; that run is the clean-clone ``make
signoff``, which was not started in this session, since with the spares
stage it takes longer than the time that was left.

=======================  ==========  ==========  =============================
figure                   1.1         spares      note
=======================  ==========  ==========  =============================
setup at SS              +24.1 ps    +23.6 ps    sign-off's slack
hold at FF               +5.9 ps     +5.9 ps
power                    62.95 mW    62.95 mW    the spares do not switch
IR drop                  0.93%       0.93%
wire length              417,743 um  418,550 um
cells added              --          972         goal at most 1,728
cells moved, removed,    --          0, 0, 0     goals 0 (moved, removed)
resized
nets rerouted            --          319         goal at most 540
=======================  ==========  ==========  =============================

The timing ECO's step found nothing to mend (setup at SS +23.6 ps, hold at
FF +5.2 ps by its own estimate before and after, 0 slew misses), so it
swapped no cell. ``make spare-report``: PASS, 54 groups, 1.20% of the logic
cells, worst reach 19.52 um (``_105523_`` from group 43).
``make spares-example`` on this layout gave the figures of the placement
trial (13 spares, every D at least +15.7 ps of hold at FF).

The own checks in the same target, with the spare list, all passed:

=====================  ==================================================
check                  result on the spares layout
=====================  ==================================================
``spare-report``       PASS: 54 groups, 972 spares, worst reach 19.52 um
``clock-report``       PASS at SS and FF, 108 spare flops left out;
                       core_clk skew 90.5 ps at SS and 58.7 ps at FF,
                       cfg_clk 13.6 and 9.9 ps, as in 1.1
``stage-slack``        PASS: setup at SS box stage 1 +23.6 ps, triangle
                       stage 9 +64.3 ps; hold at FF box stage 4 +9.9 ps,
                       triangle stage 2 +8.8 ps
``vt-util``            SLVT 5.7%; 58.3% of the core with macros, 50.8%
                       outside them
``scan-shift``         PASS: 8 chains, 10,172 flops in them, 1,720 shifts;
                       108 spare flops left out
=====================  ==================================================

The target's exit status was 2, from the sign-off run's record check alone.

The workspace layout's sign-off and own checks above predate ``scan_en``
timed in ``shift`` (``runs/scan_enable.rst``) and the reset crossings listed
for ``shift``; they were not run again on it.

Clean-clone run
---------------

The tenth ``make signoff`` run (``runs/make_signoff.rst``) ran the stage
from its start in a clean clone: the routing baseline passed (0 markers),
the same 54 groups were placed, and band 1 took four passes (38, 21, 47 and
19 markers; none on the scorer's clock net from the second pass on). It was
stopped in band 2 when the session had to end, so it gave no layout.
