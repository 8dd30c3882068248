Assertions before reset
=======================

Traversal control and the triangle tester check themselves with immediate
assertions in clocked blocks. At release 1.0 every check was gated by
``rst_n`` alone. ``rst_n`` is the output of the two-stage
``rayl_reset_sync``, which has no reset of its own and powers up at random,
so in the first two cycles it can read high while the state behind it is
still random. The checks then judge that state.

What fired
----------

Every release 1.0 bench run starts from zeros. Verilator starts from random
values only when it is told to (``+verilator+rand+reset+2``). We ran the
release RTL from 200 random starts (``+verilator+seed+1`` to ``+200``) with
``+verilator+error+limit+1000``, so that a run goes on past its first failed
check. In the ``registers`` test 132 of the 200 starts fired a check: 129 in
traversal control, 83 in the triangle tester and 80 in both. The ``resets``
test fired on 132 starts too, and the other seven runs of the bench on 42 of
70 (seeds 1 to 10 each).

Seed 3 fires both modules in the first cycle (release line numbers)::

    [1000] %Error: rayl_tri_test.sv:697: Assertion failed in rayl_tb.dut.u_tri_test.g_schedule: 'assert' failed.
    [1000] %Error: rayl_tri_test.sv:698: Assertion failed in rayl_tb.dut.u_tri_test.g_schedule: 'assert' failed.
    [1000] %Error: rayl_tri_test.sv:879: Assertion failed in rayl_tb.dut.u_tri_test: 'assert' failed.
    [1000] %Error: rayl_traversal.sv:983: Assertion failed in rayl_tb.dut.u_traversal: triangle write-back outside its reserved slot
    [1000] %Error: rayl_traversal.sv:987: Assertion failed in rayl_tb.dut.u_traversal: leaf queue over-reserved
    [1000] %Error: rayl_traversal.sv:991: Assertion failed in rayl_tb.dut.u_traversal: leaves from a step that gave back its reservation

Seed 7 fires traversal control alone, in the second cycle::

    [2000] %Error: rayl_traversal.sv:981: Assertion failed in rayl_tb.dut.u_traversal: box tester result out of step with the box pipeline

Every failure falls before the reset, and with the error limit raised the
seed 3 run still ends in ``BENCH PASS``.

Fix
---

Each of the two modules now counts the cycles in which it has seen
``rst_n`` low, up to 8, the minimum core reset of the specification. Every
check passes trivially until the count is full. One cycle of reset is not
enough. The synchronizer can read low for a single cycle and then high
before the SoC's reset reaches its second stage, and the box tester's valid
pipeline has no reset at all, so it needs 6 cycles of ``valid_in`` low to
empty. A first version that opened the checks after one cycle of reset still
failed 29 of the 200 ``registers`` starts (seed 6 is the first), each on the
box tester check in the second cycle.

The count is the length of a string, ``reset_cycles``. It is only extended
in the action block of an assertion, and every check reads it inside its own
assertion expression::

    always_ff @(posedge clk) begin
      assert (rst_n || reset_cycles.len() >= 8)
        else reset_cycles = {reset_cycles, "."};
    end

    assert (reset_cycles.len() < 8 || box_valid_out == step_valid)
      else $error("box tester result out of step with the box pipeline");

Synthesis reads the RTL through slang with ``--ignore-assertions``, so the
assertions and their action blocks are dropped, and a string declaration
makes no wire. The synthesized netlist is therefore unchanged. The checks
stay inside their ``if (rst_n)``, and the count is read only in assertion
expressions, because an ``if`` on a string breaks the synthesis read. In ``rayl_tri_test`` the counting block sits at the
end of the module. Placed above the generate blocks, it changed the names in
the first synthesis step's RTLIL.

A new bench run, ``+test=registers +verilator+rand+reset+2
+verilator+seed+3``, keeps this covered. Seed 3 catches either module on its
own. With the release copy of one module and the fixed copy of the other,
the run fails in ``rayl_traversal.sv:983`` and in ``rayl_tri_test.sv:697``
in turn. Sign-off puts its own ``+verilator+seed+1`` ahead of the run's
plusargs, and the later seed is the one Verilator takes. gatesim appends its
own start plusargs after the run's, so its random and all-ones starts still
apply to this run.

Results
-------

The full synthesis (``make synth``) of a checkout with the fixed RTL gives a
``1_2_yosys.v`` that is byte-identical (``cmp``) to release 1.0's.

==================================  ================================  ================================
Check                               release 1.0 RTL                   fixed RTL
==================================  ================================  ================================
``1_2_yosys.v`` md5                 4a0c2e35af5535e1fb550a4162224aa0  4a0c2e35af5535e1fb550a4162224aa0
bench with the new run              FAIL, 13 of 14                    PASS, 14 of 14
design                              not run                           PASS, 14 of 14
``registers``, 200 random starts    132 fire                          0 fire
``resets``, 200 random starts       132 fire                          0 fire
other seven runs, 70 random starts  42 fire                           0 fire
coverage, lines / branches          99.66% / 98.70%                   99.66% / 98.70%
mutants, all / control              not run                           28 of 30 / 19 of 20 caught
``scripts/xstate/xstate.sh rtl``    not run                           PASS
==================================  ================================  ================================

The release RTL fails the new run on its first check::

    fail run/test=registers,verilator+rand+reset+2,verilator+seed+3: %Error: rayl_tri_test.sv:697: Assertion failed in rayl_tb.dut.u_tri_test.g_schedule: 'assert' failed.

The patches in ``eco/no_return/`` still apply over the change, and the
patched copy passes design and bench with its 11 runs.

Trials that changed the netlist
-------------------------------

A ``logic`` flag set on a reset cycle works in the bench, but the netlist
changed (``1_2_yosys.v`` md5 ``166a06dc2f1ac637c3930765877cd98b``). Any
``logic`` or integer declaration, even an unused one, renumbered or
reordered the first synthesis step. ``translate_off`` around the flag fails
sign-off's design check, because the tools would then read different code. A
``real``, an event trigger, or a string assigned outside an assertion broke
the synthesis read. Of the types tried, only ``string``, ``event``, queue and
associative-array declarations left the first synthesis step identical.

Not checked
-----------

The TRI_II = 2 branch of the triangle tester (its ``cross_load`` check) is
not simulated or synthesized here, because the block is built at
TRI_II = 3. The ``rtl`` check, which also reads the RTL, and gatesim were
not rerun. Icarus warns that a string assigned in an ``always_ff`` block
cannot be synthesized. This is expected, and the four-state run passes.
