Route 11
========

The 1.125 GHz grade with the flow after release 1.0, in the clone that
made Grade 03, on twelve threads. Unfinished: the ECO stage has ended, and
the run is to go on from the VT swap.

The clone was made at commit 5f77b09 with an empty build folder. Its
``make groute`` ran there alongside Grade 03 (at nice 10). The clone was
then moved to commit e419728, whose inputs to every stage up to global
route (RTL, constraints, ``flow/common.tcl``, ``flow/cts.tcl``,
``flow/groute.tcl`` and the stage settings) are byte for byte those of
5f77b09, so make kept those stages and began at the detailed route, which
e419728 changes (``flow/trunk_rule.tcl``).

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           37 s      Route 10's netlist, byte for byte
placement           288 s     +50.6 ps at the end of the stage (Route 10: +49.2 ps)
clock tree          292 s     1,202 + 4 hold buffers (Route 10: 1,039 + 5); +6.9 / +10.0 ps
                              (Route 10: +17.7 / +9.6 ps)
global route        1,139 s   no overflow; GRT-0273 dropped the rule of
                              ``clknet_0_u_lane[6].gclk``; -20.7 / -9.7 ps before repair;
                              +15.6 / +10.0 ps at the end of the stage (Route 10: +15.9 /
                              +10.1 ps)
detailed route      4,135 s   0 violations after 9 passes (26,440, 4,812, 3,962, 484, 98,
                              11, 1, 1, 0); the trunk rule at 72 nm spacing
                              (``clock_trunk on M6: width 96 nm, spacing 72 nm``)
ECO                 1,981 s   our extraction before: setup +33.3 ps, hold -0.2 ps (Route 10:
                              +16.5 / +4.4 ps); 1 buffer for 4 slew violations, 1 hold
                              buffer; 58 nets routed again, 0 violations after 5 passes
                              (388, 37, 34, 4, 0)
=================== ========= ===========================================================

The placement differs from Route 10's because it is timing-driven and
the crossing bounds are now derived from the periods (design review R9):
1,698 ps in place of 889 ps into ``core_clk`` for the bridge and the reset
pins. The stages after it differ with it.

The detailed route shared the machine for its first half hour with a CI
run on three threads.
