make signoff from a clean checkout
==================================

Command, as a new user would run it, with an empty home directory and
nothing but the machine's ``PATH``::

    git clone <project> clone && cd clone
    env -i HOME=<empty folder> PATH="$PATH" LANG=C.UTF-8 make signoff SIGNOFF_ARGS=--record

Checkout: commit ``20db96a``. Threads: 8 (the Makefile's default), on a
15-core machine shared with other runs for part of the time. Build folder:
the clone's own ``build/``, empty at the start.

Times from the databases' stamps (UTC, 24 December 2026): clone 16:07,
synthesis done 16:10, placement 16:22, clock tree 16:30, global route 16:41,
detailed route 19:43, final database 19:44, GDS 19:49, sign-off run
19:50 to 20:07, own checks done 20:12. About 4 h 05 min in all, of which the
detailed route took 3 h 02 min (``runs/detailed_route.rst``).

Result: exit status 2, as the target fails when any part fails::

    make signoff: signoff run failed
    make signoff: clock-report failed

- ``signoff run``: SIGNOFF FAIL, misses in structure, slack, electrical and
  rtl, goals open (``runs/signoff.rst``).
- ``clock-report`` (extracted SPEF of the final stage): FAIL at SS, PASS at FF::

    slow core_clk all registers 10042: insertion min 301.0 mean 345.7 max 403.1 ps, skew 102.1 ps
    slow cfg_clk mean minus core_clk mean: 11.5 ps
    clock_report: miss: core_clk register skew 102.1 ps over 100
    clock_report: miss: u_bank0.g_32x46.u_macro/wclk is +15.4 ps from core_clk's register mean, outside -80 to +10
    clock_report: miss: u_bank0.g_32x46.u_macro/rclk is +16.5 ps from core_clk's register mean, outside -80 to +10
    clock_report: miss: u_bank4.g_32x46.u_macro/wclk is +21.5 ps from core_clk's register mean, outside -80 to +10
    clock_report: miss: u_bank4.g_32x46.u_macro/rclk is +18.0 ps from core_clk's register mean, outside -80 to +10
    clock_report: miss: u_bank5.g_32x46.u_macro/rclk is +21.5 ps from core_clk's register mean, outside -80 to +10
    clock_report: FAIL
    fast core_clk all registers 10042: insertion min 177.6 mean 205.7 max 242.4 ps, skew 64.9 ps
    fast cfg_clk mean minus core_clk mean: 4.8 ps
    clock_report: PASS

  The SRAMs sit 36 to 52 ps ahead of the mean at SS, inside the window.
  Sign-off's own clocks check passed (skew 96.0 ps, port skew 37.8 ps, clock
  slew 56.5 ps at most), so the misses are against the specification's
  tighter tree limits only.
- ``stage-slack`` (SS, func, the final stage's SPEF; 800 drivers were left
  unannotated by that SPEF): PASS. Box tester worst stage 1 at +53.3 ps,
  triangle tester worst stage 13 at +83.4 ps.
- ``vt-util``: PASS. 82,090 standard cells (taps, decaps, fillers and the
  10 macros left out), SLVT 5,427 (6.6%), utilization 58.1% of the core
  (standard cells and macros), 50.5% of the area outside the macros.
- ``scan-shift``: PASS, 8 chains, 10,142 flops, 1,691 shifts, 101 s.
- ``xstate`` and ``xstate-synth``: PASS, 20 control outputs known in all 600
  cycles after reset.

The record in ``runs/signoff.csv`` is the file that this run wrote with
``--record``.

Second run: the ECO stage in make signoff
-----------------------------------------

In the same clone and build folder, the checkout was moved to commit
``7d309af``, which adds the timing ECO to ``make signoff``. The target was then
run again as a new user, with an empty home directory and
``SIGNOFF_ARGS=--record``. Every stage up to the GDS kept its database,
because the content keys of its inputs had not changed::

    synth: inputs unchanged, keeping 1_synth.odb
    ...
    gds: inputs unchanged, keeping 6_final.gds
    make --no-print-directory eco-only

This run therefore checks the ECO part of the target and everything after
it, not a rebuild from scratch. Times (UTC, 25 December 2026): start 00:40,
parasitics extracted 00:42, ECO database 00:45, GDS 00:51, sign-off
00:51 to 01:07, own checks done 01:15. About 35 minutes in all.

