Grade 03
========

The 1.25 GHz grade's first whole run: ``make signoff GRADE=1250
SIGNOFF_FLAGS=--record`` on twelve threads, in a fresh clone of commit
5f77b09, from an empty build folder, left alone to the end. Commit 5f77b09
sets the clock trunk rule's width to 96 nm (Trunk 01) and has the ECO stage
repair hold only where it fails (``ECO_HOLD_MARGIN`` = 0). For its first
half the run shared the machine with the 1.125 GHz grade's stages up to
global route of the same clone (at nice 10), and for its last half hour
with that grade's detailed route, which was stopped unfinished (see The
1.125 GHz grade below). Stage times are therefore not a reference. The run
took 3 hours 34 minutes (12:26 to 16:00).

**SIGNOFF FAIL**, on one marker of the command's ``routing`` check: M6
spacing between ``net308`` (a write-mask tie net of lane 0's bank) and
``net7466`` (the clock trunk after its long-wire buffer ``wire7476``), at
(75.852, 31.040) um. Every other check of the command passes (26 pass, 7
not applicable), DRC among them; every own check, the scan shift simulation
and the reset simulation pass. Setup +26.7 ps at SS and hold +4.8 ps at FF,
at 800 ps.

.. image:: grade_03.png
   :width: 480

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           41 s      the same netlist, byte for byte, as Grade 01's and as the
                              1.125 GHz grade's of this clone
placement           302 s     +49.5 ps at the end of the stage
clock tree          287 s     368 + 4 hold buffers; -7.0 / +10.0 ps, as in Grade 01
global route        1,209 s   no overflow; -60.1 / -2.4 ps before repair; +15.2 / +10.0 ps
                              at the end of the stage, as in Grade 02
detailed route      3,831 s   0 violations after 9 passes (25,011, 4,981, 3,959, 365, 68,
                              3, 1, 1, 0)
ECO                 2,465 s   our extraction before: +27.2 / +3.6 ps; repair_design
                              mended 4 slew violations, no setup and no hold violation
                              found; 39 nets routed again, 0 violations after 6 passes
                              (323, 46, 37, 4, 4, 0)
VT swap             123 s     3 drivers to SLVT (loads at 292.6, 315.9 and 401.9 ps); our
                              extraction: +26.9 / +4.1 ps
slew repair         2,324 s   381 pins over 256 ps on 20 nets; 148 nets routed again, 0
                              violations after 7 passes (1,156, 108, 80, 7, 6, 6, 0)
final, views        338 s     GDS, abstract, netlists, SPEF, four timing models
signoff             1,553 s   SIGNOFF FAIL: ``routing`` fails on 1 marker, 26 checks pass
own checks, sims    about 4   all six own checks, the scan shift simulation (8 chains of
                    min       1,317 flops and one of 116) and the reset simulation pass
=================== ========= ===========================================================

Sign-off
--------

=============================== ===================== ===================== =====================
figure                          Route 10, 889 ps      Grade 02, 800 ps      Grade 03, 800 ps
=============================== ===================== ===================== =====================
setup, func, SS                 +23.4 ps              +4.3 ps               +26.7 ps
hold, func, SS / TT / FF        +23.6 / +16.5 / +9.3  +25.2 / +14.2 / +8.8  +17.9 / +11.1 / +4.8
shift mode, setup / hold, SS    +245.9 / +23.6 ps     +444.1 / +25.2 ps     +352.9 / +17.9 ps
clock slew at TT                53.3 ps               23.7 ps               23.9 ps
worst pin slew                  296.4 ps              271.3 ps (SS)         290.5 ps (SS)
IR drop, VDD / VSS              1.79 / 1.84%          1.98 / 2.03%          1.98 / 2.03%
power at TT                     102.0 mW              113.1 mW              113.1 mW
leakage at TT                   1.36 mW               1.36 mW               1.36 mW
SLVT cells (own check)          61                    231 (0.45%)           220 (0.43%)
placed cells                    51,211                51,503                51,466
wire                            354,934 um            356,088 um            356,140 um
own clock check, SS             290.8 / 49.6 ps       289.3 / 47.1 ps       289.9 / 48.5 ps
own clock check, FF             185.2 / 32.7 ps       193.0 / 41.2 ps       193.0 / 41.7 ps
cycles per event                8.098 (10.80 scaled)  8.087 (10.78 scaled)  8.087 (10.78 scaled)
DRC                             passes                4 markers of M6.W.3   passes
routing                         passes                passes                1 marker, M6 spacing
=============================== ===================== ===================== =====================

In its first pass the global router dropped the non-default rule of
``clknet_0_core_clk_tree`` to reduce congestion (GRT-0273), as Route 10's
did; the 1.125 GHz grade's global route of this clone dropped that of
``clknet_0_u_lane[6].gclk``. The rule's nets are not listed in the flow's
reports, so whether a dropped rule matters was not read.

With no hold cell added in the ECO stage, setup keeps the margin of the
detailed route: +27.2 ps on our extraction before the ECO and +26.7 ps in
the command's timing, against +5.8 and +4.3 ps in Grade 02. The worst setup
path runs from the butterfly's last stage (``out_update[98]`` of node 3) to
the weight file's tap register ``port_tap[7][2]``. Hold is thinner: +4.8 ps
at FF, from ``spk_ready`` to ``u_merge.spk_data[28]``, with the 10 ps margin
of the global-route stage partly spent by the detailed route. The worst hold
path at SS is a scan path between lanes 6 and 5 (+17.9 ps).

Routing marker
--------------

The trunk rule of commit 5f77b09 is 96 nm wide with 64 nm spacing. The
technology LEF's spacing table asks 72 nm next to any M6 or M7 wire wider
than 33 nm. The router kept the tie net's M6 wire two tracks from the
96 nm trunk wire, a gap of 64 nm over 142 nm of run, and ended the slew
stage with 0 violations. The command's ``routing`` check, which holds nets
with a non-default rule to the LEF's spacing (as its note says), found the
gap. With the 64 nm width of release 1.0, a wire two tracks away lies
80 nm from the trunk, so the rule's spacing had covered the table until
the width changed. Commit e45d847 spaced the rule at 72 nm in the clock
tree stage; in a fresh clone of it the 1.125 GHz grade's global route
stopped on GRT-0228 in its first pass, with the rule charged three tracks,
and the run was given up. Commit e419728 keeps 64 nm for the global router
and gives the rule the LEF's 72 nm before each detailed route.

The 1.125 GHz grade
-------------------

The same clone ran ``make groute`` for the 1.125 GHz grade alongside,
at nice 10: synthesis gave Route 10's netlist, and the global-route stage
ended at +15.6 / +10.0 ps (Route 10: +15.9 / +10.1 ps). Its clock tree
stage differs from Route 10's (1,202 hold buffers against 1,039, setup
+6.9 ps against +17.7 ps at the end of the stage), since the placement
now runs with the derived crossing bounds of commit 0a1b969 (+50.6 ps
against +49.2 ps at its end). Its ``make signoff`` was started after the
1.25 GHz grade's slew stage and stopped during the detailed route, when
the routing marker above showed that the trunk rule had to change again.

Detailed route at commit e2e42f7
--------------------------------

After Route 12, this clone was moved to commit 9eb91ac, whose stage inputs
are those of e2e42f7, and ``make droute GRADE=1250`` ran alone on twelve
threads. Make kept every stage up to global route, whose inputs had not
changed since 5f77b09, and ran the detailed route with the trunk rule at
72 nm: 0 violations after 9 passes (25,011, 4,981, 3,959, 365, 68, 3, 1,
1, 0), 2,937 s. The ECO stage and the stages after it were not run; the
grade's ``make signoff`` of e2e42f7 is to run in a clean clone.
