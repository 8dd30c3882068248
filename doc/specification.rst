RAYL specification
==================

RAYL is the ray-casting likelihood engine of the localization SoC. For every
pose hypothesis that the particle filter sends, it casts each beam of the
current lidar scan through a binary bounding-volume hierarchy (BVH) over the
triangle-mesh map, finds the nearest hit and scores it against the measured
range. One 64-bit score leaves per hypothesis. The block is hardened flat
(level ``rayl``) at 1.0 GHz with about 50,000 placed cells and ten SRAM macros.

This document is the reference for the RTL, the reference model and the
testbench. What is seen at the ports and registers is tabulated in
:doc:`interface`. Review findings and the tests that cover them are in
:doc:`design_review`.

Data flow
---------

A hypothesis enters from the north. Beam setup launches one ray per stored
beam into a free ray slot, and up to 32 rays are in flight. Each ray
alternates between box steps, in which the two children of one BVH node are
tested, and leaf steps, in which the triangles of one or two leaves are
tested. A ray whose stack is empty and whose leaves are done is scored, and a
hypothesis whose rays are all scored leaves east, in the order in which the
hypotheses were accepted.

=====================  ======================  =================================================
unit                   module                  job
=====================  ======================  =================================================
map load               ``rayl_map_load``       writes node, triangle and beam buffers and the
                                               likelihood table from the 128-bit load stream
registers              ``rayl_regs``           AXI4-Lite slave on ``cfg_clk``
beam setup             ``rayl_beam_setup``     rotates each beam by the yaw, forms reciprocals,
                                               launches rays
reciprocal             ``rayl_recip``          seed table and one Newton step
traversal control      ``rayl_traversal``      slots, stacks, leaf queue, bank arbitration,
                                               write-slot reservation, completion
box tester             ``rayl_box_test``       slab test of both children of a node per cycle
triangle tester        ``rayl_tri_test``       Moller-Trumbore, fixed latency 17 cycles
range scorer           ``rayl_range_scorer``   residual bins, likelihood table, four accumulators
wrappers               ``rayl_sram_1rw``,      every macro, clock gate and synchronizer sits
                       ``rayl_sram_1r1w``,     behind one of these
                       ``rayl_clock_gate``,
                       ``rayl_reset_sync``
=====================  ======================  =================================================

Every ray is handled serially. It is either waiting for a box issue, in the
box pipeline, waiting in the leaf queue, or has exactly one triangle test in
flight. So the sequence of box steps and triangle tests of a ray, and its
result, depend only on the map, the beam and the hypothesis, never on other
rays or on timing. The reference model relies on this.

Number formats
--------------

Distances in the map use a unit ``u`` of 2 mm.

=====================  =========================  ===============================================
quantity               format                     note
=====================  =========================  ===============================================
position, vertex,      signed 16 bit, LSB 1 u     the map keeps every vertex and ray origin within
ray origin                                        +/-16383 u (+/-32.8 m)
triangle edge          signed 16 bit, LSB 1 u     each component of the stored e1 and e2 within
                                                  +/-2047 u (4.09 m)
direction, cos, sin    signed Q1.14               unit vectors; 16384 is 1.0
measured range         unsigned 16 bit, LSB 1 u   0 to 131 m
hit distance           unsigned 20 bit,           ``2**20 - 1`` means no hit
                       LSB u/16 (0.125 mm)
box plane              unsigned 9 bit on the      world value ``origin + (q << box_scale)``
                       map grid
reciprocal             18 bit float, see below
likelihood entry       unsigned 24 bit
score                  unsigned 24 bit,
                       saturating
=====================  =========================  ===============================================

The limits on vertex coordinates and edges come from the range analysis in
:doc:`fixed_point`. The BVH builder refuses a map that breaks them, and stores
each triangle with ``v0`` at one end of its shortest edge, which becomes
``e2``. That keeps the rounding of ``qvec`` small on thin triangles. Direction,
``cos`` and ``sin`` components stay within +/-16384. The map origin registers
are signed like positions.

Rounding ``rne(x, k)`` divides an integer ``x`` by ``2**k`` and rounds to the
nearest integer, ties to even. ``x >>> k`` is an arithmetic shift right
(rounds toward minus infinity). Every product below is exact before the
stated rounding.

Reciprocal
~~~~~~~~~~

``rayl_recip`` takes an 18-bit mantissa ``m`` (unsigned, bit 17 set, value
``X = m / 2**17`` in [1, 2)) and returns an 18-bit ``r`` close to
``2**17 / X``:

1. Seed. ``i = m[16:10]``. The table holds
   ``Y0[i] = round(2**12 / (1 + (2*i + 1) / 256))``, a 12-bit value
   (half-way cases round up).
2. Error term. ``e = (2**30 - m * Y0[i]) >> 12``, an 18-bit unsigned value.
3. Newton step. ``y = (Y0[i] * e) >> 12``, then ``r = min(max(y, 2**16), 2**17 - 1)``.
   The clamp keeps ``r`` in [2**16, 2**17), so bit 16 is always set.

The relative error of ``r`` is below ``2**-15`` over every input.

