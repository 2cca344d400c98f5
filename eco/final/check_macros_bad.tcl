read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# BAD INPUT
# The first depth SRAM moves one site (0.054 um) east.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} break
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site}] $y
puts "check_macros_bad: [$inst getName] moved from ($x, $y) to ([expr {$x + $site}], $y)"

write_db $::env(BAD_DB)
