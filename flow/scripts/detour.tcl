# SLICE CROSSINGS
# No horizontal layer crosses a slice. A net whose driver and sink sit on opposite sides of a
# slice, both within its height, has no path inside its bounding box, so the global router
# overflows there or leads it over the slice (run T1, net19483). Repair buffers placed along the
# straight line and legalized to either side of a slice make such nets. Each one gets a buffer
# at both corners of its detour, in the channel or band above or below the slice, whichever is
# shorter, so that every leg runs straight along a channel or band. With one corner buffer the
# far leg still has two L-shaped paths, one of them over the slice, and slew repair split it
# along that one again in every round (run T8, net23845 across slice 0).
proc detour_slice_crossings {prefix {type SIGNAL} {buffer_master BUFx6f_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {round(3.0 * $dbu)}]
  set master [[ord::get_db] findMaster $buffer_master]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mulberry_slice"} { lappend slices [$inst getBBox] }
  }

  set detours 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne $type || [$net isSpecial]} continue

    # Driver and sinks
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [list $iterm $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list $x $y]
      } else {
        lappend sinks [list $bterm $x $y]
      }
    }
    if {$driver eq "" || $sinks eq {}} continue
    lassign $driver driver_x driver_y

    # Sinks across a slice
    foreach box $slices {
      set y0 [$box yMin]
      set y1 [$box yMax]
      set x0 [$box xMin]
      set x1 [$box xMax]
      if {$driver_y <= $y0 || $driver_y >= $y1} continue
      if {$driver_x <= $x0} {
        set corner_x [expr {$x0 - $offset}]
      } elseif {$driver_x >= $x1} {
        set corner_x [expr {$x1 + $offset}]
      } else {
        continue
      }
      set crossing {}
      set above 0
      set below 0
      foreach sink $sinks {
        lassign $sink term x y
        if {$y <= $y0 || $y >= $y1} continue
        if {($driver_x <= $x0 && $x >= $x1) || ($driver_x >= $x1 && $x <= $x0)} {
          lappend crossing $term
          incr above [expr {2 * $y1 - $driver_y - $y}]
          incr below [expr {$driver_y + $y - 2 * $y0}]
        }
      }
      if {$crossing eq {}} continue
      set corner_y [expr {$above < $below ? $y1 + $offset : $y0 - $offset}]
      set far_x [expr {$driver_x <= $x0 ? $x1 + $offset : $x0 - $offset}]

      # Corner buffers
      set name ${prefix}_$detours
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $corner_x $corner_y
      $buffer setPlacementStatus PLACED
      set leg [odb::dbNet_create $block ${name}_leg]
      $leg setSigType $type
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leg
      set far [odb::dbInst_create $block $master ${name}_far]
      $far setLocation $far_x $corner_y
      $far setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType $type
      [$far findITerm A] connect $leg
      [$far findITerm Y] connect $output
      foreach term $crossing {
        $term disconnect
        $term connect $output
      }
      incr detours
      break
    }
  }
  puts "detour: $detours [string tolower $type] nets across a slice buffered at a corner"
  return $detours
}

# Repair and timing buffers are placed on the straight line of their net's Steiner tree, which
# may lie over a slice, and only the legalizer moves them to one side of it. So the check runs
# on a legal placement, the new legs are buffered again, and the round repeats until no net is
# left across a slice.
proc legalize_and_detour {prefix {type SIGNAL}} {
  for {set round 0} {$round < 4} {incr round} {
    legalize
    set master [expr {$type eq "CLOCK" ? "BUFx12_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    if {[detour_slice_crossings ${prefix}_$round $type $master] == 0} break
    estimate_parasitics -placement
    if {$type eq "CLOCK"} {
      repair_clock_nets -max_wire_length 60
    } else {
      repair_design -slew_margin 20 -cap_margin 20
    }
  }
  estimate_parasitics -placement
}
