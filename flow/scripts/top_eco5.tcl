source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_nets.tcl
source [file dirname [info script]]/eco_route.tcl
set ::clock_tree_built 1

# FIFTH ECO ROUND: TIES OUT OF THE CHANNELS
# The third round tied four constant slice pins beside the pin, and the placer put those ties in
# the vertical channel, which carries only wires, clock buffers and repeaters (the project's
# channel check failed on them in run T9). Each such tie moves to the nearest band, straight out
# from the array's edge nearest the pin. A tie more than 30 um from its pin drives a repeater
# placed beside the pin, in the channel, as the floorplan's repeaters stand. No other cell changes.
open_corners $::env(DESIGN_DIR)/eco4.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
rename_repeater_nets
set reports $::env(DESIGN_DIR)/reports

# The array of slices and its two channels, as the channel check takes them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mulberry_slice"} {
    regexp {u_slice_(\d)} [$inst getName] all index
    set box($index) [$inst getBBox]
  }
}
set left [$box(0) xMin]
set right [$box(1) xMax]
set bottom [$box(2) yMin]
set top [$box(0) yMax]
set channels [list \
  [list [$box(0) xMax] [$box(2) yMin] [$box(1) xMin] [$box(0) yMax]] \
  [list [$box(0) xMin] [$box(2) yMax] [$box(1) xMax] [$box(0) yMin]]]
proc in_channel {inst} {
  global channels
  set cell [$inst getBBox]
  foreach area $channels {
    lassign $area x0 y0 x1 y1
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { return 1 }
  }
  return 0
}

set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
global_route -start_incremental

set margin [expr {round(2.0 * $dbu)}]
set moved {}
set repeaters {}
set nets {}
foreach tie [$block getInsts] {
  if {![string match TIE* [[$tie getMaster] getName]] || ![in_channel $tie]} continue
  set net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend pins $iterm }
  }
  lassign [[lindex $pins 0] getAvgXY] ok px py
  # The nearest point outside the array, straight out from the pin.
  set best {}
  foreach candidate [list \
      [list [expr {abs($py - $top)}] $px [expr {$top + $margin}]] \
      [list [expr {abs($py - $bottom)}] $px [expr {$bottom - $margin}]] \
      [list [expr {abs($px - $left)}] [expr {$left - $margin}] $py] \
      [list [expr {abs($right - $px)}] [expr {$right + $margin}] $py]] {
    if {$best eq {} || [lindex $candidate 0] < [lindex $best 0]} { set best $candidate }
  }
  lassign $best distance x y
  $tie setPlacementStatus PLACED
  $tie setLocation $x $y
  lappend moved $tie
  lappend nets $net
  if {$distance > 30 * $dbu} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] eco5_tie_repeater_[llength $repeaters]]
    $repeater setLocation $px $py
    $repeater setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block eco5_tie_repeater_[llength $repeaters]_net]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $pin_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $pin_net
    }
    lappend repeaters $repeater
    lappend nets $pin_net
  }
  puts [format "eco5: %s for %s moved %.1f um out of the channel%s" [$tie getName] \
    [join [lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}] ", "] \
    [expr {$distance / double($dbu)}] [expr {$distance > 30 * $dbu ? ", with a repeater beside the pin" : ""}]]
}

# Every other cell is locked while the ties and repeaters are placed. The ties are placed by the
# detailed placer alone (outside the channels by where they start), the repeaters by the flow's
# legalization, which holds buffers in the channels.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved && $inst ni $repeaters} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach repeater $repeaters { $repeater setPlacementStatus FIRM }
detailed_placement
foreach tie $moved { $tie setPlacementStatus FIRM }
foreach repeater $repeaters { $repeater setPlacementStatus PLACED }
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [concat $moved $repeaters] {
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  puts [format "eco5: %s at (%.3f, %.3f)%s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {[in_channel $inst] ? " in a channel" : ""}]]
}
foreach tie $moved {
  if {[in_channel $tie]} { error "eco5: [$tie getName] is still in a channel" }
}
global_connect

destroy_wires $nets
global_route -end_incremental
puts "eco5: [llength $moved] ties moved, [llength $repeaters] repeaters added, [llength $nets] nets routed again"
route_changed $reports/eco5_route_drc.rpt eco5
save_design eco5
