Route 12
========

The 1.125 GHz grade at commit e2e42f7: one ``make signoff
SIGNOFF_FLAGS=--record`` on twelve threads from an empty build folder, in a
fresh clone of that commit, started at the beginning and left alone to the
end (20:14 to 23:07, 2 hours 53 minutes). The ``signoff`` command gave
**SIGNOFF PASS** (27 checks pass, 7 not applicable), every own check
passed, and the scan shift and reset simulations passed.

Against Route 11 the flow differs only after the detailed route: the ECO
and slew stages route the nets with the clock trunk rule again (commit
3fcc1c8), and the slew stage repairs hold to 10 ps in this grade (commits
3fcc1c8 and e2e42f7). A first start of this run at commit f8b2598, with a
3 ps margin, was stopped in its clock tree stage when the margin was made
per grade; it gave no result.

.. image:: route_12.png
   :width: 480

The picture is the final layout of this run.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           41 s      Route 10's and Route 11's netlist, byte for byte
floorplan to scan   75 s      databases byte for byte Route 11's
placement           282 s     database byte for byte Route 11's
clock tree          307 s     database byte for byte Route 11's
global route        946 s     DEF and route guides the same as Route 11's (the ``.odb``
                              files differ in bytes; the logs match line for line)
detailed route      3,548 s   0 violations after 9 passes, the same counts as Route 11;
                              DEF the same as Route 11's, and its extraction too but for
                              the SPEF's date line
ECO                 1,899 s   our extraction before: setup +33.3 ps, hold -0.2 ps; 1 slew
                              buffer, 1 hold buffer; 61 nets routed again (21 changed, 37
                              cut on a pin, the 3 trunk-rule nets), 0 violations after 5
                              passes (400, 49, 41, 4, 0)
VT swap             110 s     3 cells to SLVT; +32.8 / +0.7 ps after (Route 11: +1.6 ps)
slew                1,788 s   79 buffers on 14 nets; hold repair to 10 ps: 68 hold cells, 
                              worst hold +10.0 ps on the old parasitics, setup +32.8 ps;
                              260 nets routed again, 0 violations after 7 passes (1,309,
                              162, 120, 6, 1, 1, 0)
final and views     242 s     fill, extraction, GDS, LEF, Liberty at SS and FF per mode
sign-off            944 s     SIGNOFF PASS
own checks, sims    169 s     all own checks pass; scan shift and reset simulations pass
=================== ========= ===========================================================

Figures of the command (its own extraction, 5% OCV), with Route 10, the
release 1.0 run, and Route 11 beside them:

=============================== ==================== ==================== ====================
figure                          Route 10             Route 11             Route 12
=============================== ==================== ==================== ====================
verdict                         PASS                 FAIL (``routing``)   PASS
setup, func, SS                 +23.4 ps             +32.8 ps             +32.8 ps
hold, func, SS / TT / FF        +23.6 / +16.5 /      +23.8 / +14.7 /      +28.4 / +16.7 /
                                +9.3 ps              +0.1 ps              +8.9 ps
shift, setup / hold, SS         +245.9 / +23.6 ps    +448.1 / +23.8 ps    +446.4 / +28.4 ps
slew, every pin                 296.4 ps at FF       285.3 ps at SS       285.3 ps at SS
clock slew, TT                  53.3 ps              43.2 ps              43.1 ps
insertion / skew, SS            290.8 / 49.6 ps      295.7 / 60.2 ps      296.5 / 60.6 ps
insertion / skew, FF            185.2 / 32.7 ps      198.5 / 49.6 ps      199.2 / 50.0 ps
trunk nets below M6             0.3 um               0.8, 0.3, 6.5 um     0.8, 0.6, 4.8 um
static IR drop, VDD / VSS       1.79 / 1.84%         1.79 / 1.84%         1.79 / 1.84%
power at TT                     102.01 mW            102.06 mW            102.07 mW
leakage / clock / macros        --                   1.36 / 13.43 /       1.36 / 13.43 /
                                                     65.11 mW             65.11 mW
SLVT cells                      61 (0.12%)           88 (0.17%)           88 (0.17%)
placed cells                    51,211               51,306               51,374
cell area                       7,974.8 um2          7,987.3 um2          7,994.2 um2
wire                            354,934 um           355,219 um           355,252 um
DRC, default draw               pass                 pass                 pass
DRC, draws 2 and 3              4 / 10 of M6.W.3      not run              pass / pass
routing                         pass                 2 markers            pass
cycles per event                8.098                8.098                8.098
=============================== ==================== ==================== ====================

The DRC draws 2 and 3 ran after the run, on its final database, with
``signoff run signoff/shunde_erm.toml --only drc --seed N`` and a folder
of their own (439 and 438 s); Route 10's figures for them are from
Trunk 01.

The trunk nets are ``core_clk_trunk``, the long-wire buffer's net
(``net7067`` in Route 10, ``net7071`` here) and ``core_clk_gates``; Route
10's figure is the trunk alone, as its own check then judged it.

The worst setup path at SS runs inside lane 2, from ``l2_slot[0]`` to
``l3_membrane[0]`` (+32.8 ps). The worst hold path at FF runs from the
butterfly's last stage (``out_update[60]`` of node 0) to lane 1's
``l1_ts[8]`` (+8.9 ps); the scan connection that set Route 11's +0.1 ps is
no longer among the worst.

The throughput figure is the command's bench on the RTL, the same in all
three runs: 8.098 cycles per event at six channels, 10.80 scaled to eight,
against the goal of 12. At 1.125 GHz that is 138.9 M events per second.

Repeatability
-------------

Route 11 ran its stages up to global route in another clone (Grade 03's)
at commit 5f77b09, and its detailed route at e419728; each stage's inputs
were byte for byte those of this run, and both ran on twelve threads.
Synthesis, floorplan, grid, scan, placement and clock tree gave the same
bytes. The global and detailed route databases differ in bytes but not in
what they hold: the DEF written from each, and the route guides after
global route, are the same, and the detailed route's extraction differs
only in its date line. The stages after differ because their inputs do.
