set misses 0

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc miss {reason} {
  puts "FAIL $::check: $reason"
  incr ::misses
}

proc abort {reason} {
  puts "FAIL $::check: $reason"
  exit 1
}

proc finish {} {
  if {$::misses} {
    exit 1
  }
  puts "PASS $::check"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
  return $::env($name)
}

proc input_file {name default} {
  set file [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file isfile $file]} {
    abort "$name: $file not found"
  }
  return $file
}

proc load_database {} {
  set file [input_file FINAL_DB $::results/9_final.odb]
  if {[catch {read_db $file} message]} {
    abort "$file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    abort "$file holds no block"
  }
  return $block
}

proc plain {name} {
  return [string map {\\ {}} $name]
}
