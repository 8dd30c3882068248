Routing baseline for the routed ECO
===================================

Release 1.1 adds cells to the routed 1.0 database and must reroute only the
nets that it touches. ``flow/eco_route.tcl`` holds the two procedures that the
ECO script calls around its edits, and ``flow/eco_route_baseline.tcl`` runs
them on an unchanged copy of the release database
(``build/orfs/results/asap7/rayl/eco/6_final.odb``, read only). The baseline
passes only with 0 router markers and 0 nets rerouted. It does not pass yet.

===========================================  ===========================================
procedure                                    what it does
===========================================  ===========================================
``eco_route_begin``                          takes a checksum of every signal net's wire,
                                             notes the filler masters, removes the
                                             fillers, sets the flow's routing layers
                                             (M2 to M7, clocks M4 to M7, adjustment 0.25)
                                             and starts incremental global routing
``eco_route_finish nets report_dir``         destroys the wires of ``nets``, ends
                                             incremental global routing, runs the
                                             detailed router with the flow's settings
                                             (end iteration 20), puts the fillers back,
                                             runs ``global_connect``, and returns
                                             ``{markers nets_rerouted}``
===========================================  ===========================================

A net counts as rerouted when the checksum of its wire (every opcode and
datum of the ``dbWire``, in encoding order) differs from the one taken in
``eco_route_begin``. The list goes to ``report_dir/eco_route_nets.txt`` and
the router's markers to ``report_dir/eco_route_drc.rpt``. Walking all 81,072
wires takes 14 s.

Where the markers come from
---------------------------

We checked stored databases with the router's own checker
(``drt::check_drc -box``, 8 threads) before routing anything. A box of
10 x 10 um at (60, 60) um gave the same four markers in the flow's
``5_2_route.odb`` (before fill), its ``6_final.odb`` and the release
database::

    violation type: Metal Spacing
        srcs: net:net5877
        bbox = (66.4070, 67.8420) - (66.4150, 67.8600) on Layer M2

plus three ``Lef58EolKeepOut`` markers on the same spot. The router wrote
``5_2_route.odb`` with 0 violations, so the fillers are not the cause. Boxes of
20 x 20 um gave 4, 34 and 0 markers, and every spacing marker has the same
form: one net, an 8 nm gap between the M2 (or M3) enclosures of two vias one
track apart, joined by a one-pitch segment. For ``_026283_``::

    + ROUTED M2 ( 102573 111699 ) ( 102609 * )
    NEW M1 ( 102573 111699 ) VIA12
    NEW M2 ( 102609 111699 ) VIA23

VIA12 and VIA23 each have an M2 enclosure of +-14 nm in x, which leaves
102587 to 102595 between them, and the segment covers that gap. Rewriting the
segment with explicit extensions of 9 nm or 0 nm, or as a patch rectangle
over the whole jog, left the marker in place. The same marker was reported in
a box of 100 to 120 by 108 to 120 um and not in one of 100 to 106 by 108 to
114 um, so it depends on how the checker tiles the area and not on the shapes.
The layout itself is clean (sign-off DRC passed on this GDS). We take these to
be the roughly 1,000 M1 and M2 spacing markers of the timing ECO's runs 2 and 3
(run record "Timing ECO stage"), which had the fillers removed too. Their exact
mechanism inside the router is not traced.

A check of the whole die in one box is not usable: it was stopped by the
kernel's out-of-memory killer at 46 GB, twice.

Runs of the baseline procedures
-------------------------------

Each run read the release database with the Liberty and SDC as
``flow/eco.tcl`` loads them, 8 threads. The detailed router ended after
iteration 0 (``-droute_end_iter 0``) to get the first pass's markers.

Run 1 used the flow's pin access. Removing the fillers and the incremental
global route took 12 s. Track assignment still took every stored guide
(323,977 vertical wires), and the first pass stood at 0 markers at 20% after
3 min 53 s. Then it stopped::

    [ERROR DRT-1231] Pin u_tri_test.u_late\[4\]$_DFF_P_/SE does not have access point
    Error: exp1.tcl, 12 DRT-1231

That cell is an untouched ``SDFHx1_ASAP7_75t_L`` on ``net6189``, a routed net
with 35 pins, and its pin has a stored access point. The run took 9 min 27 s
with 27.9 GB at its peak. A separate ``pin_access`` on the release database,
with the fillers removed and the wiring in place, gave every one of the
274,383 signal pins of the standard cells the same preferred access point as
the stored one (the 1,729 pins without one are all SRAM pins, as before). So
the access point is lost inside the router's first pass, on a net that the
pass does not route, and not in pin access.

Run 2 passed ``-no_pin_access`` so that the router would use the stored
access points. Guide processing failed at once (49 s)::

    [WARNING DRT-0215] Pin hold8566/A not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net net4131

We dropped that option again.

================================  ===================  ===================
figure                            run 1                run 2
================================  ===================  ===================
pin access                        router's own         stored
result                            DRT-1231 in iter 0   DRT-0218
markers at the stop               0 (at 20%)           none routed
elapsed                           9 min 27 s           49 s
peak memory                       27.9 GB              not measured
================================  ===================  ===================

Open
----

- The baseline has not passed. Neither run reached the end of the router's
  first pass, so there is no marker count from the router itself on this
  database, and the check has not yet been seen to fail on a bad input.
  The baseline script destroys the wire of the net named in
  ``ECO_ROUTE_BREAK`` for that test.
- The next step is to find why the first pass asks for an access point on a
  net that it keeps, and to get past it without rerouting that net. The fix that sign-off's notes give for
  DRT-1231 (destroying those nets' wires) reroutes them, which the baseline
  counts as a failure.
- The first pass visits the whole die even with nothing dirty, because the
  router always runs iteration 0 over every worker. Run 1 reached 20% in
  4 minutes, so a clean pass should take about 20 minutes.
