# Procedures of the top's clock distribution, shared by the tree stage and its checks.

# Clock buffer placed on the site and row grid, driving a new clock net.
proc clock_buffer {block name master input x y} {
  set dbu [$block getDbUnitsPerMicron]
  set row [expr {round(0.27 * $dbu)}]
  set site [expr {round(0.054 * $dbu)}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x) / $site * $site}] [expr {int($y) / $row * $row}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A chain of buffers through the given points in um, each driving the next.
proc clock_chain {block name master input points} {
  set dbu [$block getDbUnitsPerMicron]
  set net $input
  set index 0
  foreach {x y} $points {
    set net [clock_buffer $block ${name}_$index $master $net [expr {$x * $dbu}] [expr {$y * $dbu}]]
    incr index
  }
  return $net
}

# A delay stage placed beside a buffer and put ahead of its input.
proc delay_ahead {block inst_name stage_name master} {
  set inst [$block findInst $inst_name]
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  set stage_net [clock_buffer $block $stage_name $master [$input getNet] $x $y]
  $input disconnect
  $input connect $stage_net
}

proc pin_late {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc mean {values} {
  if {[llength $values] == 0} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The clock gate that a register's clock comes through, or "" for an ungated register.
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![string match BUF* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
