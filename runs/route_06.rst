Route 06
========

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
ac127b3, on eight threads, from an empty build folder, 19:22 to 00:46
(about 5 h 24 min with the checks). Against Route 05 it brings the slew
stage that picks nets by their extracted slew and splits their loads, and
the clock leaf rule moved from the ECO stage to the slew stage (record
Route 05, Slew repair by extracted slew). Synthesis gave the same 47,676
cells as Route 05 with different internal net names, so the placement
differs from Route 05's.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           43 s      47,686 cells
placement           328 s     WNS +49.9 ps
clock tree          315 s     setup +3.4 ps, hold +8.0 ps; shift hold -223.1 ps before its
                              repair, +10.4 ps after; 1,289 hold cells
global route        734 s     no overflow; after repair setup +14.0 ps, hold +6.0 ps
detailed route      6,365 s   0 violations after 13 iterations (25,657, 4,915, 3,972,
                              419, 92, 36, 7, 5, 2, 2, 2, 3, 0)
ECO                 6,472 s   our extraction before: setup +27.3 ps, hold +2.1 ps; 4
                              buffers from repair_design, 71 hold buffers (220 cells new,
                              moved or resized), no clock buffer resized; every signal
                              net routed again, 0 violations after 8 iterations
VT swap             146 s     2 drivers to SLVT; setup +20.7 ps, hold +5.3 ps
slew repair         3,031 s   15 nets over 256 ps, 88 buffers; one clock buffer
                              (``clkbuf_5_30_0_core_clk_tree_regs``) to BUFx16f for a
                              weight-file flop at 59.7 ps at TT; 103 nets routed again,
                              0 violations after 6 iterations
signoff             22 min    SIGNOFF FAIL: 22 checks pass; gatesim, equiv, rtl and clocks
                              fail, power and ir stop on the failing workload
own checks, sims    5 min     every own check, the scan shift simulation and the reset
                              simulation pass
=================== ========= ===========================================================

Sign-off
--------

The command's lines::

  PASS  electrical   13 of 13 items passed
  FAIL  equiv        5 of 6 items passed
        fail registers: 1 of 10672 registers' next states differ from the synthesised
             netlist: u_lane[1].l3_base[7]
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 61.612 ps (at most 60), u_wfile.port_channel[5][4]$_DFFE_PP_/CLK
  FAIL  gatesim      13 of 24 items passed
        fail final/test=workload,seed=1: ... workload: 77 spikes never left ...
  FAIL  rtl          5 of 6 items passed
        fail registers: 1 of 10724 registers' next states differ from the RTL:
             u_lane[1].l3_base[7]
  ERROR ir           0 of 1 items passed
        error run: the workload test=workload,seed=1 fails on the final netlist
  SIGNOFF FAIL shunde_erm (not signed off): 22 passed; failed: gatesim, equiv, rtl,
        power, ir, clocks

Electrical passes: the worst slew is 265.7 ps at SS, 240.6 ps at TT and
252.4 ps at FF, against 405.4 ps at FF in Route 05.

Causes
------

Function. The fan-in cone of ``u_lane[1].l3_base[7]`` was read from the
database of every stage. It is the same from placement to placement, and
it changes in the clock tree stage. There the scan chains are put in clock
branch order, and the new last flop of each chain is connected to
``scan_out``. In chain 4 the old last flop, ``u_lane[1].far_data[7]``,
reached ``scan_out[4]`` through the repair buffer ``place6431``, which
also drives functional logic (``u_lane[1].g4130``). The stage moved that
buffer's input to the new last flop, ``u_lane[1].l2_read[4]``, so the
functional logic read the wrong register. The code had the same fault in
Route 05, but there no shared buffer lay on a scan-out path. Commit
4f7ea5a moves only the part of the path after which nothing but the port
is served, and gives the port a buffer of its own when it shares its net.
The clock tree stage of 4f7ea5a, run outside make on Route 06's placed
database, keeps ``place6431`` on ``u_lane[1].far_data[7]``. No whole
run of 4f7ea5a exists yet.

Clock slew. Before the slew stage, our extraction gave the weight-file
flop 59.7 ps at TT, under the command's 60 ps. The stage's 57 ps rule sent
its buffer (BUFx12f, a level-5 tree buffer that drives this flop and five
leaf buffers) to BUFx16f, and routed the buffer's nets again. The
command then read 61.6 ps. Commit 4f7ea5a sets the rule at the limit.

Figures
-------

=========================== ================ ===============
figure                      Route 05         Route 06
=========================== ================ ===============
checks passing              27               22
setup, func, SS             +20.7 ps         +20.6 ps
hold, func, SS / TT / FF    +19.9 / +16.2    +18.2 / +14.8
                            / +9.1 ps        / +4.8 ps
shift mode, setup / hold SS +248.6 / +19.9   +254.1 / +18.2
clock slew at TT, worst     48.2 ps          61.6 ps (miss)
slew, worst pin             405.4 ps (FF)    265.7 ps (SS)
insertion, SS / FF          345.7 / 247.9    334.3 / 237.0 ps
skew, SS / FF               83.5 / 73.4      77.4 / 69.2 ps
placed cells                51,956           52,030
SLVT cells                  78               55
DRC stock markers           19,021           19,030
=========================== ================ ===============

Power and IR drop were not measured in this run, since the workload fails
on the final netlist. Mutants (30 of 30, 20 of 20), DRC, LVS, the own
checks, the scan shift simulation (8 chains of 1,317 flops, 1 of 116) and
the reset simulation pass. ``runs/route_06.png`` is the final layout of
this run, and ``runs/signoff.csv`` holds its recorded figures.
