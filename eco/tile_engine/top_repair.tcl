set flow_scripts [file join [file dirname [info script]] .. .. flow scripts]
source $flow_scripts/top_corners.tcl
source $flow_scripts/top_nets.tcl
source $flow_scripts/detour.tcl
source $flow_scripts/eco_route.tcl
set ::clock_tree_built 1

# START
# The database after the tile engine's netlist edits is read with its own extracted wires,
# ahead of the SDC, so that the port budgets' reference register (the SDC's at_mean_arrival) is
# chosen on them, as in the final top's ECO (eco/final/top_eco.tcl), whose repair this stage
# repeats.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
rename_repeater_nets
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set reports $::env(DESIGN_DIR)/reports
report_corners eco_before
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.rpt

# REPAIR
# The changed nets keep their extracted wires as in the base top's ECO rounds; placement
# estimates for them stopped the setup repair with GRT-0703 on an earlier base database. As in
# the base top's rounds, the weakest buffers serve hold only, nets on paths with less than 60 ps
# of setup slack at SS are held from hold repair, and the core_clk inputs take 10 ps more hold
# requirement for the flat block's reference.
#
# A path that leaves a slice is timed here through the slice's fast view, which reads the slice's
# clock-to-output about 8 ps longer than flat timing of both netlists does (run FT3:
# u_slice_3/tile_req_id_addr[23] into the tile engine, +7.4 ps through the view, -0.5 ps flat).
# The SDC already derates every cell 0.95 early, so the slices' early derate is lowered to 0.90
# for hold repair (about 10 ps more at FF on a 195 ps arc) and set back to the SDC's 0.95 after
# it. In run FT3 and the base top's rounds the slices were given 0.95, the SDC's own value, which
# changed nothing.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
global_route -start_incremental
set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
set_dont_use $weak_buffers
detour_slice_crossings detour_tile_clock CLOCK BUFx12_ASAP7_75t_L
detour_slice_crossings detour_tile
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap
set held {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
                    -slack_max 60] {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set net NULL
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } elseif {[$block findBTerm $name] ne "NULL"} {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set held [$net getName] $net }
  }
}
# An input port's hold paths take the flat block's 10 ps on top of the margin below, so hold
# repair gives them two buffers where others take one, and it times its buffers without wire: in
# the first trials of the sixth round two BUFx2 on the vis_ready[1] input (46 and 58 ps at SS on the
# routed wires) turned +73 ps of setup slack into -31 ps, whose hold slack in func at FF without
# them was about +8 ps. Nets on paths from an input port with less than 120 ps of setup slack at
# SS are held as well.
foreach path_end [find_timing_paths -path_delay max -scenes slow -from [all_inputs] -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max 120] {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set net NULL
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } elseif {[$block findBTerm $name] ne "NULL"} {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set held [$net getName] $net }
  }
}
foreach net [dict values $held] { $net setDoNotTouch 1 }
puts "eco: [dict size $held] nets on paths with less than 60 ps of setup slack, or 120 ps from an input port, held from hold repair"
set reference ""
foreach {key pin} [array get ::clock_arrival::chosen] {
  if {[lindex [split $key ,] 0] eq "core_clk"} { set reference $pin }
}
if {$reference eq ""} { error "eco: no reference register for core_clk" }
set inputs [get_ports {quad_valid[*] quad_data[*] vis_ready[*] l2_req_credit l2_rsp_valid l2_rsp_data[*]}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay -clock core_clk -reference_pin $reference -min -10 -add_delay $inputs
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mulberry_slice"} { lappend slices [get_cells [$inst getName]] }
}
if {[llength $slices] != 4} { error "eco: [llength $slices] slices found, 4 expected" }
set_timing_derate -early -cell_delay 0.90 $slices
unset_dont_use $weak_buffers
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use $weak_buffers
set_timing_derate -early -cell_delay 0.95 $slices
foreach net [dict values $held] { $net setDoNotTouch 0 }
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after_electrical.rpt

# LEGALIZE NEW CELLS
# Only new and resized cells may move, so every other cell is locked while they are legalized.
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

# CHANGED NETS
set changed_nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
destroy_wires [dict values $changed_nets]
global_route -end_incremental
puts "eco: [llength $changed] new or resized cells, [dict size $changed_nets] nets routed again"

# The detailed route visits every worker of the die and needs about 21 GB, so it runs only when
# a net has changed. It runs to zero markers, as the base top's rounds do.
if {[dict size $changed_nets] == 0} {
  puts "eco: no net changed, the base top's route is kept"
} else {
  route_changed $reports/eco_route_drc.rpt eco
}

save_design eco
