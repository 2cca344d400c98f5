source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# This sta build crashes on a pin's arrival property until timing has been updated once.
report_tns

proc is_clock_gate {instance} {
  return [get_property $instance is_clock_gate]
}

# CLOCK TREE
# Walk forward from each clock port through buffers, inverters and clock gates, and stop at
# register and SRAM clock pins. Any other cell on a clock net ends the walk there, so that the
# walk never leaks into data logic and from there through a clock gate's enable into another
# clock's registers.
proc lib_cell_is {instance property} {
  set cell [get_lib_cells -quiet -of_objects $instance]
  return [expr {$cell ne "" && [get_property $cell $property]}]
}

proc clock_tree {port} {
  set tree_pins {}
  set sinks {}
  set front [list $port]
  array set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      set iterator [$driver connected_pin_iterator]
      while {[$iterator has_next]} {
        set load [$iterator next]
        if {[get_property $load is_port] || [get_property $load is_hierarchical]} continue
        if {[get_property $load direction] ne "input"} continue
        set name [get_full_name $load]
        if {[info exists seen($name)]} continue
        set seen($name) 1
        lappend tree_pins $load
        set instance [get_cells -of_objects $load]
        if {[is_clock_gate $instance]} {
          if {![get_property $load is_clock]} {
            puts "check:   clock net ends at [get_full_name $load]"
            continue
          }
        } elseif {[get_property $load is_register_clock] || [lib_cell_is $instance is_memory]} {
          lappend sinks $load
          continue
        } elseif {![lib_cell_is $instance is_buffer] && ![lib_cell_is $instance is_inverter]} {
          puts "check:   clock net ends at [get_full_name $load]"
          continue
        }
        foreach output [get_pins -quiet -of_objects $instance -filter "direction==output"] {
          lappend tree_pins $output
          lappend next $output
        }
      }
      $iterator finish
    }
    set front $next
  }
  return [list $tree_pins $sinks]
}

