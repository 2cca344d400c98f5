source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/detour.tcl
source [file dirname [info script]]/top_clock.tcl
open_corners $::env(DESIGN_DIR)/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# FLOORPLAN BY QUERY
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "mulberry_slice" ? $inst : [continue]}}]]
set boxes [lmap inst $slices {$inst getBBox}]
set array_west [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}]
set array_east [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}]
set array_south [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu)}]
set array_north [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu)}]
set west_slices_east [expr {[[lindex $boxes 0] xMax] / double($dbu)}]
set east_slices_west [expr {[[lindex $boxes 1] xMin] / double($dbu)}]
set south_slices_north [expr {[[lindex $boxes 2] yMax] / double($dbu)}]
set north_slices_south [expr {[[lindex $boxes 0] yMin] / double($dbu)}]
set channel_x [expr {($west_slices_east + $east_slices_west) / 2}]
set channel_y [expr {($south_slices_north + $north_slices_south) / 2}]
set core_net [[$block findBTerm core_clk] getNet]
set clock_pin [[$block findBTerm core_clk] getBBox]
set port_x [expr {[$clock_pin xMax] / double($dbu)}]
set port_y [expr {[$clock_pin yMin] / double($dbu)}]
puts [format "cts: array %.3f to %.3f by %.3f to %.3f um, channel junction at %.3f, %.3f um, core_clk pin at %.3f um" \
  $array_west $array_east $array_south $array_north $channel_x $channel_y $port_y]

proc sink_region {x y} {
  global array_west array_east array_south array_north channel_x channel_y
  if {$y >= $array_north} {
    set band north
  } elseif {$y < $array_south} {
    set band south
  } elseif {$x >= $array_east} {
    set band east
  } elseif {$x < $array_west} {
    set band west
  } else {
    set gaps [list north [expr {$array_north - $y}] south [expr {$y - $array_south}] \
      east [expr {$array_east - $x}] west [expr {$x - $array_west}]]
    set band [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  }
  if {$band in {north south}} {
    return $band-[expr {$x < $channel_x ? "west" : "east"}]
  }
  return $band-[expr {$y < $channel_y ? "south" : "north"}]
}

# CLOCK GATES BESIDE THEIR REGISTERS
# Placement leaves a clock gate where its enable logic pulls it, and a lane buffer entry's 161
# registers follow their bits' slice pins across the whole north band. In run T6's first trials
# such gates stood 100 um from their registers, and one gate's tree spread its registers from 503
# to 707 ps. Each gate's registers are grouped in cells of 60 um, every further group gets a
# clone of the gate with the same inputs, and each gate stands at the centre of its group.
set cell_size [expr {60 * $dbu}]
set cloned 0
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set groups {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set region [sink_region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    dict lappend groups [list $region [expr {int($x / $cell_size)}] [expr {int($y / $cell_size)}]] [list $iterm $x $y]
  }
  set index 0
  foreach {key members} $groups {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set clone_net [odb::dbNet_create $block [$output getName]_clone_$index]
      $clone_net setSigType CLOCK
      [$gate findITerm GCLK] connect $clone_net
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $clone_net
      }
      incr cloned
    }
    $gate setLocation [expr {round([mean [lmap member $members {lindex $member 1}]])}] \
      [expr {round([mean [lmap member $members {lindex $member 2}]])}]
    $gate setPlacementStatus PLACED
    incr moved_gates
    incr index
  }
}
legalize
estimate_parasitics -placement
puts "cts: $cloned clock gates cloned, $moved_gates gates placed at the centre of their registers"

# SINKS BY REGION
# Every core_clk sink of the top stands in one of four bands around the slice array. Each band
# is cut in two at the channel's axis, and each half gets a tap for its ungated registers and
# one for its clock gates.

set sram_pins {}
set slice_pins {}
set regions {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "mulberry_slice"} {
    lappend slice_pins $iterm
    continue
  }
  if {[string match fake* $master]} {
    lappend sram_pins $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set kind [expr {[string match ICG* $master] ? "gates" : "registers"}]
  dict lappend regions [sink_region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] [list $iterm $kind $x $y]
}
foreach iterm [concat $sram_pins $slice_pins] {
  $iterm disconnect
}
dict for {region sinks} $regions {
  set counts {}
  foreach sink $sinks { dict incr counts [lindex $sink 1] }
  puts "cts: region $region, $counts"
}

