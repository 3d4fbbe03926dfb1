Grade 02
========

The 1.25 GHz grade carried on from Grade 01's clock tree database, with the
stage scripts run one by one outside make, on eight threads, in a clone
that followed the commits below, and then the ``signoff`` command. The
global-route stage is that of commit 9b90e69, which repairs setup and hold
a second time once the incremental route has finished. The detailed route
is unchanged. The ECO stage is that of commit 6131526 and the slew stage
that of commit 06cc7f6, both of which route again only the nets they
change. The VT swap is that of commit d0ed06e: the VT swap of the earlier
commits stopped on its first slow driver inside a lane (``u_lane[1].g3645``),
because it looked the timer's name up in the database, where bus names keep
their escapes.

**SIGNOFF FAIL**, on four M6.W.3 markers of the clock trunk (see DRC
below). Setup +4.3 ps at SS and hold +8.8 ps at FF at 800 ps. Three checks
that need the synthesized netlist (``gatesim``, ``size``, ``equiv``)
stopped because this build folder began at the clock tree. With Grade 01's
synthesized netlist copied in (the same netlist, byte for byte), a run of
those three alone passed (gatesim 24 of 24, size 2 of 2, equiv 6 of 6).
Every other check of the command, every own check, the scan shift
simulation (8 chains of 1,317 flops and one of 116) and the reset
simulation pass.

.. image:: grade_02.png
   :width: 480

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
global route        1,365 s   first round as in Grade 01 (-46.5 / +10.0 ps after it);
                              second round: 4 cells resized (3 to SLVT), 1 pin swap,
                              no hold buffer; +15.2 / +10.0 ps, TNS 0
detailed route      5,061 s   router time; 0 violations after 9 passes (25,519, 4,838, 3,881, 391,
                              110, 12, 5, 5, 0); 10 h 14 min of CPU
ECO                 2,667 s   our extraction before: +25.5 / +5.3 ps; 2 buffers from
                              repair_design, 51 hold buffers; 206 cells new, moved or
                              resized; 471 nets routed again (38 for a cut on a pin), 0
                              violations after 5 passes (2,038, 166, 138, 15, 0)
VT swap             150 s     2 drivers to SLVT (loads at 294.3 and 339.3 ps); our
                              extraction: setup +5.8 ps, hold +9.2 ps
slew repair         2,620 s   297 pins over 256 ps on 16 nets, 82 buffers; 125 nets routed
                              again (30 for a cut on a pin), 0 violations after 8 passes
                              (1,086, 126, 90, 21, 16, 11, 11, 0)
final, views        4 min     GDS, abstract, netlists, SPEF, four timing models
signoff             1,069 s   SIGNOFF FAIL: 23 pass; drc fails, gatesim, size and equiv
                              stopped for the missing synthesized netlist and pass when
                              run again with it (204 s)
own checks, sims    4 min     all six own checks, the scan shift and the reset simulation
                              pass
=================== ========= ===========================================================

The detailed route shared the machine with other runs, so its time is not
a reference.

Path classes after detailed route
---------------------------------

Our extraction of the detailed-route database, in a session that was not
saved, timed at 800 ps: setup +25.5 ps at SS, hold +5.3 ps (worst of SS
and FF), TNS 0, before any ECO.

==================================== ================ ================ ================
class                                Route 10 at 800  Grade 01 groute  Grade 02 droute
==================================== ================ ================ ================
lanes through the merge unit (R8)    -65.6 ps         +30.9 ps         +35.0 ps
butterfly stages                     -55.8 ps         +56.2 ps         +42.4 ps
remapper and ingress                 -54.2 ps         +35.4 ps         +54.0 ps
accumulate loop, L2 to L3            -53.0 ps         +32.4 ps         +28.7 ps
spike egress port                    -48.7 ps         -40.1 ps         +48.4 ps
event and spike counters             -45.1 ps         +37.5 ps         +38.6 ps
weight file registered read          -14.8 ps         +35.6 ps         +25.5 ps
==================================== ================ ================ ================

The worst path now runs from the butterfly's last stage through lane 7's
weight request to the weight file's tap register, with a hold cell of
86.5 ps on the butterfly output. The lane class keeps +35.0 ps on the
routed database, so the RTL stays as released (R8).

The 1.125 GHz grade
-------------------

The second round of repair was run on Route 10's clock tree database with
the constraints of commit 9b90e69 (the derived crossing bounds), on three
threads. The global-route stage ended at +15.9 / +10.1 ps, as in Route 10,
and its second round found nothing to repair.

Sign-off
--------

=============================== ===================== =====================
figure                          Route 10, 889 ps      Grade 02, 800 ps
=============================== ===================== =====================
setup, func, SS                 +23.4 ps              +4.3 ps
hold, func, SS / TT / FF        +23.6 / +16.5 / +9.3  +25.2 / +14.2 / +8.8
shift mode, setup / hold        +245.9 / +23.6 ps     +444.1 / +25.2 ps
clock slew at TT                53.3 ps               23.7 ps
worst pin slew                  296.4 ps              271.3 ps (SS)
IR drop, VDD / VSS              1.79 / 1.84%          1.98 / 2.03%
power at TT                     102.0 mW              113.1 mW
leakage at TT                   1.36 mW               1.36 mW
SLVT cells                      61                    231 (0.45%)
placed cells                    51,211                51,503
wire                            354,934 um            356,088 um
own clock check, SS             290.8 / 49.6 ps       289.3 / 47.1 ps
own clock check, FF             185.2 / 32.7 ps       193.0 / 41.2 ps
cycles per event                8.098 (10.80 scaled)  8.087 (10.78 scaled)
events per second               138.9 M               154.6 M
DRC                             passes                4 markers of M6.W.3
=============================== ===================== =====================

Power is the command's, at TT on the workload run, with the register files
at 1.5 and 1.67 mW each (72.0 mW of the 113.1 mW). The clock takes
15.0 mW. The workload takes a few cycles fewer at 800 ps, since the bench's
fabric clock stays at 2 ns.

The worst setup path runs from ``spk_ready`` to ``u_merge.spk_data[2]``
through two delay cells: ``hold8787`` on the port's net (a BUFx4 SLVT
since the second global-route round) and ``hold8792`` (HB4xp67, 80.6 ps)
on the NOR gate that feeds every ``spk_data`` enable, which the ECO
stage's hold repair put there for the 10 ps margin. Before the ECO stage
our extraction read +25.5 ps.

DRC
---

The deck ran on 41 of the die's 204 windows and found four markers of
M6.W.3 at (82.16, 69.01), (82.42, 69.01), (82.10, 73.68) and one more, on
the clock trunk near the centre of the core::

  fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer
  multiple of its minimum width' ... stock blocks have none

The trunk's non-default rule (``flow/cts.tcl``) draws it 64 nm wide on M6
and M7, twice the minimum width of 32 nm, and the kit's rules M6.W.3 and
M7.W.3 forbid a width that is an even multiple of the minimum. Route 10
has the same rule on 68.4 um of trunk on M6 and M7, and its window sample
found no such marker, so its windows missed the trunk. Route 10's layout
was not checked again here. The rule needs an odd multiple (96 nm) and a
new clock tree in both grades.
