source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_nets.tcl
set ::clock_tree_built 1
open_corners $::env(DESIGN_DIR)/eco.odb
set block [ord::get_db_block]
rename_repeater_nets
set reports $::env(DESIGN_DIR)/reports

# SECOND ECO ROUND
# The first round changes the clock (early leaves, split nets, ring gates) and repairs on nets
# whose new wires it cannot see: a net that a session changes loses its extracted parasitics, and
# the resizer then times it without wire (EST-0027). Run T7 came out of it with 9 slew pins, all
# behind repeaters sized for no wire, and with setup and hold a few ps short. This round leaves
# the clock alone and repairs on the extracted wires of the first round's route, with moves that
# a missing wire cannot mislead: drivers sized up for slew, gates sized and swapped in Vt for
# setup, and hold buffers, whose new nets timed without wire read faster than they are.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DESIGN_DIR)/eco2_before.spef
}
report_corners eco2_before
report_check_types -max_slew -max_capacitance -violators > $reports/eco2_before_electrical.rpt

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
global_route -start_incremental

# SLEW
# A repeater's new nets have no wire here, so the weakest buffers look strong enough. In run T8a
# BUFx2 repeaters of this round drove their routed wires in 35 to 54 ps with 63 ps of slew, on a
# path that then missed setup by 40 ps. They are kept out of every repair but hold.
set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
set_dont_use $weak_buffers
repair_design -slew_margin 20 -cap_margin 10

# SETUP
# Sizing and Vt swaps only: a buffer that this session inserts would be timed without its wire.
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
# Where sizing is not enough, buffers may split a load: their nets are timed without wire, which
# the 20 ps margin is meant to cover.
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# HOLD
# A path that leaves a slice is timed here through the slice's fast view. Flat timing of run T7
# (both netlists and their extracted wires) read such a path 6.4 ps shorter than the view did:
# slice 1's tile_req_id_addr into the tile engine, 194 ps from the slice's clock pin to the top's
# pin flat against 201 ps in the view. The slices' arcs were meant to be taken 5% early here for
# hold repair. The SDC already derates every cell 0.95 early, so the 0.95 below adds nothing (seen
# in run FT3's analysis: the view's arc read the same with and without it), and
# unset_timing_derate then drops the SDC's derates for the rest of this session, in which only
# slew and capacitance are repaired. The hold margin of 15 ps is what covers the view here; the
# final revision's ECO (eco/final/top_eco.tcl) takes 0.90.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mulberry_slice"} { lappend slices [get_cells [$inst getName]] }
}
if {[llength $slices] != 4} { error "eco2: [llength $slices] slices found, 4 expected" }
set_timing_derate -early -cell_delay 0.95 $slices
unset_dont_use $weak_buffers
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
set_dont_use $weak_buffers
unset_timing_derate

# Hold buffers can load a net past its slew limit, so slew and capacitance are repaired again.
repair_design -slew_margin 20 -cap_margin 10

# LEGALIZE NEW CELLS
# A Vt swap keeps the cell's outline and pins, so such a cell neither moves nor is routed again.
# Every other cell is locked while new and resized cells are legalized.
proc vt_base {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changed {}
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne $master} {
    if {[vt_base [dict get $masters $name]] eq [vt_base $master]} {
      incr swapped
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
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

source [file dirname [info script]]/eco_route.tcl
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
puts "eco2: $swapped cells swapped in Vt, [llength $changed] new or resized cells, [dict size $changed_nets] nets routed again"
route_changed $reports/eco2_route_drc.rpt eco2
save_design eco2
