Hand-off views, stage slack and fan-out on the sign-off layout
==============================================================

The scripts were written and first run on the layout of the fifth ``make
signoff`` run (commit ``9cf8896``, flow stages of the fourth run at
``0c421a4``). The design files are the same as at the release commit, so the
figures below are those of that layout. The release run repeats every step
from an empty build folder (section "Release run").

Views
-----

``make views-only VIEWS_LAYOUT=<that layout's eco folder> THREADS=4`` took
11 min 51 s and wrote every view.

=====================  ===========  =========================================
file                   bytes        made by
=====================  ===========  =========================================
``rayl.gds``           105,843,202  copy of the ECO's ``6_final.gds``
``rayl.v``             9,921,209    copy of the ECO's ``6_final.v``
``rayl_ss.spef``       117,464,354  ``signoff run --only parasitics``
``rayl_ff.spef``       117,464,354  same (one RC set, so equal to SS)
``rayl_ss.lib``        299,759      ``scripts/views/write_liberty.tcl``
``rayl_ff.lib``        299,321      same
``rayl_func.sdc``      5,511        ``scripts/views/write_sdc.py``
``rayl_shift.sdc``     5,550        same
``rayl.lef``           87,533       ``scripts/views/write_lef.tcl``
=====================  ===========  =========================================

``6_final.v`` is written by the ECO's final report from ``6_final.odb`` after
the Vt swaps, and is byte-identical to ``write_verilog`` from that database
with the physical-only cells left out, so it is copied.

Liberty models. The first model came out byte-identical with and without the
SDC's OCV derates: ``write_timing_model`` ignores timing derates. The writer
now records the derates as the SDC sets them, writes the session's delays as
SDF, scales them (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAM
cells) and reads the SDF back, and fails unless every arc is annotated
(522,340 of 522,340). With the SDC's 10 fF loads in place the clock-to-output
tables counted the load twice (+28 ps at SS), so the model constraints leave
out ``set_load`` as well as ``set_driving_cell``. Against a flat derated STA
run on eight inputs and seven outputs, the models agree within 0.05 ps for
setup, 1.5 ps for hold and 1 ps for clock-to-output. Both sessions report no
clock-gate enable held at 1, and models from the kit's own sequential
libraries have the same arcs on every port.

Stand-alone SDC. Read in plain ``sta`` with the final netlist and the SPEF,
without sign-off's ``sdc.tcl`` (``scripts/views/time_sdc.tcl``):

=====  ======  ==============  ===============  =============  ==============
mode   corner  setup (ps)      sign-off         hold (ps)      sign-off
=====  ======  ==============  ===============  =============  ==============
func   SS      24.15           24.154           15.65          15.83
func   FF      223.97          224.84           5.85           5.92
shift  SS      5375.21         5375.209         .              .
shift  FF      5642.34         5643.22          .              .
=====  ======  ==============  ===============  =============  ==============

The SDC names one reference register per clock for both corners, while
sign-off picks one per corner. With sign-off's registers put in, the same
session gives sign-off's figures exactly, so the small differences are that
choice, and each is on the safe side.

Liberty check
-------------

``make liberty-check``: ``liberty_check: PASS`` at SS and FF. Worst margins
(ps) are in the integration notes, section "Views". The smallest is the
``hyp_*`` setup at SS, 106.4 ps against a bound of 265.7 ps (1000 - 400 -
334.3). Bad inputs:

- ``tests/cases/liberty_late_setup.py <views> <copy> 'hyp_data[7]' 300``::

      FAIL SS: hyp_data[7]: setup 300.0 ps, must be <= 265.7 ps

- ``tests/cases/liberty_no_arcs.py <views> <copy> 'map_data[17]'``: FAIL with
  no setup and no hold arc at SS and FF. On ``score_valid``: FAIL, no
  clock-to-output arc at SS and FF.
- A views folder without ``rayl_ff.lib``: FAIL, cannot run.

Not checked: the earliest output change, since the models hold the latest
path only (``score_data[0]`` changes from 464 ps in flat timing, against 697
ps in its table), and the resets' bound of one core cycle.

