suppress_message STA 1212
# The ring and core clocks share no period, and every path query between them repeats it.
suppress_message STA 1010
set run $::env(HOLD_RUN)
set mode $::env(HOLD_MODE)
set output $::env(HOLD_OUTPUT)
file mkdir [file dirname $output]

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The wires are read ahead of the SDC, so that the port budgets' reference register is chosen on
# them, as sign-off chooses it.
read_spef $::env(HOLD_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "hold: %s %s: worst hold slack %.1f ps" $run $mode [expr {[sta::worst_slack_cmd min] * 1e12}]]

# HOLD BUFFERS
# Hold repair names every cell that it inserts hold<N>, whatever the master.
set buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}

# INSERTING STAGE
# A buffer belongs to the first stage database in which its name is found.
set stage_of [dict create]
foreach {stage path} $::env(HOLD_STAGES) {
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $path
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[dict exists $buffers $name] && ![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
  odb::dbDatabase_destroy $stage_db
}

# PIN KINDS
proc cell_pin_kind {cell terminal} {
  if {$cell eq "mulberry_slice"} { return slice }
  if {[string match fake* $cell]} { return sram }
  if {[string match ICG* $cell]} { return gate }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    set kinds {SI scan SE enable D data CLK clock Q flop QN flop}
    return [expr {[dict exists $kinds $terminal] ? [dict get $kinds $terminal] : "flop pin $terminal"}]
  }
  return logic
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[get_property $pin direction] eq "input" ? "port" : "output port"}]
  }
  return [cell_pin_kind [get_property [$pin instance] ref_name] [get_property $pin lib_pin_name]]
}

# CHAINS
# Each buffer's loads are followed through further hold buffers to the pins that the chain
# drives. A chain starts at a buffer whose input net has no hold buffer as its driver.
proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

