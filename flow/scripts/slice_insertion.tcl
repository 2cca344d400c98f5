source [file dirname [info script]]/open.tcl

# The window is judged as the hand-off views report it: at SS, on the extracted route, from an
# ideal edge at the core_clk pin, so the ports get no driving cell here.
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
open_design $::env(DESIGN_DIR)/route.odb
read_spef $::env(DESIGN_DIR)/eco_before.spef
set block [ord::get_db_block]

# CLOCK BUDGET
# Late insertion from the core_clk pin to every flop and SRAM clock pin, in ps. The window is
# as wide as the allowed spread (60 ps), so meeting its ends meets the spread too. The ends are
# met with 5 ps to spare, because they are read here before the ECO reroutes nets beside the tree.
set floor 230
set ceiling 290
set margin 5

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Every flop and SRAM clock pin with its late arrival, earliest first.
proc clock_sinks {block} {
  sta::worst_slack_cmd max
  set sinks {}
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
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} continue
      set vertex [lindex [[sta::find_pin "[$inst getName]/$pin_name"] vertices] 0]
      dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
        if {[lindex $key 2] eq "rise"} { lappend sinks [list [expr {$seconds * 1e12}] $iterm] }
      }
    }
  }
  return [lsort -real -index 0 $sinks]
}

# The buffer that feeds the clock gate above a sink, so that the whole gated subtree moves
# together, or the sink's own buffer where no gate is above it.
proc feeding_buffer {iterm} {
  set leaf ""
  set net [$iterm getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set driver [driver_of [[$inst findITerm CLK] getNet]]
      if {$driver ne ""} { return [$driver getInst] }
      return $leaf
    }
    if {$leaf eq ""} { set leaf $inst }
    set net [[$inst findITerm A] getNet]
  }
  return $leaf
}

# WINDOW
# The buffer above the earliest sink takes the next slower threshold voltage and the one above
# the latest the next faster. The Vt flavours of a cell share its footprint and pins, so no
# cell moves and no wire changes. Each buffer is swapped once at most.
set slower {SL L L R R R}
set faster {R L L SL SL SL}
set swapped [dict create]
for {set round 1} {1} {incr round} {
  set sinks [clock_sinks $block]
  lassign [lindex $sinks 0] earliest early_pin
  lassign [lindex $sinks end] latest late_pin
  puts [format "insertion: round %d, %d clock pins, late insertion %.1f to %.1f ps, spread %.1f ps" \
    $round [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]

  set moves {}
  if {$earliest < $floor + $margin} { lappend moves $early_pin $slower }
  if {$latest > $ceiling - $margin} { lappend moves $late_pin $faster }
  if {![llength $moves] || $round == 6} break

  set progress 0
  foreach {pin steps} $moves {
    set inst [feeding_buffer $pin]
    set name [[$inst getMaster] getName]
    if {[dict exists $swapped [$inst getName]] || ![regexp {^(.*_)(SL|L|R)$} $name -> base vt]
        || [dict get $steps $vt] eq $vt} {
      puts "insertion: [$inst getName] ($name) above [[$pin getInst] getName] has no further step"
      continue
    }
    set master [[ord::get_db] findMaster $base[dict get $steps $vt]]
    $inst swapMaster $master
    dict set swapped [$inst getName] 1
    set progress 1
    puts "insertion: [$inst getName] $name to [$master getName], above [[$pin getInst] getName]"
  }
  if {!$progress} break
}
if {$earliest < $floor || $latest > $ceiling} {
  puts [format "insertion: window %d to %d ps not met" $floor $ceiling]
}

write_db $::env(DESIGN_DIR)/insertion.odb
