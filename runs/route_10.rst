Route 10
========

The release run. ``make signoff SIGNOFF_FLAGS=--record`` on twelve threads
(the reference count from commit 1c0dbad), from an empty build folder, in a
fresh clone of commit 84f52ac, started at 20:32 and left alone to the end;
``make signoff`` ended without error at 01:29, after 4 hours 57 minutes.

Against Route 09 (commit 2f9a0df) it brings two changes:

* The clock layer range is M6 to M7 (``MIN_CLOCK_ROUTING_LAYER``, commit
  1c0dbad). The global router applies it only to clock nets that drive no
  register: the trunk, the gate tap's net and the tree's upper levels. The
  own clock check now reports the trunk's layers and length and fails when
  the trunk leaves M6 and M7 (see Trunk below).
* The sustained workload puts 15 events in 100 on the tile's halo ring
  (commit 84f52ac). The layout does not read the bench.

The thread count went from 8 to 12, so the layout stages are not expected
to repeat Route 09's databases even where their inputs are the same.
Synthesis, placement and the clock tree stage gave the same figures as in
Route 09.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           62 s      47,676 cells in the command's count, as in Route 09
placement           322 s     630 mask ties merged; WNS +49.2 ps
clock tree          308 s     1,044 hold cells; setup +17.7 ps, hold +9.6 ps; a long-wire
                              buffer (``wire7077``) halfway along the trunk, as in Route 09
global route        1,018 s   no overflow; -41.8 / +4.1 ps before repair, 14 buffers and
                              36 hold buffers, +15.9 / +10.1 ps at the end of the stage;
                              M7 usage 1.97% (0.51% in Route 09)
detailed route      4,234 s   0 violations after 8 iterations (25,340, 4,733, 3,829, 320,
                              55, 9, 9, 0)
ECO                 4,779 s   our extraction before: setup +16.5 ps, hold +4.4 ps; 3
                              buffers from repair_design, 48 hold buffers (121 cells
                              new, moved or resized); every signal net routed again, 0
                              violations after 9 iterations
VT swap             201 s     2 drivers to SLVT (loads at 310.8 and 291.2 ps); our
                              extraction: setup +23.2 ps, hold +9.6 ps
slew repair         4,920 s   25 nets over 256 ps, 112 buffers on 18 nets; no clock leaf
                              resized; every signal net routed again, 0 violations after 9
                              iterations (25,420, 4,919, 3,936, 233, 39, 5, 3, 3, 0)
final, views        4 min     GDS, abstract, netlists, SPEF, four timing models
signoff             21 min    SIGNOFF PASS: 28 checks pass, 6 not applicable
own checks, sims    3 min     all six own checks, the scan shift simulation and the reset
                              simulation pass
=================== ========= ===========================================================

The command's verdict::

  SIGNOFF PASS shunde_erm: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults, record

Figures
-------

=========================== ================ ================
figure                      Route 09         Route 10
=========================== ================ ================
checks passing              28 (PASS)        28 (PASS)
setup, func, SS             +29.4 ps         +23.4 ps
hold, func, SS / TT / FF    +20.0 / +14.3    +23.6 / +16.5
                            / +9.4 ps        / +9.3 ps
shift mode, setup / hold SS +244.7 / +20.0   +245.9 / +23.6
clock slew at TT, worst     54.4 ps          53.3 ps
slew, worst pin             282.5 ps (SS)    296.4 ps (FF)
insertion, SS / FF          309.0 / 202.3 ps 290.8 / 185.2 ps
skew, SS / FF               50.8 / 38.1 ps   49.6 / 32.7 ps
trunk below M6              68.2 um of 68.2  0.3 um of 68.7
(``core_clk_trunk``)        (M4, M5)         (M6 39.9, M7 28.5)
static IR drop, VDD / VSS   1.79% / 1.84%    1.79% / 1.84%
power, workload at TT       102.1 mW         102.0 mW (estimate)
cycles per event, 6 ch.     8.284            8.098
placed cells                51,241           51,211
SLVT cells                  72               61
weight-file box             1.502 x          1.502 x
DRC stock markers           19,134           19,195
=========================== ================ ================

