Detailed route, final stage and GDS
===================================

Run: ``make signoff`` from a clean checkout of commit ``20db96a`` (see
``runs/make_signoff.rst``), eight threads, on the clock tree and global route
of that checkout. Those two stages rebuilt the same scripts as clock-tree run
6 and its global route ("Clock trees", "First global route").

Detailed route
--------------

``5_2_route``: 3 h 02 min elapsed (CPU 678%), about 28 GB of memory at its
peak. The router's violation count by iteration (``5_2_route.json``)::

    iter 0: 21208   iter 1: 3110   iter 2: 1922   iter 3: 70
    iter 4: 7       iter 5: 7      iter 6 to 60: 1

The first seven iterations took about 75 minutes. The last violation then
stayed through every later iteration, which ran to the router's default end
and took the other hour and three quarters. The router's report
(``5_route_drc.rpt``)::

    violation type: Metal Spacing
    	srcs: net:VDD net:u_traversal.g_entry\[17\].u_gate.gated_clk
    	bbox = (101.9550, 28.3590) - (102.0390, 28.3860) on Layer M2

It is a gated clock wire against the M2 supply rail. Antenna checks after the
route found 0 net and 0 pin violations. Wire length 421,922 um (M2 111,796,
M3 192,136, M4 70,921, M5 33,413, M6 12,381, M7 1,275 um), 789,817 vias.

Cause of the time: the single violation.

Cause of the violation
~~~~~~~~~~~~~~~~~~~~~~

We read the routed database (``5_route.odb``) at the marker. The net is the
output of the clock gate ``u_traversal.g_entry[17].u_gate.u_icg``
(ICGx2, placed at x 100.872, y 28.350 um, orientation MX), and it runs 1 um
or so to the first buffer of its gated tree. The tree builder gives the root
net of every tree a non-default rule, and the root of a gated tree is the
gate's own output::

    net u_traversal.g_entry\[17\].u_gate.gated_clk sigtype CLOCK
    ndr name CTS_NDR_61
      M2 w 18 s 36 (layer min w 18 s 18)
    GCLK M1 990 27 1008 243     (pin shape in the cell, nm)

The rule asks 36 nm of M2 spacing. The GCLK pin is an M1 bar that runs to
within 27 nm of both rails, and the router's M2 access wire stood 27 nm from
the M2 VDD rail, which meets the layer's 18 nm but not the rule's 36. In all,
182 nets driven by clock gates carried the rule, 0.27 to 3.7 um long (median
0.7 um) by their pins' bounding boxes, where double spacing buys nothing.

Fix, in the clock-tree stage (``flow/cts_post.tcl``): nets driven by a clock
gate go back to the default rule after the tree is built. Trunks driven by
tree buffers keep theirs. The detailed router also ends at iteration 20
(``DETAILED_ROUTE_END_ITERATION`` in ``flow/route.mk``), because iterations 6
to 60 changed nothing here.

Route with the fix
~~~~~~~~~~~~~~~~~~

Run: ``make signoff`` from an empty build folder at commit ``0c421a4``
(``runs/make_signoff.rst``, fourth run), eight threads. The clock-tree stage
printed ``rayl: default rule on 182 clock-gate output nets``. Global route
left no overflow (M2 38.2%, M3 41.3% used). The detailed router reached 0
violations in its fourth optimization iteration::

    iter 0: 20168   iter 1: 2801   iter 2: 1910   iter 3: 38   iter 4: 0

================================  ==================  ==================
figure                            first full route    with the fix
================================  ==================  ==================
router violations at the end      1 (M2 spacing)      0
iterations                        61                  5
detailed route elapsed            3 h 02 min          1 h 09 min
peak memory                       28 GB               28.9 GB
wire length                       421,922 um          415,803 um
vias                              789,817             777,817
antenna, nets and pins            0 and 0             0 and 0
================================  ==================  ==================

Both routes come from different netlists (the RTL change after freeze), so
the count of markers is not a controlled comparison. The cause is gone by
construction, though, since no clock-gate output carries the double-spacing
rule any more.

Final stage and GDS
-------------------

``6_report`` took 5 min 23 s and the GDS merge 11 s; the GDS holds the
register files and SRAMs as empty cells by name (``GDS_ALLOW_EMPTY``). The
flow's own final report (flow SDC, ``scan_en`` free, both corners in one
session)::

    finish__timing__setup__ws  -20.73 ps   (105 endpoints, scan_en paths)
    finish__timing__setup__tns -993.8 ps
    finish__timing__hold__ws   -5.92 ps    (6 endpoints)
    standard cells 85,440, utilization 58.5%

Sign-off's own timing of this database, in its modes, is in
``runs/signoff.rst``.