proc chain_terminals {name depth root} {
  global buffers below root_of
  dict set root_of $name $root
  set terminals {}
  set net [[[dict get $buffers $name] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [[$iterm getInst] getName]
    if {[dict exists $buffers $load]} {
      lappend terminals {*}[chain_terminals $load [expr {$depth + 1}] $root]
    } else {
      set kind [cell_pin_kind [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      lappend terminals [list [$iterm getName] $depth $kind]
    }
  }
  foreach bterm [$net getBTerms] {
    regsub -all {([][])} [$bterm getName] {\\\1} port_name
    lappend terminals [list $port_name $depth "output port"]
  }
  dict set below $name [lmap terminal $terminals {lindex $terminal 0}]
  return $terminals
}

set below [dict create]
set root_of [dict create]
set roots {}
dict for {name inst} $buffers {
  if {![dict exists $buffers [driver_name [[$inst findITerm A] getNet]]]} {
    lappend roots $name
  }
}
set terminal_depth [dict create]
set terminal_root [dict create]
set terminal_kind [dict create]
foreach root $roots {
  foreach terminal [chain_terminals $root 1 $root] {
    lassign $terminal pin depth kind
    dict set terminal_depth $pin $depth
    dict set terminal_root $pin $root
    dict set terminal_kind $pin $kind
  }
}

proc picoseconds {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Unreached pins read as infinite.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
}

proc pin_arrival {pin_name edge} {
  return [finite [get_property [get_pins $pin_name] arrival_min_$edge]]
}

# ENDPOINTS
# A chain that ends on a logic gate fixes the endpoint of the worst hold path through that gate.
# Launch is the clock arrival at the start register, or the input's own arrival for a port.
# Pins driven directly come first, so that an endpoint that is also reached through a gate keeps
# its own worst path.
set endpoints [dict create]
set terminal_endpoint [dict create]
set direct [dict filter $terminal_kind script {terminal kind} { expr {$kind ne "logic"} }]
set through [dict filter $terminal_kind value logic]
dict for {terminal kind} [dict merge $direct $through] {
  if {$kind eq "logic"} {
    set ends [find_timing_paths -path_delay min -through [get_pins $terminal]]
  } elseif {$kind eq "output port"} {
    set ends [find_timing_paths -path_delay min -to [get_ports $terminal]]
  } else {
    set ends [find_timing_paths -path_delay min -to [get_pins $terminal]]
  }
  set checked 1
  if {$ends eq ""} {
    set checked 0
    set target [expr {$kind eq "output port" ? [get_ports $terminal] : [get_pins $terminal]}]
    set ends [find_timing_paths -path_delay min -unconstrained -through $target]
  }
  if {$ends eq ""} {
    dict set terminal_endpoint $terminal $terminal
    dict set endpoints $terminal [list kind $kind start "" start_kind other launch "" capture "" slack "" checked 0]
    continue
  }
  set end [lindex $ends 0]
  set end_pin [$end pin]
  set endpoint [get_full_name $end_pin]
  dict set terminal_endpoint $terminal $endpoint
  if {[dict exists $endpoints $endpoint]} continue

  # Every figure is taken off the path before the next timing query, which frees it.
  set path [$end path]
  set start_pin [get_property $end startpoint]
  set start [get_full_name $start_pin]
  set start_arrival [picoseconds [[$path start_path] arrival]]
  set pins [$path pins]
  set capture ""
  set slack ""
  if {$checked} {
    set capture [picoseconds [$end target_clk_delay]]
    set slack [picoseconds [$end slack]]
  }
  set start_kind [pin_kind $start_pin]
  set launch ""
  if {$start_kind eq "port"} {
    set launch $start_arrival
  } else {
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
    if {$clock_pin ne ""} { set launch [finite [get_property $clock_pin arrival_min_rise]] }
  }
  dict set endpoints $endpoint [list kind [pin_kind $end_pin] start $start start_kind $start_kind \
    launch $launch capture $capture slack $slack checked $checked]
}

# CLASSES
proc endpoint_class {record} {
  set kind [dict get $record kind]
  set start_kind [dict get $record start_kind]
  if {$kind eq "sram"} { return "SRAM inputs" }
  if {$start_kind eq "port"} { return "input ports" }
  if {$kind eq "scan" && $start_kind eq "flop"} { return "scan shift" }
  if {$kind eq "data" && $start_kind eq "flop"} { return "flop to flop" }
  if {$kind eq "slice"} { return "other: slice inputs" }
  if {$start_kind eq "slice"} { return "other: slice outputs" }
  if {$start_kind eq "sram"} { return "other: SRAM outputs" }
  if {$kind eq "gate"} { return "other: clock gate enables" }
  if {$kind eq "enable"} { return "other: scan enables" }
  return "other: $kind from $start_kind"
}

set class_of_endpoint [dict create]
dict for {endpoint record} $endpoints {
  dict set class_of_endpoint $endpoint [endpoint_class $record]
}

# A buffer takes its endpoints' class, or counts as mixed where they differ.
set class_of_buffer [dict create]
dict for {name terminals} $below {
  set classes [lsort -unique [lmap terminal $terminals {
    dict get $class_of_endpoint [dict get $terminal_endpoint $terminal]
  }]]
  dict set class_of_buffer $name [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join $classes { + }]"}]
}

# CHAIN DELAY
# The delay from the chain's first input to the pin that it drives, on the faster edge.
set terminal_delay [dict create]
dict for {terminal root} $terminal_root {
  if {[dict get $terminal_kind $terminal] eq "output port"} {
    set end_pin [get_ports $terminal]
  } else {
    set end_pin [get_pins $terminal]
  }
  set delays {}
  foreach edge {rise fall} {
    set arrival_in [pin_arrival $root/A $edge]
    set arrival_out [finite [get_property $end_pin arrival_min_$edge]]
    if {$arrival_in ne "" && $arrival_out ne ""} {
      lappend delays [expr {$arrival_out - $arrival_in}]
    }
  }
  if {$delays ne {}} { dict set terminal_delay $terminal [tcl::mathfunc::min {*}$delays] }
}

# SPARE CHAINS
# A chain is spare where every endpoint that it drives directly would keep HOLD_KEEP_PS of hold
# slack without it. This ignores the driver's lighter load and wire once the chain is gone.
set keep [expr {[info exists ::env(HOLD_KEEP_PS)] ? $::env(HOLD_KEEP_PS) : 10}]
set spare_root [dict create]
foreach root $roots {
  dict set spare_root $root 1
}
dict for {terminal root} $terminal_root {
  set endpoint [dict get $terminal_endpoint $terminal]
  set slack [dict get $endpoints $endpoint slack]
  if {[dict get $terminal_kind $terminal] eq "logic" || $slack eq "" || ![dict exists $terminal_delay $terminal]
      || $slack - [dict get $terminal_delay $terminal] < $keep} {
    dict set spare_root $root 0
  }
}

# LIBRARY FIGURES
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set master_area [dict create]
set master_leakage [dict create]
dict for {name inst} $buffers {
  set master [[$inst getMaster] getName]
  if {[dict exists $master_area $master]} continue
  dict set master_area $master [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  dict set master_leakage $master [lindex [sta::instance_power [get_cells $name] $scene] 2]
}

# TABLES
proc spread {values} {
  set values [lsort -real [lsearch -all -inline -not -exact $values ""]]
  if {$values eq {}} { return "none" }
  set middle [lindex $values [expr {[llength $values] / 2}]]
  return [format "%.1f / %.1f / %.1f" [lindex $values 0] $middle [lindex $values end]]
}

set classes [lsort -unique [concat [dict values $class_of_endpoint] [dict values $class_of_buffer]]]
set report [open $output.rpt w]
puts $report "$run $mode: [dict size $buffers] hold buffers in [llength $roots] chains, [dict size $endpoints] endpoints"
puts $report "figures in ps at FF from the SPEF, min / median / max; area in um2, leakage in nW from the FF views"
foreach class $classes {
  set names [dict keys [dict filter $class_of_buffer value $class]]
  set ends [dict keys [dict filter $class_of_endpoint value $class]]
  set masters [dict create]
  set stages [dict create]
  set area 0.0
  set leakage 0.0
  set spare_buffers 0
  foreach name $names {
    incr spare_buffers [dict get $spare_root [dict get $root_of $name]]
    set master [[[dict get $buffers $name] getMaster] getName]
    dict incr masters $master
    dict incr stages [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "unknown"}]
    set area [expr {$area + [dict get $master_area $master]}]
    set leakage [expr {$leakage + [dict get $master_leakage $master]}]
  }
  set launches {}
  set captures {}
  set skews {}
  set slacks {}
  set unchecked 0
  set kinds [dict create]
  foreach endpoint $ends {
    set record [dict get $endpoints $endpoint]
    if {![dict get $record checked]} { incr unchecked }
    dict incr kinds "[dict get $record kind] from [dict get $record start_kind]"
    lappend launches [dict get $record launch]
    lappend captures [dict get $record capture]
    lappend slacks [dict get $record slack]
    if {[dict get $record launch] ne "" && [dict get $record capture] ne ""} {
      lappend skews [expr {[dict get $record capture] - [dict get $record launch]}]
    }
  }
  set depths {}
  set delays {}
  set spares {}
  dict for {terminal endpoint} $terminal_endpoint {
    if {[dict get $class_of_endpoint $endpoint] ne $class} continue
    lappend depths [dict get $terminal_depth $terminal]
    if {![dict exists $terminal_delay $terminal]} continue
    set delay [dict get $terminal_delay $terminal]
    lappend delays [format %.1f $delay]
    set slack [dict get $endpoints $endpoint slack]
    if {[dict get $terminal_kind $terminal] ne "logic" && $slack ne ""} { lappend spares [format %.1f [expr {$slack - $delay}]] }
  }
  puts $report ""
  puts $report "class $class"
  puts $report "  buffers $run $mode [llength $names]"
  puts $report "  endpoints [llength $ends] ([llength $depths] driven pins, $unchecked without a hold check in $mode)"
  puts $report "  endpoint kinds [lsort -stride 2 -index 1 -integer -decreasing $kinds]"
  puts $report "  launch clock [spread $launches]"
  puts $report "  capture clock [spread $captures]"
  puts $report "  capture less launch [spread $skews]"
  puts $report "  hold slack [spread $slacks]"
  puts $report "  buffers to the pin [spread $depths]"
  puts $report "  chain delay [spread $delays]"
  set positive 0
  foreach spare $spares {
    if {$spare >= 0} { incr positive }
  }
  puts $report "  hold slack less chain delay [spread $spares] ($positive of [llength $spares] at 0 or more)"
  puts $report "  buffers in spare chains, $keep ps kept, $spare_buffers"
  puts $report [format "  area %.2f leakage %.2f" $area [expr {$leakage * 1e9}]]
  puts $report "  masters [lsort -stride 2 -index 1 -integer -decreasing $masters]"
  puts $report "  stages [lsort -stride 2 -index 1 -integer -decreasing $stages]"
}
close $report

# ENDPOINT LIST
set table [open $output.tsv w]
puts $table [join {driven_pin endpoint class start launch_ps capture_ps slack_ps buffers delay_ps} \t]
dict for {terminal endpoint} $terminal_endpoint {
  set record [dict get $endpoints $endpoint]
  set delay [expr {[dict exists $terminal_delay $terminal] ? [format %.1f [dict get $terminal_delay $terminal]] : ""}]
  puts $table [join [list $terminal $endpoint [dict get $class_of_endpoint $endpoint] [dict get $record start] \
    [dict get $record launch] [dict get $record capture] [dict get $record slack] [dict get $terminal_depth $terminal] $delay] \t]
}
close $table

set table [open $output.buffers.tsv w]
puts $table [join {buffer master stage class} \t]
dict for {name inst} $buffers {
  puts $table [join [list $name [[$inst getMaster] getName] \
    [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "unknown"}] [dict get $class_of_buffer $name]] \t]
}
close $table

set file [open $output.rpt]
puts [read $file]
close $file
