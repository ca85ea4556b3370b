# PARASITICS BY CORNER
# ASAP7 has one set of extraction rules, so both corners read the same parasitics, each from its own file
foreach corner {slow fast} {
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# FINAL TIMING
foreach corner {slow fast} {
  puts "FINAL TIMING $corner"
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}
report_tns
report_tns -min
