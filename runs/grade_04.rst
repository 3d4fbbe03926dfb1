Grade 04
========

The 1.25 GHz grade at commit ab238fe, the release 1.1 candidate: one
``make signoff GRADE=1250 SIGNOFF_FLAGS=--record`` on twelve threads from
an empty build folder, in a fresh clone of that commit, started at the
beginning and left alone to the end (00:45 to 02:54, 2 hours 8 minutes).
The ``signoff`` command gave **SIGNOFF PASS** (27 checks pass, 7 not
applicable), every own check passed, and the scan shift and reset
simulations passed. This is the first SIGNOFF PASS of the grade.

Against Grade 03 (commit 5f77b09) the flow differs from the detailed route
on: the detailed router spaces the clock trunk rule at 72 nm (commit
e419728), the ECO and slew stages route the trunk rule's nets again
(commit 3fcc1c8), the slew stage repairs hold to 3 ps in this grade
(commits 3fcc1c8 and e2e42f7), and the views include a flat SDC for each
mode (commit ab238fe). Every stage up to global route has the inputs of
Grade 03.

An earlier start of this run at commit e2e42f7 ended in synthesis when the
machine restarted, and a second start was stopped in placement when the
SDC views were added; neither gave a result. From the end of the slew
stage (02:17) the run's processes were bound to three cores, while the
1.125 GHz grade's run of the same clone (Route 13) used the other twelve,
so the times of the final stages and of the sign-off are not a reference.

.. image:: grade_04.png
   :width: 480

The picture is the final layout of this run.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           36 s      47,676 cells, as in Grade 03
floorplan to scan   81 s      8 chains of 1,317 flops and one of 116
placement           261 s     as in Grade 03
clock tree          213 s     as in Grade 03
global route        647 s     no overflow; +15.2 / +10.0 ps at the end of the stage, as
                              in Grade 03; GRT-0273 dropped the rule of
                              ``clknet_0_core_clk_tree`` in the first pass, as before
detailed route      2,068 s   0 violations after 9 passes (25,011, 4,981, 3,959, 365, 68,
                              3, 1, 1, 0), the counts of Grade 03 and of the grade's
                              detailed route at e2e42f7
ECO                 938 s     our extraction before: +27.2 / +3.6 ps; 4 slew violations
                              mended, no setup and no hold violation found; 42 nets
                              routed again (39 cut on a pin, the 3 trunk-rule nets), 0
                              violations after 6 passes (343, 49, 38, 4, 4, 0)
VT swap             73 s      3 drivers to SLVT (loads at 292.6, 315.9 and 401.9 ps);
                              +26.9 / +3.9 ps after
slew                1,151 s   381 pins over 256 ps on 20 nets, 102 buffers; the hold
                              repair to 3 ps found no violation (+3.9 ps on the old
                              parasitics); 151 nets routed again (118 changed, 30 cut on
                              a pin, the 3 trunk-rule nets), 0 violations after 7 passes
                              (1,176, 116, 83, 6, 5, 5, 0)
final and views     236 s     fill, extraction, GDS, LEF, netlists, Liberty at SS and FF
                              per mode, flat SDC per mode
sign-off            1,806 s   SIGNOFF PASS, on three cores
own checks, sims    177 s     all six own checks pass; scan shift and reset simulations
                              pass
=================== ========= ===========================================================

Sign-off
--------

Figures of the command (its own extraction, 5% OCV) and of the own checks,
with Grade 03 beside them:

