Shunde-ERM integration notes
============================

Shunde-ERM is delivered as one flat hard macro, ``shunde_erm``, placed
sixteen times on the NPU die. These notes give what the chip integration
needs beyond the ports and registers of the Shunde-ERM interface document.

Views
-----

``make views`` and ``make gds`` build every view from the routed database
into the build folder; ``make signoff`` builds them all.

Release 1.2 (commit 09b5169) has two speed grades of the same layout
plan, each with its own views in its build folder: ``build/shunde_erm``
for 1.125 GHz (889 ps, Route 15) and ``build/shunde_erm_1250`` for
1.25 GHz (800 ps, Grade 06, ``make GRADE=1250``). Each came from a clean
checkout with the release's layout inputs and passed sign-off at that
commit. Release 1.1 (commit ab238fe, Route 13 and Grade 04) has the same
views, and the faults of design review R12 to R14: an AHB transfer
sampled in the first post-reset ERROR cycle gets a one-cycle ERROR, and
spikes can leave in the two edges before the synchronized core reset
acts. The two grades have the same
outline, pins, macros and grid, but each was placed and routed for its own
period, so their netlists and layouts differ and the views of one grade
never serve the other.

The views of release 1.0 carry a known DRC defect: the clock trunk is drawn
64 nm wide on M6 and M7, which the kit's rules M6.W.3 and M7.W.3 forbid
(README, Open items). Releases 1.1 and 1.2 draw it 96 nm wide with 72 nm
spacing.

=================== ================================ ==============================================
view                file in the build folder         contents
=================== ================================ ==============================================
layout              ``9_final.gds``                  streamed with the platform's layer map
abstract            ``9_final.lef``                  outline, pins, obstructions on M1 to M7
netlist             ``9_final.v``                    for simulation, without fillers and taps
LVS netlist         ``9_final_lvs.v``                every instance, with supply pins
timing, slow        ``9_final_SS.lib``               functional mode at SS, 0.63 V, 100 C
timing, fast        ``9_final_FF.lib``               functional mode at FF
shift, slow         ``9_final_shift_SS.lib``         scan shift mode at SS
shift, fast         ``9_final_shift_FF.lib``         scan shift mode at FF
parasitics          ``9_final_SS.spef``,             from the routed database
                    ``9_final_FF.spef``
constraints         ``9_final_func.sdc``,            flat SDC by mode, times in ps, capacitance
                    ``9_final_shift.sdc``            in fF, written from the project's constraints
weight-file report  ``reports/weight_region.rpt``    placed box of the weight file's cells, the
                                                     lanes beside it, database and commit
pin tables          ``reports/pin_order.rst``        each edge's pins with layer and offset
=================== ================================ ==============================================

The flat SDC files are written by OpenSTA from ``constraints/func.sdc`` and
``constraints/shift.sdc`` as read on the final database with the grade's
limits. The port budgets in them refer to the clock pin of one register
near the mean clock arrival (``-reference_pin``), chosen at SS on the SS
parasitics, and the grade's derived crossing bounds appear as plain
``set_max_delay`` values. Read alone on each grade's final database with
its SS extraction, they give the same worst setup and hold slack in both
modes as the project's constraints (Route 13 record, Flat SDC; that
comparison was not repeated on release 1.2's databases).

The netlists keep the RTL's vector ports. The GDS holds the decap and
filler cells that close every free site of the rows; the kit has no metal
fill rules, and the flow draws no metal fill. The register-file macros
have no layout in the kit and stream as empty cells of their outline.

Each timing model is written in an OpenROAD session of its own corner
and mode, from that mode's constraints without the driving cells, so that the clock port's
driver is not counted into every arc. The kit's extraction rules hold one
RC corner, so both SPEF files carry the same parasitics. The functional
models hold ``scan_mode`` and ``scan_en`` at 0 and time both clocks at
their functional periods; the shift models hold ``scan_mode`` at 1, leave
``scan_en`` free and time both clocks at 5 ns, with the scan ports'
budgets. The register-file
macros have only a typical Liberty view, and every figure that rests on it
is an estimate.

Speed grades
------------

The sign-off figures of the two grades of release 1.2, from the
``signoff`` command on its own extraction with 5% OCV:

=========================== ==================== ====================
figure                      1.125 GHz, Route 15  1.25 GHz, Grade 06
=========================== ==================== ====================
``core_clk`` period         889 ps               800 ps
setup, func, SS             +14.9 ps             +14.8 ps
hold, func, SS / TT / FF    +21.3 / +15.6 /      +16.8 / +14.6 /
                            +2.7 ps              +5.9 ps
shift, setup / hold, SS     +241.3 / +21.3 ps    +795.8 / +16.8 ps
reset pins to gated ports   +288.9 ps            +179.5 ps
worst pin slew              253.2 ps at SS       272.9 ps at SS
SLVT cells                  42 (0.08%)           154 (0.30%)
placed cells                51,393               51,552
events per second           139.2 M              154.6 M
=========================== ==================== ====================

The reset pin row is the worst slack from ``core_rst_n`` or ``fab_rst_n``
to the ports that each gates, against one period less the port's output
delay (``make path-classes``, SS). The event rate is the bench's
sustained workload at six channels (8.083 and 8.087 cycles per event) at
the grade's clock. Both grades have the
same port budgets in absolute time (490, 400 and 800 ps), so the NPU's
side of each interface is the same for both.

Outline and pins
----------------

