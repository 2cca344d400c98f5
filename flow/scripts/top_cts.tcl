source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/detour.tcl
open_corners $::env(DESIGN_DIR)/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The slices and the staging SRAMs leave core_clk before the tree is built. The builder puts
# macros and clock gates on one tree and then delays the ungated registers to meet it, which
# spread the top's registers from 216 to 636 ps. The SRAMs join the register tree afterwards
# and the slices get a branch of their own.
set core_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
set slice_pins {}
foreach iterm [$core_net getITerms] {
  switch [[[$iterm getInst] getMaster] getName] {
    fakeram_256x128 { lappend sram_pins $iterm }
    mulberry_slice  { lappend slice_pins $iterm }
  }
}
foreach iterm [concat $sram_pins $slice_pins] {
  $iterm disconnect
}
puts "cts: [llength $sram_pins] staging SRAM and [llength $slice_pins] slice clock pins off the tree"

# CLOCK TREES
# The builder takes each clock gate's subtree delay into account and keeps the same number of
# buffer levels on gated and free branches. With insertion delay off it hung the gates on the
# leaves, so their registers came 130 ps after the free ones (265 to 595 ps); balanced this way
# the top's registers spread from 390 to 590 ps, nine in ten between 460 and 590.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 80 \
  -distance_between_buffers 150 \
  -balance_levels \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LONG CLOCK NETS
# In run T1 the free registers' routed trunk nets ran 260 to 280 um at 19 to 27 ohm/um, and
# each of those stages took 150 ps at SS against 35 to 45 ps estimated here, so the latest
# registers came about 170 ps later than estimated. Clock nets are cut to 60 um, where the
# estimate holds.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# CLOCK NETS ACROSS A SLICE
# Buffers that cut clock nets to length stand on the straight line between a net's ends, and
# the legalizer moves those that land on a slice to one side of it. In run T3 one such net
# (wire20235 to wire20234) crossed slice 0 on M7 and took 135 ps at FF, and the lane 0 entry 7
# registers behind it missed hold by 212 ps. Each such net gets a clock buffer at the corner of
# its detour before the tree is levelled.
legalize_and_detour detour_clock CLOCK

# WIDE CLOCK NETS
# Below each lane buffer entry's clock gate, one buffer drives sixteen leaf buffers spread along
# the north band, at 170 ps of slew. Such nets are split into groups of four along their longer
# side, each with a buffer at the group's centre. Leaf nets of the lane buffers in the crowded
# north band routed at up to 1.5 times their estimated slew (run T3: 76.4 ps at TT against 50.5
# estimated at SS), so leaf nets over 45 ps are split as well, into groups of eight registers.
set split_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
  set loads {}
  set worst 0.0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      incr registers
    } elseif {![regexp {^(BUF|ICG)} $master]} {
      set loads {}
      break
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
    lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  if {$registers > 0 && $registers < [llength $loads]} continue
  set limit [expr {$registers > 0 ? 45 : 75}]
  set group_size [expr {$registers > 0 ? 8.0 : 4.0}]
  if {$worst <= $limit || [llength $loads] < 8} continue
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {int(ceil([llength $loads] / $group_size))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {$members eq {}} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
    set buffer [odb::dbInst_create $block $split_master clock_split_${split}_$group]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block clock_split_${split}_${group}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $output
    }
  }
  incr split
}
estimate_parasitics -placement
puts "cts: $split wide clock nets split"

# FAR CLOCK GATES
# The builder clusters clock gates with sinks on the far side of a slice, and such a gate is
# fed around it. In run T4's first tree the lane 0 entry 2 gate came 350 ps after the mean
# gate, behind two detours. A core_clk gate 50 ps or more after the median gate gets a buffer
# of its own, fed from the net that drives the nearest leaf buffer of the ungated register
# tree, within 60 um and at least 50 ps earlier than the gate.
proc ungated_core_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc clock_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