Result: exit status 0.

- ``signoff run``: ``SIGNOFF OPEN rayl (not signed off): 25 passed; open:
  rtl, goals``. The lock check is N/A outside the project's workspace, and
  ``[frozen]`` was not yet in the configuration. The figures it wrote to
  ``runs/signoff.csv`` match the workspace run's exactly (third whole run,
  ``runs/signoff.rst``).
- The ECO's list of changes (``eco_changes.txt``) matches the workspace run
  line for line.
- ``clock-report`` PASS at SS and FF, and ``stage-slack``, ``vt-util``,
  ``scan-shift``, ``xstate`` and ``xstate-synth`` PASS.

Third run: the final ECO script
-------------------------------

The same clone was moved on to commit ``ec56f7c``, which adds the capture
clock swaps and the ``[frozen]`` table. ``make signoff`` was run again in the
same way. It again kept every stage up to the GDS by its content key. Start
01:51, ECO database 01:55, GDS 02:00, sign-off 02:00 to 02:17, own checks
done 02:25 (UTC, 25 December 2026). Result: exit status 0.

- ``signoff run``: ``SIGNOFF OPEN rayl (not signed off): 26 passed; open:
  rtl, goals``, with frozen among the passes and lock N/A outside the
  workspace. The figures in ``runs/signoff.csv`` match the workspace run
  exactly (hold +4.5 ps at FF).
- The ECO's list of changes matches the workspace run line for line.
- ``clock-report`` (SS and FF), ``stage-slack``, ``vt-util``, ``scan-shift``,
  ``xstate`` and ``xstate-synth``: PASS.


Fourth run: from an empty build folder after the RTL change
-----------------------------------------------------------

A new clone at commit ``0c421a4`` (the RTL change after freeze, the
clock-gate routing rule and the route's iteration limit), with an empty
``build/`` and an empty home directory, run as in the first run. Threads: 8.
Two earlier starts at ``b1eb8f1`` and ``7ff88b2`` were stopped, the first
after its clock-tree stage showed the reciprocals' stage 1 short (run record
"Register proofs against the RTL"), the second to take in the new bench run.

Times (UTC, 25 December 2026): clone 03:51, synthesis 03:53, placement
04:04, clock tree 04:10, global route 04:26, detailed route 05:35 (1 h 09
min, 0 violations, ``runs/detailed_route.rst``), final database 05:36, GDS
05:41, ECO database 05:45, sign-off and own checks done 06:07. 2 h 16 min in
all.

Result: exit status 2::

    SIGNOFF PASS rayl: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    make signoff: stage-slack failed
    make signoff: xstate failed

================================  ==========================================
part                              result
================================  ==========================================
``signoff run``                   SIGNOFF PASS, 28 passed
``clock-report``                  PASS at SS and FF
``stage-slack``                   FAIL: 351 triangle-lane registers in no
                                  stage, and 818 of 81,137 drivers without
                                  parasitics, over the 1% allowed
``vt-util``                       PASS
``scan-shift``                    PASS, 8 chains, 1,691 shifts
``xstate``                        FAIL: Icarus could not compile the RTL
``xstate-synth``                  PASS, 20 of 20
================================  ==========================================

Both misses were in the project's own checks, not in the design:

- ``stage-slack``: the stage table still had the lane registers' old names
  (``sum``, ``carry``), and the RTL change renamed the registers to
  ``sum_bits`` and ``carry_bits``. The 818 drivers without parasitics were
  755 dummy clock loads, 59 unused macro outputs and 4 unread inputs. None of
  them has a load. The table now has the new names, and the rule now fails
  on any unannotated driver that has a load. The report then passes on this
  layout and fails on a SPEF copy with one net removed
  (``tests/cases/stage_slack_spef_drop.py``).
- ``xstate``: Icarus rejects the two-dimensional packed ``entry_age`` under
  loop indices. It is now one packed vector with the same bits. The
  synthesized netlist (``1_2_yosys.v``) and ``1_synth.odb`` of the new RTL
  are byte-identical to this run's, so every later stage of the flow has the
  same inputs.

The figures that this run wrote with ``--record`` were kept aside. The
fifth run below wrote ``runs/signoff.csv``.

Fifth run: the final scripts, later stages kept
-----------------------------------------------

