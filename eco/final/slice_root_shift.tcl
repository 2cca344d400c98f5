source [file join [file dirname [info script]] .. .. flow scripts open.tcl]

# ROOT SHIFT OF THE FINAL SLICE'S CLOCK TREE
# The final slice's tree reaches its sinks about 14 ps earlier than the base slice's (late
# insertion at SS from the core_clk pin: mean 235.2 ps against 248.8 ps), and its earliest sinks
# lie under the 230 ps floor of the slice's window (run F3: 1,456 of 4,984). The window stage
# before this one swaps single leaf buffers and cannot lift so many. The final top keeps the base
# top's tree, which was matched to the base slice's insertion, so the whole tree is moved later:
# the buffers nearest the pin take RVT in place of LVT, level by level from the root, and a
# buffer at a level is kept at RVT only while the latest sink stays under the ceiling less the
# margin. The swaps keep every cell's footprint and pins, so no cell moves and no wire changes,
# and the extracted parasitics of the route stay valid.
#
# Reads insertion.odb and eco_before.spef, writes root_shift.odb.

set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
open_design $::env(DESIGN_DIR)/insertion.odb
read_spef $::env(DESIGN_DIR)/eco_before.spef
set block [ord::get_db_block]

# The window of the base slice's clock window stage (flow/scripts/slice_insertion.tcl).
set floor 230
set ceiling 290
set margin 5
set max_level 4

# Late arrival at SS, in ps, of every flop and SRAM clock pin, sorted.
proc sink_arrivals {block} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      set pins {CLK}
    } elseif {[$master isBlock]} {
      set pins {clk wclk rclk}
    } else {
      continue
    }
    foreach pin_name $pins {
      if {[$inst findITerm $pin_name] eq "NULL"} continue
      set vertex [lindex [[sta::find_pin "[$inst getName]/$pin_name"] vertices] 0]
      dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
        if {[lindex $key 2] eq "rise"} { lappend arrivals [expr {$seconds * 1e12}] }
      }
    }
  }
  if {![llength $arrivals]} { error "root shift: no clock sinks found" }
  return [lsort -real $arrivals]
}

proc window_line {tag arrivals} {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set under 0
  foreach arrival $arrivals { if {$arrival < $::floor} { incr under } }
  return [format "root shift: %s: %d clock pins, late insertion %.1f to %.1f ps, mean %.1f ps, %d under %d ps" \
    $tag [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean $under $::floor]
}

# Buffers and inverters of the tree by level from the pin; a clock gate ends a branch.
proc tree_levels {block levels} {
  set net [[$block findBTerm core_clk] getNet]
  if {$net eq "NULL"} { error "root shift: core_clk has no net" }
  set frontier [list $net]
  set result {}
  for {set level 0} {$level < $levels && [llength $frontier]} {incr level} {
    set next {}
    set insts {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        lappend insts $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    lappend result $insts
    set frontier $next
  }
  return $result
}

set arrivals [sink_arrivals $block]
puts [window_line "before" $arrivals]

set db [ord::get_db]
set swaps 0
set level 0
foreach insts [tree_levels $block $max_level] {
  if {[lindex $arrivals 0] >= $floor + $margin} break
  foreach inst $insts {
    if {[lindex $arrivals 0] >= $floor + $margin} break
    set old [$inst getMaster]
    if {![regexp {^(.*_)L$} [$old getName] -> base]} continue
    set new [$db findMaster ${base}R]
    if {$new eq "NULL"} continue
    $inst swapMaster $new
    set trial [sink_arrivals $block]
    if {[lindex $trial end] > $ceiling - $margin} {
      $inst swapMaster $old
      puts [format "root shift: level %d %s stays %s (latest would be %.1f ps)" $level [$inst getName] \
        [$old getName] [lindex $trial end]]
      continue
    }
    set arrivals $trial
    incr swaps
    puts [format "root shift: level %d %s %s to %s, %.1f to %.1f ps" $level [$inst getName] [$old getName] \
      [$new getName] [lindex $arrivals 0] [lindex $arrivals end]]
  }
  incr level
}
puts [window_line "after $swaps swaps" $arrivals]
if {[lindex $arrivals 0] < $floor || [lindex $arrivals end] > $ceiling} {
  puts [format "root shift: window %d to %d ps not met" $floor $ceiling]
}

write_db $::env(DESIGN_DIR)/root_shift.odb