# SLICE BRANCHES
# A root buffer at the pin drives the trunk along the horizontal channel. Slices 0 and 2 are fed
# from the west band beside their pins, and slices 1 and 3 from the junction of the channels, up
# and down the vertical channel.
set trunk_master BUFx16f_ASAP7_75t_L
set west_feed [clock_chain $block clock_root $trunk_master $core_net [list [expr {$port_x + 2}] $port_y]]
set junction [clock_chain $block clock_trunk $trunk_master $west_feed [list \
  [expr {($port_x + $channel_x) / 2}] $channel_y $channel_x [expr {$north_slices_south + 2}]]]

set branch_ends {}
foreach iterm $slice_pins {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  if {$pin_x < $channel_x} {
    set start $west_feed
    set lane_x [expr {$array_west - 6}]
  } else {
    set start $junction
    set lane_x $channel_x
  }
  set branch [clock_chain $block ${name}_clock $trunk_master $start [list \
    $lane_x [expr {($channel_y + $pin_y) / 2}] [expr {$pin_x - 3}] $pin_y]]
  $iterm connect $branch
  dict set branch_ends $name [list $iterm ${name}_clock_1]
}

# BAND SPINES
# The north and south bands are fed up and down the vertical channel from the junction, the
# east band along the horizontal channel and the west band from the west feed.
proc spine_points {x0 y0 x1 y1 step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend points [expr {$x0 + ($x1 - $x0) * $index / double($count)}] [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
  }
  return $points
}

set spine_step 60.0
set spines [dict create]
dict set spines north [list $junction $channel_x [expr {$array_north + 4}]]
dict set spines south [list $junction $channel_x [expr {$array_south - 4}]]
dict set spines east [list $junction [expr {$array_east + 4}] $channel_y]
dict set spines west [list $west_feed [expr {$array_west - 6}] $channel_y]
set spine_ends {}
set spine_nets [dict create north {} south {} east {} west {}]
dict for {band spine} $spines {
  lassign $spine start x y
  if {$band eq "west"} {
    dict set spine_ends $band [list $start $x $y]
    continue
  }
  set from_x [expr {$band eq "east" ? $channel_x : $channel_x}]
  set from_y [expr {$band eq "east" ? $channel_y : ($band eq "north" ? $north_slices_south : $south_slices_north)}]
  set points [spine_points $from_x $from_y $x $y $spine_step]
  set net [clock_chain $block clock_spine_$band $trunk_master $start $points]
  dict set spine_ends $band [list $net $x $y]
  for {set index 0} {$index < [llength $points] / 2} {incr index} {
    dict lappend spine_nets $band clock_spine_${band}_${index}_net
  }
}