Abstract check
--------------

``make abstract-check``: ``abstract_check: PASS`` in 30 s. The abstract has
432 signal pins (west 124 on M4 and 123 on M6, north 49 on M5 and 49 on M7,
east 33 on M4 and 33 on M6, south 11 on M5 and 10 on M7), 31 shapes each of
VDD and VSS on M8 and on M9 with no obstruction over them, and obstructions
covering 100% of M1 to M3 and 99.94% to 99.98% of M4 to M7 (the gaps are 0.072
um around each signal pin). In a parent die 200.88 um square the router joined
432 of 432 parent ports to their block pins with 0 violations in 23 s.

Bad inputs (``tests/cases/abstract_pin_layer.py``):

- ``layer 'hyp_data[0]' M4``: FAIL, ``hyp_data[0] on M4, planned north on M5
  or M7``, and the router finds no access point for it.
- ``edge score_valid``: FAIL, ``score_valid ... is off the east edge``.
- ``supply M9``: FAIL, ``VDD has no shape on M9; VSS has no shape on M9``,
  while the parent route still passes.

The stock ``write_abstract_lef -bloat_occupied_layers`` fails this check (all
supply shapes and signal pins under obstructions) and its default output
fails on cover (M7 30% covered), which is why the writer builds the
obstructions itself. The parent's ports face the block pins on the same
layers, so the route test shows that each pin can be reached, not that a
crowded parent routes around the block.

Stage slack
-----------

The report now reads sign-off's ``SS.spef`` for setup and ``FF.spef`` for
hold, one corner a session. With sign-off's SPEF the annotation report still
lists 818 unannotated drivers, the same as with the flow's SPEF:

- 755 dummy loads of the tree builder, whose output is on no net;
- 59 unused SRAM read bits (24 of ``u_tri_a``, 16 each of ``u_bank2`` and
  ``u_bank4``, 3 of ``u_bank3``) and 4 unread address inputs, each the only
  terminal of a net that has no wire. Sign-off's extraction writes no net for
  them.

The report fails on every other unannotated net, with or without a load, and
lists it. Nets with one terminal and no wire carry no delay, so they are
counted and passed. The old script also printed 755 lines of ``[ERROR
STA-2204] get_property NULL is not an object``, one for each dummy load, from
asking STA for the net of a pin on no net. It now asks the database.

=====  ==========  =======  ======================================
box    setup SS    hold FF  worst setup endpoint
=====  ==========  =======  ======================================
1      +24.2       +15.1    ``g_child[1].g_axis[0].g_plane[1].rel_1[16]``
2      +216.5      +14.5
3      +154.7      +10.6
4      +63.2       +9.7
5      +177.5      +26.4
6      +498.3      +10.5
=====  ==========  =======  ======================================

========  ==========  =======
triangle  setup SS    hold FF
========  ==========  =======
0         +411.6      +12.9
1         +522.9      +13.1
2         +287.6      +8.8
3         +122.3      +10.0
4         +106.8      +22.5
5         +100.1      +15.8
6         +342.4      +8.8
7         +137.4      +8.8
8         +107.3      +16.8
9         +64.7       +11.4
10        +138.9      +24.3
11        +129.1      +12.6
12        +103.9      +26.1
13        +147.5      +17.7
14        +245.9      +12.7
15        +343.4      +32.2
16        +286.6      +18.6
========  ==========  =======

Box stage 1 equals sign-off's worst setup, on the same endpoint. The hold
figures equal sign-off's at the same endpoints (8.840 ps at
``g_lane[5].a[5]``, 9.747 ps at ``cull_4[4]``). Sign-off's worst hold of +5.9
ps lies outside the testers, at a macro input of ``u_bank1``.

Bad input: ``tests/cases/stage_slack_spef_drop.py`` writes both SPEF copies
without ``axi_rdata[5]``, and the report fails at both corners::

    annotation: 819 drivers unannotated (755 on no net, 63 alone on a net with no wire, 1 failing), 0 partially unannotated
    stage_slack:   net axi_rdata[5] (unannotated driver output686/Y, 1 loads, routed)
    stage_slack: FAIL

