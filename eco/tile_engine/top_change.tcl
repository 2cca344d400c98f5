set flow_scripts [file join [file dirname [info script]] .. .. flow scripts]
source $flow_scripts/open.tcl
source $flow_scripts/top_nets.tcl
source $flow_scripts/legalize.tcl
source $flow_scripts/eco_route.tcl
set ::clock_tree_built 1

# START
open_design $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
rename_repeater_nets
set reports $::env(DESIGN_DIR)/reports
set dbu [$block getDbUnitsPerMicron]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
remove_fillers
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0

# NETLIST EDITS
# The edits come from eco/tile_engine/eco_cones.py. New registers take the scan flip-flop of the
# rest of the top, since the flow's scan swap has run.
set touched [dict create]
set new_registers {}
set clocks {}
set references {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "change: no net $name" }
  return $net
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y pins} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "change: no master $master" }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} { error "change: $name exists" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  return $inst
}

proc eco_register {name master x y pins} {
  if {[string match DFF* $master]} {
    set master SDFHx1_ASAP7_75t_L
  }
  lappend ::new_registers [eco_cell $name $master $x $y $pins]
}

proc eco_connect {name pin net} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "change: no instance $name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [find_net $net]
}

proc eco_clock {name clock} {
  lappend ::clocks [list $name $clock]
}

proc eco_reference {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "change: no reference register $name" }
  lappend ::references $inst
}

source $::env(ECO_EDITS)
puts "change: [llength $new_registers] registers added"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {x y insts} {
  set best NULL
  set best_distance 0
  foreach inst $insts {
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Groups of at most size cells, split across the longer side of their box
proc split_groups {insts size} {
  if {[llength $insts] <= $size} { return [list $insts] }
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [centre $inst] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
  return [concat [split_groups $low $size] [split_groups $high $size]]
}

proc group_centre {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

proc mark_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
  }
}

# CLOCKS
# A register on the core clock shares the leaf net of the nearest reference register. The
# registers behind the new clock gate are split into groups of at most 24, each behind its own
# copy of the gate, as the flow's clock-gate clones are.
set gated [dict create]
foreach entry $clocks {
  lassign $entry name clock
  set inst [$block findInst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  if {$clock eq "core"} {
    lassign [centre $inst] x y
    set reference [nearest $x $y $references]
    set clock_net [[$reference findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    dict set touched [$clock_net getName] 1
  } else {
    dict lappend gated $clock $inst
  }
}
set gate_groups {}
dict for {gate_name sinks} $gated {
  set gate [$block findInst $gate_name]
  set enable [[$gate findITerm ENA] getNet]
  set test [[$gate findITerm SE] getNet]
  set index 0
  foreach group [split_groups $sinks 24] {
    if {$index == 0} {
      set copy $gate
      set clock_net [[$gate findITerm GCLK] getNet]
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test
      set clock_net [odb::dbNet_create $block "[$gate getName]_clone_${index}_gclk"]
      [$copy findITerm GCLK] connect $clock_net
    }
    $clock_net setSigType CLOCK
    lassign [group_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set reference [nearest $x $y $references]
    set leaf [[$reference findITerm CLK] getNet]
    [$copy findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
    foreach sink $group {
      [$sink findITerm CLK] disconnect
      [$sink findITerm CLK] connect $clock_net
    }
    lappend gate_groups $group
    incr index
  }
  puts "change: $gate_name drives [llength $sinks] registers as $index gates"
}

# SCAN
# Each group of new registers joins the chain at the nearest reference register: it takes that
# register's scan input, and its last register drives it. Scan enable comes from the same
# register.
set scan_groups $gate_groups
set plain [lmap entry $clocks {
  if {[lindex $entry 1] ne "core"} continue
  set inst [$block findInst [lindex $entry 0]]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
if {$plain ne {}} { lappend scan_groups $plain }
set linked {}
foreach group $scan_groups {
  lassign [group_centre $group] x y
  set candidates [lmap inst $references {expr {$inst in $linked ? [continue] : $inst}}]
  set after [nearest $x $y $candidates]
  lappend linked $after
  set scan_in [$after findITerm SI]
  set scan_net [$scan_in getNet]
  set enable [[$after findITerm SE] getNet]
  dict set touched [$scan_net getName] 1
  dict set touched [$enable getName] 1
  $scan_in disconnect
  # Nearest-neighbour order from the reference register
  set order {}
  set left $group
  lassign [centre $after] px py
  while {$left ne {}} {
    set next [nearest $px $py $left]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    lassign [centre $next] px py
  }
  foreach inst $order {
    [$inst findITerm SI] connect $scan_net
    [$inst findITerm SE] connect $enable
    set scan_net [[$inst findITerm QN] getNet]
  }
  $scan_in connect $scan_net
  puts "change: [llength $order] registers join the chain ahead of [$after getName]"
}

# UNUSED LOGIC
# Cells whose outputs no longer drive anything are removed, back to the registers.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { incr count }
  }
  return $count
}

set removed 0
set pending [dict keys $touched]
while {$pending ne {}} {
  set next {}
  foreach name $pending {
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net] > 0} continue
    set drivers [lmap iterm [$net getITerms] {
      expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? [$iterm getInst] : [continue]}
    }]
    set removable 1
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} { set removable 0 }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net \
              && [loads [$iterm getNet]] > 0} {
          set removable 0
        }
      }
    }
    if {!$removable} continue
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && $input ne $net} {
          lappend next [$input getName]
          dict set touched [$input getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    dict unset touched $name
    odb::dbNet_destroy $net
  }
  set pending [lsort -unique $next]
}
puts "change: $removed cells without loads removed"

# PLACEMENT
# Only the new cells move, so every other cell is locked while they are legalized. They take a
# site of padding on each side: packed at the places of their cones, they left up to 9 routes for
# 6 tracks per gcell beside the engine's registers, which the routes of the unchanged nets fill.
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added $inst
    mark_nets $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [lmap inst $added {
  set found [sta::find_instance [$inst getName]]
  expr {$found eq "NULL" ? [error "change: STA has no [$inst getName]"] : $found}
}] -left 1 -right 1
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# ROUTE
# The global route reads the wires of the unchanged nets as used tracks and routes only the nets
# without wires.
set nets [lmap name [dict keys $touched] {
  set net [$block findNet $name]
  expr {$net eq "NULL" ? [continue] : $net}
}]
destroy_wires $nets
global_route -congestion_report_file $reports/change_congestion.rpt -allow_congestion -verbose
puts "change: [llength $added] cells added, [llength $nets] nets routed again"
route_changed $reports/change_route_drc.rpt change

save_design change
