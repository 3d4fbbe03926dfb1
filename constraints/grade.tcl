# SPEED GRADE
# Each grade's clock periods are read from its locked limits file, so that
# the constraints, the flow and the bench of a grade take them from one
# place. GRADE_LIMITS names the file, as a Tcl variable in a sign-off
# session and in the environment everywhere else.
if {![info exists GRADE_LIMITS]} {
  if {![info exists ::env(GRADE_LIMITS)]} {
    error "GRADE_LIMITS is not set: no limits file for the speed grade"
  }
  set GRADE_LIMITS $::env(GRADE_LIMITS)
}

# The first [[timing.clock]] entry whose name and modes match binds, as in
# sign-off. A line that the reader does not know stops it.
proc grade_period_ps {clock mode} {
  global GRADE_LIMITS
  set channel [open $GRADE_LIMITS]
  set lines [split [read $channel] "\n"]
  close $channel

  set entries {}
  set entry {}
  set inside 0
  foreach line $lines {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    if {[string index $line 0] eq "\["} {
      if {$inside} {
        lappend entries $entry
      }
      set inside [expr {$line eq {[[timing.clock]]}}]
      set entry {}
      continue
    }
    if {!$inside} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      error "$GRADE_LIMITS: line not read: $line"
    }
    dict set entry $key [regexp -all -inline {[^\s\[\]\",]+} $value]
  }
  if {$inside} {
    lappend entries $entry
  }

  foreach entry $entries {
    if {![dict exists $entry name] || ![string match [dict get $entry name] $clock]} {
      continue
    }
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
      continue
    }
    if {![dict exists $entry period_ns]} {
      continue
    }
    set period [dict get $entry period_ns]
    if {![string is double -strict $period] || $period <= 0} {
      error "$GRADE_LIMITS: period of $clock in $mode is not a number: $period"
    }
    return [expr {round($period * 1000.0)}]
  }
  error "$GRADE_LIMITS: no period for $clock in $mode"
}
