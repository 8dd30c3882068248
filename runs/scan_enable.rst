Scan enable in shift
====================

Up to commit ``f5768d9`` both sign-off modes held ``scan_en`` by case
analysis, at 0 in ``func`` and at 1 in ``shift``. That overrode the input
delays that both SDC files give it, so no path from it was timed in either
mode: not its buffer tree to the scan enable of every scan flop, nor the test
enable of every clock gate, which a capture cycle depends on. From
``f5768d9`` on, ``shift`` leaves ``scan_en`` free, as the flow's own SDC
does, and times it against the 4.0 ns that the mode gives every port.
``func`` still holds it low, since functional use ties it low. ``make
scan-enable`` (``scripts/scan_enable.tcl``) reports the tree and its
arrivals in ``shift`` at SS and FF on sign-off's parasitics.

The runs below are those of the tenth run in ``runs/make_signoff.rst`` (a
clean clone with an empty build folder and an empty home directory).

Before: shift with scan_en held high
------------------------------------

``make scan-enable-bad-inputs`` (``tests/scan_enable_bad_inputs.sh``) writes
the shift SDC as it was, with ``set_case_analysis 1 [get_ports scan_en]``
(``tests/cases/scan_enable_held.sed``), and runs the report with it on the
1.0 layout of the clean clone. No scan enable has a timed arrival, and the
timer finds no path from ``scan_en``::

    Latest path from scan_en:
    No paths found.
    Earliest path from scan_en:
    No paths found.
    scan_enable: 10337 scan enables have no timed arrival or check from scan_en (a constant, or not constrained):
    scan_enable: FAIL

It also writes a copy of the layout in which one scan flop's scan enable is
tied low by a new tie cell (``tests/cases/scan_enable_tied.tcl``). All four
bad inputs were rejected::

    === held_slow: rejected
    scan_enable: 1 scan enables do not trace to scan_en through buffers:
    === tied_slow: rejected
    === held_fast: rejected
    === tied_fast: rejected
    scan_enable_bad_inputs: 4 rejected, 0 not

Sign-off counts the same gap. Its record of the 1.0 layout read 42,666 timed
endpoints and 6 exceptions before the change and 53,003 and 5 after it: the
10,337 new endpoints are the scan enables of the 10,141 scan flops and 196
clock gates, and the exception that went is the case analysis.

A four-cell netlist shows a second effect of the old mode in OpenSTA alone:
with the test enable of an ``ICGx2`` held at 1, ``report_checks`` finds no
path to a register behind it, and its clock pin has no arrival. Sign-off's
help states that it times such registers itself, so this alone did not leave
them untimed at sign-off.

First sign-off of the 1.0 layout: crossings
-------------------------------------------

With ``scan_en`` free, the resets' paths to the first stage of their
synchronizers are live in ``shift`` too, and ``make signoff`` failed on the
1.0 layout::

    FAIL  crossings    5 of 6 items passed, 133 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_cfg_reset_sync.first_stage (core_clk), core_rst_n (asynchronous) to u_core_reset_sync.first_stage (core_clk). ...
    SIGNOFF FAIL rayl (not signed off): 27 passed; failed: crossings; not applicable: lock, antenna, rebuilt, levels, faults, record

Each reset enters its two-stage synchronizer in either mode, so both
``[[crossing]]`` entries of the three sign-off configurations now list
``shift`` too (commit ``8300300``), with the same reason. The whole 1.0
sign-off, run again in the clone on the same layout, passed::

    PASS  crossings    6 of 6 items passed, 167 s
    PASS  slack        36 of 36 items passed, 870 s
    PASS  clocks       16 of 16 items passed, 1337 s
    SIGNOFF PASS rayl: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Shift setup is +5.375 / +5.558 / +5.643 ns at SS / TT / FF and shift hold
+15.8 / +12.5 / +5.9 ps, as before the change: the worst shift paths are not
those of ``scan_en``. Port skew reads 44.5 ps against 30.4 ps before, as
the registers on port paths now include every register that ``scan_en``
reaches; the clocks check passed.

After: scan_en timed in shift
-----------------------------

``make scan-enable`` on the 1.0 layout (part of ``make signoff``'s checks)::

    scan enables on scan_en: 10141 scan flops, 196 clock gates, 0 spare flops left out, at most 10 buffer stages
    arrival at the port: late 4385.6 ps, early 336.1 ps (input delay from the clock edge)
    scan flops  latest  311.7 ps from the port (u_range_scorer.residual_stage4[11]$_DFF_P_/SE), earliest   95.0 ps (map_origin[46]$_DFF_P_/SE)
    scan flops  setup slack   5548.2 ps (...carry_2[16]$_DFF_P_/SE), hold slack   32.6 ps (u_traversal.g_context[8].children_q[14]$_DFF_P_/SE), slew at most 218.1 ps
    clock gates latest  282.2 ps from the port (u_traversal.g_entry[2].u_gate.u_icg/SE), earliest   82.6 ps (u_box_test.g_gate[2].u_gate.u_icg/SE)
    clock gates setup slack   5538.7 ps (u_tri_test.g_stage_gate[1].u_gate.u_icg/SE), hold slack  159.0 ps, slew at most 199.4 ps
    scan_enable: PASS

The latest path at SS (excerpt; the input delay counts from the mean clock
arrival, 385.6 ps)::

                           4000.00 4385.59 v input external delay
         1    2.58   16.37    4.35 4389.94 v scan_en (in)
         4   12.45   14.01   18.84 4408.78 v input654/Y (BUFx12f_ASAP7_75t_SL)
         1    5.47   14.86   34.78 4443.56 v rebuffer6263/Y (BUFx6f_ASAP7_75t_SL)
         8   18.66   21.30   23.59 4467.14 v place5876/Y (BUFx12f_ASAP7_75t_SL)
         3    7.87   37.36   34.66 4501.81 v rebuffer6386/Y (BUFx2_ASAP7_75t_SL)
        30   43.38   48.05   43.55 4545.36 v place5842/Y (BUFx10_ASAP7_75t_SL)
        54   65.56   67.08   81.47 4626.83 v place5838/Y (BUFx10_ASAP7_75t_SL)
                    166.12   52.51 4679.35 v u_regs.origin_z[14]$_SDFFE_PN0P_/SE (SDFHx1_ASAP7_75t_L)

At FF: latest 227.0 ps at the scan flops and 204.2 ps at the clock gates,
earliest 56.5 ps, hold slack 17.9 ps (``u_traversal.cur_index[29]``).

=========  =============  =============  ============  ============  =========
layout     flops, latest  gates, latest  earliest      hold slack    setup
           SS / FF (ps)   SS / FF (ps)   SS / FF (ps)  FF / SS (ps)  slack SS
=========  =============  =============  ============  ============  =========
1.0        311.7 / 227.0  282.2 / 204.2  82.6 / 56.5   17.9 / 32.6   5.54 ns
1.1        313.9 / 227.0  282.2 / 204.2  82.6 / 56.5   17.8 / 32.9   5.54 ns
=========  =============  =============  ============  ============  =========

What is not timed: a capture at the functional 1 GHz. ``shift`` runs both
clocks at the 100 MHz scan clock, so ``scan_en`` is held to the scan cycle
only.

The spares layout of release 1.2 has not been checked: the tenth run's
spares stage was stopped before it gave a layout.
