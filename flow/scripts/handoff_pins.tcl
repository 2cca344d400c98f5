read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Edge of a pin shape: the die edge that it touches or lies nearest to.
proc pin_edge {box die} {
  set gaps [dict create \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

# PINS
set report [open $::env(HANDOFF_DIR)/pins.rpt w]
puts $report [format "%-26s %-6s %-6s %-6s %10s %10s" pin dir edge layer x_um y_um]
set counts {}
set supplies {}
set bterms {}
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr supplies "$name [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [pin_edge $box $die]
      dict incr counts "$edge $layer"
      puts $report [format "%-26s %-6s %-6s %-6s %10.3f %10.3f" $name [string tolower [$bterm getIoType]] $edge $layer \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}

# SUMMARY BY EDGE AND LAYER
puts $report ""
puts $report [format "%-6s %-6s %6s" edge layer pins]
foreach key [lsort [dict keys $counts]] {
  puts $report [format "%-6s %-6s %6d" {*}$key [dict get $counts $key]]
}
foreach key [lsort [dict keys $supplies]] {
  puts $report [format "%-6s %-6s %6d shapes" {*}$key [dict get $supplies $key]]
}
close $report
