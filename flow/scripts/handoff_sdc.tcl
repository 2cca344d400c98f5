# All three corners are loaded, so that the register that the port budgets refer to is the one
# nearest the mean clock arrival at every corner, as sign-off picks it in each corner's session.
set mode $::env(SIGNOFF_MODE)
set out $::env(HANDOFF_DIR)
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $::env(LIB_FILES_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]

# The parasitics go in ahead of the constraints, because the SDC measures the clock tree when
# it is read.
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set sdc $out/${design}_$mode.sdc
write_sdc -no_timestamp $sdc

# REFERENCE REGISTERS
# The port budgets count from a register's clock pin, so its arrival and the mean over all
# registers are appended for a reader whose timer takes no reference pin.
sta::worst_slack_cmd max
set file [open $sdc a]
puts $file "# Port delays with -reference_pin count from that register's clock pin, which is the"
puts $file "# register nearest the mean clock arrival at every corner (ps, early and late averaged):"
foreach {key pin} [array get ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner {ss tt ff} {
    set line [format "#   %s %s: reference %s at %.1f, mean %.1f" $clock $corner [sta::get_full_name $pin] \
      [expr {[dict get $arrival $clock $corner] * 1e12}] [mean_clock_arrival $clock $corner]]
    puts $file $line
    puts "$mode:[string range $line 3 end]"
  }
}
close $file
