source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_nets.tcl
source [file dirname [info script]]/eco_route.tcl
set ::clock_tree_built 1

# SIXTH ECO ROUND: THE TOP'S REGISTERS INTO THE SLICES' SINK WINDOW
# The tree stage aims every tap's registers at the slices' mean sink arrival (the slice clock
# pins' mean plus the slices' mean insertion), on placement parasitics. On the routed wires of
# run T10 the top's core_clk registers came about 20 ps after that target on average at SS, and
# the regions fed through the first round's clock split buffers up to 60 ps after it: the east
# band's north region, whose feed the first round split for slew (43 ps more ahead of both its
# taps), reached 570.6 ps over the flat block against the design budget of 560 ps, and the
# slices' sinks meanwhile lay about 258 ps (pins) plus 249 ps (insertion) from the block's pin.
#
# Here each tap whose registers come late loses the clock stages ahead of it, the nearest first:
# a delay stage of the tree stage's levelling is taken out, and a tap fed from one of the first
# round's split buffers is fed from the split buffer's input net instead. A stage goes only while
# its registers then lie nearer the target than before, that is while their mean is later than
# the target by more than half the stage's delay. Taps that come early are left as they are; the
# flat block's earliest sinks are the top's ring bridge registers, inside the window.
#
# The moved registers launch earlier and capture earlier, so setup, slew and hold are repaired
# afterwards as in the final top's ECO (eco/final/top_eco.tcl), and the changed nets are routed
# again to zero markers.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DESIGN_DIR)/eco5.odb
set block [ord::get_db_block]
rename_repeater_nets
# The wires are read ahead of the SDC, so that the port budgets' reference register (the SDC's
# at_mean_arrival) is chosen on them (flow/scripts/top_eco4.tcl says why).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DESIGN_DIR)/eco6_before.spef
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set reports $::env(DESIGN_DIR)/reports
report_corners eco6_before

set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} { dict set touched_nets [$net getName] $net }
}
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
proc late_ps {pin_name} { return [get_property [get_pins $pin_name] arrival_max_rise] }
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# TARGET
# As at the tree stage (flow/scripts/top_cts.tcl): the slice clock pins' mean late arrival at SS
# plus the slices' mean insertion from the slice's per-pin report.
if {![info exists ::env(SLICE_INSERTION_REPORT)] || ![file exists $::env(SLICE_INSERTION_REPORT)]} {
  error "eco6: no slice insertion report"
}
set report [open $::env(SLICE_INSERTION_REPORT)]
set found [regexp {mean ([0-9.]+) ps} [read $report] -> slice_mean]
close $report
if {!$found} { error "eco6: no mean insertion in $::env(SLICE_INSERTION_REPORT)" }
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mulberry_slice"} { lappend slice_pins "[$inst getName]/core_clk" }
}
if {[llength $slice_pins] != 4} { error "eco6: [llength $slice_pins] slices found, 4 expected" }
# SLICE CLOCK PINS
# Budget: each slice clock pin at most 260 ps from the block's pin at SS, the four within 15 ps.
# In run T10 the flat block's check read slices 0 and 3 at 262.0 ps (261.5 ps on the flow's
# wires). A pin later than 256 ps here, 4 ps under the budget for what the route of the changed
# nets may add, has the buffers of its branch swapped to SLVT, nearest the pin first, until it is
# no later. Taking out a whole level stage (about 24 ps) would part the four pins by more than
# 15 ps.
set port_pin [lindex [get_property [get_clocks core_clk] sources] 0]
set port_arrival [get_property $port_pin arrival_max_rise]
foreach pin $slice_pins {
  set slice [lindex [split $pin /] 0]
  set stages {}
  set net [[$block findITerm $pin] getNet]
  while {1} {
    set stage [net_driver $net]
    if {$stage eq "" || ![regexp "^${slice}_clock_(level_)?\\d+\$" [$stage getName]]} break
    lappend stages $stage
    set net [[$stage findITerm A] getNet]
  }
  foreach stage $stages {
    set from_pin [expr {[late_ps $pin] - $port_arrival}]
    if {$from_pin <= 256} break
    set master [$stage getMaster]
    if {![regexp {^(.*)_L$} [$master getName] all base]} continue
    $stage swapMaster [[ord::get_db] findMaster ${base}_SL]
    puts [format "eco6: %s at %.1f ps from the block's pin: %s swapped to %s_SL" $pin $from_pin [$stage getName] $base]
  }
  puts [format "eco6: %s at %.1f ps from the block's pin" $pin [expr {[late_ps $pin] - $port_arrival}]]
}
set pins_mean [mean [lmap pin $slice_pins {late_ps $pin}]]
set target [expr {$pins_mean + $slice_mean}]
puts [format "eco6: slice pins' mean %.1f ps, slices' mean insertion %.1f ps, target %.1f ps" $pins_mean $slice_mean $target]

