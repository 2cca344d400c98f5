set scripts [file join [file dirname [info script]] .. .. flow scripts]
source $scripts/open.tcl
source $scripts/scan_swap.tcl
open_design $::env(SYNTH_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# SCAN FLOPS
swap_scan_flops $block

# EAST TWINS OF SHARED S2 LOGIC
# Registers and gates that feed lane registers on both sides of the middle SRAM columns get a
# twin for lanes 2 and 3. With one copy, the stencil state pulled the east lanes' compare into
# the west strip, and their S2 paths crossed the columns twice (-61 ps at SS after global route).
proc lane_side {name} {
  if {[regexp {^g_lane\\?\[([0-3])\\?\]\.} $name -> lane]} {
    return [expr {$lane < 2 ? "west" : "east"}]
  }
  return other
}

# Sides of the lane registers that an instance's outputs reach through gates.
proc reach {inst} {
  global reached
  set name [$inst getName]
  if {[dict exists $reached $name]} { return [dict get $reached $name] }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    set sides [list [lane_side $name]]
  } else {
    dict set reached $name {}
    set sides {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} { lappend sides other }
      foreach sink [$net getITerms] {
        if {![$sink isOutputSignal]} { lappend sides {*}[reach [$sink getInst]] }
      }
    }
    set sides [lsort -unique $sides]
  }
  dict set reached $name $sides
  return $sides
}

proc load_sides {inst} {
  set sides {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isOutputSignal] && [$sink getInst] ne $inst} { lappend sides {*}[reach [$sink getInst]] }
    }
  }
  return $sides
}

set reached [dict create]
set shared {}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set sides [expr {[$master isSequential] ? [load_sides $inst] : [reach $inst]}]
  if {"west" in $sides && "east" in $sides} {
    lappend shared $inst
    incr registers [$master isSequential]
  }
}

set twins [dict create]
set east_net [dict create]
foreach inst $shared {
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_east"]
  dict set twins [$inst getName] $twin
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set copy [odb::dbNet_create $block "[$net getName]_east"]
    [$twin findITerm [[$iterm getMTerm] getName]] connect $copy
    dict set east_net [$net getName] $copy
  }
}
foreach inst $shared {
  set twin [dict get $twins [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[dict exists $east_net [$net getName]]} {
      set net [dict get $east_net [$net getName]]
    }
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
}

# A twin behind a clock gate gets a twin of the gate as well. With one gate, the captured clear
# values' gated tree spanned both strips, and its east leaves came late enough to miss hold
# by 33 ps at FF after global route.
set gates [dict create]
dict for {name twin} $twins {
  set clock [$twin findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set gate ""
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} continue
  if {![dict exists $gates [$gate getName]]} {
    set gate_twin [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_east"]
    foreach pin {CLK ENA SE} {
      [$gate_twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated [[$gate findITerm GCLK] getNet]
    set gated_twin [odb::dbNet_create $block "[$gated getName]_east"]
    [$gate_twin findITerm GCLK] connect $gated_twin
    dict set gates [$gate getName] $gated_twin
  }
  $clock disconnect
  $clock connect [dict get $gates [$gate getName]]
}

set moved 0
dict for {name copy} $east_net {
  foreach sink [[$block findNet $name] getITerms] {
    set inst [$sink getInst]
    if {[$sink isOutputSignal] || [dict exists $twins [$inst getName]]} continue
    set sides [reach $inst]
    if {"east" in $sides && "west" ni $sides} {
      $sink disconnect
      $sink connect $copy
      incr moved
    }
  }
}
puts "floorplan: [llength $shared] shared cells ($registers registers) and [dict size $gates] clock gates twinned for the east lanes, $moved loads moved"

# BASE FLOORPLAN
# The final revision keeps the base slice's outline, rows, pins, SRAM places and taps, so
# they are read from its floorplan database and never derived from this netlist.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base [[$base_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
if {[$base getDbUnitsPerMicron] != $dbu} {
  error "floorplan: base database has [$base getDbUnitsPerMicron] units per um, not $dbu"
}

proc microns {rect} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $dbu}}
}

# OUTLINE AND TRACKS
initialize_floorplan -site asap7sc7p5t \
  -die_area [microns [$base getDieArea]] \
  -core_area [microns [$base getCoreArea]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ROWS
# The base rows are already cut round the SRAM columns and their halos.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach row [$base getRows] {
  set site ""
  foreach lib [$db getLibs] {
    set site [$lib findSite [[$row getSite] getName]]
    if {$site ne "NULL"} break
  }
  lassign [$row getOrigin] x y
  odb::dbRow_create $block [$row getName] $site $x $y [$row getOrient] [$row getDirection] \
    [$row getSiteCount] [$row getSpacing]
}

# SRAMS AND TAPS
set srams 0
set taps 0
foreach base_inst [$base getInsts] {
  set master_name [[$base_inst getMaster] getName]
  set name [$base_inst getName]
  if {[[$base_inst getMaster] isBlock]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
      error "floorplan: no $master_name $name in the final netlist"
    }
    incr srams
  } elseif {[string match TAPCELL* $master_name]} {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    incr taps
  } else {
    continue
  }
  $inst setOrient [$base_inst getOrient]
  $inst setLocation {*}[$base_inst getLocation]
  $inst setPlacementStatus [$base_inst getPlacementStatus]
}
set netlist_srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr netlist_srams }
}
if {$srams != $netlist_srams} {
  error "floorplan: $srams of $netlist_srams SRAMs have a place in the base floorplan"
}
puts "floorplan: $srams SRAMs and $taps taps at their base places"

