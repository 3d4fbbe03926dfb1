Placement 02
============

This run is the CI run of commit 3d666b4, the first at ``CHANNELS`` = 6, from
a fresh clone with an empty build folder (``bash .ci/run``, eight threads).
It passed every step of ``make ci``: lock, design, bench and mutants in
``signoff``, synthesis through placement, both flow checks, the floorplan
check and its bad case, and the early sign-off run.

=============================== =====================
item                            value
=============================== =====================
synthesized cells               46,523
core                            159.408 x 108.000 um
die                             163.728 x 112.320 um
utilization at floorplan        54.26%
utilization after placement     59%
tap cells                       3,528
placed cells (taps aside)       48,047
SLVT cells                      0
scan flops                      10,516 in chains of 1,300 (core_clk) and 116 (fab_clk)
weight file spread              1.50 times its cell area
WNS at SS                       +8.2 ps
TNS at SS                       0
=============================== =====================

Going from 8 to 6 channels removed 2,002 placed cells, almost all from the
weight file and the thresholds, and moved the worst setup slack from +1.4
to +8.2 ps. The worst ``core_clk`` paths are still the L2 accumulate paths
of ``erm_lane``.

The core is 159.408 um wide, 1.6% short of the 162 um that a 3:2 ratio
gives at 108 um. The floorplan script keeps the height on a 2.16 um step
and takes the width from the area, and the ratio check allows that
difference. The layout is in ``place_02.png``.

The run took 12 minutes: 3 for the function checks, 6 for the flow
through placement, 2 for the flow checks and 1.5 for the early sign-off.