# REGISTERS BY TAP
proc tap_of {driver} {
  global tap_cache
  set name [$driver getName]
  if {[info exists tap_cache($name)]} { return $tap_cache($name) }
  set tap ""
  set inst $driver
  for {set depth 0} {$depth < 64 && $inst ne ""} {incr depth} {
    if {[string match clock_tap_* [$inst getName]]} { set tap [$inst getName]; break }
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set inst [net_driver [$input getNet]]
  }
  set tap_cache($name) $tap
  return $tap
}
proc registers_by_tap {} {
  set block [ord::get_db_block]
  set by_tap [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    set pin_name "[$inst getName]/CLK"
    if {"core_clk" ni [lmap clock [get_property [get_pins $pin_name] clocks] {get_name $clock}]} continue
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq ""} continue
    set tap [tap_of $driver]
    if {$tap eq ""} continue
    dict lappend by_tap $tap [late_ps $pin_name]
  }
  return $by_tap
}
proc report_taps {tag by_tap} {
  global target
  set all {}
  dict for {tap values} $by_tap {
    set values [lsort -real $values]
    lappend all {*}$values
    puts [format "eco6: %-7s %-36s %5d registers, %.1f to %.1f ps, mean %.1f ps (%+.1f)" $tag $tap [llength $values] \
      [lindex $values 0] [lindex $values end] [mean $values] [expr {[mean $values] - $target}]]
  }
  set all [lsort -real $all]
  set outside [llength [lmap value $all {expr {abs($value - $target) > 30 ? 1 : [continue]}}]]
  puts [format "eco6: %-7s all taps: %d registers, %.1f to %.1f ps, mean %.1f ps, %d more than 30 ps from the target" \
    $tag [llength $all] [lindex $all 0] [lindex $all end] [mean $all] $outside]
}
set by_tap [registers_by_tap]
report_taps before $by_tap

# STAGES OUT
# A stage ahead of a tap (or of a clock gate, below) goes while the registers below it are later
# than the target by more than half the stage's delay. A stage that drives other cells as well
# (a split buffer) is bypassed for this one input only.
set removed 0
set bypassed 0
proc take_out_stages {owner input_name pattern registers_mean} {
  global target removed bypassed
  set owner_name [$owner getName]
  set input [$owner findITerm $input_name]
  while {1} {
    set stage [net_driver [$input getNet]]
    if {$stage eq "" || ![regexp $pattern [$stage getName]] || ![string match BUF* [[$stage getMaster] getName]]} break
    set stage_name [$stage getName]
    set delay [expr {[late_ps "$stage_name/Y"] - [late_ps "$stage_name/A"]}]
    if {$registers_mean - $target <= $delay / 2} break
    set stage_net [$input getNet]
    set upstream [[$stage findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    touch $upstream
    if {[llength [$stage_net getITerms]] <= 1} {
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      incr removed
      set how "taken out"
    } else {
      touch $stage_net
      incr bypassed
      set how "bypassed"
    }
    set registers_mean [expr {$registers_mean - $delay}]
    puts [format "eco6: %s: %s (%.1f ps) %s, registers' mean %.1f ps on estimate" $owner_name $stage_name $delay $how \
      $registers_mean]
  }
}

# Taps: the tree stage's levelling stages and the first round's split buffers.
dict for {tap_name values} $by_tap {
  take_out_stages [$block findInst $tap_name] A {^(clock_level_(?!gate_)|eco_clock_split_)} [mean $values]
}
set by_tap [registers_by_tap]
report_taps taps $by_tap

# Clock gates: the tree stage's stages ahead of a gate's clock pin, which levelled the gate's
# registers on placement parasitics.
proc gate_of {driver} {
  set inst $driver
  for {set depth 0} {$depth < 16 && $inst ne ""} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    if {[string match clock_tap_* [$inst getName]]} { return "" }
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set inst [net_driver [$input getNet]]
  }
  return ""
}
set by_gate [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} continue
  set driver [net_driver [$clock_pin getNet]]
  if {$driver eq ""} continue
  set gate [gate_of $driver]
  if {$gate eq ""} continue
  set pin_name "[$inst getName]/CLK"
  if {"core_clk" ni [lmap clock [get_property [get_pins $pin_name] clocks] {get_name $clock}]} continue
  dict lappend by_gate [$gate getName] [late_ps $pin_name]
}
dict for {gate_name values} $by_gate {
  take_out_stages [$block findInst $gate_name] CLK {^clock_level_gate_} [mean $values]
}
puts "eco6: $removed stages taken out, $bypassed split buffers bypassed"
set by_tap [registers_by_tap]
report_taps after $by_tap
report_corners eco6_clock

