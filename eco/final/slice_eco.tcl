source [file join [file dirname [info script]] .. .. flow scripts slice_corners.tcl]
set ::clock_tree_built 1
open_corners $::env(DESIGN_DIR)/root_shift.odb
set block [ord::get_db_block]
set reports $::env(DESIGN_DIR)/reports

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database, so the wires are extracted in a
# session of their own (slice_extract.tcl) and read here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DESIGN_DIR)/eco_before.spef
}
report_corners eco_before
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.rpt

# REPAIR
# Nets that the repairs change get placement estimates, and every other net keeps its extracted
# parasitics. Without this, a net split by a slew buffer kept its whole old wire, and a hold path
# through it ended 3 ps short after the route.
est::set_parasitics_src placement
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# LONG NETS
# The detailed route ran some nets across the middle SRAM columns at about three times their
# global route length (net9892: 200 um of wire for a 61 um span), and their far pins missed the
# slew limit by up to 440 ps. repair_design judges such a net by its own estimate, which passes,
# so each net with a pin over the limit less the repair margin gets a buffer halfway between its
# driver and those pins. 200 ps is the constraints' limit.
set slew_margin 15
set slew_limit [expr {200 * (1 - $slew_margin / 100.0)}]
set dbu [$block getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set driver ""
  set far {}
  set worst 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slew_limit} {
      lappend far [list $x $y]
      set worst [expr {max($worst, $slew)}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list [$box xCenter] [$box yCenter]]
      continue
    }
    set port [get_ports [$bterm getName]]
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    if {$slew > $slew_limit} {
      lappend far [list [$box xCenter] [$box yCenter]]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$driver eq "" || $far eq {}} continue
  set far_x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 0}]] / double([llength $far])}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / double([llength $far])}]
  set x [expr {([lindex $driver 0] + $far_x) / 2.0 / $dbu}]
  set y [expr {([lindex $driver 1] + $far_y) / 2.0 / $dbu}]
  lappend long_nets [list [$net getName] $worst $x $y]
}
foreach long_net $long_nets {
  lassign $long_net name slew x y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $name] -location [list $x $y] \
    -buffer_name long_net_buffer -net_name long_net
  puts [format "eco: %s at %.1f ps, buffer at (%.1f, %.1f) um" $name $slew $x $y]
}

# Setup is repaired on the extracted wires too. The reset's paths from core_rst_n to the input
# entries' clock gates missed by 0.5 ps at sign-off after the route.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 15 -skip_pin_swap
repair_timing -hold -hold_margin 15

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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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

# FILL
set fill_cells {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# WIRES ENDING INSIDE A PIN
# The router writes a wire in pieces cut at gcell edges. Where such a cut falls inside a pin of
# the same net, the first pass of an incremental route, which visits every worker, finds the
# pin from the cut end but no access point of it inside the worker, and stops with DRT-1231.
# Those nets are routed again from their guides.
set grid [$block getGCellGrid]
foreach x [$grid getGridX] { set gcell_x($x) 1 }
foreach y [$grid getGridY] { set gcell_y($y) 1 }
set cut_nets [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint_ext] x y extension
    if {$extension != 0 || !([info exists gcell_x($x)] || [info exists gcell_y($y)])} continue
    foreach box $pins {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        dict set cut_nets [$net getName] $net
      }
    }
  }
}
destroy_wires [dict values $cut_nets]
puts "eco: [dict size $cut_nets] nets with a wire cut inside their own pin routed again"

# ROUTE
# A pin that still has no access point in a worker stops the route with DRT-1231. Its net is
# routed again from its guides, and the route is repeated, at most twice.
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/eco_route_drc.rpt \
      -droute_end_iter 40 \
      -verbose 1
  } failure]
  set messages [utl::teeStringEnd]
  if {!$failed} break

  if {$failure ne "DRT-1231" || $attempt == 3} {
    error $failure
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  set failed_nets {}
  foreach {line pin} $pins {
    lappend failed_nets [[$block findITerm $pin] getNet]
    puts "eco: attempt $attempt stopped on $pin, its net is routed again"
  }
  destroy_wires $failed_nets
}
check_antennas -report_file $reports/eco_antennas.rpt

save_design eco
