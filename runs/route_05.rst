Route 05
========

The third whole pass and the candidate for release 1.0: ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 695187d, on eight
threads, from synthesis through the ECO and VT swap stages to GDS, the
views, the ``signoff`` command in both modes, the own checks and both
simulations. No file was taken from another commit. Against Route 04 it
brings the SRAM clock nets named apart from their buffers and the
``scan_mode`` buffer at placement (commit a588976), the ECO and VT swap
stages in the flow, each SPEF read once for each corner in those two
stages, and the scan shift timing models.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           50 s      47,686 cells
floorplan           11 s      die 168.480 x 112.320 um, core 162.000 x 108.000 um
placement           335 s     WNS +50.1 ps (50 ps margin)
clock tree          342 s     setup +17.4 ps, hold +10.0 ps; shift hold -214.5 ps before
                              its repair, +10.0 ps after (4 buffers); 1,144 hold cells
global route        789 s     no overflow; -3.4 / -18.5 ps before repair, +3.6 / +10.0
                              after, shift hold +10.2 ps; 182 more hold cells
detailed route      7,533 s   0 violations after 10 iterations (25,456, 5,044, 4,080,
                              453, 67, 38, 38, 2, 2, 0)
ECO                 6,208 s   our extraction before: setup +19.1 ps, hold +1.1 ps; 2
                              buffers from repair_design, one leaf driver to BUFx16f, 79
                              hold buffers (173 cells new, moved or resized); every signal
                              net routed again, 0 violations after 9 iterations
VT swap             118 s     5 drivers to SLVT (loads at 290.8 to 407.0 ps); our
                              extraction: setup +22.5 ps, hold +9.1 ps, before and after
fill                10 s      fillers and decaps
GDS and views       5 min     GDS, LEF, netlists, Liberty at SS and FF in both modes
signoff             21 min    SIGNOFF FAIL, 27 checks pass, electrical fails
own checks, sims    5 min     clock_tree_SS fails (skew 83.5 ps); the other own checks,
                              the scan shift simulation and the reset simulation pass
=================== ========= ===========================================================

Sign-off
--------

The command failed one check, on the scan enable tree::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 39 pins over; worst u_butterfly.g_stage[2].g_node[2].u_node.
             g_output[0].tail[34]$_DFFE_PP_/SE 0.3716 ns (at most 0.32)
        fail slew/func/FF: 53 pins over; worst ... 0.4054 ns (at most 0.32)
  SIGNOFF FAIL shunde_erm (not signed off): 27 passed; failed: electrical

and the own clock check failed at SS::

  FAIL clock_tree_SS: skew 83.5 ps is above 80 ps, from u_lane[7].l1_ts[4]$_DFF_P_/CLK
       to u_lane[1].queue_read_ptr[2]$_SDFF_PP0_/CLK

Both come from the ECO stage. Its ``repair_design`` ran on the extraction
of the routed database, and then every signal net was routed again: the
scan enable net of butterfly stage 2 came out of the new route longer, and
its loads saw 407 ps on our extraction after the ECO. The VT swap gave its
BUFx24 driver the SLVT twin, which cannot mend a wire-bound net. The ECO
also gave the lane 7 leaf whose sinks saw 61.3 ps of slew at SS a BUFx16f;
that leaf's flops became the earliest sinks (266.6 ps, against 276.0 ps in
Route 04), while the latest sink, a lane 1 queue pointer, arrives at
350.1 ps. The leaf's slew at TT before the change was not measured; after
it, the leaf has the block's worst clock slew at TT, 48.2 ps against 60.

Figures
-------

=========================== ================ ===============
figure                      Route 04 ECO     Route 05
=========================== ================ ===============
checks passing              28               27
setup, func, SS             +25.9 ps         +20.7 ps
hold, func, SS / TT / FF    +27.4 / +18.0    +19.9 / +16.2
                            / +0.8 ps        / +9.1 ps
shift mode, setup / hold SS +138.0 / +27.4   +248.6 / +19.9
clock slew at TT, worst     52.7 ps          48.2 ps
slew, worst pin (FF)        320 ps or less   405.4 ps
insertion, SS / FF          340.0 / 243.8    345.7 / 247.9 ps
skew, SS / FF               68.4 / 66.1      83.5 / 73.4 ps
static IR drop, VDD / VSS   1.79 / 1.84%     1.79 / 1.84%
power, workload at TT       102.3 mW         102.2 mW
placed cells                52,244           51,956
hold cells                  1,675            1,409
SLVT cells                  61               78
DRC stock markers           18,835           19,021
=========================== ================ ===============

Hold at FF rose from +0.8 to +9.1 ps, since the ECO stage now reads its
SPEF once for each corner and so repairs the FF paths that the command
sees. Power and IR drop rest on the register files' typical-only views
and are estimates. The own checks other than the SS clock tree, the scan
shift simulation (8 chains of 1,317 flops and 1 of 116) and the reset
simulation (687 ``core_clk`` and 304 ``fab_clk`` cycles) pass.
``runs/route_05.png`` is the final layout of this run.

