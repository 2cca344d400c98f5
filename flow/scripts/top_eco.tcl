source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_nets.tcl
source [file dirname [info script]]/detour.tcl
set ::clock_tree_built 1
open_corners $::env(DESIGN_DIR)/route.odb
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

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database, so the wires are extracted in a
# session of their own (top_extract.tcl) and read here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DESIGN_DIR)/eco_before.spef
}
report_corners eco_before
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.rpt

# REPAIR
# Clock nets that the tree stage left across a slice get their corner buffer here. In run T2
# four did, and one of them put 135 ps at FF into the branch of a lane buffer's clock gates.
# Setup, slew and hold are then repaired once more on the extracted wires.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
global_route -start_incremental

# EARLY LEAVES
# A leaf buffer whose registers come on average 20 ps or more before the mean of the top's
# registers gets a delay buffer ahead of it. Run T6's tree stage left 662 registers of the east
# band between 450 and 470 ps against a mean of 501 ps, which set the flat block's skew.
set_propagated_clock [all_clocks]
set leaves {}
set all_late {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set late [get_property $pin arrival_max_rise]
  lappend all_late $late
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { dict lappend leaves [[$iterm getInst] getName] $late }
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$all_late] / [llength $all_late]}]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delayed 0
dict for {leaf lates} $leaves {
  set leaf_mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  if {$leaf_mean > $register_mean - 20} continue
  set inst [$block findInst $leaf]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  set buffer [odb::dbInst_create $block $delay_master eco_clock_delay_$delayed]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$input getNet]
  set output [odb::dbNet_create $block eco_clock_delay_${delayed}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $input disconnect
  $input connect $output
  incr delayed
}
puts [format "eco: top registers' mean %.1f ps, %d early leaves delayed" $register_mean $delayed]

# RING CLOCK GATES
# Delay stages that the tree stage of run T6 put ahead of the ring clock's gates, aimed at the
# core clock's target, are taken out. Their registers came up to 290 ps after the ring clock's
# ungated ones.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set bypassed 0
set rewired {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[clock_source [$clock_pin getNet]] ne "ring_clk"} continue
  while {1} {
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clock_level_gate_* [$driver getName]]} break
    set stage_net [$clock_pin getNet]
    set upstream [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upstream
    if {[llength [$stage_net getITerms]] <= 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $stage_net
    }
    incr bypassed
    lappend rewired $inst
  }
}
puts "eco: $bypassed delay stages ahead of ring clock gates removed"

# SLOW CLOCK NETS
# A clock net whose routed slew exceeds 70 ps at SS (about 60 ps at TT) has its loads split into
# groups of four along its longer side, each driven by a buffer at the group's centre. In run T6
# one net of the east band's tree ran 90 um to eleven leaf buffers and a register, at 205 ps of
# slew at TT, and that register set the port skew. Nets of up to four loads, among them the
# trunk's, are left alone, since a buffer there delays every sink below it alike.
set split_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  if {$worst <= 70 || [llength $loads] < 5} continue
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {int(ceil([llength $loads] / 4.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {$members eq {}} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
    set buffer [odb::dbInst_create $block $split_master eco_clock_split_${split}_$group]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block eco_clock_split_${split}_${group}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $output
    }
  }
  puts [format "eco: clock net %s at %.1f ps split in %d" [$net getName] $worst $groups]
  incr split
}

detour_slice_crossings detour_eco_clock CLOCK BUFx12_ASAP7_75t_L
detour_slice_crossings detour_eco
repair_design -slew_margin 15
repair_timing -setup -setup_margin 10 -skip_pin_swap
if {$::env(TOP_ECO_HOLD)} {
  repair_timing -hold -hold_margin 15 -max_buffer_percent 30
}

# Hold buffers can load a net past its slew limit, so slew and capacitance are repaired again.
repair_design -slew_margin 15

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
foreach inst [concat $changed $rewired] {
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
# routed again, and the route is repeated, at most twice.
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
  set failed_nets {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
    lappend failed_nets [[$block findITerm $pin] getNet]
    puts "eco: attempt $attempt stopped on $pin, its net is routed again"
  }
  destroy_wires $failed_nets
}

save_design eco
