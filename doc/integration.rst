Shunde-ERM integration notes
============================

Shunde-ERM is delivered as one flat hard macro, ``shunde_erm``, placed
sixteen times on the NPU die. These notes give what the chip integration
needs beyond the ports and registers of the Shunde-ERM interface document.

Views
-----

``make views`` and ``make gds`` build every view from the routed database.

=================== =========================== ==============================================
view                file in the build folder     contents
=================== =========================== ==============================================
layout              ``9_final.gds``              streamed with the platform's layer map
abstract            ``9_final.lef``              outline, pins, obstructions on M1 to M7
netlist             ``9_final.v``                for simulation, without fillers and taps
LVS netlist         ``9_final_lvs.v``            every instance, with supply pins
timing, slow        ``9_final_SS.lib``           functional mode at SS, 0.63 V, 100 C
timing, fast        ``9_final_FF.lib``           functional mode at FF
shift, slow         ``9_final_shift_SS.lib``     scan shift mode at SS
shift, fast         ``9_final_shift_FF.lib``     scan shift mode at FF
parasitics          ``9_final_SS.spef``,         from the routed database
                    ``9_final_FF.spef``
constraints         ``constraints/func.sdc``,    by mode, in ps and fF
                    ``constraints/shift.sdc``
weight-file report  ``reports/weight_region.rpt`` placed box of the weight file's cells,
                                                 the lanes beside it, database and commit
pin tables          ``reports/pin_order.rst``    each edge's pins with layer and offset,
                                                 copied to the Shunde-ERM pin order document
=================== =========================== ==============================================

Each timing model is written in an OpenROAD session of its own corner,
from constraints without the driving cells, so that the clock port's
driver is not counted into every arc. The kit's extraction rules hold one
RC corner, so both SPEF files carry the same parasitics. The register-file
macros have only a typical Liberty view, and every figure that rests on it
is an estimate.

Outline and pins
----------------

The die is 168.480 x 112.320 um (3:2) and the core 162.000 x 108.000 um. Pins on
the west and east edges are on M4, pins on the south edge on M5, in the
order given in the Pins section of the Shunde-ERM specification. The
supply pins are the M7 straps of ``VDD`` and ``VSS``. The block draws
nothing on M8 and M9, which the NPU grid owns, and the grid lands on the
M7 straps.

Clocks
------

``core_clk`` enters at the southwest corner. Its insertion delay from the
pin and its skew are measured by the project's own check at SS and FF on
the routed database (see the README for the figures). The top-level clock
spine must balance the sixteen cores to that insertion delay. ``fab_clk``
is asynchronous to ``core_clk``, and every crossing goes through the
bridge's synchronizers.

Scan
----

There are eight ``core_clk`` chains (``scan_in[0]`` to ``scan_in[7]``) and
one ``fab_clk`` chain (``scan_in[8]``). The scan flops have only an inverted
output, so a chain inverts once for each flop. The core chains hold 1,317
flops each and return ``scan_in[i]`` inverted, and the ``fab_clk`` chain
holds 116 and returns it as it was (Route 03).
``scan_mode`` = 1 holds the clock gates open, and ``scan_en`` = 1 selects the
shift path. Shift runs at 200 MHz on both clocks. The scan shift
simulation traces the chains in the final netlist and reports their
lengths.
