foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(DESIGN_DIR)/final.spef

# S2 RESULT REGISTERS
# The stencil byte is bits 31 to 24 of each lane's result word. The depth bits follow the
# stencil test as well, since the lane's write enable takes the test result.
set stencil_pins {}
set depth_pins {}
set write_pins {}
foreach cell [get_cells -quiet {*u_lane.result_*}] {
  set name [get_full_name $cell]
  set pin {}
  foreach cell_pin [get_pins -of_objects $cell] {
    if {[string match */D [get_full_name $cell_pin]]} {
      set pin $cell_pin
    }
  }
  if {$pin eq ""} continue
  if {[regexp {result_word\[(2[4-9]|3[01])\]} $name]} {
    lappend stencil_pins $pin
  } elseif {[regexp {result_word\[} $name]} {
    lappend depth_pins $pin
  } elseif {[regexp {result_write} $name]} {
    lappend write_pins $pin
  }
}
if {[llength $stencil_pins] != 32 || [llength $depth_pins] != 96 || [llength $write_pins] != 4} {
  error "stencil_loop: found [llength $stencil_pins] stencil, [llength $depth_pins] depth and\
    [llength $write_pins] write enable registers, expected 32, 96 and 4"
}

# START POINTS
# The loop proper starts at the result registers, and the 128 bits of read data start at the
# depth SRAMs' clock pins.
set result_registers [get_cells -quiet {*u_lane.result_word*}]
set depth_srams [get_cells -quiet {*u_depth_ram*.u_ram}]
if {[llength $depth_srams] != 8} {
  error "stencil_loop: found [llength $depth_srams] depth SRAMs, expected 8"
}

set corner $::env(CORNER)
foreach group {stencil depth write} {
  set pins [set ${group}_pins]
  foreach {start from} [list any {} sram [list -from $depth_srams] loop [list -from $result_registers]] {
    set path [lindex [find_timing_paths -path_delay max {*}$from -to $pins] 0]
    puts [format "stencil_loop %s %s from %s: setup slack %.1f ps, from %s to %s" $corner $group \
      $start [get_property $path slack]\
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max {*}$from -to $pins -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}
