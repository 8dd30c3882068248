First global route
==================

``make grt`` on the third clock-tree run of the run record "Clock trees"
(macro clocks through delay buffers, chains still in stitch order). The
stage routes globally on M2 to M7, repairs design and timing on the routed
parasitics, then looks for antenna violations. It took 17 min 48 s at 8
threads, while another tree run used the machine.

The router found room everywhere, with M2 and M3 under half full::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              589077        217202           36.87%             0 /  0 /  0
    M3              775939        320696           41.33%             0 /  0 /  0
    M4              609136         87947           14.44%             0 /  0 /  0
    M5              590200         59296           10.05%             0 /  0 /  0
    Total          3358826        706262           21.03%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 535870 um

Repair on the routed parasitics then read 3,828 failing setup endpoints, of
which only 21 were left after 64 buffers, 278 resized cells and 27 clones.
Hold repair found 645 endpoints and inserted 5 buffers, and the last pass
stopped at +6.0 ps, short of the 12 ps margin (RSZ-0064). No antenna
violation was found, so no diode went in.

==========================================  ==============================
figure (flow metrics, flow SDC)             after global route
==========================================  ==============================
worst setup slack at SS                     -3.6 ps (TNS -36.1 ps)
setup endpoints failing                     21
worst hold slack at FF                      +6.4 ps
routing overflow                            0
antenna violations                          0
standard cells (taps included)              90,023
hold buffers in the database                8,284
utilization (cells and macros over core)    59.7%
SLVT share (``scripts/vt_util.tcl``)        6.3% of 86,673 cells
slew violations                             24 (worst -0.05 ps of limit)
==========================================  ==============================

The setup misses end on scan-enable and clock-gate enable pins, which
``scan_en`` drives from its port. The flow SDC leaves ``scan_en`` free so
that shift paths get hold repair, and sign-off holds it by case analysis in
both modes, so these paths are not timed there.

Per-stage slack of the testers on this database, from
``scripts/stage_slack.tcl`` with placement parasitics (``PARASITICS=placement``,
not extracted): the box tester's worst stage is stage 1 at +69.5 ps, and the
triangle tester's is stage 12 (the reciprocal's output) at +106.4 ps.

Global route of clock-tree run 6
--------------------------------

The same stage on clock-tree run 6 (chains reordered, register files behind
their gates) took 12 min 39 s. Congestion is almost the same (M2 38.7%, M3
41.8%, total 21.7%, no overflow) and no antenna violation was found. Hold
repair found 335 endpoints and finished at +12.0 ps with 7 buffers. Setup
repair ended at -15.5 ps on ``u_map_load.node_wdata[104]``'s scan-enable pin,
and the metrics read -17.9 ps with 173 failing endpoints, all of them fed by
``scan_en``, which the flow SDC leaves free and sign-off holds. The register
paths were not listed one by one, so their own worst slack after this route is
not known.

==========================================  ==============  ==============
figure (flow metrics, flow SDC)             on run 3        on run 6
==========================================  ==============  ==============
worst setup slack at SS                     -3.6 ps         -17.9 ps
total negative slack                        -36.1 ps        -1,053.6 ps
setup endpoints failing                     21              173
worst hold slack at FF                      +6.4 ps         +6.1 ps
routing overflow                            0               0
standard cells (taps included)              90,023          85,440
utilization                                 59.7%           58.5%
wire length                                 535,870 um      548,651 um
==========================================  ==============  ==============

Not done
--------

Detailed routing was not started in this session. The setup paths on
``scan_en`` were not separated from register paths in these figures. The slew and the 21
setup endpoints were not examined one by one.
