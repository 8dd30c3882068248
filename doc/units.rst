Unit boundaries
===============

The units meet at the ports below. Every signal is on ``core_clk`` unless
stated, ``rst_n`` is the synchronized core reset (active low, synchronous) and
``scan_en`` is the clock gates' test enable. "Cycle ``c``" is the cycle in
which a request is presented, and SRAM data comes back in ``c + 1``. Shared
constants are in ``rayl_pkg``: ``TRI_LATENCY = 17`` and
``BOX_TEST_LATENCY = 6``.

Macros and where they sit
-------------------------

The top ``rayl`` holds all ten macros through the wrappers, the reset
synchronizers and the configuration copy, and wires the units below.

============  ===============================  ====================================
instance      wrapper and macro                ports used
============  ===============================  ====================================
``u_node``    ``rayl_sram_1rw``,               map load writes; traversal reads
              ``fakeram_256x128``
``u_tri_a``   ``rayl_sram_1rw``,               map load writes; triangle tester reads
              ``fakeram_256x128``
``u_tri_b``   ``rayl_sram_1rw``,               map load writes; triangle tester reads
              ``fakeram7_256x32``
``u_beam``    ``rayl_sram_1r1w``,              map load writes; scorer, then beam
              ``fakeregfile_64x64``            setup, read
``u_bank0``   ``rayl_sram_1r1w``,              see the bank table in the specification
to            ``fakeregfile_32x46``
``u_bank5``
============  ===============================  ====================================

The single-port wrappers take a read or a write in one cycle. Map load writes
only while the engine is idle, so the top gives it the port with a plain
multiplexer.

``rayl_sram_1rw`` (parameters ``WORDS``, ``BITS``, ``MACRO``)
   ``clk``, ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``. A read in cycle
   ``c`` has ``rdata`` in ``c + 1``, and ``rdata`` holds until the next read.

``rayl_sram_1r1w`` (parameters ``WORDS``, ``BITS``, ``MACRO``)
   ``clk``, ``scan_en``, ``ren``, ``raddr``, ``rdata``, ``wen``, ``waddr``,
   ``wdata``, ``wmask``. The read and write clocks of the macro are each gated
   by their enable through ``rayl_clock_gate``. A masked write changes only the
   bits whose mask bit is set.

``rayl_clock_gate``
   ``clk``, ``enable``, ``test_enable``, ``gated_clk``. A latch that is open
   while ``clk`` is low holds ``enable | test_enable``, and ``gated_clk`` is
   ``clk`` and the latch.

``rayl_reset_sync``
   ``clk``, ``rst_n_in`` (raw port), ``rst_n_out``. Two flops, the first one
   taking the raw reset.

Triangle tester
---------------

``rayl_tri_test #(TRI_II)``

=====================  =====  ====  ==================================================
port                   dir    bits  meaning
=====================  =====  ====  ==================================================
``clk``, ``rst_n``,    in
``scan_en``
``issue_valid``        in     1     a test is issued in cycle ``c``; at most one every
                                    ``TRI_II`` cycles
``issue_slot``         in     5     the ray's slot
``issue_tri``          in     8     triangle address
``issue_origin``       in     48    ray origin from the leaf-queue entry
``tri_ren``            out    1     ``issue_valid``, to both triangle buffers
``tri_raddr``          out    8     ``issue_tri``
``tri_a_rdata``        in     128   part A, in ``c + 1``
``tri_b_rdata``        in     32    part B, in ``c + 1``
``hit_rdata``          in     92    banks 4 and 5 at the slot, in ``c + 1``
                                    (traversal presents the read in ``c``)
``wb_valid``           out    1     every test, in ``c + 17``
``wb_slot``            out    5
``wb_nearer``          out    1     write enable for bank 4 and the culling field
``wb_dist``            out    20    new best distance
``wb_tri_id``          out    16    triangle ID
=====================  =====  ====  ==================================================

Box tester
----------

``rayl_box_test``. Inputs come from registers, outputs are registered, and
``valid_out`` follows ``valid_in`` by ``BOX_TEST_LATENCY`` cycles. It holds no
per-ray state; traversal delays the ray's context beside it.

=====================  =====  ====  ==================================================
port                   dir    bits  meaning
=====================  =====  ====  ==================================================
``clk``, ``scan_en``   in
``valid_in``           in     1
``test_en``            in     1     0 for a pop step: both children miss
``node_word``          in     128   the node, registered after the read
``trav_word``          in     138   banks 0 to 2, registered after the read
``map_origin``         in     48    copy: x [15:0], y [31:16], z [47:32]
``box_scale``          in     3     copy
``valid_out``          out    1
``hit``                out    2     child 0 and child 1 hit
``first``              out    1     1 when child 1 comes first (both hit)
=====================  =====  ====  ==================================================

Reciprocal
----------

