source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/top_nets.tcl
# The first ECO round reads route.odb's wires (eco_before.spef), the second eco.odb's
# (eco2_before.spef).
set source_db route
set spef eco_before
if {[info exists ::env(EXTRACT_DB)]} { set source_db $::env(EXTRACT_DB) }
if {[info exists ::env(EXTRACT_SPEF)]} { set spef $::env(EXTRACT_SPEF) }
open_design $::env(DESIGN_DIR)/$source_db.odb
rename_repeater_nets

# The platform gives M8 and M9 no resistance, which stops the extraction (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/$spef.spef
