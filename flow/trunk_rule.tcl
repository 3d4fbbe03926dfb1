# CLOCK TRUNK RULE SPACING
# flow/cts.tcl creates the clock_trunk rule 96 nm wide with 64 nm spacing on
# M6 and M7. The technology LEF's spacing table asks 72 nm next to any wire
# wider than 33 nm on those layers, and the detailed router holds the rule's
# nets to the rule's own spacing: at 64 nm it left a signal wire two tracks
# from the trunk, 64 nm away, reported the route clean, and the command's
# routing check failed it (run record Grade 03). The global router cannot
# take the table's value: it charges a rule net ceil((w/2 + s + w0/2) /
# pitch) tracks, three at 72 nm in place of two, and with three it stopped
# on a wrapped edge usage (GRT-0228) in its first pass on the 1.125 GHz
# grade's clock tree (commit e45d847). So the rule keeps the clock tree
# stage's spacing for the global router, and each stage that runs the
# detailed router first gives it the table's spacing for the rule's width.
#
#   trunk_rule_spacing global     twice the layer's minimum spacing (64 nm)
#   trunk_rule_spacing detailed   the LEF table's spacing at the rule's width
proc trunk_rule_spacing {use} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "trunk_rule_spacing: no clock_trunk rule in the database"
  }
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      error "trunk_rule_spacing: clock_trunk has no rule on $name"
    }
    switch -- $use {
      global {
        set spacing [expr {2 * [$layer getSpacing]}]
      }
      detailed {
        set spacing [$layer getSpacing [$layer_rule getWidth] 0]
      }
      default {
        error "trunk_rule_spacing: use global or detailed, not $use"
      }
    }
    $layer_rule setSpacing $spacing
    set nm [expr {1000.0 / [$block getDbUnitsPerMicron]}]
    puts [format "clock_trunk on %s: width %.0f nm, spacing %.0f nm (%s)" \
      $name [expr {[$layer_rule getWidth] * $nm}] [expr {$spacing * $nm}] $use]
  }
}

# KEPT TRUNK WIRES
# The ECO and slew stages keep the wires of the nets that they do not change,
# and the detailed router reads a kept wire at its layer's default width: its
# reader skips the rule entries of a stored wire (io::Parser::updateNetRouting
# in OpenROAD's detailed router). A kept trunk wire was thus 32 nm wide to the
# router, which then drew a new wire 64 nm from it (Grade 03, Route 11), and
# its own check on that database reports nothing there, where the command's
# routing check, which reads the trunk at 96 nm, asks 72 nm. So the nets with
# the trunk rule are routed again in every stage that keeps wires, and the
# router draws them, and spaces others from them, at the rule's width.
proc trunk_rule_nets {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "trunk_rule_nets: no clock_trunk rule in the database"
  }
  set names {}
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule ne "NULL" && [$net_rule getName] eq "clock_trunk"} {
      lappend names [$net getName]
    }
  }
  if {[llength $names] == 0} {
    error "trunk_rule_nets: no net carries the clock_trunk rule"
  }
  return $names
}
