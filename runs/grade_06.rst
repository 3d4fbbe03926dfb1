Grade 06
========

The 1.25 GHz grade with the mends of design review R12 to R14 (RTL of
commit 7511f94, constraints of commit 67c23d4), release 1.2: ``make
signoff GRADE=1250 SIGNOFF_FLAGS=--record`` on twelve threads in a fresh
clone of commit 67c23d4 with an empty build folder
(``build/shunde_erm_1250``). The clone was made at 20:19 on 28 December
and taken to global route (``make groute GRADE=1250``, 26 minutes);
``make signoff GRADE=1250 SIGNOFF_FLAGS=--record`` then went on from the
detailed route at 00:01 on 29 December in the same clone and ran to the
end at 02:33, bound to twelve of the fifteen cores. During the slew stage
the clone was moved to commit 09b5169, which changes no input of a layout
stage (the commits between change only run records, the README, the
design review and the sign-off configuration), so that the sign-off ran
with the ``[[retimed]]`` entry of that commit (see Route 15). The
``signoff`` command gave **SIGNOFF PASS** (27 checks pass, 7 not
applicable), every own check passed, and the scan shift and reset
simulations passed.

.. image:: grade_06.png
   :width: 480

The picture is the final layout of this run.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           66 s      47,729 cells (the command's count), the same file as Route
                              15's
floorplan to scan   123 s     8 chains of 1,317 flops and one of 116
placement           378 s
clock tree          334 s
global route        659 s     no overflow; +10.4 / +10.0 ps at the end of the stage
detailed route      3,958 s   0 violations after 9 passes (25,668, 4,920, 4,010, 304,
                              54, 14, 13, 13, 0)
ECO                 2,100 s   our extraction before: +4.5 / +6.7 ps; 4 slew buffers on
                              6 nets, 5 cells to SLVT for 5 setup endpoints, no hold
                              violation; 120 nets routed again, 0 violations after
                              6 passes (1,178, 132, 69, 1, 1, 0)
VT swap             120 s     2 cells to SLVT; +16.6 / +6.0 ps after
slew                1,533 s   291 pins over 256 ps on 18 nets, 96 buffers; no hold
                              violation at the grade's 3 ps margin; 144 nets routed
                              again, 0 violations after 4 passes (1,194, 153, 111, 0)
final and views     274 s     fill, extraction, GDS, LEF, netlists, Liberty at SS and FF
                              per mode, flat SDC per mode
sign-off            912 s     SIGNOFF PASS
own checks, sims    179 s     all own checks pass; scan shift and reset simulations pass
=================== ========= ===========================================================

Sign-off figures
----------------

From the ``signoff`` command, Grade 04 (release 1.1, without the mends)
beside it:

=============================== ======================== ========================
figure                          Grade 04, ab238fe        Grade 06
=============================== ======================== ========================
verdict                         PASS                     PASS
setup, func, SS                 +26.7 ps                 +14.8 ps
hold, func, SS / TT / FF        +18.8 / +12.0 / +4.8 ps  +16.8 / +14.6 / +5.9 ps
shift, setup / hold, SS         +352.4 / +18.8 ps        +795.8 / +16.8 ps
reset pin to its gated ports    not judged at the port   +179.5 ps
(path classes, SS)              budget                   (to ``spk_valid``)
slew, every pin                 290.4 ps at SS           272.9 ps at SS
clock slew, TT                  23.9 ps                  40.6 ps
insertion / skew, SS (own)      291.0 / 48.5 ps          300.9 / 57.5 ps
insertion / skew, FF (own)      193.2 / 41.2 ps          194.5 / 42.9 ps
trunk nets below M6 (own)       0.7 um of 69.2 um        0.7 um of 68.1 um
                                (``core_clk_trunk``)     (2.0 and 3.3 um on the
                                                         other two)
static IR drop, VDD / VSS       1.98 / 2.03%             1.98 / 2.03%
power at TT                     113.07 mW                113.01 mW
leakage / clock / macros        1.36 / 14.96 / 72.04 mW  1.36 / 14.85 / 72.03 mW
SLVT cells (own)                220 (0.43%)              154 (0.30%)
placed cells                    51,466                   51,552
cell area                       8,002.6 um2              8,013.6 um2
wire                            356,148 um               355,513 um
weight-file box (own)           1.502 x                  1.503 x
exceptions / excepted endpoints 15 / 840                 17 / 852
DRC (draws 1 to 3), routing     pass                     pass
cycles per event                8.087                    8.087
=============================== ======================== ========================

Worst paths:

* setup at SS, +14.8 ps: ``evt_data[42]`` to ``u_ingress.in_event[42]``,
  an input with the event port's budget (490 ps outside the block).
* hold at FF, +5.9 ps: ``spk_ready`` to ``u_merge.spk_data[52]``, the
  spike registers on the east edge, clocked late against the mean arrival,
  as in Grade 04 (+4.8 ps to ``spk_data[28]``).

Path classes (``make path-classes GRADE=1250`` on the final database with
its SS extraction, run after the sign-off in the same clone):

==================================== ===========
class                                worst slack
==================================== ===========
lanes through the merge unit (R8)    +21.0 ps
butterfly stages                     +26.3 ps
butterfly into the weight-file taps  +45.3 ps
remapper and ingress                 +14.8 ps
accumulate loop, L2 to L3            +24.3 ps
spike egress port (``spk_ready``)    +72.1 ps
spike egress outputs                 +179.1 ps
reset pins to the ports they gate    +179.5 ps
event and spike counters             +39.9 ps
weight file output to the lanes      +128.4 ps
all register paths                   +18.9 ps
==================================== ===========

Grade 06's global route database holds a different placement from Grade
05's (the placer is timing driven, and Grade 05 ran with the constraints
of 7511f94); Grade 05 stays a probe.

Run after on the same database: the DRC with window draws 2 and 3
(``signoff run --only drc --seed 2`` and ``--seed 3``, each with its own
output folder) passes with both.
