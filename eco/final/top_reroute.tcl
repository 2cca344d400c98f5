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
# no net, or markers left after the third time, stop the stage. No cell changes.
open_corners $::env(DESIGN_DIR)/eco.odb
set block [ord::get_db_block]
rename_repeater_nets
set reports $::env(DESIGN_DIR)/reports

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
