Placement 01
============

The flow ran from synthesis to detailed placement with ``make ci-flow``, on
eight threads, at ``CHANNELS`` = 8, and every check of the target passed.
The synthesized netlist held 48,282 cells. Timing is at the SS corner
(0.63 V, 100 C) with the functional constraints, ideal clocks, 27 ps of setup
uncertainty and 5% derates (10% on the register file macros).

Floorplan
---------

=============================== =====================
item                            value
=============================== =====================
core                            163.296 x 108.000 um
die                             167.616 x 112.320 um
utilization at floorplan        54.20%
utilization after placement     59%
tap cells                       3,540
placed cells (taps aside)       50,049
SLVT cells                      0
weight file fence               58.43 x 22.14 um
=============================== =====================

The placed layout is in ``place_01.png``, with the supply nets hidden. The
grey rectangle is the weight file fence.

Scan
----

10,710 flops were replaced by scan flops and the ten synchronizer flops were
left plain. Chains 0 to 7 (``core_clk``) hold 1,324 or 1,325 flops each and
chain 8 (``fab_clk``) holds 116.

Timing
------

================ =========
figure           value
================ =========
WNS at SS        +1.4 ps
TNS at SS        0
================ =========

The worst ``core_clk`` paths are all inside ``erm_lane``, in stage L2: from
the forwarding select register (``l2_far``, and ``l2_near`` in other lanes)
through the slot select and the saturating add to ``l3_membrane``. The worst
is in lane 5. The next path outside the lanes runs from the remapper's tap
counter (``u_remapper.remaining``) to the drop counter in ``erm_regs``, with
7 ps of slack. The bridge crossings keep at least 276 ps within their 889 ps
bound, and the reset pin to ``evt_ready`` path 279 ps. The worst ``fab_clk`` path (``ahb_hready`` to the AHB address phase
registers) has 915 ps of slack.

Run times
---------

========= ========
stage     seconds
========= ========
synth     48
floorplan 14
pdn       50
scan      45
place     265
checks    126
========= ========

The whole ``make ci-flow`` took 9 min 20 s.