The unit has a fixed latency of two cycles and takes a new mantissa every
cycle.

The ray reciprocal of a direction component ``d`` (Q1.14) is an 18-bit float
``{s, E[3:0], M[12:0]}``:

- ``s`` is the sign of ``d`` (0 for ``d = 0``).
- ``D = |d|``. For ``D = 0``: ``E = 15`` and ``M = 8191``.
- Otherwise ``k`` is the position of the leading one of ``D``,
  ``m = (D << (17 - k)) & (2**18 - 1)``, ``r = recip(m)``,
  ``E = (14 - k) mod 16`` and ``M = r[15:3]``. Only the illegal value -32768
  gives ``k = 15``, and then ``E = 15`` with the ``M`` computed as above.

Its magnitude is ``(1 + M / 2**13) * 2**(E - 1)``, which is ``1 / |d|``
in units of 1/u per unit of direction. A zero component gets the largest
magnitude, about ``2**15``, and needs no special case in the box tester.

Beam rotation
~~~~~~~~~~~~~

With the beam direction ``b`` and the hypothesis's ``cos`` and ``sin`` (all
Q1.14)::

    d.x = wrap16(rne(cos * b.x - sin * b.y, 14))
    d.y = wrap16(rne(sin * b.x + cos * b.y, 14))
    d.z = b.z

The ray origin is the hypothesis position ``(x, y, z)``.

Box test
~~~~~~~~

A node word holds two child records. For each child and each axis ``a``
(x, y, z) and each plane ``p`` (min, max)::

    rel    = (origin_map.a - o.a) + (q_p.a << box_scale)      # signed 18 bit
    prod   = rel * (2**13 + M.a)                               # signed 32 bit
    if s.a: prod = -prod
    t      = prod << (E.a - 10)    if E.a >= 10
           = prod >>> (10 - E.a)   otherwise
    t      = clamp(t, -2**21, 2**21 - 1)                       # u/16

For each axis, ``near.a = min(t_min, t_max)`` and ``far.a = max(t_min,
t_max)``. Then::

    tnear = max(near.x, near.y, near.z, 0)
    tfar  = min(far.x, far.y, far.z, cull)
    hit   = tnear <= tfar

``cull`` is the ray's culling distance (the best hit distance so far). A
child whose kind is 0 and whose index is 0 is empty and never hit, since node
0 is the root. When both children hit, the one with the smaller ``tnear``
comes first, child 0 on a tie.

Triangle test
~~~~~~~~~~~~~

The test is Moller-Trumbore with precomputed edges ``e1 = v1 - v0`` and
``e2 = v2 - v0``, two-sided::

    pvec.x = rne(d.y*e2.z - d.z*e2.y, 10)        # signed 18 bit, LSB u/16
    pvec.y = rne(d.z*e2.x - d.x*e2.z, 10)
    pvec.z = rne(d.x*e2.y - d.y*e2.x, 10)
    tvec   = o - v0                                # signed 17 bit
    qvec.x = rne(tvec.y*e1.z - tvec.z*e1.y, 11)  # signed 18 bit, LSB 2048 u^2
    qvec.y = rne(tvec.z*e1.x - tvec.x*e1.z, 11)
    qvec.z = rne(tvec.x*e1.y - tvec.y*e1.x, 11)
    det    = e1 . pvec                             # full width
    u      = tvec . pvec
    v      = d . qvec
    tn     = e2 . qvec
    if det < 0: det, u, v, tn = -det, -u, -v, -tn
    valid  = det > 0 and u >= 0 and v >= 0 and u + 2*v <= det and tn > 0

``v`` carries half the weight of ``u`` because of the LSBs above, hence
``2*v``. The distance in u/16 is ``tn * 2**19 / det``, formed with one
reciprocal::

    k      = position of the leading one of det
    m      = det >> (k - 17)   if k >= 17 else det << (17 - k)
    r      = recip(m)
    P      = tn * r                                # full width
    dist   = P >> (k - 2)      if k >= 2  else P << (2 - k)
    nearer = valid and dist < best

``dist`` is compared with the ray's best distance at full width. When
``nearer`` holds, the best distance becomes ``dist`` (it is then below
``2**20 - 1``) and the triangle ID is stored with it. The culling distance is
updated to the same value.

Scoring
~~~~~~~

The lidar reports a beam that had no echo as a measured range of 0, and we
call it a no-return beam. From release 1.1, a completed ray with best distance
``dist``, triangle ID and measured range ``m`` of its beam is scored as
follows::

    overflowed += ray overflowed its stack
    if m == 0:
        no_returns += 1
    else:
        if dist == 2**20 - 1:   bin = 63
        else:                   bin = clamp(((dist - (m << 4)) >>> bin_shift) + 32, 0, 62)
        total  = score + table[bin]
        sat    = sat or total > 2**24 - 1
        score  = min(total, 2**24 - 1)
        hits  += dist != 2**20 - 1