The same clone was moved on to commit ``9cf8896`` (one array's indexing for
Icarus, and the stage-slack fixes), and ``make signoff SIGNOFF_ARGS=--record``
was run again with an empty home directory. Synthesis ran, since the RTL had
changed, and wrote the same ``1_synth.odb`` byte for byte, so every later
stage kept its database::

    synth: running do-yosys-canonicalize do-yosys do-1_synth
    floorplan: inputs unchanged, keeping 2_floorplan.odb
    ...
    gds: inputs unchanged, keeping 6_final.gds

Times (UTC, 25 December 2026): start 06:20, ECO database 06:30, sign-off and
own checks done 06:47. Result: exit status 0.

================================  ==========================================
part                              result
================================  ==========================================
``signoff run``                   SIGNOFF PASS, 28 passed; every figure as in
                                  the fourth run (only the RTL simulation time
                                  differs), ``runs/signoff.csv`` identical
ECO                               the same lines as in the fourth run
``clock-report``                  PASS at SS and FF
``stage-slack``                   PASS, box stage 1 +24.2 ps, triangle stage
                                  9 +64.7 ps; 818 drivers unannotated, 0 with
                                  a load
``vt-util``                       PASS, SLVT 5.7%
``scan-shift``                    PASS, 8 chains, 1,691 shifts
``xstate``, ``xstate-synth``      PASS, 20 of 20 each
================================  ==========================================

A run from an empty build folder at this commit has not been made. By the
byte-identical synthesis result it would repeat the fourth run's stages,
which the sixth run below confirmed.

Sixth run: from an empty build folder with every fix in
-------------------------------------------------------

A new clone at commit ``7803f12`` (code as at ``7f74c40``, after both fixes
of the fourth run), with an empty ``build/`` and an empty home directory, run
as in the first run. Threads: 8. A start at ``7f74c40`` the session before was
stopped with the session in its synthesis and has no result.

Times (UTC, 25 December 2026): start 07:19:49, synthesis 07:21, placement
07:29, clock tree 07:36, global route 07:49, detailed route 08:50 (1 h 01
min, 0 violations, peak memory 29.2 GB), final database 08:51, ECO database
08:59, sign-off and own checks done 09:21:18. 2 h 01 min in all, on a machine
that also ran the hand-off scripts' tests with four threads.

Result: exit status 0::

    SIGNOFF PASS rayl: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

================================  ==========================================
part                              result
================================  ==========================================
``signoff run``                   SIGNOFF PASS, 28 passed; every recorded
                                  figure equal to the fourth run's, and
                                  ``runs/signoff.csv`` as written equal to
                                  the committed one
ECO                               the same 19 resizes as in the fourth run
                                  (before: setup SS 24.2 ps, hold FF 1.1 ps)
``clock-report``                  PASS at SS and FF (skew 90.5 ps at SS)
``stage-slack``                   PASS, box stage 1 +24.2 ps, triangle stage
                                  9 +64.7 ps (the flow's SPEF, setup only, as
                                  the script stood at that commit)
``vt-util``                       PASS, 80,946 cells, SLVT 5.7%
``scan-shift``                    PASS, 8 chains, 1,691 shifts
``xstate``, ``xstate-synth``      PASS, 20 of 20 each
================================  ==========================================

