set scripts [file dirname [info script]]
source $scripts/open.tcl
source $scripts/scan_swap.tcl
open_design $::env(SYNTH_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
swap_scan_flops $block

# MACROS
set slices {}
set staging {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mulberry_slice  { lappend slices $inst }
    fakeram_256x128 { lappend staging $inst }
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4 || [llength $staging] != 2} {
  error "floorplan: [llength $slices] slices and [llength $staging] staging SRAMs, planned 4 and 2"
}
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]

# OUTLINE
# Four slices in a 2x2 array with 12 um channels, inside bands for the quad lanes (north,
# 25 um), the visible-quad lanes (south, 20 um), the tile engine, staging SRAMs and L2 (east,
# 45 um) and the ring crossing, clock, reset and scan (west, 15 um). Band edges fall on the
# row and site grid.
set row 0.27
set site 0.054
set margin 1.08
set channel 11.988
set north_band [expr {round(25.0 / $row) * $row}]

# The vertical channel is 222 sites. The horizontal one is 44 rows (11.88 um), since 11.988 um
# is no whole number of rows and the north slices then snapped up to a 12.066 um channel. The
# north band takes the difference, so the die stays as frozen.
set channel_rows [expr {int($channel / $row)}]
set channel_y [expr {$channel_rows * $row}]
set south_band [expr {round(20.0 / $row) * $row}]
set east_band [expr {round(45.0 / $site) * $site}]
set west_band [expr {round(15.0 / $site) * $site}]