The score, the hit count, the overflow count and the no-return count start at
zero for each hypothesis. A no-return beam is cast like any other, so its box
steps, triangle tests and overflow are counted as before, and only its entry
and its hit are left out. For example, a hypothesis whose 64 beams all have
range 0 scores 0 with no hits and a no-return count of 64, whatever its rays
hit.

Release 1.0 has no test on ``m``. It adds a table entry and a possible hit for
every ray, no-return beams included, and keeps no no-return count.

Traversal
---------

A ray carries a current node ``cur`` (an inner node, or none), a stack of four
entries and an overflow flag. A stack entry is a 10-bit child reference: an
8-bit index and a 2-bit kind (0 for an inner node, 1 to 3 for a leaf of that
many triangles starting at the index). A ray is launched with ``cur`` at the
root (node 0), an empty stack and the flag clear.

A box step reads ``cur`` and tests both children. Then, in this order:

1. The hit children are pushed, farther first, so that the nearer one is on
   top. A push onto a full stack drops the bottom (oldest) entry and sets the
   overflow flag.
2. Leaves are popped from the top into one leaf-queue entry while the top is a
   leaf, two leaves at most.
3. If the top is now an inner node, it is popped into ``cur``. Otherwise
   ``cur`` is none.

A box step with ``cur`` none tests nothing and does only steps 2 and 3 (a pop
step). Each box step, pop steps included, counts once in ``node_visits``.

If the step filled a leaf-queue entry, the ray waits in the leaf queue. Its
triangles are tested one at a time, the first leaf's in index order, then the
second's. After the last test the ray goes on as below. A ray with ``cur`` or a
non-empty stack takes another box step, and any other ray is complete and goes
to the scorer.

Pipelines and scheduling
------------------------

Each SRAM read presents address and enable in a cycle ``c`` and delivers data
in cycle ``c + 1``. The RTL registers the data at the end of ``c + 1``.

Box-step loop
~~~~~~~~~~~~~

The traversal control issues at most one box step per cycle, choosing among
the rays waiting for one. The issue presents ``cur`` to the node buffer and the
slot number to banks 0 to 3. The box tester has a latency of
``BOX_TEST_LATENCY = 6`` cycles from its registered inputs to its registered
hit and order outputs, and the stack update takes one more cycle, which also
writes bank 3. A ray can take its next box step ten cycles after the last.

A box issue needs a free leaf-queue entry for its result. Entries are counted
together with the box steps in flight, and a step gives its reservation back
two cycles after issue when its node has no leaf child and its stack top is
not a leaf. The queue has 20 entries. Bank 3 is read two cycles before the
stack update rather than at issue, so the stack word need not travel down the
box pipeline. A stack entry is stored as ``{kind, index}``, the same order as
bits [63:54] of a child record.

Box issues go round robin over the waiting rays. When a launch is waiting and
none of the next nine cycles is free of bank writes, one box issue is held
back so that its write cycle goes to the launch.

Triangle tester
~~~~~~~~~~~~~~~

The leaf queue issues one test every ``TRI_II`` cycles at most, from any entry
whose ray has no test in flight (oldest first). While any test is in flight,
tests issue only in cycles of one residue modulo ``TRI_II``, so that two tests
never meet on one multiplier lane. An idle tester takes a test in any cycle,
and the phase starts again there. The issue presents the
triangle index to both triangle buffers and the slot to banks 4 and 5 in the
same cycle ``c``. The write-back is presented to bank 4 (best distance and
triangle ID) and bank 2 (culling distance) in cycle ``c + 17``, with the write
enable set when ``nearer`` holds. This is the triangle-test latency, 17 cycles
in RTL and in every netlist. The same ray can issue its next test in cycle
``c + 18`` at the earliest, and an idle tester issues it then.

The triangle tester takes the ray origin from a four-entry table in traversal
control, indexed by the hypothesis tag and written at launch, because every ray
of a hypothesis starts at its position and a tag is reused only after all its
rays are scored. A leaf-queue entry therefore carries the tag, not the origin.
``wb_dist`` means something only when ``wb_nearer`` is set.

With ``TRI_II = 2`` the twelve multipliers form the six cross-product terms of
both cross products of a triangle in one cycle, and the twelve dot-product
terms three cycles later. Cross products fall on even cycles and dot products
on odd ones, so two triangles in flight never ask for the same multiplier.
With ``TRI_II = 3`` eight multipliers do the same work over three cycles.

Ray-state banks and write slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six ``fakeregfile_32x46`` banks are read and written at the ray's slot.

====  ===============================  ================  =========================================
bank  bits                             read by           written by
====  ===============================  ================  =========================================
0-2   traversal word T[137:0]          box issue         launch (all), triangle write-back
                                                         (culling distance in bank 2, masked)
3     stack word S[45:0]               box issue         launch, box write-back
4-5   hit word H[91:0]                 triangle issue,   launch (all), triangle write-back
                                       scorer            (best distance and ID in bank 4, masked)
====  ===============================  ================  =========================================

Bank 0 holds T[45:0], bank 1 T[91:46] and bank 2 T[137:92]. Bank 4 holds
H[45:0] and bank 5 H[91:46].

