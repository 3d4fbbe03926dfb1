Route 03
========

The first whole pass: ``make signoff`` in a fresh clone of commit 50afb3d
(``CHANNELS`` = 6, the freeze netlist), on eight threads, from synthesis to
GDS, the views, the ``signoff`` command in both modes, the own checks and
both simulations. The clone was first at commit 67ae811, where synthesis to
global routing ran. Detailed routing stopped on an option that the router
no longer takes and ran again at bff586c, and fill stopped for want of SLVT
fillers and ran with everything after it at 50afb3d. The commits between
change no input or setting of the earlier stages, so their content stamps
kept them.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           30 s      47,745 cells, the freeze netlist
floorplan           11 s      core 162.000 x 108.000 um, 3,540 taps, 54.14%
placement           343 s     WNS +51.0 ps (50 ps margin), 2,512 buffers from repair
clock tree          362 s     setup +15.1 ps, hold +10.0 ps, 1,560 hold cells
global route        815 s     no overflow; -18.9 / -9.5 ps before repair, +13.7 / +10.1 after
detailed route      5,925 s   0 violations after 8 iterations (23,071, 5,055, 3,989, 373, 76, 22, 2, 0)
fill                9 s       58,762 fillers and decaps of both flavours
GDS and views       3 min     84 MB GDS, 2.2 million via cuts, LEF, netlists, Liberty at SS and FF
signoff             15 min    SIGNOFF FAIL, 21 checks pass
own checks, sims    6 min     skew at SS fails, the rest pass
=================== ========= ===========================================================

Sign-off
--------

The command's lines for the failing checks::

  ERROR gatesim   error synth/build: the synth netlist lacks the RTL's ports evt_data, spk_data, ...
  FAIL  rtl       fail registers: 215 of 10716 registers' next states differ from the RTL: u_wfile.entry[1][0], ...
  ERROR power     error run: the final netlist lacks the RTL's ports evt_data, spk_data, ...
  FAIL  electrical fail slew/func/SS: 1 pins over; worst u_merge.u_queue_gate/GCLK 0.3374 ns (at most 0.32)
  FAIL  slack     fail output_setup/shift/SS: -1.2379 ns (at least 0), core_rst_n to evt_ready
                  fail hold/shift/SS: -0.20426 ns (at least 0), scan_en to u_lane[0].l2_read[13]$_DFF_P_/SE; 847 of 32757 endpoints miss
  FAIL  clocks    fail slew/func/TT: 67.486 ps (at most 60), u_lane[3].l3_threshold[1]$_DFF_P_/CLK; 9 of 10662 pins over
  ERROR record    error run: runs/signoff.csv has no row for shunde_erm

Functional mode closes at every corner: setup +27.7 ps at SS (an L2
accumulate path of lane 2, ``l2_slot`` to ``l3_membrane``), hold +16.2, +11.0
and +1.9 ps at SS, TT and FF. Routing, DRC (258 rules on 41 windows, 19,215
markers in the 14 rules that stock blocks break too), LVS, grid, macros,
placement, crossings, structure, equiv, mutants, coverage, corners,
parasitics, sdc, constrained and exceptions pass.

Causes, and the fix for the next run:

* gatesim, power, ir. ``splitnets -ports`` in synthesis writes the bus
  ports as escaped single bits, so no netlist has the RTL's ports. Plain
  ``splitnets`` keeps them; a netlist synthesized so passed all 48 gate runs
  once the bench judged the spike port only after the first reset had
  acted (commit f6c1b8e). The scan port names in the flow and the checks
  must then lose their escapes.
* rtl. The weight file's two-dimensional registers are paired wrongly or
  not at all, and synthesis merged ``l2_operand[8]`` with bit 7 in every
  lane. Not yet diagnosed.
* slack, shift. The crossing constraints give ``core_rst_n`` an 889 ps
  maximum delay to every endpoint, ``evt_ready`` included, whose shift
  output budget is 2 ns; the bound must end at the synchronizer. The flow
  repairs hold with the functional constraints, where ``scan_en`` is held
  at 0, so the scan enable tree (fed with no input delay at the clock's mean
  arrival) misses hold by up to 204 ps; the flow must time ``scan_en`` too.
* electrical and clocks. The spike queue's gate drives its SRAM over a long
  wire (337 ps of slew), five SE pins of lane 5 end a long scan enable
  branch (321 ps at FF), and one lane 3 leaf has 67.5 ps of clock slew at TT.

Own checks
----------

=================== ========= ==============================================
check               result    figures
=================== ========= ==============================================
utilization         pass      62.46% (cells 46.67%, macros 15.79%), 3:2
clock tree, SS      fail      insertion 345.5 ps, skew 89.0 ps (260.9 to 349.9)
clock tree, FF      pass      insertion 238.9 ps, skew 66.0 ps
SLVT share          pass      0.12%, 64 of 52,398 cells
weight region       pass      1.502 x its 658.2 um2, 44.658 x 22.140 um
pins                pass      249 ports, none out of order, core_clk 3.564 um from the corner
scan shift          pass      8 chains of 1,317 flops (inverting) and 1 of 116
reset simulation    pass      687 core_clk and 304 fab_clk cycles
=================== ========= ==============================================

The skew miss runs from the earliest flops of lane 4 to the spike queue
SRAM, whose branch below its clock gate took two balance buffers. The own
check reads the latest arrival at every pin; the command's clock figures
give 78.2 ps of skew and 291 ps of mean latency at SS.

The clock trunk kept its double-width rule, but the global router took it
to M4 and M5; M7 holds 977 um of signal wire in the whole block. Route
guides for the planned M7 and M6 route were written and tried on a copy of
the globally routed database, and the trial was stopped before detailed
routing ended, so they are not in the flow.
