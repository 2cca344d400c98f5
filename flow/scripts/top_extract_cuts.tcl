source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/top_nets.tcl
# Extraction of a routed database with the cut layers' resistance set. The technology LEF gives
# the cut layers none, so the other stages' extraction (flow/scripts/top_extract.tcl) counts no
# via resistance; sign-off's extraction does. Here each cut layer takes the platform's via
# resistance (setRC.tcl, in kilohms, set here in ohms), read from that file; V0 and V9, which it
# does not name, keep the LEF's. In run T12 the register clock pin that sign-off read at 62.1 ps
# at TT read under 60 ps on the extraction without them.
open_design $::env(DESIGN_DIR)/$::env(EXTRACT_DB).odb
rename_repeater_nets
proc set_cut_resistances {} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set cuts 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line all layer kilohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer eq "NULL"} { error "extract: setRC.tcl names $layer, which the technology lacks" }
      $tech_layer setResistance [expr {$kilohms * 1000.0}]
      puts [format "extract: %s %.1f ohms a cut" $layer [expr {$kilohms * 1000.0}]]
      incr cuts
    }
  }
  close $file
  if {$cuts == 0} { error "extract: no via resistance in setRC.tcl" }
}
set_cut_resistances

# The platform gives M8 and M9 no resistance, which stops the extraction (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/$::env(EXTRACT_SPEF).spef
