Clock tree 01
=============

``make cts`` built the clock tree on the database of Placement 01 and
repaired hold at the FF corner and setup at the SS corner, with the
constraints read again after the tree so that the port budgets count from
the mean clock arrival. The SRAM clock pins were taken off their gated nets
before the tree was built and joined the nearest leaf of their lane's
register tree afterwards. The stage took 190 s.

======================================== =====================
figure                                   value
======================================== =====================
WNS at SS, setup                         -1.4 ps
WNS, hold (worst corner)                 +1.0 ps
TNS at SS, setup                         -3.5 ps
hold buffers                             4,802
core_clk latency at SS, every sink       264 to 348 ps
core_clk latency at SS, SRAM clock pins  296 to 348 ps
fab_clk latency at SS                    88 to 91 ps
======================================== =====================

Latency and slack come from placement parasitics with the clock wires
estimated on M5.

The four failing endpoints are the L2 accumulate paths of lane 6
(``l2_far`` to ``l3_membrane``), the same paths that lead at placement. The
reset pin to ``evt_ready`` path keeps only 6.1 ps, because its output delay
now counts from the mean clock arrival of about 300 ps while the path itself
starts at the pin.

The tree does not meet the clock tree targets of the specification yet.
The spread over the ``core_clk`` sinks is 84 ps (target 80 ps), with the
longest insertion delay at 348 ps (limit 350 ps). The tree builder puts the
ten clock gates on a tree of their own and grows each gated net below its
gate, so the gated lanes and the ungated registers are balanced only
coarsely. The trunk from the southwest pin to the lane area is not built
by hand yet; only a double width and spacing rule is given to the root
nets.

The hold repair used 4,802 buffers against the 2,000 planned for the SRAM
inputs. About 1,140 of them end on scan inputs, where a chain passes between
leaves of the tree with different latencies. Stitching the chains again by
clock leaf after the tree could remove most of those.