if {[info exists ::env(ECO6_DRY_RUN)] && $::env(ECO6_DRY_RUN)} {
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $reports/eco6_dry_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end > $reports/eco6_dry_hold.rpt
  exit
}

# PORT BUDGETS' REFERENCE
# The port budgets count from the register nearest the mean clock arrival, chosen when the SDC
# is read (flow/scripts/top_eco4.tcl). The stages taken out moved that mean, and the register
# chosen before them may itself have moved, so the SDC is read again on the new tree before any
# repair, so that the ports are timed here as sign-off will time them. In run T11 the register
# chosen on T10's tree was u_tile_engine.issue_slice[2], and on the new tree a lane buffer
# register at 507.8 ps at SS, near the new mean: the inputs launch earlier than in T10, which
# tightens their hold at FF (see the hold repair below).
proc core_reference {} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    if {[lindex [split $key ,] 0] eq "core_clk"} { return $pin }
  }
  return ""
}
set old_reference [core_reference]
read_sdc $::env(SDC_FILE)
set reference [core_reference]
if {$reference eq ""} { error "eco6: no reference register for core_clk" }
puts [format "eco6: core_clk port budgets counted from %s, now from %s, late %.1f ps at SS" \
  [expr {$old_reference eq "" ? "none" : [sta::get_full_name $old_reference]}] [sta::get_full_name $reference] \
  [get_property [get_pins [sta::get_full_name $reference]] arrival_max_rise]]
report_corners eco6_reference

# REPAIR
# As in the final top's ECO (eco/final/top_eco.tcl): the weakest buffers serve hold only; nets on
# paths with less than 60 ps of setup slack at SS are held from hold repair; the core_clk inputs
# take 10 ps more hold requirement against the port budgets' reference; and the slices' early
# derate is lowered to 0.90 for hold repair, since a path that leaves a slice is timed here
# through the slice's fast view, which reads its clock-to-output about 8 ps longer than flat
# timing of both netlists does (run FT3).
set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
set_dont_use $weak_buffers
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
puts "eco6: [dict size $held] nets on paths with less than 60 ps of setup slack, or 120 ps from an input port, held from hold repair"
set inputs [get_ports {quad_valid[*] quad_data[*] vis_ready[*] l2_req_credit l2_rsp_valid l2_rsp_data[*]}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay -clock core_clk -reference_pin $reference -min -10 -add_delay $inputs
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mulberry_slice"} { lappend slices [get_cells [$inst getName]] }
}
set_timing_derate -early -cell_delay 0.90 $slices
unset_dont_use $weak_buffers
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use $weak_buffers
set_timing_derate -early -cell_delay 0.95 $slices
foreach net [dict values $held] { $net setDoNotTouch 0 }
report_check_types -max_slew -max_capacitance -violators > $reports/eco6_after_electrical.rpt
report_corners eco6_after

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
puts "eco6: [llength $changed] new or resized cells, [llength $routed] nets routed again"
route_changed $reports/eco6_route_drc.rpt eco6
save_design eco6
