read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set bank [$block findInst {u_lane\[3\].u_bank.g_macro.u_macro}]
if {$bank eq "NULL"} {
  error "no bank macro for lane 3"
}
[$bank findITerm wclk] disconnect
write_db $::env(BAD_DB)
