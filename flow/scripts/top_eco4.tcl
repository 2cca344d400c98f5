source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_nets.tcl
source [file dirname [info script]]/eco_route.tcl
set ::clock_tree_built 1

# FOURTH ECO ROUND: PORT PATHS
# The port budgets count from the register nearest the mean clock arrival (the SDC's
# at_mean_arrival), chosen when the SDC is read. The earlier rounds read it before their
# extracted wires, so they chose that register on a clock without wire: their input paths began
# about 24 ps later at SS than sign-off's, and their hold repair put two buffers (88 ps at SS)
# back on the path from quad_valid[3] to lane 3's clock gate enables, whose setup it took to be
# met (run T9 after the third round: -40.6 ps at SS). Here the wires are read first. The flat
# block's check chooses that register among the slices' sinks too, and in run T8b its input
# hold paths into the lane buffers missed by up to 3.8 ps at FF where the top alone met them.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DESIGN_DIR)/eco3.odb
set block [ord::get_db_block]
rename_repeater_nets
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DESIGN_DIR)/eco4_before.spef
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set reports $::env(DESIGN_DIR)/reports

set reference ""
foreach {key pin} [array get ::clock_arrival::chosen] {
  if {[lindex [split $key ,] 0] eq "core_clk"} { set reference $pin }
}
if {$reference eq ""} { error "eco4: no reference register for core_clk" }
puts [format "eco4: core_clk port budgets count from %s, late %.1f ps at SS" [sta::get_full_name $reference] \
  [get_property [get_pins [sta::get_full_name $reference]] arrival_max_rise]]
report_corners eco4_before

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} { dict set touched_nets [$net getName] $net }
}
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
global_route -start_incremental

# HOLD BUFFERS ON SETUP PATHS
# A hold buffer on the worst path of an endpoint with less than 10 ps of setup slack at SS goes.
# The hold paths through it are repaired again below, beside their own endpoints.
set hold_buffers [dict create]
set setup_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max 10]
puts "eco4: [llength $setup_ends] endpoints with less than 10 ps of setup slack at SS"
foreach path_end $setup_ends {
  foreach pin [[$path_end path] pins] {
    if {[regexp {^(hold\d+)/Y$} [get_full_name $pin] all buffer]} { dict set hold_buffers $buffer 1 }
  }
}
set removed_cells {}
foreach buffer [dict keys $hold_buffers] {
  set paths [find_timing_paths -path_delay min -scenes fast -through [get_pins $buffer/Y]]
  if {[llength $paths] == 0} continue
  set hold_slack [expr {[[lindex $paths 0] slack] * 1e12}]
  set inst [$block findInst $buffer]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$out_net getBTerms]] > 0} { error "eco4: $buffer drives a port" }
  odb::dbInst_destroy $inst
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  lappend removed_cells $buffer
  touch $in_net
  puts [format "eco4: %s removed, hold slack %.1f ps at FF" $buffer $hold_slack]
}
puts "eco4: [llength $removed_cells] hold buffers removed from setup paths"

# SETUP-CRITICAL NETS
# Hold repair times its new buffers without wire, so it may not lengthen a path with less than
# 60 ps of setup slack at SS: every net on such a path is held for it, and a short path through
# one of them is delayed after it, beside its own endpoint.
set held [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
                    -slack_max 60] {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $name]
      set net NULL
      if {$bterm ne "NULL"} { set net [$bterm getNet] }
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set held [$net getName] $net }
  }
}
foreach net [dict values $held] { $net setDoNotTouch 1 }
puts "eco4: [dict size $held] nets on paths with less than 60 ps of setup slack held from hold repair"

# INPUT HOLD FOR THE FLAT BLOCK
# Every core_clk data and scan input takes 10 ps more hold requirement, with the same reference:
# at FF in run T8b the flat block's reference register (in slice 3) came 5.7 ps before the top's.
set inputs [get_ports {quad_valid[*] quad_data[*] vis_ready[*] l2_req_credit l2_rsp_valid l2_rsp_data[*]}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay -clock core_clk -reference_pin $reference -min -10 -add_delay $inputs
report_corners eco4_inputs

# HOLD
# As in the second round, with a 10 ps margin; the slices' derate of 0.95 equals the SDC's own
# and adds nothing (see flow/scripts/top_eco2.tcl).
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mulberry_slice"} { lappend slices [get_cells [$inst getName]] }
}
if {[llength $slices] != 4} { error "eco4: [llength $slices] slices found, 4 expected" }
set_timing_derate -early -cell_delay 0.95 $slices
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
unset_timing_derate
foreach net [dict values $held] { $net setDoNotTouch 0 }
# No slew repair follows: on the merged nets of the removed buffers it stops with RSZ-0074 (a
# global route that reaches one pin of two). The hold buffers' input pins add under 1 fF each.
report_check_types -max_slew -max_capacitance -violators > $reports/eco4_after_electrical.rpt

# LEGALIZE NEW CELLS
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { touch $net }
  }
}
set routed {}
dict for {name net} $touched_nets {
  if {[$block findNet $name] ne "NULL"} { lappend routed $net }
}
destroy_wires $routed
global_route -end_incremental
puts "eco4: [llength $changed] new or resized cells, [llength $removed_cells] cells removed, [llength $routed] nets routed again"
if {[info exists ::env(ECO4_DRY_RUN)] && $::env(ECO4_DRY_RUN)} { exit }
route_changed $reports/eco4_route_drc.rpt eco4
save_design eco4