================  =======================================================
field             bits
================  =======================================================
origin x, y, z    T[15:0], T[31:16], T[47:32]
reciprocal x      T[65:48]
reciprocal y      T[83:66]
reciprocal z      T[101:84]
culling distance  T[121:102]
spare             T[137:122] (written 0)
stack entry 0-3   S[9:0], S[19:10], S[29:20], S[39:30] (entry 0 is the bottom)
depth             S[42:40] (0 to 4)
spare             S[45:43] (written 0)
best distance     H[19:0]
triangle ID       H[35:20]
direction x       H[51:36]
beam index        H[57:52]
hypothesis tag    H[59:58]
direction y, z    H[75:60], H[91:76]
================  =======================================================

Testers write back at fixed latencies, so every write is reserved at issue in
a per-bank slot table. A launch writes all six banks in the cycle in which it
is granted, and is granted only in a cycle in which no bank has a reserved
write. The scorer reads banks 4 and 5 only in cycles in which the triangle
tester issues nothing. No bank is read at an address that it writes in the
same cycle.

The beam table's one read port serves the scorer first. Beam setup waits a
cycle when both want it.

Configuration copy and the run bit
----------------------------------

The core works from its own copy of the map origin, box scale, last beam index
and bin shift. The copy is taken when the core sees ``run`` set, the engine
idle, the map-load pipeline empty and no valid copy held. The copy is marked
invalid by a core reset and in every cycle in which the core sees ``run``
clear. ``hyp_ready`` needs a valid copy, so after ``run`` rises, and after a
core reset, no hypothesis is taken until the engine is idle and the new copy
is in place. Register writes while running, and a configuration reset, change
only the registers.

The engine is idle when no accepted hypothesis is unretired, beam setup holds
none, no ray slot is in use and the scorer's pipeline is empty. ``map_ready``
is high only while the core sees ``run`` clear and the engine is idle, so no
unit reads a buffer or the likelihood table while it is being written.

Resets
------

Each reset comes from the SoC with no timing to our clocks. A two-stage
``rayl_reset_sync`` in its own domain turns it into the synchronous reset of
every other flop of that domain. There is no asynchronous reset in the block.

``core_rst_n`` (at least 8 ``core_clk`` cycles low) discards hypotheses and
rays in flight, empties the accumulators, clears the performance counters and
invalidates the configuration copy. ``map_ready``, ``hyp_ready`` and
``score_valid`` are low from the first cycle of the synchronized reset until
it ends. The buffers and the likelihood table keep their contents. The
map-load pipeline carries no reset, so a word accepted before the reset is
still written. The pipeline is three stages deep, and the minimum length
leaves it empty when the reset ends.

``cfg_rst_n`` (at least 4 ``cfg_clk`` cycles low) returns every register
except the counters to its reset value, which clears ``run``, and the AXI slave accepts nothing
while it is in effect. The core sees ``run`` clear and finishes every
accepted hypothesis with its copy.

Clocks and modes
----------------

``core_clk`` runs at 1.0 GHz. ``cfg_clk`` runs at 500 MHz, divided by two in
the SoC's clock controller, so both arrive with rising edges aligned. Every
path between the two is timed synchronously. Values written on ``cfg_clk`` are
sampled directly by ``core_clk`` flops and the reverse, with no synchronizer.
In ``shift`` both clock ports carry the 100 MHz scan clock and ``scan_en`` is
high while the chains shift and low for a capture cycle. Sign-off holds
``scan_en`` low in ``func`` and leaves it free in ``shift``, where its tree to
the scan enable of every scan flop and clock gate is timed against its 4.0 ns
budget.

Clock gates (``rayl_clock_gate``, test enable on ``scan_en``) gate the read
and write clocks of the ray-state banks by their enables, and every pipeline
register bank by its stage valid.

Throughput and latency
----------------------

A beam costs at most ``max(1.2 * max(N, TRI_II * T), N + 3)`` cycles on
hypotheses of at least eight beams, where ``N`` is the mean number of box
steps per beam (pop steps included) and ``T`` the mean number of triangle
tests. The factor 1.2 allows for slot conflicts: launches that wait for free
banks, scorer reads that wait for a free cycle on banks 4 and 5, and rays that
are not ready when a tester is free. The term ``N + 3`` is the launch, which
takes a cycle of its own on every bank, so a beam never costs less than
``N + 1`` cycles. With fewer beams per hypothesis the four accumulators, which
hold at most four hypotheses, keep too few rays in flight, and a beam costs
more (on the reference map about 72 cycles at one beam per hypothesis, 41 at
two and 28 to 30 at three, at either ``TRI_II``). The block is built at
``TRI_II = 3`` (see Size). On the reference workload (``N`` 13.99, ``T``
5.87) the target is then ``1.2 * max(13.99, 3 * 5.87) = 21.1`` cycles per
beam, and the bench measures 17.82. At ``TRI_II = 2`` the same rule gives
17.0, and a synthesis at that value measured 15.79. At 17.82 cycles per
beam the triangle tester's issue slots are 99% used (``3 * 5.87 = 17.6``
cycles of every 17.82), so it sets the pace, and the box tester issues in
about 14 of every 18 cycles.

