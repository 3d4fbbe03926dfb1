Route 13
========

The 1.125 GHz grade at commit ab238fe, the release 1.1 candidate: one
``make signoff SIGNOFF_FLAGS=--record`` on twelve threads from an empty
build folder (``build/shunde_erm``), in the fresh clone of that commit in
which Grade 04 had just built the 1.25 GHz grade, started at the
beginning and left alone to the end (02:17 to 04:08, 1 hour 51 minutes).
The ``signoff`` command gave **SIGNOFF PASS** (27 checks pass, 7 not
applicable), every own check passed, and the scan shift and reset
simulations passed.

Commit ab238fe differs from Route 12's e2e42f7 only in the views: it adds
a flat SDC for each mode. Every layout stage had Route 12's inputs on the
same thread count. The run was bound to twelve of the fifteen cores
throughout, and for its first 37 minutes Grade 04's final stages and
sign-off ran on the other three.

.. image:: route_13.png
   :width: 480

The picture is the final layout of this run. Its PNG file is byte for
byte that of Route 12.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           31 s      47,676 cells
floorplan to scan   54 s      8 chains of 1,317 flops and one of 116
placement           179 s
clock tree          177 s
global route        578 s     no overflow; +15.6 / +10.0 ps at the end of the stage;
                              GRT-0273 dropped the rule of ``clknet_0_u_lane[6].gclk``
detailed route      2,171 s   0 violations after 9 passes (26,440, 4,812, 3,962, 484, 98,
                              11, 1, 1, 0)
ECO                 1,067 s   our extraction before: +33.3 / -0.2 ps; 1 hold buffer;
                              61 nets routed again, 0 violations after 5 passes (400,
                              49, 41, 4, 0), as in Route 12
VT swap             84 s      3 cells to SLVT; +32.8 / +0.7 ps after
slew                1,033 s   235 pins over 256 ps on 14 nets, 79 buffers; hold repair
                              to 10 ps: 68 hold cells, +10.0 ps on the old parasitics;
                              260 nets routed again, 0 violations after 7 passes
                              (1,309, 162, 120, 6, 1, 1, 0), as in Route 12
final and views     269 s     fill, extraction, GDS, LEF, netlists, Liberty at SS and FF
                              per mode, flat SDC per mode
sign-off            776 s     SIGNOFF PASS
own checks, sims    207 s     all own checks pass; scan shift and reset simulations pass
=================== ========= ===========================================================

Every figure that the command gives and ``runs/signoff.csv`` records is
Route 12's to the last digit, and so are the own checks' figures:

=============================== ==================== ====================
figure                          Route 12, e2e42f7    Route 13, ab238fe
=============================== ==================== ====================
verdict                         PASS                 PASS
setup, func, SS                 +32.8 ps             +32.8 ps
hold, func, SS / TT / FF        +28.4 / +16.7 /      +28.4 / +16.7 /
                                +8.9 ps              +8.9 ps
shift, setup / hold, SS         +446.4 / +28.4 ps    +446.4 / +28.4 ps
slew, every pin                 285.3 ps at SS       285.3 ps at SS
clock slew, TT                  43.1 ps              43.1 ps
insertion / skew, SS (own)      296.5 / 60.6 ps      296.5 / 60.6 ps
insertion / skew, FF (own)      199.2 / 50.0 ps      199.2 / 50.0 ps
trunk nets below M6 (own)       0.8, 0.6, 4.8 um     0.8, 0.6, 4.8 um
static IR drop, VDD / VSS       1.79 / 1.84%         1.79 / 1.84%
power at TT                     102.07 mW            102.07 mW
leakage / clock / macros        1.36 / 13.43 /       1.36 / 13.43 /
                                65.11 mW             65.11 mW
SLVT cells (own)                88 (0.17%)           88 (0.17%)
placed cells                    51,374               51,374
cell area                       7,994.2 um2          7,994.2 um2
wire                            355,252 um           355,252 um
weight-file box (own)           1.502 x              1.502 x
DRC, default draw               pass                 pass
DRC, draws 2 and 3              pass / pass          pass / pass
routing                         pass                 pass
cycles per event                8.098                8.098
=============================== ==================== ====================

The DRC draws 2 and 3 ran after the run on its final database, each with
its own folder. The worst setup path at SS runs inside lane 2, from
``l2_slot[0]`` to ``l3_membrane[0]`` (+32.8 ps), and the worst hold path
at FF from the butterfly's last stage (``out_update[60]`` of node 0) to
lane 1's ``l1_ts[8]`` (+8.9 ps), the paths of Route 12.

Two whole runs of the same layout inputs on twelve threads, in two clones,
therefore gave the same design, as far as the command's
figures, the own checks and the layout picture show. Route 12's databases
were not kept, so their bytes were not compared.

Flat SDC
--------

Each grade's ``9_final_func.sdc`` and ``9_final_shift.sdc`` were read back
by hand after the run, alone, in an OpenROAD session with the final
database and its SS extraction, and timed against the project's
constraints read in the same way:

================= ===================== =======================
grade, mode       flat SDC, setup/hold  constraints, setup/hold
================= ===================== =======================
1.125 GHz, func   +32.8 / +28.4 ps      +32.8 / +28.4 ps
1.125 GHz, shift  +848.3 / +30.9 ps     +848.3 / +30.9 ps
1.25 GHz, func    +26.7 / +18.8 ps      +26.7 / +18.8 ps
1.25 GHz, shift   +828.1 / +29.0 ps     +828.1 / +29.0 ps
================= ===================== =======================

The functional figures equal the command's. The command's shift figures
(+446.4 / +28.4 ps in this grade) differ from those of this session for
both forms of the constraints alike; the cause was not read.

Path classes
------------

``make path-classes`` (the commit after ab238fe) on this run's databases
after the run, at SS with the flow's constraints at 889 ps, as in Grade
04: the global-route database with placement parasitics, the
detailed-route database with the extraction that the ECO stage reads, and
the final database with its SS extraction.

==================================== ============ =============== ===========
class                                global route detailed route  final
==================================== ============ =============== ===========
lanes through the merge unit (R8)    +52.5 ps     +58.5 ps        +49.9 ps
butterfly stages                     +37.4 ps     +40.5 ps        +40.6 ps
butterfly into the weight-file taps  +65.7 ps     +54.9 ps        +54.8 ps
remapper and ingress                 +54.4 ps     +66.6 ps        +66.6 ps
accumulate loop, L2 to L3            +31.2 ps     +33.3 ps        +32.8 ps
spike egress port (``spk_ready``)    +49.5 ps     +47.5 ps        +47.0 ps
spike egress outputs                 +299.5 ps    +291.9 ps       +292.6 ps
event and spike counters             +43.4 ps     +40.5 ps        +41.0 ps
weight file output to the lanes      +227.8 ps    +199.8 ps       +199.8 ps
==================================== ============ =============== ===========

The accumulate loop sets the grade's setup figure (+32.8 ps, as the
command reads). The lane class loses 8.6 ps between the detailed route
and the final database, in the ECO and slew stages' repairs and reroutes.
