read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || ![string match *_ASAP7_75t_L [$master getName]]} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
if {!$swapped} {
  error "no cell swapped"
}
puts "swapped $swapped cells"
write_db $::env(BAD_DB)
