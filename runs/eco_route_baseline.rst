Routing baseline for the routed ECO
===================================

Release 1.1 adds cells to the routed 1.0 database and must reroute only the
nets that it touches. ``flow/eco_route.tcl`` holds the procedures that the
ECO script calls around its edits, and ``flow/eco_route_baseline.tcl`` runs
them on an unchanged copy of the release database. The baseline passes only
with 0 router markers and 0 nets rerouted, and it now passes in about a
minute (runs 3 to 7 below).

===========================================  ===========================================
procedure                                    what it does
===========================================  ===========================================
``eco_route_begin``                          takes a checksum of every signal net's wire,
                                             notes the filler masters (with their R and
                                             SL twins) and removes the fillers
``eco_route_finish nets report_dir``         destroys the wires of ``nets``, holds every
                                             other routed net, routes globally and in
                                             detail with the flow's layers (M2 to M7,
                                             clocks M4 to M7), releases held nets that
                                             markers name and routes again, gives every
                                             held net its wire back, puts the fillers
                                             back and returns the markers and the list
                                             of nets whose wire changed
===========================================  ===========================================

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

How the baseline passes
-----------------------

The cure is to keep the router away from every wire that the ECO does not
touch. ``eco_route_finish`` now holds each such net: its ``dbWire`` is
detached and kept, its shapes are copied as special wiring (one ``dbSBox`` a
segment or via), its cell pins are taken off it, and the net is marked
special. The router treats special wiring as fixed, so it neither checks one
held shape against another nor reroutes them. After the route the special
wiring goes, the pins are connected again and the kept wire is attached
unchanged. Holding all 81,072 nets takes about 12 s.

Four faults had to be found on the way, one run each (runs 3 to 6, 4 or 8
threads, the release database):

- With every net held the global router routed nothing, and the detailed
  router stopped on the first route's guides, which the database still
  carries (``DRT-0218 Guide is not connected to design``). Every net's guides
  are now cleared first.
- With nothing left to route, the detailed router stops
  (``DRT-0626 Guide loading failed``). The baseline therefore routes one
  scratch net between two scratch buffers, placed in free space at the
  middle of the core with every other cell locked, and takes them out again
  before the comparison. The check leaves that one net out and fails if it
  was not routed.
- The router crashed writing access points back to the held nets' pins
  (``odb::dbITerm::setAccessPoint`` in ``updateDbAccessPoints``). Running
  ``pin_access`` first with ``-no_pin_access`` on the router stopped it with
  ``DRT-1231`` on ``u_tri_test.u_late[4]/SE``, the pin of run 1. Taking the
  held nets' cell pins off the nets cured both. Taking their ports off as
  well crashed the router in ``processBTermsAboveTopLayer``, so ports stay.
- ``filler_placement`` stopped with ``DPL-0050 No fillers found for RVTN``,
  since the timing ECO's R cells need R fillers beside them. The filler list
  now carries the R and SL twin of each filler master found.

Run 7 passed::

    eco_route: 81072 nets held, 1 to route, 13 s
    [INFO DRT-0199]   Number of violations = 0.
    eco_route: markers 0, nets rerouted 1
    eco_route_baseline: PASS, 0 markers, 0 nets rerouted, 1.0 min

The one net rerouted is the scratch net. The whole run took 1 min 05 s with
4 threads.

Bad input: with ``ECO_ROUTE_BREAK=net6189`` the baseline destroys that net's
wire after the checksums are taken and does not list it. The router then
routes it as an unheld net with no wire, and the check fails::

    eco_route: markers 0, nets rerouted 2
    eco_route_baseline: FAIL, 0 markers, 1 nets rerouted (net6189), scratch net routed 1, 1.5 min

================================  ===========  ===========  ===========
figure                            run 1        run 7        bad input
================================  ===========  ===========  ===========
nets held                         none         81,072       81,071
router markers                    stopped      0            0
nets rerouted (scratch net out)   --           0            1
elapsed                           9 min 27 s   1 min 05 s   1 min 30 s
================================  ===========  ===========  ===========

The mechanism of the first markers inside the router is still not traced.
The baseline shows only that the held database gives the router nothing to
flag and that every held net comes back bit for bit.


Run 8: held nets as obstructions
--------------------------------

From commit ``f30c648`` held nets stand in as routing obstructions, one a
shape, instead of special wiring (run record "No-return ECO", fifth
attempt). The baseline, by hand with 12 threads and then in ``make
eco-no-return-only`` with 8, passed both times::

    eco_route: 81072 nets held, 1 to route, 26 s
    eco_route: markers 0, nets rerouted 1, held nets in markers 0
    eco_route_baseline: PASS, 0 markers, 0 nets rerouted, 1.2 min

(1.4 min in the make run, with 40 s to hold the nets). Peak memory was
6.4 GB.
