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

Mask tie cells
--------------

``repair_tie_fanout`` gives each of the 640 write mask bits of the ten
macros a TIEHIx1 of its own (652 tie-high cells in all). A third trial
added a step after it that lets the mask bits of one macro share the tie
cell nearest the middle of their pins and removes the other 630. Placement
then legalized without error, WNS at SS was +50.9 ps against +50.1 ps, and
``signoff --early`` on that placed database passed lock, placement,
constrained, exceptions and sdc. The step is not yet part of the flow,
because every stage after placement would need a new run; the trial's
script is a scratch copy of ``flow/place.tcl`` with this loop after the
tie repair::

  set merged 0
  foreach macro [macros] {
    set ties {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $macro && [[$inst getMaster] getName] eq "TIEHIx1_ASAP7_75t_L"} {
          lappend ties [list $inst $iterm]
        }
      }
    }
    if {[llength $ties] < 2} {
      continue
    }
    set ys {}
    foreach tie $ties {
      lappend ys [lindex [[lindex $tie 0] getLocation] 1]
    }
    set middle [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set keep [lindex $ties 0]
    foreach tie $ties {
      if {abs([lindex [[lindex $tie 0] getLocation] 1] - $middle) < abs([lindex [[lindex $keep 0] getLocation] 1] - $middle)} {
        set keep $tie
      }
    }
    set keep_net [[lindex $keep 1] getNet]
    foreach tie $ties {
      if {$tie eq $keep} {
        continue
      }
      lassign $tie inst load
      set net [$load getNet]
      $load disconnect
      $load connect $keep_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr merged
    }
  }
