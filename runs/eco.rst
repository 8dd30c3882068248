Timing ECO stage: first two runs (not finished)
===============================================

Stage: ``make eco-only`` (``flow/eco.tcl``) on the final database of the
clean-checkout run (commit ``20db96a``), with the parasitics that
``signoff run --only parasitics`` extracted from it, six threads.

Run 1: the stage read both corners' SPEF and reported, with the flow SDC
(``scan_en`` free)::

    eco: before slow setup -29.7 ps hold 10.6 ps
    eco: before fast setup 87.8 ps hold -6.3 ps
    eco: before setup TNS -2355.9 ps

then crashed in ``repair_timing -setup`` (segmentation fault in
``rsz::RepairSetup::repairEndpoint``). The setup misses in the flow SDC are
``scan_en`` paths, which sign-off holds by case analysis, and sign-off's setup
passes in every mode and corner, so the stage no longer repairs setup.

Run 2 (``repair_design``, then hold repair to 5 ps)::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco: 16 instances new, resized or moved; 17 nets ripped up

``repair_design`` found one slew violation where sign-off counts 29 pins,
since the stage times with the flow's SDC and its own view of the loads;
whether one buffer clears all 29 was not judged. The detailed route after
``global_route -start_incremental`` / ``-end_incremental`` then gave every
net a guide and re-routed the whole die: its 0th iteration ran 28 minutes
and stood at 937 violations at 90%. The first full route needed about
75 minutes more to fall from there to one violation
(``runs/detailed_route.rst``), which did not fit before this landing, so the
run was stopped. It has no result.

Next: route only the ripped-up nets (keep the other wires' guides out, or
route the ECO from the DEF as a scratch session, as the tool notes suggest),
and limit the router's iterations.