The run's ``--record`` copy of ``runs/signoff.csv`` was discarded before
the slew repair run below, which recorded its own.

Slew repair stage
-----------------

The same clone was moved to commit 96741f3, which adds the stage
``8_slew``, and ``make signoff SIGNOFF_FLAGS=--record`` ran again. The
content stamps left every stage up to the VT swap as built; ``8_slew``
and everything after it ran at 96741f3. The stage found 14 nets over its
slew target, inserted 9 buffers, legalized them with every other cell
locked and routed the 18 touched nets again: 734, 172, 88 and then 0
violations, 2,281 s in all. The incremental route worked, but the repair
missed its target::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/FF: 53 pins over; worst u_butterfly.g_stage[2].g_node[2].u_node.
             g_output[0].tail[34]$_DFFE_PP_/SE 0.4058 ns (at most 0.32)
  SIGNOFF FAIL shunde_erm (not signed off): 27 passed; failed: electrical
  FAIL clock_tree_SS: skew 84.0 ps is above 80 ps

The same 53 scan enable pins are over. A session on the VT swap database
with its SPEF read once for each corner shows why:

=============================================== ====================
parasitics of the timer                         slew at tail[34]/SE
=============================================== ====================
the extraction (SPEF)                           405.4 ps
after ``global_route -start_incremental``       405.4 ps
after ``estimate_parasitics -global_routing``   116.0 ps
=============================================== ====================

With the SPEF, 53 pins are over 320 ps; with the global-route estimate
that the resizer uses for its repairs, none is. ``repair_design`` therefore
does not see these nets on a routed database, in this stage or in the ECO
stage. A fix must pick the nets by the extracted slew and buffer their
loads directly (``insert_buffer -load_pins``), and find why the routed
net reads three times the estimate. Other figures of this run: setup at
SS +21.2 ps, hold at SS / TT / FF +20.3 / +16.3 / +8.9 ps, insertion delay
345.8 / 248.0 ps and skew 84.0 / 73.9 ps at SS / FF, 51,965 placed cells;
DRC, LVS, gatesim, mutants, the scan shift and reset simulations pass.
``runs/signoff.csv`` holds this run's recorded figures.

Slew repair by extracted slew
-----------------------------

Why the routed net reads three times its estimate: in the extraction of
the VT swap database the worst net, ``net6952``, has one BUFx24 driver,
84 scan enable loads in a box of about 19 x 7 um, 12.3 fF of wire and
208 resistors that add up to 5.9 kOhm, among them resistors from one SE
pin straight to the next (``SE`` to ``SE``). The detailed router threads
the loads one after another through their pins, so the far loads see the
resistance of the whole chain; the driver's own output slew is 41 ps. The
global-route estimate takes a Steiner tree, which has no such series
path. No driver size mends this; fewer loads on each net does.

Commit ac127b3 changes the stage ``8_slew`` to read the VT swap's
extraction at SS, TT and FF, take every net with a pin over 256 ps (20%
under the libraries' 320 ps), split its loads by halving their box until
each group has at most 16, and drive each group from its own BUFx4f at the
group's centre (``insert_buffer -load_pins``). A net whose loads make one
group is only reported. The clock leaf rule moved from the ECO stage to
this stage, judged at TT against 57 ps on the extraction of the last
route.

It was run outside make on a copy of the Route 05 VT swap database, on
four threads: ``flow/eco_slew.tcl`` of ac127b3, then ``flow/extract.tcl``
on its result, a timer session with the three corners, and
``checks/clock_tree.tcl`` at SS. The ``signoff`` command was not run on
it. The stage's lines::

  ECO slew: 293 pins over 256.0 ps on 14 nets
  ECO slew: net6952 reads 405.4 ps with 84 loads, 8 buffers
  ECO slew: u_butterfly.g_stage[3].g_node[1].node_out_update[40] reads 259.2 ps with 2 loads, left as it is
  ECO slew: 64 buffers inserted
  ECO slew: 0 clock leaves resized
  ECO slew: 64 cells new or resized, 77 nets routed again
  ECO slew detailed route: 0 violations

The legalizer moved the new buffers by at most 12 um. The route went 949,
150, 120 and then 0 violations in 78 minutes on four threads. On the new
extraction:

=========================== =============== ===============
figure                      before          after
=========================== =============== ===============
worst slew, SS              371.6 ps        259.2 ps
worst slew, TT              381.4 ps        242.4 ps
worst slew, FF              405.4 ps        254.3 ps
setup / hold, our timer     +22.5 / +9.1    +22.4 / +9.0 ps
skew at SS, own check       83.5 ps         83.6 ps
=========================== =============== ===============

The slews before are the command's in Route 05 (ours reads 405.4 ps at FF
as well); the slews after are our timer's on our extraction.

The worst pins after the repair are a lane 2 data pin at SS and a sweep
address SE pin at TT and FF, none on the split nets. Skew is unchanged,
since this database still has the leaf that the old ECO rule upsized; the
ECO stage of ac127b3 no longer does so. Setting the leaf limit to 40 ps
in a trial session of the stage found the one leaf over it (48.2 ps at
TT) and resized its driver, so the rule's report is read as meant.
