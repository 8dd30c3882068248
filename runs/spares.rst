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
