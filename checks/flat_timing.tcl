source [file join [file dirname [info script]] flat_design.tcl]

# The slice SDC is not read in a flat session, so the slice SRAMs get their typical-only
# derate of 10% here.
foreach name $::env(FLAT_TYPICAL_ONLY_CELLS) {
  set cells [get_lib_cells -quiet */$name]
  if {$cells eq ""} continue
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# CHECKS
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns $setup_tns $hold_tns] {
  if {$value eq "" || ![string is double $value]} {
    session_fail "sta returned no slack"
  }
}
puts [format "check: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "FIGURE setup_wns_ps %.1f" $setup_wns]
puts [format "FIGURE hold_wns_ps %.1f" $hold_wns]

set failures 0

# REGISTER CLOCKS
# A register without a rising clock arrival has no setup or hold check, so a mode that leaves
# one unclocked fails here. OpenSTA passes only the falling edge through a clock gate whose SE is
# held at 1.
set clock_pins [all_registers -clock_pins]
set unclocked 0
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    incr unclocked
    if {$unclocked <= 10} { puts "check:   no rising clock arrival at [get_full_name $pin]" }
  }
}
puts "check: [llength $clock_pins] register clock pins, $unclocked without a rising clock arrival"
puts "FIGURE unclocked_registers $unclocked"
if {[llength $clock_pins] == 0} {
  session_fail "no register clock pins"
}
if {$unclocked > 0} {
  puts "FAIL: $unclocked register clock pins have no rising clock arrival"
  incr failures
}

if {$setup_wns < 0} {
  puts [format "FAIL: setup slack %.1f ps, worst paths in %s" $setup_wns $::env(CHECK_PATHS)]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    >> $::env(CHECK_PATHS)
  incr failures
}
if {$hold_wns < 0} {
  puts [format "FAIL: hold slack %.1f ps, worst paths in %s" $hold_wns $::env(CHECK_PATHS)]
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    >> $::env(CHECK_PATHS)
  incr failures
}
if {$failures > 0} {
  puts "FAIL $check_name $session: $failures problems"
  exit 1
}
puts "PASS $check_name $session"
exit 0
