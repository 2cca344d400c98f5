# Usage: tclsh handoff_sdc_check.tcl SDC

set name [lindex $argv 0]
set file [open $name]
set faults {}
set clocks 0
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*create_clock\s} $line]} { incr clocks }
  if {[regexp {^\s*(source|exec|open|load|package)\s} $line]} {
    lappend faults "$name:$number: reads a file or a program: $line"
  } elseif {[regexp {(^|[\s\{\"\[])/[A-Za-z]} $line]} {
    lappend faults "$name:$number: names a path of this machine: $line"
  } elseif {[regexp {::env|\[info\s|at_mean_arrival|mean_clock_arrival|clock_arrival} $line]} {
    lappend faults "$name:$number: leaves a figure to the reader's session: $line"
  }
}
close $file

if {!$clocks} {
  lappend faults "$name: creates no clock"
}
foreach fault $faults {
  puts $fault
}
if {[llength $faults]} {
  puts "FAIL $name: [llength $faults] faults"
  exit 1
}
puts "PASS $name: self-contained, $clocks clocks"