# KEEP-OUTS
foreach blockage [$base getBlockages] {
  set box [$blockage getBBox]
  set copy [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} { $copy setSoft }
  $copy setMaxDensity [$blockage getMaxDensity]
}

# SOUTH BAND BELOW THE MIDDLE COLUMNS
# The output queue's clock gates and their buffers gathered in the band below the middle SRAM
# columns, through which every horizontal wire between the strips' south ends passes, and
# global routing overflowed there after repair (GRT-0116). The band is kept free below them.
set core [$block getCoreArea]
set middle_x0 [$core xMax]
set middle_x1 [$core xMin]
set middle_y [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax]} continue
  set middle_x0 [expr {min($middle_x0, [$box xMin])}]
  set middle_x1 [expr {max($middle_x1, [$box xMax])}]
  set middle_y [expr {min($middle_y, [$box yMin])}]
}
odb::dbBlockage_create $block $middle_x0 [$core yMin] $middle_x1 $middle_y
puts [format "floorplan: band below the middle columns kept free, %.3f to %.3f um" \
  [expr {double($middle_x0) / $dbu}] [expr {double($middle_x1) / $dbu}]]

# PINS
set pins 0
foreach base_term [$base getBTerms] {
  set bterm [$block findBTerm [$base_term getName]]
  if {$bterm eq "NULL"} {
    error "floorplan: the final netlist has no port [$base_term getName]"
  }
  foreach base_pin [$base_term getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$base_pin getBoxes] {
      odb::dbBox_create $bpin [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus [$base_pin getPlacementStatus]
    incr pins
  }
}
if {[llength [$block getBTerms]] != [llength [$base getBTerms]]} {
  error "floorplan: [llength [$block getBTerms]] ports against [llength [$base getBTerms]] in the base"
}
puts "floorplan: $pins pins at their base places"

# UTILIZATION
set free_area [row_area $block]
set cell_area [standard_cell_area $block]
puts [format "floorplan: utilization %.2f%% (%.1f um2 of cells and taps over %.1f um2 of rows)" \
  [expr {100 * $cell_area / $free_area}] $cell_area $free_area]

save_design floorplan