set array_width [expr {2 * $slice_width + $channel}]
set array_height [expr {2 * $slice_height + $channel}]
set core_width [expr {$west_band + $array_width + $east_band}]
set core_height [expr {$south_band + $array_height + $north_band}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: slice %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SLICES
# Slice 0 north-west, 1 north-east, 2 south-west, 3 south-east, all R0 so that every copy
# meets the same clock pin and port edges.
set west_x [expr {$margin + $west_band}]
set east_x [expr {$west_x + $slice_width + $channel}]
set south_y [expr {$margin + $south_band}]
set north_y [expr {$south_y + $slice_height + $channel_y}]
foreach inst $slices location [list \
    [list $west_x $north_y] [list $east_x $north_y] [list $west_x $south_y] [list $east_x $south_y]] {
  place_macro -macro_name [$inst getName] -location $location -orientation R0
  $inst setPlacementStatus FIRM
}

# STAGING SRAMS
# Stacked at the middle of the east band, pins west towards the tile engine, with a strip
# for the L2 registers between them and the east pins. The lower macro's M4 obstruction
# covers its outline and the upper one's lowest pin lies 48 nm above its edge, so a row
# separates the two (an M4 spacing marker in run T1).
set ram_width [expr {[[[lindex $staging 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[lindex $staging 0] getMaster] getHeight] / double($dbu)}]
set ram_x [expr {$margin + $core_width - 8.64 - $ram_width}]
set ram_y [expr {$margin + $south_band + $array_height / 2 - $ram_height - $row / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging] {
  place_macro -macro_name [$inst getName] -location [list $ram_x $ram_y] -orientation R0
  $inst setPlacementStatus FIRM
  set ram_y [expr {$ram_y + $ram_height + $row}]
}

# TAPS AND KEEP-OUTS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# CHANNELS
# Channels carry only wires, clock buffers and repeaters. Soft blockages keep global placement
# out of them, and every legalization moves any other cell that lands there out to a band.
# Each blockage runs between the placed slices' edges and out to whole rows, so that a row
# that straddles a slice's edge is kept clear inside the channel too.
proc soft_blockage {block x0 y0 x1 y1} {
  set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
  set origin [[lindex [$block getRows] 0] getOrigin]
  set row_y [lindex $origin 1]
  set y0 [expr {$row_y + (($y0 - $row_y) / $row) * $row}]
  set y1 [expr {$row_y + (($y1 - $row_y + $row - 1) / $row) * $row}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
foreach inst $slices {
  set slice_box([lindex [split [$inst getName] _] end]) [$inst getBBox]
}
soft_blockage $block [$slice_box(0) xMax] [$slice_box(2) yMin] [$slice_box(1) xMin] [$slice_box(0) yMax]
soft_blockage $block [$slice_box(0) xMin] [$slice_box(2) yMax] [$slice_box(1) xMax] [$slice_box(0) yMin]

# PINS
# Quad lanes north and visible-quad lanes south on M5 and M7, L2 east on M4 and M6, ring,
# clocks, resets and test west on M4 and M6, each group in bit order.
proc pins_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name]} { lappend names $name }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names side layers die_width die_height} {
  set count [llength $names]
  set along [expr {$side in {north south} ? $die_width : $die_height}]
  set step [expr {($along - 4.0) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [expr {2.0 + ($index + 0.5) * $step}]
    switch $side {
      north { set location [list $offset $die_height] }
      south { set location [list $offset 0] }
      east  { set location [list $die_width $offset] }
      west  { set location [list 0 $offset] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set north [pins_matching $block {^quad_}]
set south [pins_matching $block {^vis_}]
set east [pins_matching $block {^l2_}]
set west [pins_matching $block {^(ring_|core_rst_n$|scan_|test_mode$)}]
set west [linsert $west [expr {[llength $west] / 2}] core_clk]

spread_pins $north north {M5 M7} $die_width $die_height
spread_pins $south south {M5 M7} $die_width $die_height
spread_pins $east east {M4 M6} $die_width $die_height
spread_pins $west west {M4 M6} $die_width $die_height

set placed [llength [concat $north $south $east $west]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "floorplan: $placed of $ports pins have a side"
}

# CHANNEL REPEATERS
# No horizontal layer crosses a slice. A net between a west slice's tile pin and the east band,
# or between an east slice's west pin and the west band, has its ends at one height on either
# side of a slice, and the global router searches no further than a little past the net's
# bounding box, so it crossed the slice instead (36,000 overflows). Each such pin gets a repeater
# where its wire enters a channel crossing: the west slices' tile pins at the junction of the
# channels (slice 0) or in the south band below the vertical channel (slice 2), and the east
# slices' west pins at the junction, on its west side. Both halves of every net then have a
# bend inside their bounding box, and placement draws the logic at the far end towards them.
proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  return ""
}

proc add_repeaters {block iterms x0 x1 y0 y1 step name} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set site [expr {round(0.054 * $dbu)}]
  set pitch_x [expr {round(1.08 * $dbu)}]
  set pitch_y [expr {round(0.54 * $dbu)}]
  set x [expr {round($x0 * $dbu)}]
  set y [expr {round($y0 * $dbu)}]
  set index 0
  foreach iterm $iterms {
    set row [row_at $block $y]
    if {$row eq ""} { error "floorplan: no row at [expr {$y / double($dbu)}] um for $name repeaters" }
    set origin [lindex [$row getOrigin] 0]
    set inst [odb::dbInst_create $block $master ${name}_$index]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + (($x - $origin) / $site) * $site}] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set net [$iterm getNet]
    set wire [odb::dbNet_create $block ${name}_$index]
    $iterm disconnect
    $iterm connect $wire
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$inst findITerm A] connect $wire
      [$inst findITerm Y] connect $net
    } else {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $wire
    }
    incr index

    set y [expr {$y + $pitch_y}]
    if {$y > round($y1 * $dbu) - $pitch_y} {
      set y [expr {round($y0 * $dbu)}]
      set x [expr {$x + $step * $pitch_x}]
      if {($step > 0 && $x > round($x1 * $dbu)) || ($step < 0 && $x < round($x1 * $dbu))} {
        error "floorplan: no room for $name repeaters"
      }
    }
  }
  puts "floorplan: [llength $iterms] repeaters $name"
}

proc slice_pins {block slice pattern} {
  set iterms {}
  foreach iterm [[$block findInst $slice] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $name eq "core_clk"} continue
    if {[regexp $pattern $name]} { lappend iterms $iterm }
  }
  return [lsort -command {apply {{a b} {expr {[lindex [$b getAvgXY] 2] - [lindex [$a getAvgXY] 2]}}}} $iterms]
}

set junction_west [expr {$west_x + $slice_width}]
set junction_east $east_x
set channel_bottom [expr {$south_y + $slice_height + 1.35}]
set channel_top [expr {$north_y - 1.35}]
add_repeaters $block [slice_pins $block u_slice_0 {^tile_}] \
  [expr {$junction_west + 0.6}] [expr {$east_x + $slice_width - 2}] $channel_bottom $channel_top 1 slice0_tile_repeater
add_repeaters $block [slice_pins $block u_slice_2 {^tile_}] \
  [expr {$junction_west + 0.6}] [expr {$east_x + $slice_width - 2}] [expr {$margin + 0.6}] [expr {$south_y - 1.2}] 1 \
  slice2_tile_repeater
add_repeaters $block [concat [slice_pins $block u_slice_1 {^(ring_|core_rst_n|slice_index|scan_|test_mode)}] \
  [slice_pins $block u_slice_3 {^(ring_|core_rst_n|slice_index|scan_|test_mode)}]] \
  [expr {$junction_west - 1.8}] [expr {$west_x + 2}] $channel_bottom $channel_top -1 east_slice_repeater

set free_area [row_area $block]
set cell_area [standard_cell_area $block]
puts [format "floorplan: %.1f um2 of cells and taps over %.1f um2 of rows (%.2f%%)" \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}]]

save_design floorplan
