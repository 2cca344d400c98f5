# Route what an ECO round changed, on a routed database whose changed nets have lost their wires.

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# WIRES ENDING INSIDE A PIN
# The router writes a wire in pieces cut at gcell edges. Where such a cut falls inside a pin of
# the same net, the first pass of an incremental route finds the pin from the cut end but no
# access point of it inside the worker, and stops with DRT-1231. Those nets are routed again.
# A pin that still has no access point in a worker stops the route with DRT-1231. Its net is
# routed again, and the route is repeated, at most twice.
proc route_changed {drc_report tag} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] { set gcell_x($x) 1 }
  foreach y [$grid getGridY] { set gcell_y($y) 1 }
  set cut_nets [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint_ext] x y extension
      if {$extension != 0 || !([info exists gcell_x($x)] || [info exists gcell_y($y)])} continue
      foreach box $pins {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict set cut_nets [$net getName] $net
        }
      }
    }
  }
  destroy_wires [dict values $cut_nets]
  puts "$tag: [dict size $cut_nets] nets with a wire cut inside their own pin routed again"

  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $drc_report \
        -droute_end_iter 40 \
        -verbose 1
    } failure]
    set messages [utl::teeStringEnd]
    if {!$failed} break

    if {$failure ne "DRT-1231" || $attempt == 3} {
      error $failure
    }
    set failed_nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
      lappend failed_nets [[$block findITerm $pin] getNet]
      puts "$tag: attempt $attempt stopped on $pin, its net is routed again"
    }
    destroy_wires $failed_nets
  }
}