# REGION TAPS
set tap_master BUFx16f_ASAP7_75t_L
set taps {}
set tap_nets {}
dict for {region sinks} $regions {
  set band [lindex [split $region -] 0]
  lassign [dict get $spine_ends $band] start start_x start_y
  set registers [lsearch -all -inline -index 1 $sinks registers]
  set gates [lsearch -all -inline -index 1 $sinks gates]
  set all [concat $registers $gates]
  set centre_x [expr {[mean [lmap sink $all {lindex $sink 2}]] / $dbu}]
  set centre_y [expr {[mean [lmap sink $all {lindex $sink 3}]] / $dbu}]
  set points [spine_points $start_x $start_y $centre_x $centre_y $spine_step]
  set feed [clock_chain $block clock_feed_$region $trunk_master $start $points]
  dict set taps $region feed clock_feed_${region}_0
  set candidates [concat [list [$start getName]] [dict get $spine_nets $band]]
  for {set index 0} {$index < [llength $points] / 2} {incr index} {
    lappend candidates clock_feed_${region}_${index}_net
  }
  dict set taps $region candidates [lsort -unique $candidates]
  foreach kind {registers gates} members [list $registers $gates] {
    if {$members eq {}} continue
    set x [mean [lmap sink $members {lindex $sink 2}]]
    set y [mean [lmap sink $members {lindex $sink 3}]]
    set tap [clock_buffer $block clock_tap_${region}_$kind $tap_master $feed $x $y]
    foreach sink $members {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap
    }
    lappend tap_nets [$tap getName]
    dict set taps $region $kind clock_tap_${region}_$kind
  }
}
legalize
estimate_parasitics -placement
set trunk_report [open $::env(DESIGN_DIR)/reports/clock_trunk.rpt w]
puts $trunk_report [format "%-44s %-9s %-9s %s" buffer x_um y_um late_ps]
foreach inst [$block getInsts] {
  if {![regexp {^(clock_|u_slice_\d_clock)} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts $trunk_report [format "%-44s %-9.2f %-9.2f %.1f" [$inst getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [pin_late $inst Y]]
}
close $trunk_report

# LOCAL TREES
# The builder builds only below the taps and the clock gates, and the ring clock's tree.
set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} { lappend gate_nets [$output getName] }
}
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis \
  -clk_nets [join [concat $tap_nets $gate_nets $ring_net] " "] \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
legalize_and_detour detour_clock CLOCK

# SLICE PINS LEVELLED
# The pins are levelled to 250 ps or to the latest pin if that is later. The top's registers
# are matched to the pins plus the slices' mean insertion, and the regions' own trees reach no
# earlier than about 440 ps. Levelled to their latest pin at 209 ps, the pins set a target of
# 455 ps, which the region and gate rounds could not meet, and the top's registers spread from
# 441 to 945 ps (run T8b's first tree stage).
set stage_master BUFx12_ASAP7_75t_L
set pin_floor 250.0
for {set round 0} {$round < 8} {incr round} {
  set arrivals {}
  dict for {name entry} $branch_ends {
    lassign $entry iterm driver
    dict set arrivals $name [pin_late [$iterm getInst] core_clk]
  }
  set latest [tcl::mathfunc::max $pin_floor {*}[dict values $arrivals]]
  set added 0
  dict for {name arrival} $arrivals {
    if {$arrival > $latest - 10} continue
    delay_ahead $block [lindex [dict get $branch_ends $name] 1] ${name}_clock_level_$round $stage_master
    incr added
  }
  if {$added == 0} break
  estimate_parasitics -placement
}
dict for {name entry} $branch_ends {
  puts [format "cts: %s clock pin at %.1f ps" $name [pin_late [[lindex $entry 0] getInst] core_clk]]
}

# REGIONS MATCHED TO THE SLICES
# The slices' own sinks come their mean insertion after the pin (the per-pin report of the
# slice's views, at SS with derates). Each region's registers are brought to that mean, first
# the gated against the ungated ones at the region's two taps, then the region as a whole at
# its feed.
set slice_mean 246.3
if {[info exists ::env(SLICE_INSERTION_REPORT)] && [file exists $::env(SLICE_INSERTION_REPORT)]} {
  set report [open $::env(SLICE_INSERTION_REPORT)]
  regexp {mean ([0-9.]+) ps} [read $report] -> slice_mean
  close $report
}
set pins_mean [mean [lmap iterm $slice_pins {pin_late [$iterm getInst] core_clk}]]
set target [expr {$pins_mean + $slice_mean}]
puts [format "cts: slice pins' mean %.1f ps, slice sinks' mean insertion %.1f ps, target %.1f ps" $pins_mean $slice_mean $target]

proc region_arrivals {block regions_of_gates regions_of_registers} {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set gate [register_gate $inst]
    if {$gate ne ""} {
      if {![dict exists $regions_of_gates [$gate getName]]} continue
      set key [list [dict get $regions_of_gates [$gate getName]] gates]
    } else {
      if {![dict exists $regions_of_registers [$inst getName]]} continue
      set key [list [dict get $regions_of_registers [$inst getName]] registers]
    }
    dict lappend arrivals $key [pin_late $inst CLK]
  }
  return $arrivals
}

set regions_of_gates {}
set regions_of_registers {}
dict for {region sinks} $regions {
  foreach sink $sinks {
    set inst [[lindex $sink 0] getInst]
    if {[lindex $sink 1] eq "gates"} {
      dict set regions_of_gates [$inst getName] $region
    } else {
      dict set regions_of_registers [$inst getName] $region
    }
  }
}

# Each tap is fed from the latest net of its band's spine or feed that is early enough for its
# own tree, and delay stages ahead of it make up the rest.
proc net_late {block name} {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_late [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  return 0.0
}

proc strip_stages {block tap} {
  set input [$tap findITerm A]
  while {1} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clock_level_* [$driver getName]]} return
    set upstream [[$driver findITerm A] getNet]
    set output [$input getNet]
    $input disconnect
    $input connect $upstream
    if {[llength [$output getITerms]] <= 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
  }
}