set feeds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $feeds [$net getName]]} continue
  dict set feeds [$net getName] {}
  if {![ungated_core_leaf $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
      dict set feeds [$net getName] [list [[$leaf findITerm A] getNet] {*}[$leaf getLocation] [clock_arrival $leaf A]]
    }
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  lappend gates [list $inst [get_property $pin arrival_max_rise]]
}
set median [lindex [lsort -real -index 1 $gates] [expr {[llength $gates] / 2}] 1]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set moved 0
foreach gate $gates {
  lassign $gate inst arrival
  if {$arrival < $median + 50} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_distance [expr {60 * $dbu}]
  dict for {name feed} $feeds {
    if {$feed eq ""} continue
    lassign $feed net feed_x feed_y feed_arrival
    if {$feed_arrival > $arrival - 50} continue
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  set buffer [odb::dbInst_create $block $feed_master clock_gate_feed_$moved]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set output [odb::dbNet_create $block clock_gate_feed_${moved}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  set input [$inst findITerm CLK]
  $input disconnect
  $input connect $output
  incr moved
}
estimate_parasitics -placement
puts [format "cts: %d late clock gates fed from a nearer net, median gate at %.1f ps" $moved $median]

# EARLY LEAVES
# The builder leaves a tail of leaf buffers whose registers come 40 ps or more before the
# mean, which at the fast corner became 100 ps hold misses (run T1). Each leaf whose registers
# come on average 15 ps or more before the mean of all core_clk registers gets a buffer ahead
# of it, in up to six rounds.
set trim_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
for {set round 0} {$round < 6} {incr round} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { dict lappend leaves [[$iterm getInst] getName] [get_property $pin arrival_max_rise] }
    }
  }
  set arrivals [concat {*}[dict values $leaves]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set delayed 0
  dict for {leaf leaf_arrivals} $leaves {
    if {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals] > $mean - 15} continue
    set inst [$block findInst $leaf]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set buffer [odb::dbInst_create $block $trim_master clock_trim_${round}_$delayed]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$input getNet]
    set output [odb::dbNet_create $block clock_trim_${round}_${delayed}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $input disconnect
    $input connect $output
    incr delayed
  }
  estimate_parasitics -placement
  puts [format "cts: trim round %d, core_clk registers' mean %.1f ps, %d early leaves delayed" $round $mean $delayed]
  if {$delayed == 0} break
}

# LATE BRANCHES
# A clock gate whose registers come on average 30 ps or more after the mean, or else a leaf
# buffer whose registers do, is moved up one level, onto the net that drives its own driver,
# when that driver is a plain buffer.
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}
for {set round 0} {$round < 3} {incr round} {
  set groups {}
  set all {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend all [list $arrival [$inst getName]]
    set leaf [clock_driver [$inst findITerm CLK]]
    set owner $leaf
    for {set node $leaf} {$node ne ""} {set node [clock_driver [clock_input $node]]} {
      if {[string match ICG* [[$node getMaster] getName]]} {
        set owner $node
        break
      }
      if {![string match BUF* [[$node getMaster] getName]]} break
    }
    if {$owner ne ""} { dict lappend groups [$owner getName] $arrival }
  }
  set all [lsort -real -index 0 $all]
  set count [llength $all]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $all {lindex $item 0}]] / $count}]
  set moved 0
  dict for {owner arrivals} $groups {
    if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] < $mean + 30} continue
    set input [clock_input [$block findInst $owner]]
    set parent [clock_driver $input]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
    set upper [[$parent findITerm A] getNet]
    if {[$upper getSigType] ne "CLOCK" || [llength [$upper getBTerms]] > 0} continue
    $input disconnect
    $input connect $upper
    incr moved
  }
  estimate_parasitics -placement
  puts [format "cts: late round %d, core_clk registers %.1f to %.1f ps (5%% %.1f, 95%% %.1f), %d late branches moved up" \
    $round [lindex $all 0 0] [lindex $all end 0] [lindex $all [expr {$count / 20}] 0] \
    [lindex $all [expr {$count * 19 / 20}] 0] $moved]
  foreach item [lrange $all end-2 end] { puts "cts:   late [lindex $item 1] at [format %.1f [lindex $item 0]] ps" }
  if {$moved == 0} break
}

# Moving a branch up can lead its net across a slice again.
legalize_and_detour detour_clock_late CLOCK

