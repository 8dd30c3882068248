RAYL interface
==============

RAYL has four functional interfaces: the map-load stream and the AXI4-Lite
registers on the west edge, hypotheses from the north and scores to the east.
Clocks, resets and scan enter from the south. Every functional port except the
AXI ports is on ``core_clk``. All valid/ready handshakes follow the usual rule:
a transfer happens on a rising clock edge at which both are high, and a source
keeps valid and data stable until the transfer.

Ports
-----

=================  =====  ======  ==========  ==========================================
port               dir    width   clock       meaning
=================  =====  ======  ==========  ==========================================
``core_clk``       in     1       .           1.0 GHz core clock
``cfg_clk``        in     1       .           500 MHz, ``core_clk`` divided by two,
                                              rising edges aligned
``core_rst_n``     in     1       none        core reset, active low
``cfg_rst_n``      in     1       none        configuration reset, active low
``scan_en``        in     1       .           scan shift enable, low in functional use
``scan_in``        in     8       .           scan chain inputs
``scan_out``       out    8       .           scan chain outputs (0 in RTL)
``map_valid``      in     1       core        load word offered
``map_ready``      out    1       core        load word accepted
``map_sel``        in     2       core        0 node, 1 triangle, 2 beam, 3 likelihood
``map_addr``       in     9       core        word address
``map_data``       in     128     core        load word
``hyp_valid``      in     1       core        hypothesis offered
``hyp_ready``      out    1       core        hypothesis accepted
``hyp_data``       in     96      core        hypothesis
``score_valid``    out    1       core        score offered
``score_ready``    in     1       core        score taken
``score_data``     out    64      core        score
``axi_awvalid``    in     1       cfg         write address valid
``axi_awready``    out    1       cfg
``axi_awaddr``     in     12      cfg         byte address
``axi_wvalid``     in     1       cfg
``axi_wready``     out    1       cfg
``axi_wdata``      in     32      cfg
``axi_wstrb``      in     4       cfg         byte strobes
``axi_bvalid``     out    1       cfg
``axi_bready``     in     1       cfg
``axi_bresp``      out    2       cfg         always OKAY (0)
``axi_arvalid``    in     1       cfg
``axi_arready``    out    1       cfg
``axi_araddr``     in     12      cfg
``axi_rvalid``     out    1       cfg
``axi_rready``     in     1       cfg
``axi_rdata``      out    32      cfg
``axi_rresp``      out    2       cfg         always OKAY (0)
=================  =====  ======  ==========  ==========================================

Word formats
------------

Hypothesis (``hyp_data``). The direction values are Q1.14.

===========  ==============  ===========================
bits         field           format
===========  ==============  ===========================
[15:0]       x               signed, u (2 mm)
[31:16]      y               signed, u
[47:32]      z               signed, u
[63:48]      cos yaw         signed Q1.14
[79:64]      sin yaw         signed Q1.14
[95:80]      ID              returned with the score
===========  ==============  ===========================

Score (``score_data``) from release 1.1. A no-return beam is one whose
measured range is 0.

===========  ===================  ===========================================
bits         field                meaning
===========  ===================  ===========================================
[15:0]       ID                   the hypothesis's ID
[39:16]      score                saturating sum of likelihood entries over
                                  the beams with a return
[46:40]      hit count            beams with a return whose ray hit a
                                  triangle (0 to 64)
[53:47]      overflowed rays      rays whose stack overflowed, no-return
                                  beams included (0 to 64)
[54]         saturated            the score saturated
[61:55]      no-return count      no-return beams (0 to 64)
[63:62]      reserved             0
===========  ===================  ===========================================

In release 1.0 every beam adds to the score and the hit count, and bits
[63:55] are reserved and read 0. Both releases count no-return rays in
``PERF_BEAMS``, ``PERF_NODE_VISITS``, ``PERF_TRI_TESTS`` and
``PERF_OVERFLOWS``, and ``VERSION`` reads the same in both.

Map words (``map_data``) by ``map_sel``. Address bits above those listed are
ignored, and so are data bits above the listed fields.

======  ===============  ==========  ============================================
sel     buffer           address     fields
======  ===============  ==========  ============================================
0       node             [7:0]       child 0 [63:0], child 1 [127:64]
1       triangle part A  [8] = 0,    e1.x, e1.y, e1.z, e2.x, e2.y, e2.z, v0.x, v0.y
                         [7:0]       (16 bits each from bit 0 up)
1       triangle part B  [8] = 1,    v0.z [15:0], triangle ID [31:16]
                         [7:0]
2       beam             [5:0]       dir.x [15:0], dir.y [31:16], dir.z [47:32]
                                     (Q1.14), measured range [63:48] (u)
3       likelihood       [5:0]       entry [23:0]
======  ===============  ==========  ============================================

A child record has the box planes on the map grid (9 bits each: x min [8:0],
y min [17:9], z min [26:18], x max [35:27], y max [44:36], z max [53:45]), the
index [61:54] and the kind [63:62]. Kind 0 is an inner node at that node
address, and kinds 1 to 3 are a leaf of that many triangles starting at that
triangle address. Triangle addresses wrap from 255 to 0. Kind 0 with index 0
is an empty child.

Registers
---------

Registers are 32 bits wide at word addresses, and address bits [1:0] are
ignored. Byte strobes are honoured on writes. Bits outside the listed fields
read 0. An address that holds no register reads 0 and ignores writes, and
every response is OKAY. Write address and data are accepted together one
``cfg_clk`` cycle after both are valid, and the response follows in the next
cycle. A read address is accepted while no read response is pending, from
the ``cfg_clk`` edge after the one at which the previous response is taken,
and the data follows in the next cycle. ``STATUS`` reads 3 (idle, map
ready) after both resets with ``run`` clear. A write of ``CTRL`` reaches the
core within eight ``core_clk`` cycles, so a hypothesis or map word can still
be taken up to eight cycles after ``run`` is written.

