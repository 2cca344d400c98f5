source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_nets.tcl
source [file dirname [info script]]/eco_route.tcl
set ::clock_tree_built 1

# SEVENTH ECO ROUND: SLEW ON THE ROUTED WIRES
# The sixth round reconnects clock stages on placement estimates and routes the changed nets
# again. A clock net that it leaves long can break the SDC's 200 ps transition limit once its
# wire is routed: in run T12, clock_level_west-north_gates_1_10 came to drive the first stages
# of two levelled clock gates 168 um north of it on its own, and their inputs read 224.6 ps at SS
# on the extracted wires. No earlier round sees it, since each reads the wires from before its
# own changes.
#
# The same run's sign-off found one register clock pin at 62.1 ps at TT, against the clocks'
# 60 ps limit there: u_core_reset_sync.stage[0], 90 um south of the leaf buffer of the west
# band's tree that feeds it. So this round loads the typical corner beside the slow one, and
# takes a register, gate or SRAM clock pin over 60 ps at TT as over its limit too.
#
# This round reads the sixth round's routed wires and, on each net with a pin over a limit,
# places one buffer of the driver's own master halfway between the driver and
# the pins over the limit, and moves to it every sink that lies beyond that point. A sink of a
# new buffer is nearer to it than to the old driver, so no new net is longer than half the old
# one. The round stops with an error on a limit it does not handle: a pin over the limit on a
# net that a port or a slice drives, or with a driver that is not a buffer or an inverter.
# No other cell changes. The final stage reads the result's own wires and fails on any pin over
# the limit (flow/scripts/top_final.tcl).
# The wires are extracted in a session of their own (flow/scripts/top_extract.tcl), since the
# extraction drops the router's patches from the database that it reads.
define_corners slow typical
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty -corner typical $lib
}
read_db $::env(DESIGN_DIR)/eco6.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
rename_repeater_nets
set reports $::env(DESIGN_DIR)/reports
foreach corner {slow typical} {
  read_spef -corner $corner $::env(DESIGN_DIR)/eco7_before.spef
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# PINS OVER THE LIMIT
# The violators' reports are read back, one pin a line; a line in a table that does not parse
# stops the round. The SDC's 200 ps is judged at SS. The clocks' 60 ps at TT is judged at the
# clock pins of registers, gates, SRAMs and slices.
proc read_violators {report} {
  set pins [dict create]
  set in_table 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "max slew*" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
      set in_table 1
      continue
    }
    if {[string trim $line] eq ""} continue
    if {!$in_table} continue
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line all pin limit slew slack]} {
      error "eco7: unparsed line in $report: $line"
    }
    dict set pins $pin $slew
  }
  close $file
  return $pins
}
# STA prints a register's name without the database's escapes ahead of its brackets.
proc db_iterm {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set split [string last / $pin]
    set inst [string map {[ {\[} ] {\]}} [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$block findITerm $inst[string range $pin $split end]]
  }
  if {$iterm eq "NULL"} { error "eco7: $pin is not a cell pin" }
  return $iterm
}
set report $reports/eco7_before_electrical.rpt
report_check_types -scenes slow -max_slew -violators > $report
set over [read_violators $report]
puts "eco7: [dict size $over] pins over the SDC's transition limit at SS"

set clock_over 0
set clock_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {!([$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]])} continue
    incr clock_pins
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    # The slew over both corners is the slow one's, which is never the smaller; only a pin
    # over 60 ps there is read at TT.
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= 60.0} continue
    sta::redirect_string_begin
    report_slews -scenes typical $pin
    set line [sta::redirect_string_end]
    if {![regexp {\^ ([\d.]+):([\d.]+) v ([\d.]+):([\d.]+)} $line all rise_min rise_max fall_min fall_max]} {
      error "eco7: unparsed slew of $name: $line"
    }
    set slew [expr {max($rise_max, $fall_max)}]
    if {$slew > 60.0} {
      puts [format "eco7: clock pin %s at %.2f ps at TT" $name $slew]
      dict set over $name $slew
      incr clock_over
    }
  }
}
if {$clock_pins == 0} { error "eco7: no register, gate or SRAM clock pin found" }
puts "eco7: $clock_over of $clock_pins register, gate or SRAM clock pins over 60 ps at TT"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# One buffer a net, halfway to the pins over the limit.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
global_route -start_incremental

set by_net [dict create]
dict for {pin slew} $over {
  set iterm [db_iterm $pin]
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] > 0} { error "eco7: $pin is on [$net getName], which a port drives or reads" }
  set driver [net_driver $net]
  if {$driver eq ""} { error "eco7: [$net getName] has no driver" }
  if {$driver eq $iterm} {
    # Over the limit at the driver itself: every sink is taken as over.
    foreach sink [$net getITerms] {
      if {$sink ne $driver} { dict lappend by_net [$net getName] $sink }
    }
  } else {
    dict lappend by_net [$net getName] $iterm
  }
}

set buffers {}
set nets {}
dict for {net_name sinks} $by_net {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  set master [[$driver getInst] getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} {
    error "eco7: $net_name is driven by [[$driver getInst] getName] ([$master getName]), not a buffer or an inverter"
  }
  if {[string match INV* [$master getName]]} {
    set master [[ord::get_db] findMaster [regsub {^INV} [$master getName] BUF]]
    if {$master eq "NULL"} { error "eco7: no buffer matches the inverter driving $net_name" }
  }
  lassign [$driver getAvgXY] ok dx dy
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  set bx [expr {round(($dx + $cx) / 2.0)}]
  set by [expr {round(($dy + $cy) / 2.0)}]
  set name eco7_slew_[llength $buffers]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  set moved {}
  foreach sink [$net getITerms] {
    if {$sink eq $driver || [$sink getInst] eq $buffer} continue
    lassign [$sink getAvgXY] ok x y
    set to_driver [expr {abs($x - $dx) + abs($y - $dy)}]
    set to_buffer [expr {abs($x - $bx) + abs($y - $by)}]
    if {$to_buffer < $to_driver} {
      $sink disconnect
      $sink connect $new_net
      lappend moved "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    }
  }
  if {$moved eq {}} { error "eco7: no sink of $net_name lies beyond its halfway point" }
  lappend buffers $buffer
  lappend nets $net $new_net
  puts [format "eco7: %s (%s) at (%.3f, %.3f) on %s, driving %s" $name [$master getName] \
    [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] $net_name [join $moved ", "]]
}

if {$buffers eq {}} {
  save_design eco7
  return
}

# LEGALIZE NEW CELLS
# Every other cell is locked while the new buffers are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $buffers && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach buffer $buffers {
  lassign [$buffer getLocation] x y
  puts [format "eco7: %s legalized at (%.3f, %.3f)" [$buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && ([dict get $masters $name] ne [[$inst getMaster] getName])} {
    error "eco7: $name changed master"
  }
}
global_connect

destroy_wires $nets
global_route -end_incremental
puts "eco7: [llength $buffers] buffers added, [llength $nets] nets routed again"
route_changed $reports/eco7_route_drc.rpt eco7
save_design eco7