# Each tap aims its registers' median at the target, and what a round misses by is taken off
# the next round's aim, since a stage is slower than the 21 ps counted when many are chained.
# With the mean and no correction, run T8b's first tree stage left the west bands' registers
# 37 to 46 ps late after six rounds of the same stages, and a gate group whose mean was pulled
# down by a few early registers kept 14 stages that made its other gates 120 ps late.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set stage_delay 21.0
set corrections {}
proc level_taps {kinds rounds tag prefix} {
  upvar #0 block block taps taps target target corrections corrections stage_delay stage_delay \
    stage_master stage_master regions_of_gates regions_of_gates regions_of_registers regions_of_registers
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [region_arrivals $block $regions_of_gates $regions_of_registers]
    set changed 0
    dict for {region entry} $taps {
      foreach kind $kinds {
        if {![dict exists $entry $kind] || ![dict exists $arrivals [list $region $kind]]} continue
        set sink_median [median [dict get $arrivals [list $region $kind]]]
        if {abs($sink_median - $target) <= $stage_delay / 2} continue
        set tap [$block findInst [dict get $entry $kind]]
        set below [expr {$sink_median - [pin_late $tap A]}]
        set correction 0.0
        if {[dict exists $corrections [$tap getName]]} {
          set correction [expr {[dict get $corrections [$tap getName]] + $sink_median - $target}]
        }
        dict set corrections [$tap getName] $correction
        strip_stages $block $tap
        set required [expr {$target - $below - $correction}]
        set choice ""
        set choice_late 0.0
        foreach name [dict get $entry candidates] {
          set late [net_late $block $name]
          if {$choice eq "" || ($late <= $required && $late > $choice_late) || ($choice_late > $required && $late < $choice_late)} {
            set choice $name
            set choice_late $late
          }
        }
        set input [$tap findITerm A]
        $input disconnect
        $input connect [$block findNet $choice]
        set stages [expr {max(0, int(round(($required - $choice_late) / $stage_delay)) - 1)}]
        for {set stage 0} {$stage < $stages} {incr stage} {
          delay_ahead $block [$tap getName] ${prefix}_${region}_${kind}_${round}_$stage $stage_master
        }
        incr changed
      }
    }
    legalize
    estimate_parasitics -placement
    puts "cts: $tag round $round, $changed taps moved"
    if {$changed == 0} break
  }
}
level_taps {registers gates} 6 region clock_level

# Gates whose own trees are short, or long, against their region's are levelled one by one: an
# early gate gets delay stages ahead of its clock pin, and a late one is fed from its tap's input.
# Only core_clk gates are levelled. In run T6 the ring clock's gates took stages aimed at the core
# clock's target, and their registers came 290 ps after the ring clock's others.
for {set round 0} {$round < 3} {incr round} {
  set by_gate {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set gate [register_gate $inst]
    if {$gate ne ""} { dict lappend by_gate [$gate getName] [pin_late $inst CLK] }
  }
  set changed 0
  dict for {name values} $by_gate {
    if {![dict exists $regions_of_gates $name]} continue
    set gate [$block findInst $name]
    set gate_mean [mean $values]
    set clock_pin [$gate findITerm CLK]
    if {$gate_mean < $target - 15} {
      set stages [expr {max(1, int(round(($target - $gate_mean) / $stage_delay)))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set stage_net [clock_buffer $block clock_level_gate_${round}_${changed}_$stage $stage_master \
          [$clock_pin getNet] {*}[$gate getLocation]]
        $clock_pin disconnect
        $clock_pin connect $stage_net
      }
      incr changed
    } elseif {$gate_mean > $target + 25 && [dict exists $regions_of_gates $name]} {
      # The tap's input skips the tap and the levels below it, which can be far more than the
      # gate is late (lane 3's entry 4 came 95 ps early in run T8b), so stages make up the rest.
      set region [dict get $regions_of_gates $name]
      set tap [$block findInst [dict get $taps $region gates]]
      set tap_net [[$tap findITerm A] getNet]
      set gain [expr {[pin_late $gate CLK] - [net_late $block [$tap_net getName]]}]
      set stages [expr {int(round(($gain - ($gate_mean - $target)) / $stage_delay))}]
      $clock_pin disconnect
      $clock_pin connect $tap_net
      for {set stage 0} {$stage < $stages} {incr stage} {
        set stage_net [clock_buffer $block clock_level_gate_${round}_${changed}_$stage $stage_master \
          [$clock_pin getNet] {*}[$gate getLocation]]
        $clock_pin disconnect
        $clock_pin connect $stage_net
      }
      incr changed
    }
  }
  legalize
  estimate_parasitics -placement
  puts "cts: gate round $round, $changed gates levelled"
  if {$changed == 0} break
}

# A late gate fed from its tap's input loads the net that may also feed the region's register
# tap, which then comes late, so the register taps are levelled once more.
level_taps {registers} 3 "register tap" clock_level_again

set arrivals [region_arrivals $block $regions_of_gates $regions_of_registers]
dict for {key values} $arrivals {
  set values [lsort -real $values]
  puts [format "cts: %-22s %5d registers, %.1f to %.1f ps, mean %.1f ps" $key [llength $values] \
    [lindex $values 0] [lindex $values end] [mean $values]]
}

# STAGING SRAMS
# Each SRAM clock pin gets a buffer of its own, fed from the net that drives the nearest leaf
# buffer of its region's ungated registers, so that it is clocked with them.
proc leaf_parent {block region regions_of_registers x y} {
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $regions_of_registers [$inst getName]]} continue
    if {[dict get $regions_of_registers [$inst getName]] ne $region} continue
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best [[[$iterm getInst] findITerm A] getNet]
        set best_distance $distance
      }
    }
  }
  return $best
}

