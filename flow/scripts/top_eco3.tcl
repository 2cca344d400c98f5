source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_nets.tcl
source [file dirname [info script]]/top_clock.tcl
source [file dirname [info script]]/eco_route.tcl
set ::clock_tree_built 1
open_corners $::env(DESIGN_DIR)/eco2.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
rename_repeater_nets
set reports $::env(DESIGN_DIR)/reports

# THIRD ECO ROUND
# Run T8b's sign-off found, after the second round, misses that each have one cause on the
# routed database, and this round mends them there, on the extracted wires of the second
# round's route:
# - a slice pin tied to a constant through a floorplan repeater 166 um away (241 ps of slew);
# - a register 100 um from its leaf buffer (clock slew 101.7 ps at TT);
# - a clock gate behind ten delay stages whose one register came 77.6 ps after the mean of the
#   port registers (port skew);
# - input paths into the lanes' clock gates through two hold buffers of the first round, which
#   the fast corner no longer needs (setup -50.8 ps at SS);
# - four nets of the replicated send_entry registers at 215 ps of slew.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DESIGN_DIR)/eco3_before.spef
}
set_propagated_clock [all_clocks]
report_corners eco3_before
report_check_types -max_slew -max_capacitance -violators > $reports/eco3_before_electrical.rpt

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} { dict set touched_nets [$net getName] $net }
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc distance_um {a b} {
  global dbu
  lassign [$a getAvgXY] ok ax ay
  lassign [$b getAvgXY] ok bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
global_route -start_incremental

# CONSTANT SLICE PINS
# The floorplan gives the east slices' control pins repeaters in the horizontal channel, and a
# pin that the RTL ties to a constant then takes the tie's level over the repeater's wire up the
# vertical channel. Each such pin gets a tie cell of its own beside it; the repeater and its tie
# go once they drive nothing else. The new ties are placed with every other cell locked, and
# stay where the placer puts them (a tie is too small to matter in a channel).
set ties {}
set removed_cells {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "mulberry_slice"} continue
  foreach iterm [$slice getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set repeater [net_driver $net]
    if {$repeater eq "" || ![string match BUF* [[$repeater getMaster] getName]]} continue
    set tie_net [[$repeater findITerm A] getNet]
    set tie [net_driver $tie_net]
    if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} continue
    set tie_master [$tie getMaster]
    set new_tie [odb::dbInst_create $block $tie_master eco3_tie_[llength $ties]]
    lassign [$iterm getAvgXY] ok x y
    $new_tie setLocation $x $y
    $new_tie setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block eco3_tie_[llength $ties]_net]
    [$new_tie findITerm [expr {[string match TIEHI* [$tie_master getName]] ? "H" : "L"}]] connect $new_net
    $iterm disconnect
    $iterm connect $new_net
    touch $new_net
    touch $net
    lappend ties $new_tie
    puts "eco3: [$slice getName]/[[$iterm getMTerm] getName] tied by [$new_tie getName] in place of [$repeater getName]"
    if {[llength [$net getITerms]] == 1} {
      dict unset touched_nets [$net getName]
      lappend removed_cells [$repeater getName]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $net
      if {[llength [$tie_net getITerms]] == 1} {
        lappend removed_cells [$tie getName]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
}
if {[llength $ties] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $ties} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach tie $ties {
    $tie setPlacementStatus FIRM
    lassign [$tie getLocation] x y
    puts [format "eco3: %s at (%.3f, %.3f)" [$tie getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts "eco3: [llength $ties] constant slice pins tied beside the pin"

# FAR REGISTERS
# A register whose leaf net runs more than 40 um to it, with a clock slew of more than 64 ps at
# SS (60 ps at TT is the limit), moves to the nearest ungated leaf net whose driver's arrival lies
# within 20 ps of its own driver's. In run T8b slice_quad_data[401] hung 100 um below its leaf.
# The clock port that a leaf net comes from through buffers only, or "" behind a gate.
proc ungated_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  set source [ungated_source $net]
  if {$registers == 0 || $source eq ""} continue
  lappend leaf_nets [list $net [$driver findITerm Y] [pin_late $driver Y] [llength [$net getITerms]] $source]
}
set moved 0
foreach leaf $leaf_nets {
  lassign $leaf net driver_pin arrival loads source
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    set far [distance_um $iterm $driver_pin]
    if {$slew <= 64 || $far <= 40} continue
    set best ""
    set best_distance 40.0
    foreach other $leaf_nets {
      lassign $other other_net other_pin other_arrival other_loads other_source
      if {$other_net eq $net || $other_source ne $source || abs($other_arrival - $arrival) > 20 ||
          $other_loads >= 32} continue
      set d [distance_um $iterm $other_pin]
      if {$d < $best_distance} {
        set best $other_net
        set best_distance $d
      }
    }
    if {$best eq ""} {
      puts [format "eco3: %s at %.1f ps of clock slew, %.0f um from its leaf, has no leaf nearer than 40 um" \
        [$inst getName] $slew $far]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    touch $net
    touch $best
    incr moved
    puts [format "eco3: %s (%.1f ps of clock slew, %.0f um from %s) moved to %s, %.0f um away" \
      [$inst getName] $slew $far [$net getName] [$best getName] $best_distance]
  }
}
puts "eco3: $moved far registers moved to a nearer leaf"

# LATE DELAY CHAINS
# The tree stage put delay stages (clock_level_*) ahead of taps and gates. Sign-off holds the
# core_clk registers that launch or capture a port within 58.8 ps of their mean. A chain whose port
# registers now come more than 40 ps after that mean loses as many of its last stages as bring
# them nearest the mean. In run T8b a lane buffer's gate behind ten stages clocked its one
# register 77.6 ps after the mean.
# They are found through the combinational logic from and to the ports, scan and test
# controls aside, by the database's connections.
set port_registers [dict create]
proc is_register {inst} {
  if {![string match SDFH* [[$inst getMaster] getName]]} { return 0 }
  set pin [get_pins [$inst getName]/CLK]
  return [expr {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]}]
}
proc is_logic {inst} { return [expr {![$inst isBlock] && ![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]}] }
set seen [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[regexp {^(scan_|test_mode|core_clk|ring_clk)} [$bterm getName]]} continue
  if {[$bterm getNet] ne "NULL"} { lappend frontier [$bterm getNet] }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        dict set port_registers [$inst getName] [pin_late $inst CLK]
      } elseif {[is_logic $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
set seen [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [regexp {^scan_} [$bterm getName]]} continue
  if {[$bterm getNet] ne "NULL"} { lappend frontier [$bterm getNet] }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set inst [net_driver $net]
    if {$inst eq "" || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] [pin_late $inst CLK]
    } elseif {[is_logic $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
  }
  set frontier $next
}
set port_mean [mean [dict values $port_registers]]
puts [format "eco3: %d port registers, late mean %.1f ps" [dict size $port_registers] $port_mean]
set outliers [lsort -real -decreasing -index 1 [lmap {name late} $port_registers {list $name [expr {abs($late - $port_mean)}]}]]
foreach outlier [lrange $outliers 0 4] {
  puts [format "eco3: port register %s at %.1f ps from the mean" {*}$outlier]
}
proc downstream_registers {net depth} {
  set found {}
  if {$depth > 16} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[downstream_registers [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
set trimmed 0
set last_stages {}
foreach inst [$block getInsts] {
  if {![string match clock_level_* [$inst getName]]} continue
  set next_level 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match clock_level_* [[$iterm getInst] getName]]} { set next_level 1 }
  }
  if {!$next_level} { lappend last_stages [$inst getName] }
}
foreach last_name $last_stages {
  set inst [$block findInst $last_name]
  set output [[$inst findITerm Y] getNet]
  # The last stage of a chain: walk back to its first stage.
  set chain [list $inst]
  while {1} {
    set previous [net_driver [[[lindex $chain 0] findITerm A] getNet]]
    if {$previous eq "" || ![string match clock_level_* [$previous getName]] ||
        [llength [[[[lindex $chain 0] findITerm A] getNet] getITerms]] != 2} break
    set chain [linsert $chain 0 $previous]
  }
  set registers {}
  foreach register [downstream_registers $output 0] {
    if {[dict exists $port_registers [$register getName]]} { lappend registers $register }
  }
  if {[llength $registers] == 0} continue
  set chain_mean [mean [lmap register $registers {pin_late $register CLK}]]
  set excess [expr {$chain_mean - $port_mean}]
  if {$excess <= 40} continue
  set first [lindex $chain 0]
  set stage [expr {([pin_late $inst Y] - [pin_late $first A]) / [llength $chain]}]
  set count [expr {min([llength $chain], int(round($excess / $stage)))}]
  if {$count < 1} continue
  # The stages from index (length - count) on are taken out.
  set keep [expr {[llength $chain] - $count}]
  if {$keep == 0} {
    set feed [[$first findITerm A] getNet]
  } else {
    set feed [[[lindex $chain [expr {$keep - 1}]] findITerm Y] getNet]
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $feed
  }
  touch $feed
  foreach stage_inst [lrange $chain $keep end] {
    set stage_net [[$stage_inst findITerm Y] getNet]
    lappend removed_cells [$stage_inst getName]
    odb::dbInst_destroy $stage_inst
    dict unset touched_nets [$stage_net getName]
    odb::dbNet_destroy $stage_net
  }
  incr trimmed
  puts [format "eco3: chain ending in %s, %d port registers at %.1f ps (%.1f over their mean), %d of %d stages of %.1f ps removed" \
    $last_name [llength $registers] $chain_mean $excess $count [llength $chain] $stage]
}
puts "eco3: $trimmed late delay chains shortened"

# HOLD BUFFERS ON SETUP PATHS
# A hold buffer on the worst path of an endpoint that misses setup (or has less than 10 ps) at
# SS is taken out where the worst hold path through it keeps at least 45 ps at FF, that is its
# own delay (about 25 ps at FF) and 20 ps to spare for sign-off's port budgets, which follow
# the tree's arrivals one corner at a time.
set hold_buffers [dict create]
set setup_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max 10]
puts "eco3: [llength $setup_ends] endpoints with less than 10 ps of setup slack at SS"
foreach path_end $setup_ends {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[regexp {^(hold\d+)/Y$} $name all buffer]} { dict set hold_buffers $buffer 1 }
  }
}
set unhold {}
foreach buffer [dict keys $hold_buffers] {
  set paths [find_timing_paths -path_delay min -scenes fast -through [get_pins $buffer/Y]]
  if {[llength $paths] == 0} continue
  set hold_slack [expr {[[lindex $paths 0] slack] * 1e12}]
  if {$hold_slack < 45} {
    puts [format "eco3: %s kept, hold slack %.1f ps at FF" $buffer $hold_slack]
    continue
  }
  set in_net [[[$block findInst $buffer] findITerm A] getNet]
  set out_net [[[$block findInst $buffer] findITerm Y] getNet]
  lappend unhold [list $buffer [$in_net getName] [$out_net getName]]
  puts [format "eco3: %s removed, hold slack %.1f ps at FF" $buffer $hold_slack]
}
# remove_buffers refuses these (RSZ-0097), so each is taken out by hand: its loads join its
# input net, and the buffer and its output net go.
foreach entry $unhold {
  lassign $entry buffer in_name out_name
  set in_net [$block findNet $in_name]
  set out_net [$block findNet $out_name]
  if {[llength [$out_net getBTerms]] > 0} { error "eco3: $buffer drives a port" }
  odb::dbInst_destroy [$block findInst $buffer]
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  lappend removed_cells $buffer
  touch $in_net
}
puts "eco3: [llength $unhold] hold buffers removed from setup paths"
if {[info exists ::env(ECO3_DRY_RUN)] && $::env(ECO3_DRY_RUN)} { exit }

# REPAIR
# As in the second round: slew by drivers and buffers other than the weakest, setup by sizing
# and Vt, hold by buffers. As there, the slices' derate of 0.95 equals the SDC's own and adds
# nothing, and unset_timing_derate drops the SDC's derates before the slew repair that follows.
set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
set_dont_use $weak_buffers
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mulberry_slice"} { lappend slices [get_cells [$inst getName]] }
}
if {[llength $slices] != 4} { error "eco3: [llength $slices] slices found, 4 expected" }
set_timing_derate -early -cell_delay 0.95 $slices
unset_dont_use $weak_buffers
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
set_dont_use $weak_buffers
unset_timing_derate
repair_design -slew_margin 20 -cap_margin 10

# LEGALIZE NEW CELLS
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
  if {$inst in $ties} continue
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
foreach tie $ties {
  $tie setPlacementStatus PLACED
}
global_connect

foreach inst [concat $changed $ties] {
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
puts "eco3: $swapped cells swapped in Vt, [llength $changed] new or resized cells, [llength $removed_cells] cells removed, [llength $routed] nets routed again"
route_changed $reports/eco3_route_drc.rpt eco3
save_design eco3
