source flow/common.tcl

set odb [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$results/9_final.odb"}]
read_db $odb

# DEF
# The DEF is written ahead of the extraction, which drops the router's
# patches from the block.
write_def $results/9_final.def

# EXTRACTION
# The kit's rules hold one RC corner, so SS and FF get the same parasitics.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# SPEF
foreach corner {SS FF} {
  set spef $results/9_final_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics written to $spef"
  }
}
