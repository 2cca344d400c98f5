foreach path $::env(CHECK_DBS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]

  # CELLS BY KIND
  # Taps count as cells, and fill and decap do not.
  set cells 0
  set taps 0
  set fill 0
  set srams 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr srams
      continue
    }
    if {[$master isFiller] || [string match DECAP* $name]} {
      incr fill
      continue
    }
    if {[string match TAPCELL* $name]} {
      incr taps
    } else {
      incr cells
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # ROWS
  # The rows are the core less every SRAM and its halo.
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }

  puts [format "utilization %s: %.2f%% (%.1f um2 of cells and taps over %.1f um2 of rows)" \
    $path [expr {100.0 * $area / $rows}] $area $rows]
  puts [format "cells %s: %d cells, %d taps, %d fill and decap, %d SRAMs" $path $cells $taps $fill $srams]
  odb::dbDatabase_destroy $db
}