Timing is the command's, on its own extraction with 5% OCV. The insertion
delay, skew and trunk figures are the own check's, on the command's
extraction of the final database; Route 09's trunk figure was read by the
check of commit f11f31c run by hand on Route 09's final database. The worst
pin slew is at ``u_wfile.entry[37][6]`` (scan enable), 277.1 ps at SS,
281.6 ps at TT and 296.4 ps at FF, against 320 ps.

Trunk
-----

The clock tree stage's long-wire repair puts a buffer, ``wire7077``,
halfway along ``core_clk_trunk``, as it did in Route 09, and the net it
drives to the tree tap and the gate tap (``net7067``) carries the
``clock_trunk`` rule too. The own check in this run (commit 1c0dbad)
judges the two named nets, ``core_clk_trunk`` and ``core_clk_gates``.
Commit f11f31c makes it judge every net with the rule; that check was run
by hand on this run's final database and SPEF, at SS and FF, outside
``make signoff``, and passes:

======================= ========= ================================================= =========
net                     length    wire per layer (um)                               below M6
======================= ========= ================================================= =========
``core_clk_trunk``      68.7 um   M3 0.2, M4 0.1, M6 39.9, M7 28.5                  0.3 um
``net7067``             60.5 um   M2 0.2, M3 1.4, M6 34.8, M7 24.0                  1.7 um
``core_clk_gates``      199.2 um  M2 0.2, M3 2.5, M4 0.7, M5 5.2, M6 115.9, M7 74.6 8.7 um
======================= ========= ================================================= =========

After the run, ``make own-checks-bad`` at commit 033ce31 on this run's
final database rejected every bad input for its reason, among them
``bad_clock_trunk``: with ``core_clk_trunk`` redrawn as one path on M4, the
check fails it with 67.6 um below M6.

In Route 09 the same nets had 68.2, 60.4 and 185.5 um below M6. With the
trunk on M6 and M7, the insertion delay at SS fell from 309.0 to 290.8 ps
(-18.2 ps) and at FF from 202.3 to 185.2 ps (-17.1 ps); the lane gates'
clock arrivals at SS spread from 116.3 to 183.9 ps (130.3 to 193.4 ps in
Route 09).

Setup
-----

Setup at SS fell from +29.4 to +23.4 ps. Before the ECO stage our
extraction read +16.5 ps (Route 09: +31.1 ps) on a path from
``u_lane[4].queue_count[1]`` through the merge unit to
``u_lane[7].queue_count[3]``: it launches at 280.6 ps on lane 4's tree and
is captured at 221.2 ps on lane 7's, and a placement repair buffer
(``place6083``, BUFx2) on it drives 19 fF at 125.7 ps of slew. The ECO
stage's reroute brought our extraction to +23.2 ps. The earlier setup
margin of +27.7 ps (Route 03) is not kept.

Mutants (100% and 100%), DRC, LVS, the weight-file box (1.502 x), the pin
order (249 ports, none out of order), the scan shift simulation (8 chains
of 1,317 flops, 1 of 116) and the reset simulation (687 core_clk and 304
fab_clk cycles) pass. The workload put 586 of 4,000 events (14.7%) on the
halo only. Power and IR drop rest on the register files' typical-only view
and are estimates.

``runs/route_10.png`` is the final layout of this run, and
``runs/signoff.csv`` holds its recorded figures.

DRC found later
---------------

The command's DRC runs on a draw of 41 of the die's 204 windows. Run again
on this database with two other draws (``signoff run --only drc --seed 2``
and ``--seed 3``, at commit 033ce31 of the checkout that ran Route 10), it
failed on 4 and 10 markers of M6.W.3 (M6 width an even multiple of its
minimum) on the clock trunk, for example at (82.16, 54.74) um. The trunk's
non-default rule draws it 64 nm wide, twice the minimum, which the kit
forbids on M6 and M7. The default draw of the release run missed the trunk.
