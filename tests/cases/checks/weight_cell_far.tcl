read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[string match u_wfile.* [$inst getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no cell under u_wfile."
}

set core [$block getCoreArea]
set master [$moved getMaster]
$moved setLocation [expr {[$core xMax] - [$master getWidth]}] [expr {[$core yMax] - [$master getHeight]}]
puts "moved [$moved getName] to the northeast corner of the core"
write_db $::env(BAD_DB)
