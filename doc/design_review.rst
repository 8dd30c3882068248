Design review
=============

The plan was reviewed before design work against the requirements and the
ASAP7 views, by working concrete cases through it. Every finding below was
shown with a failing case, and the plan and the specification carry the fix.
The last column names the test or run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``TRI_II`` = 2 and dot products two cycles after the cross
       products, triangle k's dot products and triangle k+1's cross products
       both need all twelve multipliers in cycle 2k+2, so the tester could
       only issue every four cycles (28.8 cycles per beam).
     - high
     - Dot products start three cycles after the cross products, an odd
       offset. The 17 stages are laid out against the slow corner.
     - bench ``+test=workload`` (back-to-back tests of different rays
       against the model) and ``+test=probe``
   * - R2
     - Beam setup and the scorer both read the beam table's one port, and a
       completion frees the slot that the next launch fills, so they meet
       often.
     - medium
     - The scorer has priority and beam setup waits one cycle.
     - bench ``+test=workload``, and ``single_beam`` in ``+test=limits`` and
       ``+test=backpressure``
   * - R3
     - The overflow flag sat in bank 3, which only the box tester reads, so
       the scorer could not count overflowed rays.
     - medium
     - A per-slot overflow flip-flop in traversal control, set by the box
       step, cleared at launch and handed over with the completion.
     - bench ``overflow`` scene in ``+test=limits`` (overflow count in the
       score word)
   * - R4
     - A node with two hit leaf children pushed the farther one, and popping
       it later cost a box issue with no node read, which the throughput sum
       left out (18.0 cycles per beam with one such pop).
     - medium
     - N counts every box issue. Both hit leaves go into one leaf-queue
       entry, and a leaf left on top of the stack is popped by the same step.
     - ``FIGURE node_visits`` and ``FIGURE beam_cycles`` of
       ``+test=workload``
   * - R5
     - "Drop the farthest entry" on a full stack could not be built, since
       entries carry no distance, and RTL and model would disagree.
     - medium
     - A push onto a full stack drops the bottom (oldest) entry.
     - bench ``overflow`` scene in ``+test=limits`` against the model
   * - R6
     - A configuration reset, or a register write while running, changed the
       map origin, box scale or beam count under rays in flight.
     - high
     - The core works from a copy taken when ``run`` rises while idle.
     - bench ``+test=resets`` (configuration reset in mid-traffic) and
       ``+test=reconfig`` (register writes while running)
   * - R7
     - Clearing ``run`` after 40 of 64 launches let ``map_ready`` rise once
       those rays drained, and the last beams were cast on the new map.
     - high
     - ``run`` gates only ``hyp_ready``, every accepted hypothesis finishes,
       and ``map_ready`` needs ``run`` clear and the engine idle.
     - bench ``+test=reconfig``: ``run`` cleared mid-hypothesis with a map
       offered at once
   * - R8
     - A core reset one cycle after a map word was accepted dropped it, and
       the likelihood table was reset while the buffers kept their contents.
     - high
     - The load pipeline and the table carry no reset, and the minimum core
       reset is longer than the pipeline.
     - bench ``+test=resets``: core resets at each offset of a map load,
       then traffic on that map without reloading
   * - R9
     - With ``scan_en`` held at 1 in the flow, OpenSTA passes no clock through
       the gates, so shift hold went unrepaired, and shift budgets covered
       only the south ports.
     - medium
     - The flow's SDC and sign-off's ``shift`` leave ``scan_en`` free, and
       ``func`` holds it low by case analysis. Every port has 4.0 ns in
       ``shift``, ``scan_en`` included, whose tree to every scan flop and
       clock gate is timed there; in ``func`` it is a constant and has no
       budget.
     - ``signoff run`` timing in ``shift`` on the 1.0 and 1.1 layouts of
       ``make signoff`` from an empty build folder (``runs/make_signoff.rst``,
       tenth run); ``make scan-enable`` at SS and FF on each (1.0: latest
       311.7 ps from the pin at SS, hold slack 17.9 ps at FF) and its bad
       inputs (``runs/scan_enable.rst``); the scan shift simulation (8 of 8
       chains on each layout)
   * - R10
     - At ``TRI_II`` = 3 a beam costs 1.2 x max(14, 18) = 21.6 cycles, and the
       nearer-count rule picks 3 whenever the count at 2 is above about
       52,500.
     - medium
     - The rule stands. Both values are synthesized first, and the
       throughput target follows the chosen value: at 3 it is 1.2 x max(N,
       3T), 21.1 cycles on the reference workload.
     - first synthesis at both values, recorded in runs/; bench
       ``+test=workload`` (17.82 cycles per beam at 3, 15.79 at 2) and
       ``signoff run`` goals
   * - R11
     - One feed point per bump at a 50 um pitch read 2.7% of static drop at
       1.6 W/mm2, over the 2% limit.
     - high
     - Each bump feeds every point where our M9 straps pass under its 16 um
       outline. M8 and M9 straps are widened until the drop holds.
     - IR estimate on the placed database; ``signoff run`` ir (first whole
       run: 0.92% at the workload's 63.06 mW, ``runs/signoff.rst``)
   * - R12
     - The 84 um node buffer did not fit in the upper 71.5 um of the west
       edge, and banks stacked in the north half left 2 um for beam setup.
     - medium
     - The node buffer spans from the north edge to about y = 59 um, and the
       bank columns are centred on mid-height.
     - floorplan check in CI
   * - R13
     - About 1,080 macro inputs need up to five hold buffers each, which
       neither the size nor the floorplan allowed for.
     - medium
     - The size counts them, and each macro pin edge keeps placement room.
     - cell count and hold slack at the first routed database (82,090
       placed cells; hold -5.1 ps at FF on four input-port paths, none at a
       macro input; after the ECO +4.5 ps); after the RTL change, 80,946
       placed cells and hold +5.9 ps at FF (``runs/signoff.rst``, fourth
       run)
   * - R14
     - ``cells = 100000`` looked loose against the estimate.
     - medium
     - No change: it is a ceiling at twice the estimate, since synthesis
       settings alone move the count by half. Nearness to 50,000 is held by
       the ``TRI_II`` rule.
     - first synthesis cell counts in runs/ (run record "First synthesis")
       and the README
   * - S1
     - ``run`` is cleared and set again a few cycles later while hypotheses
       are in flight and always offered. The copy is taken only when ``run``
       rises while idle, so it is never taken, and every later hypothesis is
       cast with the old beam count and scale. A configuration reset followed
       by reprogramming does the same.
     - high
     - The copy is invalid after a core reset and whenever the core sees
       ``run`` clear, and ``hyp_ready`` needs a valid copy. A new copy is taken
       once ``run`` is seen set, the engine is idle and the load pipeline is
       empty.
     - bench ``+test=reconfig``: ``run`` toggled, and a configuration reset,
       each followed by a new configuration with hypotheses always offered
   * - E1
     - Release 1.1 changes the scorer as an ECO on the routed 1.0 database.
       The detailed router, given that database back, flags about a
       thousand spacing markers on nets that the change never touches, and
       a routed ECO cannot converge (timing ECO runs 2 and 3).
     - high
     - ``make eco-no-return`` first routes an unchanged copy of the 1.0
       database the way the ECO does, with every untouched net held as
       routing obstructions (special wiring up to the fourth ECO layout) and
       given its own wire back, and fails unless that gives 0 markers and 0
       nets rerouted.
     - ``make eco-no-return-baseline`` (run record "Routing baseline for the
       routed ECO", runs 7 and 8 and the bad input), and its pass inside each
       ``make eco-no-return``, last in the clean-clone ``make signoff`` at
       ``bd354b5`` (0 markers, 0 nets rerouted; run record "No-return ECO",
       "Release layout")
   * - E2
     - The 1.0 Liberty models carry only the latest clock-to-output (at SS
       ``score_data[0]`` at 697 ps, earliest change 464 ps), so the SoC
       cannot time hold at its capture registers at either corner.
     - medium
     - A hold view beside each model with the earliest clock-to-output of
       every output, and ``make liberty-check`` at both corners against the
       0 ps output hold budget, with the configuration's port list.
     - ``make liberty-check`` on the 1.0 views and its bad inputs (run record
       "Hand-off views", "Hold views of the Liberty models"), and in ``make
       release-no-return`` on the ECO layout's views in the clean clone at
       ``bd354b5`` (PASS; earliest output 91.4 ps at SS and 48.0 ps at FF
       above the hold bound; README, "Release run of 1.1")
   * - E3
     - Two layouts, 1.0 and the ECO's, could each pass in its own run while
       the other had moved on, and nothing would show it.
     - medium
     - One ``make signoff`` signs off the 1.0 layout and then builds and
       signs off the ECO layout, with the own checks on both, and fails if
       any part fails.
     - ``make signoff`` in a clean clone at commit ``bd354b5`` from an empty
       build folder (run record "make signoff from a clean checkout", ninth
       run): SIGNOFF PASS for the 1.0 layout (28 passed) and for the ECO
       layout (28 passed), every own check passing on both, exit status 0.
       The target's failing path was seen in the workspace, where ``make
       signoff-no-return`` failed on two stale pending rows (run record
       "No-return ECO").
   * - E4
     - The ECO's new flops could miss the scan chains or sit on another
       clock than the patched RTL gives them, and equivalence, which compares
       with scan enable low, would not show it.
     - medium
     - Each new flop takes the clock, scan enable and chain position of a
       1.0 flop of its own register group, and the scan shift runs through
       every chain of the ECO layout.
     - ``make scan-shift`` on the ECO layout in ``make signoff``, and the
       equivalence and clock checks of ``signoff/rayl_no_return.toml``
   * - S1
     - A spare placed under a held 1.1 wire on M1, or on M2 for a cell with
       M2 shapes, is not checked against it by the router, as the new scan
       flops of an early 1.1 layout showed with 20 lvs shorts.
     - high
     - Spares go on sites that no routed M1 shape crosses, and flops on
       sites that no routed M2 shape crosses. Where a flop finds none within
       its window, the 1.1 nets over it are routed again, and never a clock
       net.
     - ``make eco-spares``: the router's checker over every spare and
       rerouted wire (run record "Spare cells"), and sign-off's routing and
       lvs checks on the spares layout
   * - S2
     - The scan shift fails on a scan flop in no chain and the clock report
       on a register whose clock traces to no port, so both fail on every
       spare flop, and a blanket exception would also hide a real stray flop.
     - medium
     - Both leave out exactly the instances that ``make spare-report``
       lists, print how many, and still fail on any other such flop.
     - ``make scan-shift`` and ``make clock-report`` with the spare list on
       the spares layout, and ``make spares-bad-inputs``: a list without one
       spare flop and a copy with one tied flop outside the spare names each
       fail both checks
   * - S3
     - Sign-off's frozen check would count every spare as a change of the
       1.1 logic and clock tree.
     - medium
     - ``[frozen]`` keeps ports, pins, pin order, outline, placement, the
       clock tree and logic with ``except = ["spare_*"]`` and its reason, and
       goals hold cells moved and removed at 0.
     - ``signoff run signoff/rayl_spares.toml`` (frozen, goals) on the spares
       layout
   * - S4
     - One tie cell could serve every spare of the core, since the ASAP7 tie
       cells have no fan-out or capacitance limit, and the first spare taken
       into use would then reroute a net that spans the core.
     - medium
     - Each group has its own TIEHI and TIELO cell, and they tie only that
       group's inputs.
     - ``make spare-report`` (untied and tie items) and its bad input with one
       spare input left open
   * - S5
     - A metal-only change can add no cell and swap no Vt, so a new flop with
       a short D path could miss hold with nothing to mend it (1.1's
       ``no_return_stage5`` was estimated at -11.5 ps).
     - medium
     - Every group holds three buffers that can serve as hold delay, and the
       specification works the planned 1.3 change through on the layout.
     - ``make spares-example`` (specification, "Worked example"): every D
       that the change feeds has at least +15.7 ps at FF from spares alone
   * - S6
     - Groups too sparse for a fix near some logic would force long ECO wires
       that break timing.
     - medium
     - Every logic cell lies within 20 um of a group, from a staggered grid
       with groups added where cells are left out of reach.
     - ``make spare-report`` (reach item, worst 19.52 um) and its bad input
       without the south-west quarter's groups
