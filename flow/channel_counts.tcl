set package rtl/erm_pkg.sv
set top_dir build/channels
file mkdir $top_dir

set channel [open $package]
set source [read $channel]
close $channel
if {![regexp {localparam\s+int\s+CHANNELS\s*=\s*\d+\s*;} $source]} {
  error "$package has no CHANNELS line"
}

# One scratch synthesis for each setting, from a copy of the package.
set rtl_files $::env(RTL_FILES)
set rows {}
foreach channels {8 7 6} {
  set dir $top_dir/$channels
  file mkdir $dir
  regsub {localparam\s+int\s+CHANNELS\s*=\s*\d+\s*;} $source "localparam int CHANNELS = $channels;" copy
  set channel [open $dir/erm_pkg.sv w]
  puts -nonewline $channel $copy
  close $channel

  set files [list $dir/erm_pkg.sv]
  foreach file $rtl_files {
    if {$file ne $package} {
      lappend files $file
    }
  }
  set ::env(RTL_FILES) [join $files]
  set ::env(RESULTS_DIR) $dir
  exec -ignorestderr yosys -q -l $dir/synth.log -c flow/synth.tcl

  set total 0
  set flops 0
  set buffers 0
  set ties 0
  set macros 0
  set area 0.0
  set channel [open $dir/1_synth_cells.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
      set total $count
    } elseif {[regexp {^\s+(\d+)\s+([0-9.Ee+]+)\s+(\S+)$} $line -> count cell_area cell]} {
      switch -glob $cell {
        DFF* { incr flops $count }
        BUF* { incr buffers $count }
        TIE* { incr ties $count }
        fakeregfile* { incr macros $count }
      }
      if {![string match fakeregfile* $cell]} {
        set area [expr {$area + $cell_area}]
      }
    }
  }
  close $channel
  set logic [expr {$total - $buffers - $ties - $macros}]
  lappend rows [list $channels $logic $flops $buffers $total $area]
}

set channel [open $top_dir/counts.txt w]
puts $channel [format "%-9s %12s %8s %8s %12s %14s" channels logic_cells flops buffers synth_cells cell_area_um2]
foreach row $rows {
  puts $channel [format "%-9s %12d %8d %8d %12d %14.1f" {*}$row]
}
close $channel