A ray takes about ``14 * 10 + 6 * 18 = 248`` cycles for its box steps and
triangle tests, so about 15 rays are in flight at one beam per 17 cycles. The
32 slots leave room for rays that wait for a tester, and the leaf queue must
hold at least nine rays to keep the triangle tester busy across its 18-cycle
turnaround per ray.

``beam_cycles`` is measured from the first hypothesis accepted to the last
score taken, with hypotheses always offered and ``score_ready`` high, divided
by the beams cast. ``node_visits`` and ``triangle_tests`` are the counters
``PERF_NODE_VISITS`` and ``PERF_TRI_TESTS`` divided by the same beam count.

The latency probe loads a map whose root has one leaf child of 1, 2 or 3
triangles, all hit by the one beam of one hypothesis. Each extra triangle adds
exactly 18 cycles (the 17-cycle test and the one-cycle turnaround) to the time
from the hypothesis handshake to ``score_valid``. A netlist whose triangle
latency differs from 17 fails it.

Size
----

================================  ==================  ========================================
unit                              estimate (cells)    note
================================  ==================  ========================================
box tester                        11,000              12 slab products of 18 x 14 bits
triangle tester, ``TRI_II = 2``   17,000              12 shared products, 1/det, ``tn * r``
beam setup and reciprocal         4,000
traversal control                 6,000               stacks are in bank 3, not in flops
range scorer and table            3,000               1,536 table flops
map load, registers, counters     3,000
total before buffers and scan     about 45,000
hold buffers at macro inputs      up to 5,000         about 1,080 inputs, up to five each
================================  ==================  ========================================

``TRI_II = 3`` saves about 5,000 cells at 21.6 cycles per beam. The first
synthesis is run at both values, and ``TRI_II`` takes the one whose logic-cell
count lies nearer 50,000.

With roughly 0.15 um2 per cell and 4,007 um2 of macros (two 16.72 x 84.0,
one 8.36 x 42.0, one 8.36 x 28.0 and six 6.08 x 16.8), the starting
utilization of 56% gives a core near 143 um square. The outline is fixed at
RTL freeze from the cell count of the synthesis then, and never grows.

Floorplan
---------

The outline was set from the first full synthesis at 56% utilization, with
flops counted at the area of their scan twins: a core 162.0 um square inside a
die of 166.32 um. It is larger than the plan's 143 um because the block came
out at about 1.5 times the plan's cell estimate.

Macros keep R0 or MY so that their pins, all on one long edge, face the logic
they serve, and sit flush with the core edge where they are on one. The node
buffer stands in MY at the west and north edges (down to y = 78 um on this
core), with the box tester and traversal control to its east. Triangle buffers
A and B stand in R0 one above the other on the east edge, with the triangle
tester to their west. The beam table sits in MY on the north edge west of
centre, beside beam setup under the ``hyp_`` pins. The six ray-state banks
form a column pair back to back on the die's mid-height: banks 0 to 3 in R0
face west toward the box tester, banks 4 and 5 in MY face east toward the
triangle tester. The scorer lies in the south-east under the ``score_`` pins,
map load and the registers in the south-west next to their pins.

Rows are cut 1.08 um beside and 0.81 um above and below each macro, every row
segment gets taps at both ends, and a soft blockage keeps a 3 um strip in
front of every pin edge free for the hold buffers that about 1,080 macro
inputs will need. Pins leave the west and east edges on M4 and M6 and the
north and south edges on M5 and M7, and signals route on M2 to M7.

Power grid
----------