=======  ====================  ====  =====  =============================================
offset   name                  type  reset  fields
=======  ====================  ====  =====  =============================================
0x000    ``CTRL``              RW    0      [0] run, [1] clear counters (reads 0)
0x004    ``STATUS``            RO    .      [0] engine idle, [1] map ready, [2] copy valid
0x008    ``ORIGIN_XY``         RW    0      [15:0] map origin x, [31:16] map origin y (u)
0x00C    ``ORIGIN_Z``          RW    0      [15:0] map origin z (u)
0x010    ``BOX_SCALE``         RW    0      [2:0] grid step is ``2**BOX_SCALE`` u
0x014    ``BEAM_LAST``         RW    0      [5:0] number of beams minus one
0x018    ``SCORE_CFG``         RW    0      [3:0] bin shift
0x020    ``PERF_BEAMS``        RO    0      rays scored
0x024    ``PERF_NODE_VISITS``  RO    0      box steps issued, pop steps included
0x028    ``PERF_TRI_TESTS``    RO    0      triangle tests issued
0x02C    ``PERF_BUSY_CYCLES``  RO    0      core cycles in which the engine was not idle
0x030    ``PERF_OVERFLOWS``    RO    0      rays whose stack overflowed
0x034    ``PERF_HYPS``         RO    0      scores taken at the port
0x03C    ``VERSION``           RO    .      0x5241_0100
=======  ====================  ====  =====  =============================================

``STATUS`` shows its bits as they are at the ``cfg_clk`` edge that accepts
the read. Engine idle is set from the second ``core_clk`` edge after the last
score handshake and cleared from the ``core_clk`` edge after a hypothesis
handshake. Map ready is engine
idle with ``run`` clear, and copy valid is the configuration copy's valid
flag.

The counters are 32 bits, wrap, and live in the core domain. A core reset and
the clear bit set them to zero, and a configuration reset leaves them as they
are.

A hypothesis keeps the engine busy from the cycle after its handshake up to
and including the cycle in which its score is taken. If the hypothesis
handshake falls in cycle ``h`` and the score handshake in cycle ``s`` of an
otherwise idle engine, ``PERF_BUSY_CYCLES`` rises by exactly ``s - h``. The
same holds from the first hypothesis to the last score of traffic in which
the engine is never idle in between.

Timing at the ports
-------------------

Budgets count from the mean clock arrival at the registers, and hold for
inputs and outputs alike. Every port is driven by ``BUFx4_ASAP7_75t_L`` and
loaded with 10 fF.

=====================================  ==========  ===========  ==========
ports                                  clock       ``func``     ``shift``
=====================================  ==========  ===========  ==========
``map_*``                              core_clk    550 ps       4.0 ns
``axi_*``                              cfg_clk     1.0 ns       4.0 ns
``hyp_*``, ``score_*``                 core_clk    400 ps       4.0 ns
``scan_in``, ``scan_out``, resets      core_clk    550 ps       4.0 ns
``scan_en``                            core_clk    held low     4.0 ns
=====================================  ==========  ===========  ==========

``scan_en`` is low in functional use and has no budget in ``func``, where it
is a constant and no path from it is timed (the ``func`` constraints give it
the 550 ps of the south ports, which the constant overrides). In ``shift`` it
is timed to the scan enable of every scan flop and clock gate.

Where requests meet
-------------------

==============================================  ===============================================
case                                            outcome
==============================================  ===============================================
a map word offered while ``run`` is set or the  not accepted; ``map_ready`` stays low until
engine is busy                                  ``run`` is clear and the engine is idle
``run`` set while a map word is in the load     the copy, and so ``hyp_ready``, waits until the
pipeline                                        pipeline is empty
``run`` cleared mid-hypothesis                  no new hypothesis is accepted; every accepted
                                                one is cast to the end and scored
``run`` cleared and set again while busy        no hypothesis is accepted until the engine is
                                                idle and a new copy is taken
register written while running                  the register changes; rays keep using the copy
an AXI write and a read of one register in the  the read returns the value before the write
same cycle
AXI write address and data                      both are accepted together in one cycle, one
                                                write outstanding at a time
two rays completing in one cycle                both are scored, the lower slot first; the
                                                order within a hypothesis does not change the
                                                sum, the counts or the saturation flag unless
                                                the score saturates (it then stays at the
                                                ceiling either way)
score order                                     scores leave in the order in which the
                                                hypotheses were accepted
scorer and beam setup on the beam table         the scorer reads first; beam setup waits one
                                                cycle
hypothesis with ``score_ready`` low             accepted while one of the four accumulators is
                                                free; then ``hyp_ready`` falls
==============================================  ===============================================

Ports in reset
--------------

``map_ready``, ``hyp_ready`` and ``score_valid`` are low from the third rising
``core_clk`` edge after ``core_rst_n`` falls through the second rising edge
after it rises, which is the span of the synchronized reset. The AXI ready
outputs, ``axi_bvalid`` and ``axi_rvalid`` are low over the same span on
``cfg_clk`` for ``cfg_rst_n``. A port is low at an edge when it is sampled low
there. ``map_ready`` stays low one edge longer, until the registered idle flag
is set, so the first map word can be taken at the fourth edge after the rise,
and ``hyp_ready`` stays low until a copy is taken. A read address can be
taken at the third ``cfg_clk`` edge after ``cfg_rst_n`` rises, and a write
at the fourth, since write address and data count as valid only from the
third.
