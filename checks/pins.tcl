source flow/common.tcl
source checks/common.tcl
set check pins
set block [load_database]

# PIN ORDER
set order_file [input_file PIN_ORDER flow/pin_order.tcl]
if {[catch {source $order_file} message]} {
  abort "$order_file: $message"
}
foreach edge {west east south} {
  if {![info exists ::pin_order($edge)] || ![llength $::pin_order($edge)]} {
    abort "$order_file gives no pin order for the $edge edge"
  }
}

# PORTS
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [plain [$bterm getName]] $bterm
  }
}
if {![dict size $ports]} {
  abort "the block has no signal port"
}
figure ports [dict size $ports]

# LISTED ONCE
set listed {}
foreach edge {west east south} {
  foreach name $::pin_order($edge) {
    if {[dict exists $listed $name]} {
      miss "$name is listed more than once"
    } elseif {![dict exists $ports $name]} {
      miss "$name is listed on the $edge edge but is no port of the block"
    }
    dict set listed $name $edge
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $listed $name]} {
    miss "$name is missing from the pin order"
  }
}

# EDGES AND ORDER
# Positions run south to north on the west and east edges, west to east on
# the south edge.
set die [$block getDieArea]
set edge_layer [dict create \
  west [setting PIN_LAYER_HORIZONTAL] \
  east [setting PIN_LAYER_HORIZONTAL] \
  south [setting PIN_LAYER_VERTICAL]]
set misplaced 0
foreach edge {west east south} {
  set layer [dict get $edge_layer $edge]
  set previous ""
  set inversions 0
  foreach name $::pin_order($edge) {
    if {![dict exists $ports $name]} {
      continue
    }
    set bpins [[dict get $ports $name] getBPins]
    if {![llength $bpins]} {
      miss "$name has no pin shape"
      incr misplaced
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    set pin_layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    switch $edge {
      west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
      east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
      south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
    }
    set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] &&
                      [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {!$on_edge || !$inside || $pin_layer ne $layer} {
      miss [format "%s at (%.3f, %.3f) um on %s is not on the %s edge in %s" $name $x $y $pin_layer $edge $layer]
      incr misplaced
    }
    set position [expr {$edge eq "south" ? $x : $y}]
    if {$previous ne "" && $position <= $previous_position} {
      if {!$inversions} {
        set first_inversion [format "%s at %.3f um is not beyond %s at %.3f um" $name $position $previous $previous_position]
      }
      incr inversions
    }
    set previous $name
    set previous_position $position
  }
  figure ${edge}_pins [llength $::pin_order($edge)]
  figure ${edge}_out_of_order $inversions
  if {$inversions} {
    miss "$edge edge: $inversions pins out of order, first $first_inversion"
  }
}
figure misplaced_pins $misplaced

# CLOCK PIN
# core_clk leads the south edge, at most 5 um from the southwest die corner.
if {[lindex $::pin_order(south) 0] ne "core_clk"} {
  miss "core_clk is not the first pin on the south edge"
}
if {![dict exists $ports core_clk] || ![llength [[dict get $ports core_clk] getBPins]]} {
  abort "core_clk has no pin shape"
}
set box [[lindex [[dict get $ports core_clk] getBPins] 0] getBBox]
set clock_x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
set clock_y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
set distance [microns [expr {hypot($clock_x, $clock_y)}]]
figure core_clk_corner_distance_um [format %.3f $distance]
if {$distance > 5.0} {
  miss [format "core_clk is %.3f um from the southwest die corner, limit 5 um" $distance]
}

finish
