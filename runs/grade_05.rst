Grade 05
========

The 1.25 GHz grade with the RTL of commit 7511f94, which mends three
faults found after release 1.1 (design review R12 to R14): the AHB slave
samples an address phase in the first post-reset ERROR cycle when
``ahb_hready`` is high, ``spk_valid`` is ANDed with ``core_rst_n`` as
``evt_ready`` is, and ``ahb_hreadyout`` and ``ahb_hresp`` are ANDed with
``fab_rst_n``. It was started as the grade's release run: ``make GRADE=1250
final gds views`` on twelve threads from an empty build folder, in a fresh
clone of 7511f94 (16:26 to 20:02), with ``make signoff`` to follow once the
bench of the same changes had landed.

It is not a release run. While it ran, CI's early sign-off of commit
d72492b (which has the same constraints) failed two checks on the reset
pins' constraints of 7511f94:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
           fail port_hold: 2 ports are timed against a clock for setup, with hold cut
           (give an asynchronous one a set_max_delay): core_rst_n, fab_rst_n
   FAIL  sdc          19 of 21 items passed
           fail input_delay/func: core_rst_n, fab_rst_n: no [[timing.port]] gives input_ns
           fail input_delay/shift: core_rst_n, fab_rst_n: [0, 0] ns as written at SS
           (min at most 0, max at least 2)

Commit 7511f94 had ended the two-period bound of each reset pin at its
synchronizer and left the pin's path to its gated ports to the clock,
from the pin's input delay, with hold cut. Commit 67c23d4 bounds that path
by ``set_max_delay`` of one period, from which the timer takes the port's
output delay (399 ps to ``evt_ready`` at 889 ps, 310 ps at 800 ps). The
constraints are an input of every layout stage from placement on, so this
run's databases are not what a checkout of 67c23d4 builds, although the
two forms differ only on the four paths from a reset pin to a port.

A fresh clone of 67c23d4 ran ``make GRADE=1250 groute`` on twelve
threads (20:19 to 20:45). Its synthesis, floorplan, grid and scan
databases are the same bytes as this run's. Its placement is not: the
timing-driven placement reads the constraints, and the placed DEF has
52,587 components against 52,615 here, with 45,265 of the 49,314 placed
ones at other sites. Its global route ended at +10.4 / +10.0 ps against
+15.2 / +10.1 ps here, with no overflow. It was not taken further.

The ``signoff`` command then ran on this run's databases from a checkout of
commit 67c23d4, with that commit's constraints and bench (20:02 to 20:17,
``-j 12``), and the own checks and the scan shift simulation ran in the
run's clone. The command passed 27 checks and failed only ``record``,
whose exception figures moved with the new constraints (17 exceptions
against 15 recorded, 852 excepted endpoints against 840, a sum of maximum
delays of 23.16 ns against 15.36 ns); ``runs/signoff.csv`` was not renewed
from this run. The lock check was not applicable in that checkout. Every
own check and the scan shift simulation passed.

The 1.125 GHz run of commit d72492b (Route 14), started at 17:44 in another
fresh clone, was stopped in its detailed route at 19:56 when the early
sign-off had failed, after three passes (25,098, 5,177 and 3,631
violations). Its global route ended at +16.1 / +9.5 ps on our timer. It
gave no other result.

Stage times are not a reference. The detailed route took 4,341 s on
twelve cores of its own, against 2,068 s in Grade 04 with the same
inputs up to the RTL change. From 17:44 the run was bound to twelve cores
and from 18:42 to six, while Route 14 had the rest, and CI ran on three
threads at low priority from 18:25 to 19:54.

.. image:: grade_05.png
   :width: 480

The picture is the final layout of this run.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           57 s      47,729 cells (47,676 in Grade 04)
floorplan to scan   94 s      8 chains of 1,317 flops and one of 116
placement           381 s     +49.6 ps at the end of the stage
clock tree          367 s
global route        762 s     no overflow; +15.2 / +10.1 ps at the end of the stage
detailed route      4,341 s   0 violations after 9 passes (25,333, 4,570, 3,660, 342, 81,
                              10, 1, 1, 0)