VDD and VSS run on M1 and M2 rails, M5 straps every 2.7 um, M6 every 2.7 um,
M7 every 5.4 um, and M8 and M9 straps of 1.6 um every 5.2 um, which are the
block's power pins. The macros' M4 rails are joined by M5 straps every 1.2 um.
The M5 pitch was halved from the first grid because the drop sits in the
rails between M5 straps, not in the mesh (run record "IR drop on the first
placement").

Clock structure and test
------------------------

``core_clk`` enters at the south centre. The macros' clock pins hang on the
register tree, not on a separate macro tree, and ``cfg_clk`` gets its own tree
balanced to the same insertion delay. Every macro clock pin gets a buffer at
the macro. The register files' read and write clocks stay behind their clock
gates, so their buffers are fed by the gates. The three SRAMs run on the free
clock, and their buffers are fed from an early point of the ``core_clk`` tree
through delay buffers, so that their clock arrives about 40 ps ahead of the
registers' mean. The SRAM views ask for 50 ps of hold on every input, and the
early clock keeps that from costing a buffer chain on each input.
``cfg_clk`` reaches the same mean through a chain of ``BUFx4`` cells at its
port.

The trees are held to three limits at both corners, which
``scripts/clock_report.tcl`` measures. The two clocks' mean register insertion
delays lie within 20 ps of each other, the registers of each clock lie within
a 100 ps spread, and every macro clock pin lies between 80 ps early and 10 ps
late against the ``core_clk`` registers' mean. Every clock gate is an ``ICGx2`` cell
behind ``rayl_clock_gate`` with its test enable on ``scan_en``. After
synthesis every flop is swapped for its ``SDFH`` twin and stitched by location
into eight chains: seven serpentine stripes over the ``core_clk`` registers and
one over the ``cfg_clk`` registers. Once the tree is built, each chain is
reordered so that the registers of one leaf clock net follow each other in
falling order of clock arrival, which keeps the shift paths' hold without
buffers inside a leaf group. A reset synchronizer's first stage is
placed right before its second stage in its chain, so no chain ends on it.

Wide fan-out drivers
--------------------

The ray's origin, direction and reciprocal feed every multiplier of both
testers, and the stage valid and slot-select bits reach every register of a
stage, so we expected their drivers to need copies placed from
post-placement timing. ``make fanout-report`` shows how they are built in the
sign-off layout, at the slow corner with sign-off's parasitics. A class is the
set of registers that drive one kind of operand. The fan-out counts the loads
behind buffers and inverters, scan inputs left out, and the tree delay runs
from the driver's output to its latest load.

============  =======  ==========  ==========================  =======  =========  =====  =========  ==========
class         drivers  worst path  largest driver              fan-out  repeaters  depth  tree       its slack
============  =======  ==========  ==========================  =======  =========  =====  =========  ==========
origin        246      +53.5 ps    ``box_trav_word[5]``        4        1          1      61.5 ps    +221.6 ps
direction     192      +717.1 ps   ``direction_1[0]``          3        2          2      43.4 ps    +752.7 ps
reciprocal    227      +147.5 ps   box ``neg_1[2]``            44       4          3      207.0 ps   +328.5 ps
slot select   52       +286.6 ps   ``store_select[7]``         236      10         3      294.5 ps   +379.0 ps
valid         23       +55.0 ps    ``stage_valid[7]``          270      11         3      302.1 ps   +143.2 ps
============  =======  ==========  ==========================  =======  =========  =====  =========  ==========

The RTL already gives each group of multipliers its own operand registers.
Each child of the box tester registers its own Booth digits and exponents of
the reciprocal and its own plane offsets from the origin, and the triangle
tester keeps the direction and the origin offset once per store entry
(``g_store[k]``). Origin and direction drivers therefore have at most four
loads. The valid and slot-select bits reach up to 270 loads through buffer
trees of three levels, which the flow's repair built from the timing after
global placement (the ``place`` buffers).

No class sets the block's worst path. The worst path of any class has +53.5
ps (origin, from ``box_trav_word`` into the box tester's plane offsets),
while the block's worst path has +24.2 ps and starts at the configuration
origin ``map_origin``, which has four loads. Copying a driver would not raise
the block's slack, so the flow has no duplication step. Every class keeps more
than the 50 ps that the timing ECO holds as its setup guard. The figures are
from the release run on the seventh ``make signoff`` layout (run record
"Hand-off views, stage slack and fan-out on the sign-off layout"). In that
run's sign-off, the final netlist is equivalent to the synthesized one:
108 of 108 outputs and 10,155 of 10,155 register next states proved equal.

RTL freeze
----------

The RTL was frozen at commit ``6d00af8``, and the full-size block was
synthesized, placed, given its clock trees and routed from it. From the
freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message, and CI checks line and branch
coverage (``signoff run --only coverage``) on every change.

One change has been made since, for the register proof of sign-off's rtl
check, which left 453 of 10,247 registers unproved. Each of them was fed by a
flip-flop that always held a constant or that synthesis moved (run record
"Register proofs against the RTL"). The box tester's top Booth digit, the
seed's bit 11 in both reciprocal units and bits 30:29 of the sum row of the
six-digit triangle lanes are now written as constants. Each reciprocal unit
looks its seed up from the mantissa's next value and registers it with the
mantissa, which is where synthesis had moved the register. The traversal
control's per-slot and per-entry arrays are packed vectors, which synthesis
keeps as named registers. The behaviour at the ports is unchanged, and the
bench measures the same cycles per beam.
The outline stays as the Floorplan section gives it: a die 166.32 um square
(27,662 um2) around a core 162.0 um square (26,244 um2).

No-return ECO (release 1.1)
---------------------------

Release 1.1 skips no-return beams in the score. It is made as an ECO on the
signed-off 1.0 database, so the 1.0 RTL and flow stay as they are and the
change lives in a patch (``eco/no_return``) and a scripted stage
(``make eco-no-return``).

The patched scorer carries a no-return flag from stage 4 (measured range 0)
through stages 5 and 6. At stage 6 the flag clears the table entry and the hit
bit, and each accumulator gains a 7-bit count of its no-return rays, which the
score port reads as bits 61 to 55. Synthesis of the patched RTL adds exactly
31 registers (three flags and four 7-bit counts) and renames none.

In the layout the new logic is taken from a separate synthesis of the added
gates only (``flow/eco_no_return_logic.sv``), whose inputs are existing
register outputs and D nets. It is placed beside the scorer's cells with
every 1.0 cell locked, and only the nets whose pins change are routed again.
The estimates below were made before the first routed ECO run, from the
mapped added logic and a trial of the netlist edit without routing.

=======================  ===========  ====================================================
figure                   estimate     made up of
=======================  ===========  ====================================================
cells added              220          172 logic cells, 31 scan flops, 7 output buffers,
                                      about 10 hold buffers
cells moved              0            every 1.0 cell is locked while the new cells are
                                      legalized
nets rerouted            310          about 205 new nets, and about 100 existing nets
                                      whose pins change: 16 range, 4 tag, 4 allocate,
                                      25 stage 6 D nets, 31 scan links, the clock leaves
                                      and scan enables of the new flops, 7 score ports
=======================  ===========  ====================================================

The ECO's own sign-off configuration (``signoff/rayl_no_return.toml``) bounds
cells added and nets rerouted at twice these estimates and cells moved at 0.

Spare cells (release 1.2)
-------------------------

Release 1.2 adds spare cells to the 1.1 layout, so that a later fix of the
size of a few registers and gates can be made in the metal layers alone. The
function, the pins and the timing are those of 1.1. The spares are placed and
tied by a scripted stage on the 1.1 sign-off database (``make eco-spares``,
``flow/eco_spares.tcl``), which moves, removes and resizes no 1.1 cell.
Fillers make room for them and are put back after the route, so the base
layers are complete and a later metal-only change keeps them.

Groups
~~~~~~

Spares come in groups. Every group holds the same mix, made of cells that
the flow already uses, at the sizes that drive its own nets of 30 um and
more. The second buffer and the third can also serve as hold delay.

=========  =======================  =====  ==========
kind       cell                     count  inputs on
=========  =======================  =====  ==========
flop       ``SDFHx1_ASAP7_75t_L``   2      tie low
xor        ``XOR2x2_ASAP7_75t_SL``  1      tie low
ao         ``AO22x1_ASAP7_75t_L``   2      tie low
aoi        ``AOI21x1_ASAP7_75t_L``  1      tie low
oai        ``OAI21x1_ASAP7_75t_L``  1      tie high
nand       ``NAND2x1_ASAP7_75t_L``  2      tie high
nor        ``NOR2x1_ASAP7_75t_L``   2      tie low
buf        ``BUFx2_ASAP7_75t_L``    3      tie low
inv        ``INVx2_ASAP7_75t_L``    2      tie low
tiehi      ``TIEHIx1_ASAP7_75t_L``  1
tielo      ``TIELOx1_ASAP7_75t_L``  1
=========  =======================  =====  ==========

A spare is named ``spare_g<NN>_<kind><i>`` after its group ``NN`` (for
example ``spare_g05_nand0``), and the group's tie cells
``spare_g<NN>_tiehi`` and ``spare_g<NN>_tielo`` drive its tie nets
``spare_g<NN>_hi`` and ``spare_g<NN>_lo``. Each group ties only its own
inputs. The ASAP7 tie cells carry no fan-out or capacitance limit, so one
tie cell could serve the whole core, and the first spare taken into use
would then reroute a net that spans it. Outputs are left open. A spare
flip-flop has its clock, scan enable, scan input and D on the group's low
tie, so it is on no clock net and in no chain, and the clock tree, its skew
and its power stay as released. Spares and tie nets carry ``dont_touch``.

The number of groups follows from two rules. The spares together are about
1% of the placed logic cells (81,166 in 1.1, taps and fillers left out), and
every logic cell lies within 20 um (Manhattan) of a group's bounding box.
The groups start on a staggered grid: rows 18 um apart, groups 36 um apart
along a row and shifted by 18 um in every other row. Diamonds of 18 um
around such points tile the plane, so every point is within 18 um of one,
which leaves 2 um for a group that lands beside its point. A grid point
with no logic cell within 20 um gets no group, and one whose flop finds no
free site (inside a macro column) is dropped. Where logic cells are still
out of reach (along macros and the core's edge), a group is added at the
left-out cell that has the most left-out cells within reach, until none is
left. On the 1.1 layout this gives 36 groups on the grid and 18 added, 54
groups of 18 cells, 972 cells in all (1.20% of the logic cells), with every
logic cell within 19.52 um of a group.

No group sits within 2 um of a macro (past the row cut of the Floorplan
section) or within 1 um of the soft blockages in front of every macro pin
edge, which keep the room for the macro inputs' hold buffers. The floorplan
keeps no other channel clear.

Placement under the 1.1 wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router checks new wires against held ones, but not a held wire against
a new cell's own metal. In 1.1, new scan flops under held M2 wires gave lvs
shorts for that reason. So a spare goes only on free sites that no routed M1
shape crosses, and a cell with M2 shapes (of the mix, only ``SDFHx1``) only
where no routed M2 shape crosses it either, widened by 18 nm along the
track. M2 is crowded, so the flops anchor their group. The first flop takes
the nearest such site within 12 um along the rows and 8 um across them from
the group's point, the second flop the nearest within the same window round
the first, and the other cells the nearest within 10 um along the rows and 4
um across round the first flop. Where a flop finds no site free of M2, it
takes the nearest free site that no M1 shape and no clock net's M2 shape
crosses, and the 1.1 nets whose M2 shapes cross it are routed again. Clock
nets are never routed again for a spare, so the tree's wiring stays as
released. In the placement trial 16 of the 108 flops were placed so, under
67 nets. Without the anchor, with one 10 by 4 um window for every cell, 32
of 96 flops lay under 129 nets (143 before clock nets were kept out), and
their routing did not converge in one band in three passes (run record
"Spare cells").

The tie nets are routed new with every other net held, as the no-return ECO
routed its nets, and the stage starts with the routing baseline on an
unchanged copy. The stage also routes again the scorer's clock net
``clknet_0_u_range_scorer.g_acc[0].sum_clk``, which the 1.1 route left at
single spacing in five places, with its double-spacing rule
(``CTS_NDR_152``) kept, and reports the router's markers on it.

Taking spares into use
~~~~~~~~~~~~~~~~~~~~~~

A metal-only change can add no cell and swap no threshold voltage, so hold
must be met from the spare buffers. A spare taken into use loses its tie
connections and its ``dont_touch``. A spare flip-flop takes its clock from
the nearest leaf net of the clock (or clock gate) that its peers use, the
leaf whose driving buffer is nearest, and its scan enable from a flop of
that leaf. It joins the chain next to its nearest flop on that leaf: its
scan input takes that flop's QN, and the flop that followed takes the new
flop's QN. Chains invert at every ``SDFHx1``, so the chain's polarity beyond
the new flop changes, which the scan shift test reads from the netlist. A
new wire longer than 30 um gets a spare buffer for each 30 um, taken near
the straight line between its ends.

Worked example: the planned 1.3 change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is planned as a metal-only change: a ``SCORE_CFG`` bit (bit 4),
reset to 0, which when set restores the 1.0 scoring of no-return beams. It
is readable over AXI and copied into the core's configuration copy when
``run`` rises, as the other fields are. ``flow/spares_example.tcl``
(``make spares-example``) builds it from the spares in memory and estimates
hold at FF from placement parasitics, as the no-return ECO did, with the
platform's wire RC added.

The register bit is written as ``bin_shift`` is, through the same
not-selected and reset nets. Its flop holds the bit, and its QN gives the
bit inverted. The read-back ORs the bit, gated by the existing
``SCORE_CFG`` read decode, into ``axi_rdata[4]``'s read value. The copy
flop sits on the copy clock, and its QN gates stage 4's no-return flag of
the scorer, so that no beam is skipped and the count in score bits [61:55]
stays 0.

=================  =====================  ==============  ========================  ===========
part               spares                 place (um)      farthest cell connected   hold at FF
=================  =====================  ==============  ========================  ===========
register bit       ``spare_g05_flop0``    (30.3, 22.8)    34.6 um                   +15.7 ps
next state         ``spare_g05_nand0``,   (30.6, 23.6)    32.5 um
                   ``ao1``, ``oai0``,
                   ``inv0``
read-back          ``spare_g49_nand1``,   (5.2, 33.9)     34.6 um                   +25.6 ps
                   ``nor0``, ``ao0``                                                (``axi_rdata[4]``)
copy flop          ``spare_g14_flop1``    (21.0, 66.8)    38.9 um                   +17.5 ps
copy input         ``spare_g05_inv1``,    (31.2, 23.4)    38.9 um
                   ``spare_g45_buf1``     (35.1, 42.0)
copy output        ``spare_g19_buf2``     (46.0, 79.2)    37.4 um
flag gate          ``spare_g37_ao0``      (71.3, 70.9)    33.6 um                   +41.5 ps
                                                                                    (stage 4)
=================  =====================  ==============  ========================  ===========

The change takes 13 spares (2 flops, 9 gates and 2 repeaters) and 13 new
nets, the longest 38.9 um. Every new flop's D and every D that the change
feeds has at least 15.7 ps of hold without a spare buffer, so none is
added. (In 1.1, ``no_return_stage5``, fed from a flop on another gated
clock, was estimated at -11.5 ps without wire RC and needed two buffers.)
In a first trial of the example, one spare buffer raised such a D by about
9 ps, and a group holds three. The figures are from the placement trial of
the anchored groups, and ``make spares-example`` on the routed spares
layout gave the same (run record "Spare cells").

Estimates
~~~~~~~~~

These estimates were made from the first placement trial (48 groups), before
the first routed run of the stage. The anchored groups came later (54
groups, 972 cells, 67 nets over spare flops), and the goals were left at
twice these first estimates.

=================  ========  ===================================================
figure             estimate  made up of
=================  ========  ===================================================
cells added        864       48 groups of 16 spares and 2 tie cells
cells moved        0         no 1.1 cell is moved, removed or resized
nets rerouted      270       96 tie nets, about 140 1.1 nets over spare flops, the
                             scorer's clock net, and about 30 held nets that the
                             router's passes release
=================  ========  ===================================================

The stage's own sign-off configuration (``signoff/rayl_spares.toml``) bounds
cells added and nets rerouted at twice these estimates and cells moved and
removed at 0.
