set flow_scripts [file join [file dirname [info script]] .. .. flow scripts]
source $flow_scripts/top_corners.tcl
source $flow_scripts/top_nets.tcl
set ::clock_tree_built 1
open_corners $::env(DESIGN_DIR)/eco_routed.odb
set block [ord::get_db_block]
rename_repeater_nets

# FILL
# Every row is filled, decap first, each gap with the Vt of the cells beside it, and the new
# cells join the supply nets.
set fill_cells {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(DESIGN_DIR)/final.odb
write_def $::env(DESIGN_DIR)/final.def
write_verilog $::env(DESIGN_DIR)/final.v

# REPORT ON EXTRACTED WIRES
# The platform gives M8 and M9 no resistance, which stops the extraction (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DESIGN_DIR)/final.spef
}
report_corners final
report_clock_latency -include_internal_latency >> $::env(DESIGN_DIR)/reports/final.rpt