``rayl_recip``: ``clk``, ``scan_en``, ``mant_clk``, ``mant_next[17:0]``,
``valid_in``, ``mant_in[17:0]``, ``recip_out[17:0]``. The result follows the
input by two cycles, and a new input is taken every cycle. ``valid_in`` only
enables the clock gates. The parent's mantissa register drives ``mant_in``,
and its next value and clock go to ``mant_next`` and ``mant_clk``. The seed is
looked up from ``mant_next`` and registered with the mantissa, so the table
lies in the stage before the reciprocal's first.

Beam setup
----------

``rayl_beam_setup`` takes one hypothesis at a time and launches its beams in
order, beam 0 first.

=====================  =====  ====  ==================================================
port                   dir    bits  meaning
=====================  =====  ====  ==================================================
``clk``, ``rst_n``,    in
``scan_en``
``beam_last``          in     6     copy
``hyp_enable``         in     1     copy valid, ``run`` seen, not in reset
``hyp_valid``          in     1     port
``hyp_ready``          out    1     port: ``hyp_enable``, no hypothesis held, an
                                    accumulator free
``hyp_data``           in     96    port
``acc_free``           in     1     scorer has a free accumulator
``acc_tag``            in     2     its tag
``acc_alloc``          out    1     the hypothesis handshake
``acc_id``             out    16    its ID
``beam_ren``           out    1     beam table read request
``beam_raddr``         out    6
``beam_grant``         in     1     the read is taken in this cycle
``beam_rdata``         in     64    in the cycle after a granted read
``launch_valid``       out    1     a ray is ready
``launch_ready``       in     1     written to the banks in this cycle
``launch_trav``        out    138   traversal word (culling distance all ones)
``launch_hit``         out    92    hit word (best distance all ones, ID 0)
``busy``               out    1     a hypothesis is held
=====================  =====  ====  ==================================================

Range scorer
------------

``rayl_range_scorer`` holds the likelihood table (no reset) and four
accumulators, used in tag order and retired in tag order.

=====================  =====  ====  ==================================================
port                   dir    bits  meaning
=====================  =====  ====  ==================================================
``clk``, ``rst_n``,    in
``scan_en``
``bin_shift``          in     4     copy
``beam_last``          in     6     copy
``acc_free``           out    1
``acc_tag``            out    2
``acc_alloc``          in     1
``acc_id``             in     16
``done_valid``         in     1     a ray completes; traversal reads banks 4 and 5
                                    in this cycle
``done_overflow``      in     1     the ray's overflow flag
``hit_rdata``          in     92    in the cycle after ``done_valid``
``beam_ren``           out    1     beam table read, always granted
``beam_raddr``         out    6
``beam_rdata``         in     64    in the next cycle
``lut_we``             in     1     from map load
``lut_waddr``          in     6
``lut_wdata``          in     24
``score_valid``        out    1     port
``score_ready``        in     1     port
``score_data``         out    64    port
``busy``               out    1     an accumulator is in use or the pipeline is busy
=====================  =====  ====  ==================================================

Map load
--------

``rayl_map_load`` has no reset. Its three stages are the input register near
the pins, a register near each buffer, and the write.

=====================  =====  ====  ==================================================
port                   dir    bits  meaning
=====================  =====  ====  ==================================================
``clk``, ``scan_en``   in
``map_enable``         in     1     ``run`` clear, engine idle, not in reset
``map_valid``          in     1     port
``map_ready``          out    1     port, equal to ``map_enable``
``map_sel``,           in           port
``map_addr``,
``map_data``
``node_we``,           out          node buffer write
``node_waddr``,
``node_wdata``
``tri_a_we``,          out          triangle buffers write (one address)
``tri_b_we``,
``tri_waddr``,
``tri_a_wdata``,
``tri_b_wdata``
``beam_we``,           out          beam table write
``beam_waddr``,
``beam_wdata``
``lut_we``,            out          likelihood table write
``lut_waddr``,
``lut_wdata``
``busy``               out    1     a word is in the pipeline
=====================  =====  ====  ==================================================

Registers
---------

``rayl_regs`` runs on ``cfg_clk`` with the synchronized configuration reset.
It has the ``axi_*`` ports of the top, drives ``run``, ``clear_counters`` (one
``cfg_clk`` cycle), ``origin_x``, ``origin_y``, ``origin_z``, ``box_scale``,
``beam_last`` and ``bin_shift`` to the core, and reads ``idle``,
``map_ready``, ``copy_valid`` and the six 32-bit counters from the core.

Traversal control
-----------------

``rayl_traversal`` owns the slot free list, the per-slot ``cur`` and overflow
flags, the stack update, the leaf queue, the per-bank write-slot tables and
the read arbitration of banks 4 and 5. It drives the node buffer's read, every
bank's read and write controls and the write data of bank 3, issues box steps
to ``rayl_box_test`` and tests to ``rayl_tri_test``, takes launches from beam
setup and hands completions to the scorer. It counts node visits and triangle
tests.
