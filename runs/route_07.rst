Route 07
========

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
0d2380e, on eight threads, from an empty build folder, 01:33 to 07:09 (about 5 h 36 min with the checks).
Against Route 06 it brings the clock tree stage's scan reorder that moves
only the part of a scan-out path that serves the port alone, and the slew
stage's clock leaf rule at the 60 ps limit (commit 4f7ea5a). Synthesis
gave 47,686 cells, as in Route 06, with different internal net names.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           68 s      47,686 cells
placement           426 s     WNS +50.2 ps
clock tree          428 s     setup +16.1 ps, hold +10.0 ps; shift hold -211.5 ps before
                              its repair, +10.2 ps after; 1,326 hold cells
global route        994 s     no overflow; -27.9 / -39.3 ps before repair, +15.3 ps setup
                              and 410 hold buffers in the repair, -22.9 / -2.9 ps at the
                              end of the stage (below)
detailed route      6,362 s   0 violations after 9 iterations (25,958, 5,028, 4,164, 442,
                              66, 15, 10, 10, 0)
ECO                 6,068 s   our extraction before: setup -11.9 ps, hold -5.4 ps; 4
                              buffers from repair_design, 40 cells resized (24 to SLVT)
                              and 9 pin swaps for setup, 82 hold buffers (326 cells new,
                              moved or resized); every signal net routed again, 0
                              violations after 9 iterations
VT swap             147 s     7 drivers to SLVT (loads at 290.8 to 322.7 ps); our
                              extraction: setup -55.1 ps before, -43.6 ps after, hold
                              +8.3 ps
slew repair         3,416 s   24 nets over 256 ps, 164 buffers; no clock buffer resized;
                              188 nets routed again, 0 violations after 8 iterations
signoff             24 min    SIGNOFF PASS: 28 checks pass, 6 not applicable
own checks, sims    6 min     clock_tree_SS and clock_tree_FF fail; the other own checks,
                              the scan shift simulation and the reset simulation pass
=================== ========= ===========================================================

``make signoff`` therefore failed, and the block is not signed off.

Sign-off
--------

The command's verdict and the failing own checks::

  SIGNOFF PASS shunde_erm: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults, record
  FAIL clock_tree_SS: insertion delay 385.0 ps is above 350 ps
  FAIL clock_tree_SS: skew 125.2 ps is above 80 ps, from u_lane[7].l2_ts[30]$_DFF_P_/CLK
       to u_lane[2].queue[6][19]$_DFFE_PP_/CLK
  FAIL clock_tree_FF: skew 109.0 ps is above 80 ps, from u_lane[7].l2_ts[30]$_DFF_P_/CLK
       to u_lane[2].queue[6][19]$_DFFE_PP_/CLK

Equiv, rtl and gatesim pass, so the scan reorder of commit 4f7ea5a kept
the functional connections. The clock slew check passes with 48.6 ps at
TT, and no clock buffer was resized after the clock tree stage.

Cause of the clock miss
-----------------------

The latest sink at SS is a flop of lane 2's queue, at 389.4 ps. Its path
through the lane 2 gate is normal up to the level-3 buffer
``clkbuf_3_1__f_u_lane[2].gclk`` (303.2 ps), and the leaf buffer
``clkbuf_leaf_26_u_lane[2].gclk`` then adds 84.6 ps, against about 40 ps
for a leaf elsewhere. The leaf drives 12 flops within 8 um, so its own
load is small (8.4 fF). The level-3 buffer stands at (109.1, 17.0) um
and drives 15 leaf buffers at x 127 to 148 um and y 37 to 46 um, about
25 um away in each direction, with 14.3 fF of wire, and leaf 26 is the
farthest of them. The slew at the leaves' inputs was not read; a slow
edge at the end of that wire is the likely cause of the leaf's delay.
The buffer has that location in the database of the clock tree stage,
and no later stage moved it. It stands in the channel just west of lane
2's bank macro (x 112.2 to 120.5 um, y 2.2 to 35.8 um), while its leaves
lie north of the banks of lanes 2 and 3. Why the clock tree builder put
it there was not read. A fix belongs in the clock tree stage (a level buffer placed
near the centre of its leaves, or its leaves split); none was tried.

The lane 2 gate's clock-to-output is 89.9 ps at SS on the same path; the
gate's load was not read. Skew of 125.2 ps at SS is 47.8 ps over Route
06, and insertion delay is 50.7 ps over it.

Setup after the ECO
-------------------

Our extraction read setup -55.1 ps at SS after the ECO stage, -43.6 ps
after the VT swap. The worst path runs from ``spk_ready`` through a
hold buffer on that port into the BUFx10 ``place5941``, whose 85 loads
saw 303 ps of slew after the ECO's full route. The slew stage split that
net and 23 more into groups of at most 16 loads, and the command then read
+12.1 ps at SS. The global route stage had ended at -22.9 / -2.9 ps on
its own estimate, after 410 hold buffers, against +14.0 / +6.0 ps in
Route 06.

Figures
-------

=========================== ================ ================
figure                      Route 06         Route 07
=========================== ================ ================
checks passing              22               28 (PASS)
setup, func, SS             +20.6 ps         +12.1 ps
hold, func, SS / TT / FF    +18.2 / +14.8    +27.8 / +15.6
                            / +4.8 ps        / +8.3 ps
shift mode, setup / hold SS +254.1 / +18.2   +249.4 / +27.8
clock slew at TT, worst     61.6 ps (miss)   48.6 ps
slew, worst pin             265.7 ps (SS)    271.0 ps (SS)
insertion, SS / FF          334.3 / 237.0    385.0 / 282.2 ps
                            ps               (SS miss)
skew, SS / FF               77.4 / 69.2 ps   125.2 / 109.0 ps
                                             (both miss)
static IR drop, VDD / VSS   not run          1.79% / 1.84%
power, workload at TT       not run          102.9 mW (estimate)
placed cells                52,030           52,652
SLVT cells                  55               64
DRC stock markers           19,030           18,996
=========================== ================ ================

Mutants (30 of 30, 20 of 20), DRC, LVS, the weight-file box (1.502 x),
the pin order, the scan shift simulation (8 chains of 1,317 flops, 1 of
116) and the reset simulation pass. The views were built. Power and IR
drop rest on the register files' typical-only view and are estimates.
``runs/route_07.png`` is the final layout of this run, and
``runs/signoff.csv`` holds its recorded figures.