Fan-out report
--------------

``scripts/fanout_report.tcl`` on the same layout and SPEF (slow corner); the
table and its reading are in the specification, section "Wide fan-out
drivers". Its first version matched no register for the box tester's valid
(``u_traversal.box_valid`` is a port name, the register is ``ctx_valid[2]``)
and failed, which is how it fails on a class that matches nothing. A second
version printed tree delays of 0.0 ps, since STA's arrivals are in seconds,
and was fixed before any figure was used.

Release run
-----------

``make release`` in the clone of the seventh ``make signoff`` run (commit
``7d0e843``), right after that run, with an empty home directory and 8
threads. It started at 11:03:39 UTC. ``make views-only`` wrote every view by
11:16 (sign-off's extraction took 120 s), and the models, the SDCs and the
abstract are byte-identical to those of the trial on the fifth run's layout.

::

    liberty_check: PASS
    pass pins/plan: 432 signal pins (west M4 124, west M6 123, north M5 49, north M7 49, east M4 33, east M6 33, south M5 11, south M7 10)
    pass supply/pins: VDD M8 31, VDD M9 31, VSS M8 31, VSS M9 31 strap shapes
    pass obstructions/cover: covered M1 100.000%, M2 100.000%, M3 100.000%, M4 99.945%, M5 99.979%, M6 99.943%, M7 99.979%
    pass parent/violations: 0 routing violations after detailed_route (17.9 s, ...)
    pass parent/connection: 432 of 432 nets routed from the parent port to the block pin
    abstract_check: PASS
    fanout_report: PASS

The Liberty check's worst margins are the ones in the integration notes
(``hyp_valid`` setup at SS, 159.3 ps against 265.7 ps). The fan-out table is
the one in the specification. The stage slack report of the same layout, from
the seventh run's own checks, on sign-off's SPEF::

    slow corner (SS), mode func, setup slack
    annotation: 818 drivers unannotated (755 on no net, 63 alone on a net with no wire, 0 failing), 0 partially unannotated
    1808 registers, worst stage 1 at 24.2 ps
    2627 registers, worst stage 9 at 64.7 ps
    stage_slack: PASS
    fast corner (FF), mode func, hold slack
    1808 registers, worst stage 4 at 9.7 ps
    2627 registers, worst stage 2 at 8.8 ps
    stage_slack: PASS

Hold views of the Liberty models
--------------------------------

The models of release 1.0 carried only the latest clock-to-output of each
output, so the SoC could not time hold at its capture registers from them.
At SS, ``score_data[0]`` falls from 485.9 ps at 10 fF in a plain STA run, and
its model gives 707.6 ps. ``write_timing_model`` has no option for the
earliest path (it takes the max of every output's arrivals), so the writer
now adds a hold view per corner, ``rayl_ss_min.lib`` and ``rayl_ff_min.lib``.
Each is the model with the earliest arrival in every clock-to-output table,
measured per launch clock at each load point of the table and with the SDC's
derates, in the same session before the derated SDF is read.

The first version measured after the SDF and came out up to 4.9 ps early
(``score_data[0]`` 489.7 ps at 11.52 fF against 494.6 ps in a fresh
session). Once the design had been timed, a load set on a port replaced the
wire of its net in the delay calculation instead of adding to it. Taking the
SDF out and reading the SPEF again once did not help, so the SPEF is now read
again after every change of the loads. A table's load is the whole net,
which in the parent includes the pin's capacitance (the block's own wire), so
each point is measured with that much less set on the port, and the check now
reads every clock-to-output table at 10 fF plus that capacitance. The latter
moves the latest outputs by at most 1.2 ps (``score_*`` at SS, 195.1 to
193.9 ps of margin).

The run was ``make views-only VIEWS_OUT=<own folder> THREADS=4`` on the
release 1.0 layout (17 min 19 s, of which 242 s for sign-off's extraction),
and then the writer again for both corners with the final script (about 5 min
a corner, with the SPEF read again for each of the eight loads). Apart from their header comment,
``rayl_ss.lib`` and ``rayl_ff.lib`` are byte-identical to the release views.
The hold views were compared with a plain STA session on the same layout,
sign-off's ``SS.spef`` and ``FF.spef``, the func SDC without driving cells,
10 fF on every output set before the first timing update, and
``find_timing_paths -path_delay min`` to each output. The view's value is
read at 10 fF plus the pin's capacitance (ps).

=================  =====  ================  ================  ===============
output             edge   SS view / STA     FF view / STA     SS latest model
=================  =====  ================  ================  ===============
``score_data[0]``  rise   494.03 / 494.03   295.41 / 295.41   727.31
``score_data[0]``  fall   485.91 / 485.90   294.37 / 294.37   707.61
``score_valid``    fall   482.84 / 482.83   282.53 / 282.53   734.26
``hyp_ready``      rise   571.80 / 571.80   344.00 / 344.01   858.49
``map_ready``      fall   499.00 / 499.00   290.87 / 290.87   687.94
``axi_rdata[0]``   fall   448.06 / 448.06   259.27 / 259.28   509.63
``axi_rvalid``     rise   477.63 / 477.63   273.24 / 273.24   697.58
``scan_out[3]``    rise   519.73 / 519.73   310.44 / 310.44   591.05
=================  =====  ================  ================  ===============

At each corner all sixteen pairs (eight outputs, both edges) agree within
0.02 ps. Read back in plain OpenSTA with both corners defined
and each view given as ``read_liberty -corner X -min``, a parent with
``score_data[0]`` on an output port at 10 fF takes hold from the hold view
and setup from the model::

    readback ss min out0 rise 494.03 fall 485.91
    readback ss max out0 rise 727.31 fall 707.61
    readback ff min out0 rise 295.41 fall 294.37
    readback ff max out0 rise 406.06 fall 405.01

Without the hold views the min figures equal the max ones. With an ideal
clock the same session gave 322.36 ps for the max rise, because STA takes
the model's clock tree insertion (404.95 ps) off each clock-to-output arc, so
the integration notes ask for propagated clocks.

``make liberty-check`` on these views: ``liberty_check: PASS``. The earliest
output margins against the mean clock arrival (0 ps hold budget) are:

=========  ===============================  ===============================
ports      SS earliest / bound / margin     FF earliest / bound / margin
=========  ===============================  ===============================
map        499.0 / 334.3 / 164.7            290.9 / 205.1 / 85.8
hyp        571.8 / 334.3 / 237.5            344.0 / 205.1 / 138.9
score      450.0 / 334.3 / 115.7            272.2 / 205.1 / 67.1
axi        446.8 / 355.4 / 91.4             258.3 / 210.3 / 48.0
scan       504.8 / 334.3 / 170.5            297.1 / 205.1 / 92.0
=========  ===============================  ===============================

Before, the check read the earliest value of the latest tables, which gave
margins of 151.5 ps (``axi_*``, SS) and 80.4 ps (FF). The real ones are 91.4
and 48.0 ps. Bad inputs (``tests/cases/liberty_early_output.py``):

- ``'score_data[0]' 300``: ``FAIL SS: score_data[0]: earliest output 300.0
  ps, must be >= 334.3 ps``.
- ``score_valid drop``: ``FAIL SS: score_valid: pin or arcs differ between
  rayl_ss.lib and rayl_ss_min.lib`` and ``no earliest clock-to-output from
  core_clk in rayl_ss_min.lib``.
- A views folder without ``rayl_ss_min.lib``: FAIL, cannot run.

The check takes the tied outputs from the configuration in
``LIBERTY_CONFIG``. With ``signoff/rayl_no_return.toml`` on these release 1.0
views it fails on ``score_data[61:55]`` at SS and FF (no clock-to-output
arc), as it must, since those bits become outputs only in release 1.1. The
1.1 views were not built here. The old bad inputs ``liberty_late_setup.py``
and ``liberty_no_arcs.py`` copy no hold view, so the check now stops on them
with "cannot run" before it reaches the fault that each was written for.
