Route 09
========

``make signoff SIGNOFF_FLAGS=--record`` on eight threads, from an empty
build folder, in a fresh clone of commit 76599a2, started at 14:18. At
16:15, while detailed route ran, the clone was fast-forwarded to commit
2f9a0df, whose only change to the build's inputs is the slew stage's
script (``flow/eco_slew.tcl``): every signal wire is now drawn again, as
in the ECO stage. Make's stamps follow content, so every stage up to the
VT swap had the same inputs in both commits, and the slew stage and all
after it ran on 2f9a0df. The run is therefore the build of 2f9a0df, but
it was not started from a checkout of that commit.

Against Route 08 (commit 0463c08) it brings the balance buffers for sinks
that skip a tree level, one tie cell for each macro's write mask, and
synthesis names that repeat (commit 0565000, run record Clock tree 05).

The ``signoff`` command gave SIGNOFF PASS, every own check passed, and
the scan shift and reset simulations passed; ``make signoff`` ended
without error at 19:34.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           62 s      47,686 cells, the same netlist as the trial of run record
                              Clock tree 05
placement           305 s     630 mask ties merged; WNS +49.2 ps
clock tree          306 s     5 tree buffers moved, 41 balance buffers; 1,044 hold cells;
                              setup +17.7 ps, hold +9.6 ps
global route        749 s     no overflow; -8.4 / +2.2 ps before repair, 63 hold buffers,
                              +15.3 / +9.1 ps at the end of the stage
detailed route      5,416 s   0 violations after 9 iterations (17,618, 4,324, 3,609,
                              380, 26, 7, 6, 6, 0)
ECO                 4,906 s   our extraction before: setup +31.1 ps, hold +2.7 ps; 5
                              buffers from repair_design, 56 hold buffers (200 cells
                              new, moved or resized); every signal net routed again, 0
                              violations after 10 iterations
VT swap             99 s      2 drivers to SLVT (loads at 308.5 and 302.4 ps); our
                              extraction: setup +30.8 ps, hold +8.0 ps
slew repair         5,229 s   23 nets over 256 ps, 134 buffers; no clock buffer resized;
                              every signal net routed again, 0 violations after 9
                              iterations (17,691, 4,346, 3,614, 420, 118, 9, 1, 1, 0)
final, views        4 min     GDS, abstract, netlists, SPEF, four timing models
signoff             21 min    SIGNOFF PASS: 28 checks pass, 6 not applicable
own checks, sims    5 min     all six own checks, the scan shift simulation and the reset
                              simulation pass
=================== ========= ===========================================================

The command's verdict::

  SIGNOFF PASS shunde_erm: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults, record

Before the slew stage, the own clock check was run by hand on the VT swap
database with that stage's extraction: 309.8 / 50.7 ps at SS and 201.9 /
37.1 ps at FF. The slew stage's full reroute moved these by 1.0 ps at most.

Figures
-------

=========================== ================ ================
figure                      Route 07         Route 09
=========================== ================ ================
checks passing              28 (PASS)        28 (PASS)
setup, func, SS             +12.1 ps         +29.4 ps
hold, func, SS / TT / FF    +27.8 / +15.6    +20.0 / +14.3
                            / +8.3 ps        / +9.4 ps
shift mode, setup / hold SS +249.4 / +27.8   +244.7 / +20.0
clock slew at TT, worst     48.6 ps          54.4 ps
slew, worst pin             271.0 ps (SS)    282.5 ps (SS)
insertion, SS / FF          385.0 / 282.2    309.0 / 202.3 ps
                            ps (SS miss)
skew, SS / FF               125.2 / 109.0    50.8 / 38.1 ps
                            ps (both miss)
static IR drop, VDD / VSS   1.79% / 1.84%    1.79% / 1.84%
power, workload at TT       102.9 mW         102.1 mW (estimate)
placed cells                52,652           51,241
SLVT cells                  64               72
DRC stock markers           18,996           19,134
=========================== ================ ================

The insertion delay and skew are the own check's, on the command's
extraction of the final database. At SS the earliest sink is
``u_lane[3].l2_threshold[15]`` at 262.6 ps and the latest a butterfly
output register at 313.4 ps; the lane gates' arrivals spread from 130.3
to 193.4 ps. Mutants (100% and 100%), DRC, LVS, the weight-file box
(1.502 x), the pin order (249 ports, none out of order), the scan shift
simulation (8 chains of 1,317 flops, 1 of 116) and the reset simulation
(687 core_clk and 304 fab_clk cycles) pass. Power and IR drop rest on the
register files' typical-only view and are estimates.

``runs/route_09.png`` is the final layout of this run, and
``runs/signoff.csv`` holds its recorded figures.
