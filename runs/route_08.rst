Route 08
========

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
0463c08, on eight threads, from an empty build folder, started at 08:33.
Against Route 07 it brings the clock tree stage's gate tap at the centre
of the lane gates, the tree buffers moved to the centre of their loads,
and the trunk's width and spacing rule in the form the tool reads (run
record Clock tree 04). Synthesis gave 47,686 cells, as before, with
different internal names, so the placement is not Route 07's.

The run stopped at 13:13 in the slew stage, when the detailed router
found a pin without an access point. No final database was written, so
the ``signoff`` command, the own checks and the simulations did not run,
and there is no final layout picture.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           73 s      47,686 cells
placement           412 s     WNS +51.3 ps
clock tree          438 s     8 tree buffers moved, 4 balance buffers; setup +18.0 ps,
                              hold +9.8 ps; shift hold -201.3 ps before its repair,
                              +10.2 ps after; 1,111 hold cells
global route        951 s     no overflow; -12.9 / -47.9 ps before repair, 10 buffers,
                              22 cells resized and 123 hold buffers in the repair,
                              +13.9 / +8.8 ps at the end of the stage
detailed route      7,231 s   0 violations after 13 iterations (26,672, 5,476, 4,493,
                              617, 158, 65, 32, 10, 9, 9, 2, 2, 0)
ECO                 5,911 s   our extraction before: setup +21.6 ps, hold +4.4 ps; 4
                              buffers from repair_design, no setup repair needed, 44
                              hold buffers (119 cells new, moved or resized); every
                              signal net routed again, 0 violations after 10 iterations
VT swap             3 s       2 drivers to SLVT (loads at 291.8 and 313.6 ps); our
                              extraction: setup +19.9 ps, hold +8.8 ps before and after
slew repair         failed    18 nets over 256 ps, 76 buffers on 13 of them, 89 nets to
                              route again; the router stopped in its first iteration
=================== ========= ===========================================================

Slew stage failure
------------------

The router's error, about 13 minutes into its first iteration::

  [ERROR DRT-1231] Pin u_lane\[5\].l1_word\[6\]$_DFF_P_/SI does not have access point
  Error: eco_slew.tcl, 221 DRT-1231

The stage locks every placed cell and legalizes only its 76 new buffers.
A new buffer beside that flop, blocking the router's access to its scan
input, was the first suspect. A trial on this run's VT swap database
gave the new buffers one free site on each side before legalization, and
the router stopped on the same pin at the same point, so that is not the
cause. The flop's neighbours and the routed wires around its scan input
were not read, since make deletes the stage's output on failure. The
slew stage passed in Routes 06 and 07 with 164 and more buffers, and the
ECO stage's full reroute of this run reached the same pin without error.

Two more trials ran the slew stage on this run's VT swap database, on four
threads, outside the release flow:

* The wires of every other net on the cells of the 89 repaired nets were
  taken up too (1,843 nets, the flop's scan input net among them). The
  router stopped on the same pin at the same point of its first pass.
* Every signal wire was taken up, as the ECO stage does. The router
  passed that pin and ended its first pass with 18,577 violations; the
  trial was stopped in the second pass, to free memory for Route 09's
  ECO stage, so it shows no converged route.

A probe of the legalized placement found no new buffer within 3 um of the
flop.
Commit 2f9a0df makes the slew stage take up every signal wire. Why the
router finds no access point in the partial reroute was not found.

Clock on our extraction
-----------------------

The own clock check was run by hand on the databases of the detailed
route and VT swap stages, with the SPEF that each stage extracted.

=================== ================= ================= ================
database            SS insertion      SS skew           FF insertion /
                                                        skew
=================== ================= ================= ================
detailed route      321.2 ps          84.1 ps (miss)    230.0 / 78.8 ps
VT swap             320.4 ps          84.3 ps (miss)    229.8 / 79.5 ps
=================== ================= ================= ================

Insertion delay, 385.0 ps in Route 07, now passes at both corners, and
the skew is 41 ps lower. The earliest sink at SS, ``u_lane[5].l1_ts[20]``
at 240.5 ps, hangs on a level-3 net beside the leaf buffers and skips a
level; the next earliest is at 261.2 ps and the latest at 324.8 ps, so
without it the skew would be 63.6 ps. The balance step of commit 0565000
gives such sinks a buffer of their own (run record Clock tree 05); this
run does not have it.