This is the sign-off run of the design: one ``make signoff`` from an empty
build folder, at one commit, with SIGNOFF PASS and every own check passing.
The stage slack report was changed after it to read sign-off's parasitics and
to give hold at FF (run record "Hand-off views, stage slack and fan-out on
the sign-off layout"), and the seventh run repeats the whole rebuild at the
release commit with that report.

Seventh run: the release commit
-------------------------------

A new clone at commit ``7d0e843``, with the hand-off scripts, the stage slack
report on sign-off's parasitics and the fan-out report, and the same design
files as the sixth run. Empty ``build/`` and empty home directory, 8 threads.

Times (UTC, 25 December 2026): start 08:42:23, synthesis 08:43, placement
08:53, clock tree 09:00, global route 09:17, detailed route 10:27 (1 h 10
min, 0 violations, peak memory 29.2 GB), GDS 10:32, ECO database 10:36,
sign-off and own checks done 11:02:00. 2 h 20 min in all. Its first 35
minutes overlapped the sixth run's detailed route and sign-off.

Result: exit status 0::

    SIGNOFF PASS rayl: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

================================  ==========================================
part                              result
================================  ==========================================
``signoff run``                   SIGNOFF PASS, 28 passed; every figure as
                                  in the sixth run, ``runs/signoff.csv``
                                  unchanged
layout                            ``5_route.odb`` and the ECO's ``6_final.v``
                                  byte-identical to the sixth run's
ECO                               the same 19 resizes (after: setup SS
                                  24.2 ps, hold FF 5.8 ps)
``clock-report``                  PASS at SS and FF
``stage-slack``                   PASS at both corners on sign-off's SPEF:
                                  setup SS box stage 1 +24.2 ps, triangle
                                  stage 9 +64.7 ps; hold FF box stage 4
                                  +9.7 ps, triangle stage 2 +8.8 ps; 818
                                  drivers unannotated, 755 on no net, 63 alone
                                  on a net with no wire, 0 failing
``vt-util``                       PASS, 80,946 cells, SLVT 5.7%
``scan-shift``                    PASS, 8 chains, 1,691 shifts
``xstate``, ``xstate-synth``      PASS, 20 of 20 each
================================  ==========================================

``make release`` followed in the same clone (run record "Hand-off views,
stage slack and fan-out on the sign-off layout", section "Release run").

Runs for release 1.1
--------------------

From commit ``82adb16`` on, ``make signoff`` goes on from the 1.0 part to the
no-return ECO and its sign-off (``make signoff-no-return``). Two clean-clone
runs were started and stopped on purpose before they reached the ECO part,
because the ECO stage changed under them: at ``82adb16`` (stopped in the 1.0
detailed route) the added logic still loaded a scan flop's QN with 13 gates,
and at ``d2809c3`` (stopped in placement) the held nets still lacked their
patches (run record "No-return ECO"). The eighth run, at ``cf7399c``, died
in the 1.0 detailed route, 19 min 28 s in, when the kernel's out-of-memory
killer stopped the router (``Command terminated by signal 9``, 26.0 GB at
its peak) while ECO trial runs and a sign-off run shared the machine. None of these
runs completed.

Six more clean-clone runs of release 1.1 were started and stopped on purpose
(25 and 26 December 2026, UTC), each because the ECO stage changed under it or
could not end in time, before any reached the ECO part: at ``0cb54e3``
(20:54 to 21:11, in the clock tree; its checker ran inside the routing
session and saw nothing), ``c2c91aa`` (21:13 to 21:30, global route; the
first pass's check failed the stage on unfinished routing), ``15b5196``
(21:31 to 22:05; release passes replaced by repair passes), ``5ec754f``
(22:05 to 22:36; markers between nets of different routing sessions were not
counted), ``cff8664`` (22:36 to 23:37, 1.0 detailed route; repair passes did
not converge) and ``f30c648`` (00:13, synthesis; it and its release steps
could not have ended within the session). The ECO layout of the fifth
attempt was signed off in the workspace instead (run record "No-return ECO").
The ninth run below is the one ``make signoff`` for both layouts in a clean
clone.

Ninth run: release 1.1, both layouts in one make signoff
--------------------------------------------------------

A new clone at commit ``bd354b5``, with an empty ``build/`` and an empty
home directory, run as in the first run, with ``SIGNOFF_ARGS=--record``
(26 December 2026, UTC). Nothing else ran on the machine during it.

Times from the databases' stamps and logs: start 02:59, synthesis 03:00,
placement 03:09, clock tree 03:16, global route 03:29, detailed route 04:32
(1 h 02 min 18 s, peak memory 28.9 GB), GDS 04:37, timing ECO database
04:40, 1.0 sign-off run done 04:57, then the own checks on the 1.0 layout;
no-return ECO: routing baseline done 05:05, routing passes 1 to 3 done
05:14, 05:29 and 05:39, check 05:40, repair 1 05:46, check 05:47, Vt step
and ECO database 05:54; 1.1 sign-off run done 06:19, own checks on the ECO
layout done 06:23. 3 h 23 min 44 s in all (``/usr/bin/time``: peak 28.9 GB,
503% CPU).

Result: exit status 0::

    SIGNOFF PASS rayl: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rayl_no_return: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock is not applicable in a clone, which has no lock to compare.

================================  ==========================================
part                              result
================================  ==========================================
1.0: ``signoff run``              SIGNOFF PASS, 28 passed; setup SS
                                  +24.2 ps, hold FF +5.9 ps, 62.95 mW; the
                                  1.0 rows of ``runs/signoff.csv`` equal
                                  the committed ones
1.0: own checks                   ``clock-report`` PASS (core_clk skew
                                  90.5 ps SS, 57.9 ps FF), ``stage-slack``
                                  PASS, ``vt-util`` PASS (SLVT 5.7%),
                                  ``scan-shift`` PASS (8 chains, 10,141
                                  scan flops, 1,691 shifts), ``xstate`` and ``xstate-synth``
                                  PASS (20 of 20 each)
ECO routing                       routing baseline 0 markers, 0 nets
                                  rerouted; passes 1 to 3: 75, 2 and 0
                                  router markers (397, 432 and 433 nets
                                  rerouted); checker 7 markers (3 held
                                  nets); repair 1 routed 5 nets again;
                                  checker 0 markers. The router kept 5
                                  spacing markers of the clock net
                                  ``clknet_0_u_range_scorer.g_acc[0].sum_clk``
                                  (its double-spacing rule), which the
                                  checker does not find
ECO timing step                   after: setup SS +24.1 ps, hold FF
                                  +5.8 ps, 0 pins over their max slew
1.1: ``signoff run``              SIGNOFF PASS, 28 passed (frozen 5 of 5,
                                  routing 6 of 6, drc 3 of 3, lvs 7 of 7,
                                  goals 7 of 7); cells added 220, moved 0,
                                  removed 0, resized 0, nets rerouted 429;
                                  setup SS +24.1 ps, hold FF +5.9 ps,
                                  62.95 mW, IR drop 0.93%
1.1: own checks                   ``clock-report`` PASS (core_clk skew
                                  90.5 ps SS, 58.7 ps FF), ``stage-slack``
                                  PASS (setup SS box stage 1 +24.1 ps,
                                  triangle stage 9 +64.5 ps; hold FF box
                                  stage 4 +9.8 ps, triangle stage 2
                                  +8.8 ps), ``vt-util`` PASS (SLVT 5.7%),
                                  ``scan-shift`` PASS (8 chains, 10,172
                                  scan flops, 1,720 shifts), ``xstate`` and ``xstate-synth``
                                  on the patched copy PASS (20 of 20 each)
================================  ==========================================

The ECO's routing ran as on the fifth ECO layout in the workspace up to its
first repair, with the same marker counts; the workspace layout had one more
repair pass (run record "No-return ECO"), so the clone's wire length is
417,743 um against 417,741 um there. ``runs/signoff.csv`` is the file that
this run wrote.

``make release-no-return`` followed in the same clone with the same empty
home directory (06:23 to 07:05 UTC, 41 min 54 s), exit status 0: views from
the ECO layout; ``liberty-check`` PASS with the 1.1 port list (least
earliest-output margin ``axi_*`` 91.4 ps at SS and 48.0 ps at FF);
``abstract-check`` PASS (432 of 432 nets); ``signoff run
signoff/rayl_no_return.toml --release``::

    SIGNOFF PASS rayl_no_return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Tenth run: all three layouts, scan_en timed in shift
----------------------------------------------------

A new clone at commit ``f5768d9``, which leaves ``scan_en`` free in
``shift`` (``runs/scan_enable.rst``), with an empty ``build/`` and an empty
home directory, run as in the first run with ``SIGNOFF_ARGS=--record`` (26
and 27 December 2026, UTC). At 20:48, during placement, the clone was
brought to ``514601b`` (``make scan-enable`` among the layout checks), and
at 23:44, after the 1.0 sign-off and during the no-return ECO's routing, to
``8300300`` (the reset crossings listed for ``shift``). The commits in
between change documents, the sign-off configurations, the scan-enable
report and its targets, and a comment in the flow's SDC, which the
no-return ECO's routing stage reads; none of them changes what a layout
stage writes. Beside it in the workspace ran only the early sign-off on the
clone's placed database and short reports.

Times from the databases' stamps and logs: start 20:43, synthesis 20:45,
floorplan 20:48, placement 20:58, clock tree 21:08, global route 21:29,
detailed route 22:51 (1 h 22 min), GDS 22:57, timing ECO database 23:03,
1.0 sign-off done 23:40, own checks on the 1.0 layout done 23:44;
no-return ECO: routing baseline done 23:14, routing passes and the
checker's repair, Vt step and ECO database 00:28; 1.1 sign-off and own
checks done about 01:20; the spares stage began at about 00:45.

The 1.0 sign-off failed one check::

    FAIL  crossings    5 of 6 items passed, 133 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_cfg_reset_sync.first_stage (core_clk), core_rst_n (asynchronous) to u_core_reset_sync.first_stage (core_clk). ...
    SIGNOFF FAIL rayl (not signed off): 27 passed; failed: crossings; not applicable: lock, antenna, rebuilt, levels, faults, record

With ``scan_en`` free, the resets' paths into their synchronizers are live in
``shift``. Both ``[[crossing]]`` entries now list ``shift`` beside ``func``
(``8300300``), and the whole 1.0 sign-off was run again in the clone on the
same layout (``signoff run signoff/rayl.toml --record``, 23:45 to 00:22)::

    SIGNOFF PASS rayl: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The 1.1 sign-off ran with the listed crossings from the start::

    SIGNOFF PASS rayl_no_return: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

================================  ==========================================
part                              result
================================  ==========================================
1.0: ``signoff run``              SIGNOFF PASS, 28 passed (second run);
                                  setup SS +24.2 ps, hold FF +5.9 ps, shift
                                  setup SS +5.375 ns, 62.95 mW; timed
                                  endpoints 53,003 (42,666 before), 5
                                  exceptions (6 before); port skew 44.5 ps
1.0: own checks                   ``clock-report`` PASS (core_clk skew
                                  90.5 ps SS, 57.9 ps FF), ``stage-slack``
                                  PASS (box stage 1 +24.2 ps, triangle stage
                                  9 +64.7 ps; hold box stage 4 +9.7 ps,
                                  triangle stage 2 +8.8 ps), ``vt-util``
                                  PASS (SLVT 5.7%), ``scan-shift`` PASS (8
                                  chains, 1,691 shifts), ``scan-enable``
                                  PASS at SS and FF (10,141 scan flops, 196
                                  clock gates; latest 311.7 ps SS, 227.0 ps
                                  FF; hold slack 17.9 ps FF), ``xstate``
                                  and ``xstate-synth`` PASS
1.0: ``scan-enable-bad-inputs``   4 of 4 rejected
No-return ECO routing             as in the ninth run: baseline 0 markers;
                                  passes 1 to 3: 75, 2 and 0 markers (397,
                                  432 and 433 nets rerouted); checker 7
                                  markers, repair 1, checker 0; after the
                                  Vt step setup SS +24.1 ps, hold FF +5.8 ps
1.1: ``signoff run``              SIGNOFF PASS, 28 passed; cells added 220,
                                  moved, removed and resized 0, nets
                                  rerouted 429; setup SS +24.1 ps, hold FF
                                  +5.9 ps, 62.95 mW, IR drop 0.93%; timed
                                  endpoints 53,172 (42,804 before)
1.1: own checks                   ``clock-report`` PASS (90.5 / 58.7 ps),
                                  ``stage-slack`` PASS (+24.1 / +64.5 ps,
                                  hold +9.8 / +8.8 ps), ``vt-util`` PASS,
                                  ``scan-shift`` PASS (8 chains, 1,720
                                  shifts), ``scan-enable`` PASS (10,172
                                  scan flops, 196 clock gates; latest
                                  313.9 ps SS, 227.0 ps FF; hold slack
                                  17.8 ps FF), ``xstate`` and
                                  ``xstate-synth`` on the patched copy PASS
================================  ==========================================

``runs/signoff.csv`` holds the rows that the two passing runs wrote; only
``timed_endpoints`` and ``exceptions`` differ from the ninth run's.

The spares stage began at about 00:45 with its routing baseline (PASS, 0
markers, 0 nets rerouted, 2.5 min) and placed the same 54 groups as the
workspace layout (972 cells, 16 flops under routed M2 with 67 1.1 nets).
Band 1 (19 groups) took four router passes, with 38, 21, 47 and 19 markers
(50 to 125 nets rerouted) and none on the scorer's clock net after the
first; band 2 read 26 markers after its first pass at 01:56. The machine
also ran a clean-clone CI run from 01:23 to 01:48. The session had to end
before bands 3 and 4, the checker's repairs, the spares sign-off and its
own checks could run, so ``make signoff`` was stopped at 01:57 in band 2
(``Terminated``) and has no exit status of its own; release 1.2 has no
layout from this run.
