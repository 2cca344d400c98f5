source [file dirname [info script]]/slice_corners.tcl
set ::clock_tree_built 1
open_corners $::env(DESIGN_DIR)/eco.odb
set reports $::env(DESIGN_DIR)/reports

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $::env(DESIGN_DIR)/final.odb
write_def $::env(DESIGN_DIR)/final.def
write_verilog $::env(DESIGN_DIR)/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DESIGN_DIR)/final.spef
}
report_corners final
set clock_report $reports/final_clock.rpt
report_clock_latency -include_internal_latency > $clock_report
report_clock_skew -setup >> $clock_report
report_clock_skew -hold >> $clock_report
report_power -scene slow > $reports/final_power.rpt
