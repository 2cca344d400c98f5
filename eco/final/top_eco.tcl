set flow_scripts [file join [file dirname [info script]] .. .. flow scripts]
source $flow_scripts/top_corners.tcl
source $flow_scripts/top_nets.tcl
source $flow_scripts/detour.tcl
set ::clock_tree_built 1

# START
# The base top's final database is read with the final slice's slow and fast views. Its
# extracted wires are the base top's final SPEF, written from that database.
open_corners $::env(START_DB)
set block [ord::get_db_block]
rename_repeater_nets
set reports $::env(DESIGN_DIR)/reports

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
report_corners eco_before
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.rpt

# REPAIR
# Placement estimates for the changed nets, as the slice's ECO takes them, stopped the setup
# repair here with GRT-0703 on the base top's final database, so the changed nets keep their
# extracted wires as in the base top's ECO.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
global_route -start_incremental
if {$::env(FINAL_TOP_REPAIR)} {
  detour_slice_crossings detour_final_clock CLOCK BUFx12_ASAP7_75t_L
  detour_slice_crossings detour_final
  repair_design -slew_margin 15
  repair_timing -setup -setup_margin 10 -skip_pin_swap
  if {$::env(FINAL_TOP_HOLD)} {
    repair_timing -hold -hold_margin 15 -max_buffer_percent 10
  }
}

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

# The detailed route visits every worker of the die and needs about 21 GB on four threads, so it
# runs only when a net has changed.
if {[dict size $changed_nets] == 0} {
  puts "eco: no net changed, the base top's route is kept"
} else {
  # WIRES ENDING INSIDE A PIN
  # The router writes a wire in pieces cut at gcell edges. Where such a cut falls inside a pin of
  # the same net, the first pass of an incremental route finds the pin from the cut end but no
  # access point of it inside the worker, and stops with DRT-1231. Those nets are routed again.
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
  # routed again, and the route is repeated, at most twice. The pass count is capped, because
  # the base top's route ends with markers that later passes do not clear.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $reports/eco_route_drc.rpt \
        -droute_end_iter $::env(FINAL_TOP_DROUTE_END_ITER) \
        -verbose 1
    } failure]
    set messages [utl::teeStringEnd]
    if {!$failed} break

    if {$failure ne "DRT-1231" || $attempt == 3} {
      error $failure
    }
    set failed_nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
      lappend failed_nets [[$block findITerm $pin] getNet]
      puts "eco: attempt $attempt stopped on $pin, its net is routed again"
    }
    destroy_wires $failed_nets
  }
}

save_design eco
