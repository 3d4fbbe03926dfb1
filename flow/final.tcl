source flow/common.tcl

load_stage 8_slew
set block [ord::get_db_block]

# FILL
# Decaps go first in the larger gaps, and fillers close the rest.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted: [$net getName]"
    }
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires"
}

save_stage 9_final

# IMAGE
set die [$block getDieArea]
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $results/9_final.png
