Placement 03: repair buffers
============================

We counted where the repair buffers of the block go, and tried whether
placement could do without some of them.

Where they go
-------------

``make buffer-report`` (``flow/buffer_report.tcl``) was run by hand on the
final database of Route 04 after its ECO and VT swap. It groups the
buffers by the step that named them and walks each chain of repair buffers
back to its source net::

  step               buffers  what named them
  place                1552  repair_design and repair_timing at placement
  input                 117  input port buffers
  output                109  output port buffers
  load_slew              95  repair_design for slew (tree and global route stages)
  wire                   63  repair_design for wire length
  rebuffer               21  repair_timing for setup
  hold                 1675  repair_timing for hold

  buffers  sinks  source net and its driver
     156  10653  scan_en, driven by port
      12    193  core_rst, driven by u_core_reset_sync.g4 (INVx4_ASAP7_75t_L)
       8     90  u_remapper.g167, driven by u_remapper.g1110 (NAND2x1_ASAP7_75t_L)
       6    121  event_take, driven by u_remapper.g1108 (INVx4_ASAP7_75t_L)

  1363 source nets in all; by buffers taken:
    1           1029 nets
    2            256 nets
    3             61 nets
    4 or more     17 nets

Aside from the hold cells and the port buffers, the scan enable tree takes
156 buffers and the core reset 12. The other 1,565 are spread thin: three
quarters of their source nets take a single buffer. Most are the
``place`` buffers, which timing-driven global placement inserts for slew
and capacitance (519 nets with slew misses and 275 with capacitance misses
at its first timing-driven iteration) and keeps, since the flow keeps the
resizer's changes from the first iteration on.

Trials
------

Two trials re-ran the placement stage of the run at commit 695187d from
its own scan database, on two threads each, with one change to
``global_placement`` in a scratch copy of ``flow/place.tcl``. Counts are
the repair buffers in the placed database (port buffers aside).

=============================== ================ ============= ================
keep the resizer's changes      repair buffers   WNS at SS     placed cells
=============================== ================ ============= ================
from the first iteration (flow) 1,709            +50.1 ps      52,956
below 0.3 overflow              1,913            +51.0 ps      53,160
never (virtual iterations)      3,083            +47.8 ps      55,192
=============================== ================ ============= ================

With virtual iterations, the repair after placement found 589 nets with
slew misses on the spread placement and inserted 2,980 buffers. The
buffers are therefore needed on the finished placement as well, and the
flow keeps its setting. Fewer buffers would need stronger drivers for
those nets at synthesis or net weights that pull their loads together;
neither was tried.
