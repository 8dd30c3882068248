Register proofs against the RTL
===============================

The ``rtl`` check of the first whole sign-off run left 631 of 10,306
registers unproved (``runs/signoff.rst``). The synthesis log prints only its
pass headers. To see what happened to those registers, we replayed the coarse
and fine passes of the same Yosys on the run's own
``1_1_yosys_canonicalize.rtlil``, up to the ABC step. We then checked each
finding against that run's netlists (``1_2_yosys.v`` and ``6_final.v``).

What synthesis did
------------------

Box tester, ``one_1[7]``. The top Booth digit of every reciprocal is a single
positive row, so ``one_1[7]`` is always 1. ``opt_dff`` removes the flop despite
its ``keep`` attribute::

    Setting constant 1-bit at position 7 on $flatten\u_box_test.$driver$g_child[0].g_axis[0].one_1 ($dff) from module rayl.

Row 7 lands on bits 14 and up of the plane sums. Those are exactly the
``sum_2[14..31]`` and ``carry_2[15..31]`` registers that the check could not
pair (420).

Triangle tester lanes, ``sum[30:29]``. In the three six-digit lanes the Booth
sign constant holds these bits at 1::

    Setting constant 1-bit at position 29 on $auto$ff.cc:337:slice$16647 ($dff) from module rayl.
    Setting constant 1-bit at position 30 on $auto$ff.cc:337:slice$16647 ($dff) from module rayl.

Reciprocal units, ``seed_stage1``. The seed ``case`` becomes a ROM.
``memory_dff`` finds no output register, so it folds the mantissa register
that drives the address into the read port, and ``memory_map`` then
registers the table's output as ``seed[10:0]``. Bit 11 is always 1::

    Checking read port `$flatten\u_tri_test.\u_recip.$auto$proc_rom.cc:155:do_switch$8468'[0] in module `\rayl': no output FF found.
    Extracted data FF from read port 0 of rayl.$flatten\u_beam_setup.\u_recip.$auto$proc_rom.cc:155:do_switch$8472: ...$rdreg[0]
    rayl.$flatten\u_beam_setup.\u_recip.$auto$proc_rom.cc:155:do_switch$8472: removing const-1 lane 11

Traversal control, the entry arrays. These arrays are mapped as memories and
packed into wider words::

    Widening base width of memory u_traversal.cur_index in module rayl by factor 16.
    Widening base width of memory u_traversal.entry_index in module rayl by factor 4.

``memory_map`` then names each flop by word and bit. The netlist's
``entry_index[1][0]`` is bit 0 of entry 4, not entry 1, so the names of
entries 1 to 4 collide with different RTL bits. That explains every "differs"
and "only in the final netlist" line of those arrays, and the registers that
read them.

No functional difference was found.

Fix and result
--------------

``signoff/rayl.toml`` now lists these registers under ``[[retimed]]``, with
the reasons above. We ran ``signoff run --only rtl`` with them on the same
database, then the whole run on the ECO layout (``runs/signoff.rst``, third
run)::

    OPEN  rtl          5 of 6 items passed, 860 s
            fail registers: 453 of 10247 registers' next states differ from the RTL: u_tri_test.det_early[29], u_tri_test.det_early[30], u_tri_test.tn_late[29], u_tri_test.tn_late[30], u_beam_setup.u_recip.recip_out[10] and 448 more

All traversal points were proved. The 453 left are the box tester's
``sum_2`` and ``carry_2`` bits (420), both units' ``recip_out`` (29) and four
bits of ``det_early`` and ``tn_late``. Every one is fed by a listed flop that
synthesis removed as a constant or moved. The check still compares them from
a start in which the RTL's copies of those flops read 0. Those flops have no
reset, so by the tool's own rule an X of the RTL should match either value,
and the check shows no random runs for them. All 108 outputs, and every
clock, reset and macro input, are proved equal to the RTL. equiv (final
against synthesized) and gatesim (16 of 16) pass.

A trial that also listed the four readers ``det_early[30:29]`` and
``tn_late[30:29]`` made the check take another path. It then proved 10,180 of
10,186 registers and found 0 differences in 64 random runs of 20,000 cycles.
Synthesis did not move those readers, so the entry was not adopted. The miss
stands in ``signoff/pending`` as a tool row.

RTL change after freeze
-----------------------

The causes above lie in the RTL, so they are now fixed there, and the
``[[retimed]]`` entries are gone:

- The box tester's ``one_1[7]`` and ``two_1[7]`` are the constants 1 and 0,
  since a normalized mantissa's top Booth digit is always +1. Only bits 6:0
  are registered.
- In the six-digit triangle lanes, bits 30:29 of the sum row are the
  constant 1, and only bits 28:0 are registered. Bits above the lane's width
  are no longer registered either.
- The reciprocal units look the seed up from the mantissa's next value and
  register it (``seed_early``) on the clock that loads the mantissa, which is
  where ``memory_dff`` had put it. Bit 11 of the seed is the constant 1.
- Traversal control's per-slot and per-entry arrays (``cur_index``,
  ``entry_index``, ``entry_count``, ``entry_second``, ``entry_age``,
  ``ctx_valid``, ``track_last``, ``track_payload``) are packed vectors, so
  that Yosys keeps them as registers with their own names.
- Synthesis runs with ``-nordff``, so that no register is folded into a
  table's read port.

A first version kept the seed register in stage 1 behind ``-nordff``. Its
clock-tree stage showed stage 1 of both reciprocal units up to 27.6 ps short
at the slow corner (24 endpoints, for example
``u_tri_test.u_recip.error_stage1[9]``), so the seed lookup went ahead of the
mantissa register as above.

``scripts/synth_replay.sh`` runs Yosys's coarse passes with the flow's
options and lists what happens to registers. On the changed RTL::

    synth_replay: 0 constant-1 bits, 30 constant-0 bits, 0 widened memories, 0 read-port registers

The 30 constant-0 bits are the low bit of carry rows, which the carry-save
shift leaves 0 (box tester ``carry_2[0]``, triangle lanes ``carry_bits[0]``,
``u_x_carry_8[0]``, ``product_carry_13[0]``, beam setup ``carry_1[0]``), the
``negate`` registers of triangle lanes 3 and 5, beam setup's
``p3_mantissa[1:0]`` and traversal's ``stack_write_word[45:43]``. They are
still written as registers in the RTL. The check pairs them, since it starts
them at 0 as synthesis ties them, but they are listed here as flip-flops that
do no work.

Bench (13 of 13), coverage (99.66% of lines, 98.70% of branches) and mutants
(28 of 30, control 19 of 20) pass on the changed RTL, with 17.82 cycles per
beam as before.