foreach clock {core_clk ring_clk} {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "cts: %s registers from %.1f to %.1f ps, mean %.1f ps" $clock \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# STAGING SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, fed from the net that drives the nearest leaf
# buffer of the core_clk register tree that no clock gate drives. On a leaf net itself, the
# SRAM's pin and wire raise that leaf's slew, as in the slice.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  dict set leaves [$net getName] {}
  if {![ungated_core_leaf $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list [[[$iterm getInst] findITerm A] getNet] {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  dict for {name leaf} $leaves {
    if {$leaf eq ""} continue
    lassign $leaf parent leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set leaf_net [odb::dbNet_create $block sram_clock_leaf_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  puts [format "cts: %s/clk on its own buffer from %s, %.1f um from the nearest leaf" \
    [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# SLICE CLOCK BRANCH
# The channels have no rows, so every slice clock pin is fed from a buffer in a band. A buffer
# at the core_clk pin drives one feed buffer for each slice in the west band. Slices 0 and 2
# face the west band, and their branch buffers stand beside their pins. Slices 1 and 3 are fed
# from the north-west and south-west corners of the array, and their branch buffers stand in
# the north and south bands at the ends of the vertical channel, 81 um from the pin. Delay
# stages ahead of the earlier branches then level the four pins, and stages at the root bring
# the slices' registers, through the insertion in their timing view, to the mean arrival of the
# top's registers.
proc clock_buffer {block name master input x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
  set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  $inst setLocation [expr {$x / $site * $site}] [expr {$y / $row * $row}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set core_pin [[$block findBTerm core_clk] getBBox]
set root_x [expr {[$core_pin xMax] + 2 * $dbu}]
set root_y [$core_pin yMin]
set trunk [clock_buffer $block slice_clock_root BUFx16f_ASAP7_75t_L $core_net $root_x $root_y]

set array_west [tcl::mathfunc::min {*}[lmap iterm $slice_pins {[[$iterm getInst] getBBox] xMin}]]
set feed_x [expr {$array_west - 6 * $dbu}]
set branches {}
foreach iterm $slice_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set name [$inst getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {[$box xMin] == $array_west} {
    set feed [clock_buffer $block ${name}_clock_feed BUFx12_ASAP7_75t_L $trunk $feed_x [expr {($root_y + $pin_y) / 2}]]
    set branch_x $feed_x
    set branch_y $pin_y
  } else {
    set corner_y [expr {$pin_y > $root_y ? [$box yMax] + 3 * $dbu : [$box yMin] - 3 * $dbu}]
    set feed [clock_buffer $block ${name}_clock_feed BUFx12_ASAP7_75t_L $trunk $feed_x $corner_y]
    set branch_x [expr {[$box xMin] - 6 * $dbu}]
    set branch_y $corner_y
  }
  set branch [clock_buffer $block ${name}_clock_branch BUFx12_ASAP7_75t_L $feed $branch_x $branch_y]
  $iterm connect $branch
  dict set branches $name [list $iterm $branch_x $branch_y]
}

# The branch nets run up to 170 um, so they are cut to 60 um as well before the pins are levelled.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
for {set round 0} {$round < 8} {incr round} {
  set latest [tcl::mathfunc::max {*}[lmap {name entry} $branches {pin_arrival [lindex $entry 0]}]]
  set added 0
  dict for {name entry} $branches {
    lassign $entry iterm branch_x branch_y
    if {[pin_arrival $iterm] > $latest - 15} continue
    set input [[[$block findInst ${name}_clock_branch] findITerm A] getNet]
    set delay [clock_buffer $block ${name}_clock_level_$round BUFx12_ASAP7_75t_L $input $branch_x $branch_y]
    set branch_input [[$block findInst ${name}_clock_branch] findITerm A]
    $branch_input disconnect
    $branch_input connect $delay
    incr added
  }
  if {$added == 0} break
  estimate_parasitics -placement
}
dict for {name entry} $branches {
  puts [format "cts: %s clock pin at %.1f ps" $name [pin_arrival [lindex $entry 0]]]
}

proc view_insertion {lib} {
  set text [read [set file [open $lib]]]
  close $file
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    $text -> rise fall
  return [expr {($rise + $fall) / 2.0}]
}
set slice_lib [lsearch -inline $::env(SLOW_LIB_FILES) *mulberry_slice*]
set insertion [view_insertion $slice_lib]

proc register_mean {block} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc slice_arrival {pins} {
  set worst 0.0
  foreach iterm $pins {
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
  }
  return $worst
}
set target [expr {[register_mean $block] - $insertion}]
set stage 0
set head slice_clock_root
while {[slice_arrival $slice_pins] < $target - 10 && $stage < 40} {
  set stage_net [clock_buffer $block slice_clock_delay_$stage BUFx12_ASAP7_75t_L $core_net $root_x $root_y]
  set input [[$block findInst $head] findITerm A]
  $input disconnect
  $input connect $stage_net
  set head slice_clock_delay_$stage
  estimate_parasitics -placement
  incr stage
}
puts [format "cts: slice pins at %.1f ps with %d delay stages, target %.1f ps (registers' mean less %.1f ps)" \
  [slice_arrival $slice_pins] $stage $target $insertion]
legalize_and_detour detour_clock_branch CLOCK

# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again so that port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set clock_report $::env(DESIGN_DIR)/reports/cts_clock.rpt
report_clock_latency -include_internal_latency > $clock_report
report_clock_skew -setup -include_internal_latency >> $clock_report
report_clock_skew -hold -include_internal_latency >> $clock_report
report_clock_latency -include_internal_latency
report_corners cts_before_repair

# TIMING REPAIR
# Nets left across a slice by placement's repair get their detour first, so that repair sees
# their real length, and those that the repair makes get theirs before the last legalization.
# Routed nets came out slower than this estimate (run T3: 420 pins over the 200 ps slew limit,
# most of them between 200 and 290 ps), so slew and capacitance are repaired with 20% margin.
# The detours of the last round get their legs buffered too: in T3 the route stage detoured 16
# nets without repair, and one of them took 257 ps on the worst setup path.
legalize_and_detour detour_cts
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_pin_swap
estimate_parasitics -placement

# The platform bars the HB delay cells with every other *xp* cell. Hold repair with buffers
# alone put in 12,714 and left 1,812 endpoints short at FF in run T4 (scan paths between
# registers of the lane buffers and tile engine), so the delay cells are freed for it alone.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 50
set_dont_use $delay_cells
legalize_and_detour detour_repair
legalize_and_detour detour_clock_repair CLOCK
check_placement -verbose
global_connect
estimate_parasitics -placement

report_corners cts
report_clock_latency -include_internal_latency >> $::env(DESIGN_DIR)/reports/cts.rpt
save_design cts
