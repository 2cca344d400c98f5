set flow_scripts [file join [file dirname [info script]] .. .. flow scripts]
source $flow_scripts/top_corners.tcl
source $flow_scripts/top_nets.tcl
source $flow_scripts/eco_route.tcl
set ::clock_tree_built 1

# ROUTE TO ZERO MARKERS
# The final top's ECO routes its changed nets with the router's forty iterations and keeps what
# the router leaves. In run FT7 it left one marker, an M3 spacing between net25064 and the
# final slice u_slice_1 at (191.8, 357.5) um, which sign-off's routing check then failed. This
# stage reads the ECO's marker report, takes the wires off every net that a marker names, and
# routes those nets again, up to three times, until the report is empty. A marker that names
# no net, or markers left after the third time, stop the stage.
#
# Routed again alone, net25064 came back with the same marker: its driver, the ECO's buffer
# wire25065, stands in the east band at (196.9, 356.4), beside the slice's north-east corner,
# and the net's only sink is u_slice_1/quad_data[133] on the slice's north edge at x = 179.7, so
# the route ran 17 um west along that edge and jogged on M3 beside the slice's pins. So where a
# marker names a slice and a net whose driver is a buffer or an inverter and whose only sink is
# that slice's pin, the driver first moves out of the slice's edge beside the pin (legalized
# with every other cell locked), and its input and output nets are routed again. No other
# cell moves.
open_corners $::env(DESIGN_DIR)/eco.odb
set block [ord::get_db_block]
rename_repeater_nets
set reports $::env(DESIGN_DIR)/reports

proc marker_pairs {report} {
  # Each marker's slice instances and nets, as pairs.
  set pairs {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line all sources]} continue
    set insts {}
    set nets {}
    foreach source $sources {
      if {[regexp {^inst:(.+)$} $source all name]} { lappend insts $name }
      if {[regexp {^net:(.+)$} $source all name]} { lappend nets $name }
    }
    foreach inst $insts { foreach net $nets { lappend pairs [list $inst $net] } }
  }
  close $file
  return $pairs
}

proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set markers 0
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[string match "violation type:*" $line]} {
      incr markers
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line all sources]} continue
    set named 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source all name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "reroute: $report names net $name, which the database lacks" }
        dict set nets $name $net
        set named 1
      }
    }
    if {!$named} { error "reroute: a marker in $report names no net: $line" }
  }
  return [list $markers [dict values $nets]]
}

set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
set report $reports/eco_route_drc.rpt

# DRIVERS BESIDE THEIR SLICE PIN
set dbu [$block getDbUnitsPerMicron]
set moved {}
set moved_nets {}
foreach pair [marker_pairs $report] {
  lassign $pair inst_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength $sinks] != 1 || [[lindex $sinks 0] getInst] ne $inst} continue
  set cell [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]] || $cell in $moved} continue
  set pin [[lindex $sinks 0] getBBox]
  set box [$inst getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [expr {round(1.0 * $dbu)}]
  # The edge nearest the pin, and a point one micron out from it.
  set edges [list \
    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $step}]] \
    [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $step - [[$cell getMaster] getHeight]}]] \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $step - [[$cell getMaster] getWidth]}] $py] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $step}] $py]]
  set edge [lindex [lsort -integer -index 0 $edges] 0]
  lassign $edge distance x y
  lassign [$cell getLocation] old_x old_y
  $cell setLocation $x $y
  lappend moved $cell
  foreach iterm [$cell getITerms] {
    set n [$iterm getNet]
    if {$n ne "NULL" && [$n getSigType] in {SIGNAL CLOCK}} { lappend moved_nets $n }
  }
  puts [format "reroute: %s moved from (%.3f, %.3f) toward %s/%s at (%.3f, %.3f)" [$cell getName] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] $inst_name [[[lindex $sinks 0] getMTerm] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {$moved ne {}} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach cell $moved {
    lassign [$cell getLocation] x y
    puts [format "reroute: %s legalized at (%.3f, %.3f)" [$cell getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  global_connect
  global_route -start_incremental
  destroy_wires $moved_nets
  global_route -end_incremental
  puts "reroute: [llength $moved] drivers moved, [join [lmap net $moved_nets {$net getName}] {, }] routed again"
  set report $reports/reroute_0_drc.rpt
  route_changed $report reroute
}

for {set attempt 1} {1} {incr attempt} {
  lassign [marker_nets $report] markers nets
  puts "reroute: $markers markers in $report, [llength $nets] nets named"
  if {$markers == 0} break
  if {$attempt > 3} { error "reroute: $markers markers left after three routes" }
  global_route -start_incremental
  destroy_wires $nets
  global_route -end_incremental
  puts "reroute: attempt $attempt routes again [join [lmap net $nets {$net getName}] {, }]"
  set report $reports/reroute_${attempt}_drc.rpt
  route_changed $report reroute
}
save_design eco_routed