=============================== ======================== ========================
figure                          Grade 03, 5f77b09        Grade 04, ab238fe
=============================== ======================== ========================
verdict                         FAIL (``routing``)       PASS
setup, func, SS                 +26.7 ps                 +26.7 ps
hold, func, SS / TT / FF        +17.9 / +11.1 / +4.8 ps  +18.8 / +12.0 / +4.8 ps
shift, setup / hold, SS         +352.9 / +17.9 ps        +352.4 / +18.8 ps
slew, every pin                 290.5 ps at SS           290.4 ps at SS
clock slew, TT                  23.9 ps                  23.9 ps
insertion / skew, SS (own)      289.9 / 48.5 ps          291.0 / 48.5 ps
insertion / skew, FF (own)      193.0 / 41.7 ps          193.2 / 41.2 ps
trunk nets below M6 (own)       --                       0.7, 1.9, 7.3 um
static IR drop, VDD / VSS       1.98 / 2.03%             1.98 / 2.03%
power at TT                     113.1 mW                 113.07 mW
leakage / clock / macros        1.36 / -- / -- mW        1.36 / 14.96 / 72.04 mW
SLVT cells (own)                220 (0.43%)              220 (0.43%)
placed cells                    51,466                   51,466
cell area                       --                       8,002.6 um2
wire                            356,140 um               356,148 um
weight-file box (own)           1.502 x                  1.502 x
DRC, default draw               pass                     pass
DRC, draws 2 and 3              not run                  pass / pass
routing                         1 marker, M6 spacing     pass
cycles per event                8.087 (10.78 scaled)     8.087 (10.78 scaled)
=============================== ======================== ========================

The trunk nets are ``core_clk_trunk``, the long-wire buffer's net
(``net7466``) and ``core_clk_gates``, of 69.2, 62.3 and 207.0 um. The IR
drop counts 1.67 mW for each register file (design review R10). The
throughput is 8.087 cycles per event at six channels, 10.78 scaled to
eight against the goal of 12, which at 1.25 GHz is 154.6 M events per
second.

The worst setup path at SS runs from the butterfly's last stage
(``out_update[98]`` of node 3) to the weight file's tap register
``port_tap[7][2]`` (+26.7 ps), as in Grade 03. The worst hold path at FF
runs from ``spk_ready`` to ``u_merge.spk_data[28]`` (+4.8 ps), and at SS
from lane 6's ``l1_ts[0]`` to lane 5's ``l2_ts[3]`` (+18.8 ps).

Path classes
------------

Our timer (OpenSTA in OpenROAD, SS, the flow's constraints at 800 ps) on
three databases of this run, run after it with ``make path-classes
GRADE=1250`` of the commit after this run's: the global-route database
with placement parasitics (``CLASS_STAGE=7_groute CLASS_SPEF=``), the
detailed-route database with the extraction that the ECO stage reads
(``CLASS_STAGE=8_droute CLASS_SPEF=8_eco_routed.spef``), and the final
database with its SS extraction. A class is the worst setup path among
the named registers or ports. The lane class is every path from a lane
register through a merge unit cell to a lane register.

==================================== ============ =============== ===========
class                                global route detailed route  final
==================================== ============ =============== ===========
lanes through the merge unit (R8)    +7.8 ps      +33.9 ps        +33.9 ps
butterfly stages                     +40.8 ps     +27.5 ps        +27.4 ps
butterfly into the weight-file taps  +31.7 ps     +27.2 ps        +26.7 ps
remapper and ingress                 +33.1 ps     +35.6 ps        +35.4 ps
accumulate loop, L2 to L3            +27.6 ps     +29.0 ps        +28.8 ps
spike egress port (``spk_ready``)    +49.5 ps     +41.1 ps        +40.2 ps
spike egress outputs                 +190.2 ps    +189.8 ps       +190.0 ps
event and spike counters             +31.9 ps     +39.0 ps        +39.2 ps
weight file output to the lanes      +146.9 ps    +131.5 ps       +132.6 ps
==================================== ============ =============== ===========

The final column agrees with the command's +26.7 ps. The lane class of
design review R8 is +7.8 ps on placement parasitics at global route, to
lane 5's ``queue_count[3]``, and +33.9 ps on the extracted wires after
the detailed route, so the placement estimate is the pessimistic one for
this class here. Its endpoint on the routed database is lane 7's
``queue_count[3]``. Grade 01's table, and the specification's at 800 ps
on Route 10, were read with class filters that were not kept, so their
figures are not compared with these. Their weight-file class is the
butterfly into the weight-file taps here.

DRC window draws
----------------

After the run, the command's DRC ran on the final database with window
draws 2 and 3 (``signoff run signoff/shunde_erm_1250.toml --only drc
--seed N``, each with its own folder, on three cores), the draws that had
found the release 1.0 trunk's M6.W.3 markers. Both pass (633 and 591 s),
with 20,584 and 17,120 markers in the rules that stock blocks break too,
which the command does not judge.
