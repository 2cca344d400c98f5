# Usage: tclsh handoff_histogram.tcl OUTPUT SS_SINKS TT_SINKS FF_SINKS

lassign $argv output
set corners {ss tt ff}
set counts {}
set ranges {}
foreach corner $corners report [lrange $argv 1 3] {
  set file [open $report]
  set total 0
  while {[gets $file line] >= 0} {
    lassign $line early late clock
    if {![string is double -strict $late]} continue
    set bin [expr {int(floor($late / 10.0)) * 10}]
    dict incr counts $clock,$corner,$bin
    dict incr counts $clock,$corner,total
    incr total
    if {![dict exists $ranges $clock]} {
      dict set ranges $clock [list $bin $bin]
    }
    lassign [dict get $ranges $clock] low high
    dict set ranges $clock [list [expr {min($low, $bin)}] [expr {max($high, $bin)}]]
  }
  close $file
  if {!$total} {
    error "$report holds no sink"
  }
}

# 10 ps bins of late arrival by clock, each bin from its lower edge
set out [open $output w]
foreach clock [lsort [dict keys $ranges]] {
  lassign [dict get $ranges $clock] low high
  puts $out [format "%-10s %8s %8s %8s" $clock {*}$corners]
  for {set bin $low} {$bin <= $high} {incr bin 10} {
    set row {}
    foreach corner $corners {
      lappend row [expr {[dict exists $counts $clock,$corner,$bin] ? [dict get $counts $clock,$corner,$bin] : 0}]
    }
    puts $out [format "%-10s %8d %8d %8d" $bin {*}$row]
  }
  puts $out [format "%-10s %8d %8d %8d" sinks {*}[lmap corner $corners {dict get $counts $clock,$corner,total}]]
  puts $out ""
}
close $out
