Route 11
========

The 1.125 GHz grade with the flow after release 1.0, in the clone that
made Grade 03, on twelve threads. The run went on from the VT swap with
``make signoff SIGNOFF_FLAGS=--record`` and ended with SIGNOFF FAIL on the
``routing`` check alone: two M6 spacing markers between a mask tie net and
the clock trunk, the same spot as Grade 03's, which commit 3fcc1c8 answers
(below). Every other check of the command passed (26 of 34, 7 not
applicable), and so did every own check and both simulations.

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
VT swap             121 s     3 cells to SLVT; +32.8 / +1.6 ps after
slew                1,959 s   79 buffers on 14 nets; 122 nets routed again, 0 violations
                              after 7 passes (1,193, 140, 122, 6, 1, 1, 0)
final and views     267 s     fill, extraction, GDS, LEF, Liberty at SS and FF per mode
sign-off            1,064 s   SIGNOFF FAIL: ``routing``, 2 markers; 26 checks pass
own checks, sims    230 s     own checks pass; scan shift and reset simulations pass
=================== ========= ===========================================================

Figures of the command (its own extraction, 5% OCV):

=============================== ==============================================
setup, func, SS                 +32.8 ps at 889 ps (Route 10: +23.4 ps)
hold, func, SS / TT / FF        +23.8 / +14.7 / +0.1 ps (Route 10: +23.6 /
                                +16.5 / +9.3 ps)
shift, setup / hold, SS         +448.1 / +23.8 ps
slew, every pin                 285.3 ps at SS (``u_merge.g979/C``)
clock slew, TT                  43.2 ps
insertion / skew, SS            295.7 / 60.2 ps (own check)
insertion / skew, FF            198.5 / 49.6 ps (own check)
static IR drop                  1.79% VDD, 1.84% VSS
power at TT                     102.06 mW: 1.36 mW leakage, 13.43 mW clock,
                                65.11 mW macros
SLVT                            88 cells (0.17%)
placed cells                    51,306
wire                            355,219 um
=============================== ==============================================

Routing markers
---------------

The command's ``routing`` check reported ``core_clk_gates and net308 at
75.852 30.528 um`` and ``net308 and net7071 at 75.876 30.944 um``, both
Metal Spacing on M6. ``net308`` is a lane 0 mask tie net. In the detailed
route stage's database it ran on M3 and M4 only. The ECO or slew stage
routed it again (its wire ends on a pin at a router tile edge) and gave it
two M6 jogs, 32 nm wide, at y 30.464 to 30.496 um and 30.976 to 31.008 um,
between the trunk wires of ``core_clk_gates`` (y 30.560 to 30.656 um) and
``net7071`` (y 30.816 to 30.912 um), each 96 nm wide. Both gaps are 64 nm,
and the LEF's table asks 72 nm next to a wire wider than 33 nm. The shapes
were read from the databases with OpenROAD's Python wire-path reader.

The detailed router of the ECO and slew stages had the rule at 72 nm and
reported 0 violations. The router's own check (``drt::check_drc`` in a
4 x 3.5 um box around the spot, on the final database in an OpenROAD
session) reports no marker there either. The router's reader of a stored
wire skips the wire's rule entries and gives each segment its layer's
default width (``io::Parser::updateNetRouting`` in OpenROAD's detailed
router, read in its source): to the router, a kept trunk wire is 32 nm
wide, and 64 nm is legal next to it. In the detailed route stage the
router draws the trunk itself at 96 nm, which is why that stage's wires
keep clear of it. Commit 3fcc1c8 routes the nets with the trunk rule again
in the ECO and slew stages, so that the router draws them, and spaces new
wires from them, at the rule's width.

Hold at FF
----------

The worst hold endpoint at FF in the command, +0.1 ps, is a scan
connection: ``u_lane[2].l3_membrane[2]`` to ``u_lane[1].l2_operand[3]``
SI. The next are the scan connection to ``u_lane[1].sweep_word[6]`` SI
(+2.4 ps) and the bank 6 read address from the butterfly (+3.0 ps). On our
FF extraction of the detailed route's database (before the ECO stage) only
two endpoints lay under 5 ps, both bank 6 read address bits (-0.2 and
+2.9 ps); on the extraction after the ECO stage's route the scan
connection read +1.6 ps. The ECO stage's route had moved it, and no stage
after it repaired hold. Commit 3fcc1c8 repairs hold in the slew stage
(``SLEW_HOLD_MARGIN``). Run outside make on this run's VT swap database up
to the slew stage's route, that repair added one delay cell at 3 ps and
took the worst hold from +1.6 to +3.1 ps, and 67 delay cells at 10 ps
(worst hold +10.0 ps); setup stayed at +32.8 ps on the old parasitics in
both. Commit e2e42f7 sets the margin to 10 ps (``HOLD_MARGIN``) in this
grade and 3 ps in the 1.25 GHz grade.

The placement differs from Route 10's because it is timing-driven and
the crossing bounds are now derived from the periods (design review R9):
1,698 ps in place of 889 ps into ``core_clk`` for the bridge and the reset
pins. The stages after it differ with it.

The detailed route shared the machine for its first half hour with a CI
run on three threads.

Rule dropped in the global route
--------------------------------

The global route stage warned GRT-0273, ``Disabled NDR (to reduce
congestion) for net: clknet_0_u_lane\[6\].gclk``. The warning comes from
the global router's soft rule step (``FastRouteCore::applySoftNDR`` in
OpenROAD's global router, read in its source), which charges the net one
track in place of the rule's count inside the global router and changes
nothing in the database. Read from this run's final database, the net
still carries its clock tree rule (``CTS_NDR_7``), as do the 27 other nets
with a rule. The clock tree's rules keep each layer's default width and
double its spacing, so the LEF's rules do not depend on them. Whether the
detailed router kept double spacing around that net, where its guide had
room for one track, was not measured, nor whether it holds a rule's
spacing against a kept wire in the ECO and slew stages: its own check
reported nothing at the trunk, where the rule's 72 nm was not met.