set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set region [sink_region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set parent [leaf_parent $block $region $regions_of_registers $x $y]
  set leaf [clock_buffer $block sram_clock_buffer_$index BUFx12_ASAP7_75t_L $parent $x $y]
  $iterm connect $leaf
  incr index
}
estimate_parasitics -placement
foreach iterm $sram_pins {
  puts [format "cts: %s clock pin at %.1f ps" [[$iterm getInst] getName] [pin_late [$iterm getInst] clk]]
}

# SCAN CHAINS BY LEAF
# The chains were stitched by location before the tree, so neighbours in a chain hung on
# different branches and their shift paths needed hold buffers. Each chain keeps its flops and
# its last flop, and its other flops are taken leaf by leaf, the leaves in the order in which
# the chain first reaches them.
proc next_on_chain {net} {
  set pending [list $net]
  set buffers {}
  for {set depth 0} {$depth < 6 && $pending ne {}} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list $inst $buffers] }
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  return [list "" $buffers]
}

proc chain_members {block chain} {
  set net [$block findNet scan_chain_${chain}_in]
  set members {}
  set buffers {}
  while {1} {
    lassign [next_on_chain $net] flop path
    if {$flop eq ""} break
    lappend members $flop
    lappend buffers {*}$path
    set net [[$flop findITerm QN] getNet]
  }
  return [list $members $buffers]
}

set order_file [open $::env(DESIGN_DIR)/reports/scan_order.rpt w]
puts $order_file [format "%-6s %-9s %-10s %-10s %s" chain position x_um y_um flop]
set scan_buffers {}
foreach chain {16 17 18 19} {
  lassign [chain_members $block $chain] members buffers
  lappend scan_buffers {*}$buffers
  set last [lindex $members end]
  set leaves {}
  foreach flop [lrange $members 0 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $leaves] [list $last]]
  set previous [$block findNet scan_chain_${chain}_in]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set position 0
  foreach flop $order {
    set box [$flop getBBox]
    puts $order_file [format "%-6d %-9d %-10.3f %-10.3f %s" $chain $position \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$flop getName]]
    incr position
  }
  puts "cts: chain $chain restitched over [dict size $leaves] leaves, [llength $order] flops"
}

# Buffers that served only the old shift paths are removed.
set removed 0
for {set round 0} {$round < 6} {incr round} {
  set left {}
  foreach inst $scan_buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      lappend left $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
  if {[llength $left] == [llength $scan_buffers]} break
  set scan_buffers $left
}
puts "cts: $removed buffers of the old shift paths removed"
close $order_file
legalize
estimate_parasitics -placement
save_design cts_tree
if {[info exists ::env(TOP_CTS_TREE_ONLY)] && $::env(TOP_CTS_TREE_ONLY)} { exit }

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