The die is 168.480 x 112.320 um (3:2) and the core 162.000 x 108.000 um.
Pins on the west and east edges are on M4, pins on the south edge on M5,
in the order given in the Pins section of the Shunde-ERM specification:
the event stream on the west edge, the spike stream on the east edge, and
the clocks, resets, scan and AHB pins on the south edge, with
``core_clk`` first, 4.7 um from the southwest corner. The Shunde-ERM pin
order document gives every pin's layer and offset, generated from the
final database by the pins check, which fails while that document and the
database differ.

Supply and keep-out
-------------------

The supply pins are the M7 straps of ``VDD`` and ``VSS`` (0.544 um wide,
10.8 um pitch for each net, running north to south). The block draws
nothing on M8 and M9, which the NPU grid owns; the grid lands on the M7
straps. Below them the block's grid has M6 straps at 5.4 um, M5 straps
over the core and the macros, and the M1 and M2 rails.

Static IR drop is measured by the ``signoff`` command's ``ir`` check at TT
on the power of the bench's workload, against 3% of the supply on each
rail, with 1.5 mW for each of the ten register-file macros at 1.125 GHz
and 1.67 mW at 1.25 GHz.

========================== ==================== ====================
figure, workload at TT     1.125 GHz, Route 15  1.25 GHz, Grade 06
========================== ==================== ====================
power                      102.52 mW            113.01 mW
leakage                    1.36 mW              1.36 mW
clock network              13.42 mW             14.85 mW
register-file macros       65.66 mW             72.03 mW
IR drop, VDD / VSS         1.79 / 1.88%         1.98 / 2.03%
========================== ==================== ====================

Release 1.1 gave 102.07 mW (Route 13) and 113.07 mW (Grade 04), and
release 1.0 (Route 10) 102.01 mW.
These figures rest on the register files' typical-only view and on the
power given to each macro, so they are estimates. The block's drop adds to the NPU grid's own drop
above M7.

Clocks
------

``core_clk`` enters at the southwest corner. Its insertion delay from the
pin to every flop, clock gate and SRAM clock pin, and the skew among them,
are measured by the project's own clock check at SS and at FF on the
routed database with its extraction. The NPU clock spine must balance the
sixteen cores to that insertion delay, which differs between SS and FF.

====== ===================== ==================== ====================
corner release 1.0, Route 10  1.125 GHz, Route 15  1.25 GHz, Grade 06
====== ===================== ==================== ====================
SS     290.8 / 49.6 ps       288.5 / 41.0 ps      300.9 / 57.5 ps
FF     185.2 / 32.7 ps       182.7 / 28.9 ps      194.5 / 42.9 ps
====== ===================== ==================== ====================

Each cell gives insertion delay and skew. Every figure meets the 350 ps and
80 ps targets. Insertion delay counts from the ``core_clk`` pin, without
the driving cell ahead of it. The two grades of release 1.2 differ in
their trees, since each was built and repaired for its own period.

``fab_clk`` is asynchronous to ``core_clk``, and every crossing goes
through the bridge's synchronizers. Both clocks run at 5 ns in scan shift.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the
pins; each passes a two-flop synchronizer in its own domain, and the flops
of that domain reset synchronously. Each must stay low for at least three
cycles of its own clock: 2.67 ns for ``core_rst_n`` and 6 ns for
``fab_rst_n``. Nothing else needs a longer reset. At power-up both clocks
run and both resets are low before either reset is released.

* ``core_rst_n`` alone clears the core's pipelines, queue pointers,
  counters, the tile origin and ``CTRL`` (``ENABLE`` becomes 0). When it
  ends, the bank sweep clears all eight banks in 128 cycles, and
  ``evt_ready`` stays low from the first cycle of the reset until the
  sweep has ended. ``spk_valid`` is low in every cycle in which
  ``core_rst_n`` is low, and a spike held back in those cycles is lost. The
  fabric side, the weight file and the thresholds keep their state.
* ``fab_rst_n`` alone clears the AHB slave and the bridge's request;
  ``ahb_hreadyout`` and ``ahb_hresp`` are low while ``fab_rst_n`` is low
  or the synchronized reset is asserted, and a data phase that the reset
  caught then ends with a two-cycle ERROR response. The core side is not
  reset.

The Clocks and resets section of the Shunde-ERM specification gives the
full behaviour, including transfers between the clocks that a reset meets.

Scan
----

There are eight ``core_clk`` chains (``scan_in[0]`` to ``scan_in[7]``) and
one ``fab_clk`` chain (``scan_in[8]``). The scan flops have only an inverted
output, so a chain inverts once for each flop. The core chains hold 1,317
flops each and return ``scan_in[i]`` inverted, and the ``fab_clk`` chain
holds 116 and returns it as it was (scan shift simulations of Route 10,
Route 13, Grade 04, Route 15 and Grade 06).
``scan_mode`` = 1 holds the clock gates open, and ``scan_en`` = 1 selects the
shift path. Shift runs at 200 MHz on both clocks. The scan shift
simulation traces the chains in the final netlist and reports their
lengths.

Estimates
---------

The register-file macros have a typical-only Liberty view. Their timing at
SS and FF is the typical table with a derate (0.90 early, 1.10 late, in
the constraints' common part), and their power is the 1.5 mW per macro
that the specification gives. These figures therefore rest on that view
and are estimates: the macros' setup and hold at SS and FF, the hold cells
at their inputs, the block's power and its static IR drop. The timing
models and SPEF files carry the same assumption.