ECO                 2,458 s   our extraction before: +25.2 / +5.1 ps; 3 buffers on 5 slew
                              violations, no setup and no hold violation found; 128 nets
                              routed again (89 changed, 36 cut on a pin, the 3 trunk-rule
                              nets), 0 violations after 5 passes
VT swap             179 s     5 drivers to SLVT (loads at 292.3 to 368.2 ps); +24.6 /
                              +5.1 ps after
slew                3,872 s   469 pins over 256 ps on 22 nets, 136 buffers; the hold
                              repair to 3 ps found no violation; 190 nets routed again
                              (156 changed, 31 cut on a pin, the 3 trunk-rule nets), 0
                              violations after 5 passes
final and views     391 s     fill, extraction, GDS, LEF, netlists, Liberty at SS and FF
                              per mode, flat SDC per mode
sign-off            915 s     27 pass, ``record`` fails (exception figures); from a
                              checkout of 67c23d4
own checks, sims    about     all six own checks pass; scan shift simulation passes
                    200 s
=================== ========= ===========================================================

Sign-off
--------

Figures of the command (its own extraction, 5% OCV) and of the own checks,
with Grade 04 (release 1.1) beside them:

=============================== ======================== ========================
figure                          Grade 04, ab238fe        Grade 05, layout 7511f94,
                                                         checks 67c23d4
=============================== ======================== ========================
verdict                         PASS                     FAIL (``record`` only)
setup, func, SS                 +26.7 ps                 +24.9 ps
hold, func, SS / TT / FF        +18.8 / +12.0 / +4.8 ps  +17.5 / +12.0 / +5.1 ps
shift, setup / hold, SS         +352.4 / +18.8 ps        +780.6 / +17.5 ps
reset pin to ``spk_valid`` /    not judged at the port   +192.4 / +196.3 ps
``evt_ready``, SS               budget                   (400 and 310 ps bounds)
clock slew, TT                  23.9 ps                  35.4 ps
insertion / skew, SS (own)      291.0 / 48.5 ps          296.2 / 51.3 ps
insertion / skew, FF (own)      193.2 / 41.2 ps          199.7 / 45.9 ps
trunk below M6 (own)            0.7 um                   1.2 um of 67.8 um
static IR drop, VSS             2.03%                    2.03%
power at TT                     113.07 mW                113.10 mW
leakage / clock / macros        1.36 / 14.96 / 72.04 mW  1.36 / 14.94 / 72.03 mW
SLVT cells (own)                220 (0.43%)              222 (0.43%)
placed cells                    51,466                   51,652
cell area                       8,002.6 um2              8,024.5 um2
wire                            356,148 um               356,945 um
weight-file box (own)           1.502 x                  1.503 x
DRC, default draw               pass                     pass
routing, LVS, gatesim           pass                     pass
cycles per event                8.087 (10.78 scaled)     8.087 (10.78 scaled)
=============================== ======================== ========================

The worst setup path at SS runs from the synchronized core reset to lane
2's clock gate (+24.9 ps). The worst hold path at FF runs from lane 3's
``l3_base[43]`` to its bank (+5.1 ps), and at SS from ``scan_in[6]`` to lane
2's ``l2_read[4]`` (+17.5 ps). ``gatesim`` ran every bench run, the new
checks of the spike port and the AHB response from power-up included, on
both netlists from three random starts and from all ones, and passed.

Path classes
------------

Our timer (OpenSTA in OpenROAD, SS, the constraints of 67c23d4 at 800 ps)
on the final database with its SS extraction, with the script of
``make path-classes`` of that commit run outside make:

==================================== ===========
class                                final
==================================== ===========
lanes through the merge unit (R8)    +28.3 ps
butterfly stages                     +29.3 ps
butterfly into the weight-file taps  +49.7 ps
remapper and ingress                 +35.0 ps
accumulate loop, L2 to L3            +26.3 ps
spike egress port (``spk_ready``)    +70.9 ps
spike egress outputs                 +187.3 ps
reset pins to the ports they gate    +192.4 ps
event and spike counters             +38.2 ps
weight file output to the lanes      +122.4 ps
==================================== ===========

What was not run: the DRC with window draws 2 and 3, the reset
simulation in the run's clone (it ran on the same RTL in the project's
checkout and passes), and any ``make signoff`` of a checkout that holds
both the mends and the corrected constraints.