set failures 0
set reached {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    puts "FAIL: clock $clock_name has [llength $sources] source pins"
    incr failures
    continue
  }
  set port [lindex $sources 0]
  lassign [clock_tree $port] tree_pins sinks
  if {[llength $sinks] == 0} {
    puts "FAIL: clock $clock_name reaches no register"
    incr failures
    continue
  }

  # INSERTION AND SKEW
  # Insertion counts from the clock pin of the block, so the arrival at the port (the SDC's
  # driving cell) is taken off.
  set port_arrival [get_property $port arrival_max_rise]
  if {$port_arrival eq ""} { set port_arrival 0.0 }
  set latest -1e9
  set earliest 1e9
  set latest_pin ""
  set earliest_pin ""
  set unclocked 0
  foreach pin $sinks {
    lappend reached [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      incr unclocked
      if {$unclocked <= 10} { puts "check:   no rising clock arrival at [get_full_name $pin]" }
      continue
    }
    set arrival [expr {$arrival - $port_arrival}]
    if {$arrival > $latest} { set latest $arrival; set latest_pin $pin }
    if {$arrival < $earliest} { set earliest $arrival; set earliest_pin $pin }
  }
  if {$unclocked > 0} {
    puts "FAIL: $unclocked sinks of $clock_name have no rising clock arrival"
    incr failures
  }
  set skew [expr {$latest - $earliest}]
  puts [format "check: %s: %d sinks, insertion %.1f to %.1f ps (%s, %s), skew %.1f ps" $clock_name [llength $sinks] \
    $earliest $latest [get_full_name $earliest_pin] [get_full_name $latest_pin] $skew]
  puts [format "FIGURE insertion_ps %s %.1f" $clock_name $latest]
  puts [format "FIGURE skew_ps %s %.1f" $clock_name $skew]
  if {$latest > $insertion_limit} {
    puts [format "FAIL: %s insertion %.1f ps over %s ps" $clock_name $latest $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL: %s skew %.1f ps over %s ps" $clock_name $skew $skew_limit]
    incr failures
  }

  # DESIGN BUDGETS
  # The clock distribution's budgets keep a margin under the limits above (doc/design_review.rst,
  # DR-31): each slice clock pin at most 260 ps from the block's pin, the four within 15 ps; the
  # top's registers and SRAMs within 30 ps of the mean over the slices' sinks; the flat block at
  # most 560 ps at SS and 90 ps of skew at every corner. They are reported here, not judged; the
  # limits are. A slice's pin is read at the earliest clock cell input inside the slice.
  set slice_sinks {}
  set top_sinks {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    set arrival [expr {$arrival - $port_arrival}]
    if {[regexp {^u_slice_\d/} [get_full_name $pin]]} { lappend slice_sinks $arrival } else { lappend top_sinks $arrival }
  }
  if {[llength $slice_sinks] > 0 && [llength $top_sinks] > 0} {
    set slice_inputs {}
    set first [dict create]
    foreach pin $tree_pins {
      if {[get_property $pin direction] ne "input" || ![regexp {^(u_slice_\d)/} [get_full_name $pin] all slice]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
      if {![dict exists $first $slice] || $arrival < [dict get $first $slice]} { dict set first $slice $arrival }
    }
    set slice_labels {}
    foreach slice [lsort [dict keys $first]] {
      set arrival [expr {[dict get $first $slice] - $port_arrival}]
      lappend slice_inputs $arrival
      lappend slice_labels [format "%s %.1f" $slice $arrival]
    }
    set slice_mean [expr {[tcl::mathop::+ {*}$slice_sinks] / double([llength $slice_sinks])}]
    set top_mean [expr {[tcl::mathop::+ {*}$top_sinks] / double([llength $top_sinks])}]
    set outside 0
    foreach arrival $top_sinks {
      if {abs($arrival - $slice_mean) > 30} { incr outside }
    }
    if {[llength $slice_inputs] > 0} {
      puts [format "check: %s budgets: slice clock pins %s ps (at most 260, within 15)" $clock_name \
        [join $slice_labels ", "]]
      puts [format "FIGURE slice_pin_spread_ps %s %.1f" $clock_name \
        [expr {[tcl::mathfunc::max {*}$slice_inputs] - [tcl::mathfunc::min {*}$slice_inputs]}]]
    }
    puts [format "check: %s budgets: %d slice sinks, mean %.1f ps; %d top sinks %.1f to %.1f ps, mean %.1f ps, %d more than 30 ps from the slices' mean" \
      $clock_name [llength $slice_sinks] $slice_mean [llength $top_sinks] [tcl::mathfunc::min {*}$top_sinks] \
      [tcl::mathfunc::max {*}$top_sinks] $top_mean $outside]
    puts [format "FIGURE slice_sink_mean_ps %s %.1f" $clock_name $slice_mean]
    puts [format "FIGURE top_sinks_outside_window %s %d" $clock_name $outside]
  }

  # CLOCK SLEW
  if {[info exists clock_slew_limit($clock_name)]} {
    set limit $clock_slew_limit($clock_name)
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree_pins {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || ![string is double $slew]} continue
      if {$slew > $worst} { set worst $slew; set worst_pin $pin }
      if {$slew > $limit} {
        incr over
        if {$over <= 10} { puts [format "check:   slew %.1f ps at %s" $slew [get_full_name $pin]] }
      }
    }
    puts [format "check: %s: %d clock tree pins, worst slew %.1f ps at %s, limit %s ps" $clock_name \
      [llength $tree_pins] $worst [get_full_name $worst_pin] $limit]
    puts [format "FIGURE clock_slew_ps %s %.1f" $clock_name $worst]
    if {$over > 0} {
      puts "FAIL: $over pins of the $clock_name tree over the $limit ps slew limit"
      incr failures
    }
  } else {
    puts "check: $clock_name: the SDC sets no clock slew limit"
  }
}

# Every register clock pin must belong to a tree that was walked.
array set walked {}
foreach name $reached { set walked($name) 1 }
set orphans 0
foreach pin [all_registers -clock_pins] {
  if {![info exists walked([get_full_name $pin])]} {
    incr orphans
    if {$orphans <= 10} { puts "check:   no clock port reaches [get_full_name $pin]" }
  }
}
if {$orphans > 0} {
  puts "FAIL: $orphans register clock pins are reached from no clock port"
  incr failures
}

if {$failures > 0} {
  puts "FAIL $check_name $session: $failures problems"
  exit 1
}
puts "PASS $check_name $session"
exit 0
