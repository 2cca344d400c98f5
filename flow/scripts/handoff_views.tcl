source [file dirname [info script]]/open.tcl

# One corner a session, so that each view sees only its own libraries. The ports have no
# driving cell (SDC_VIEWS=1), and the routed database takes its extracted parasitics.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set ::clock_tree_built 1
open_design $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set block [ord::get_db_block]
set design [$block getName]

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# CLOCK ARRIVAL
# Early and late arrival of the rising clock edge at a clock pin, in ps from the block's own
# clock pin, derates included.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrival {}
  foreach side {min max} {
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock scene edge
      if {$edge ne "rise"} continue
      dict set arrival clock $clock
      dict set arrival $side [expr {$seconds * 1e12}]
    }
  }
  return $arrival
}

proc pin_kind {pin} {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock]} { return flop }
  if {[string match fake* [$master getName]]} { return sram }
  return block
}

sta::worst_slack_cmd max

# SINKS
# Every register and SRAM clock pin. A depth SRAM has a read and a write clock, and the
# register search finds only one of them, so every clock pin of a macro is taken. A hardened
# block placed here is a branch of the tree, not a sink, so its clock pin is listed with the
# SRAMs and kept out of the sinks.
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
  if {[pin_kind $pin] eq "flop"} {
    dict set clock_pins [get_full_name $pin] $pin
    continue
  }
  set macro_pins [[$pin instance] pin_iterator]
  while {[$macro_pins has_next]} {
    set macro_pin [$macro_pins next]
    if {[$macro_pin is_load] && [sta::is_clock $macro_pin]} {
      dict set clock_pins [get_full_name $macro_pin] $macro_pin
    }
  }
  $macro_pins finish
}

set sinks [open $out/insertion_sinks_$corner.rpt w]
set branches [open $out/insertion_clock_pins_$corner.rpt w]
puts $sinks [format "%-9s %-9s %-10s %-6s %s" early_ps late_ps clock kind pin]
puts $branches [format "%-9s %-9s %-10s %-6s %s" early_ps late_ps clock kind pin]
set lates {}
foreach name [lsort -dictionary [dict keys $clock_pins]] {
  set pin [dict get $clock_pins $name]
  set arrival [clock_arrival $pin]
  if {![dict exists $arrival max]} {
    error "no clock arrives at $name"
  }
  set kind [pin_kind $pin]
  set line [format "%-9.1f %-9.1f %-10s %-6s %s" [dict get $arrival min] [dict get $arrival max] \
    [dict get $arrival clock] $kind $name]
  if {$kind ne "flop"} {
    puts $branches $line
  }
  if {$kind ne "block"} {
    puts $sinks $line
    dict lappend lates [dict get $arrival clock] [dict get $arrival max]
  }
}
dict for {clock values} $lates {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set summary [format "%s %s %s: %d sinks, late arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $design \
    $corner $clock [llength $values] [lindex $values 0] [lindex $values end] $mean \
    [expr {[lindex $values end] - [lindex $values 0]}]]
  puts $sinks $summary
  puts $summary
}
close $sinks
close $branches

# PORT REGISTERS
# For each data port, the clock pins that check it (registers, SRAMs, clock gates and slice
# pins) or launch it. A port held constant in this mode reaches none and is listed as such.
proc check_pins {port} {
  set found {}
  foreach endpoint [get_fanout -from $port -flat -endpoints_only] {
    set edges [[lindex [$endpoint vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {setup hold recovery removal}} {
        dict set found [get_full_name [$edge from_pin]] [$edge from_pin]
      }
    }
    $edges finish
  }
  return [dict values $found]
}

proc launch_pins {port} {
  set found {}
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    if {[$start is_top_level_port]} continue
    lappend found $start
  }
  return $found
}

set ports [open $out/insertion_ports_$corner.rpt w]
puts $ports [format "%-24s %-6s %-9s %6s %-9s %-9s %s" port dir clock pins early_ps late_ps latest]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    set pins [check_pins $object]
  } else {
    set pins [launch_pins $object]
  }
  if {![llength $pins]} {
    puts $ports [format "%-24s %-6s %-9s %6d %-9s %-9s %s" $port $direction - 0 - - "no register in this mode"]
    continue
  }
  set early {}
  set late {}
  set latest ""
  set clock ""
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {![dict exists $arrival max]} continue
    set clock [dict get $arrival clock]
    if {$early eq "" || [dict get $arrival min] < $early} { set early [dict get $arrival min] }
    if {$late eq "" || [dict get $arrival max] > $late} {
      set late [dict get $arrival max]
      set latest [get_full_name $pin]
    }
  }
  if {$late eq ""} {
    error "no clock arrives at the registers of port $port"
  }
  puts $ports [format "%-24s %-6s %-9s %6d %-9.1f %-9.1f %s" $port $direction $clock [llength $pins] $early $late $latest]
}
close $ports
