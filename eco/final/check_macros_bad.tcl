read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# BAD INPUT
# The first macro of the given master (the first depth SRAM by default) moves one site
# (0.054 um) east.
set master fakeregfile_128x64
if {[info exists ::env(BAD_MASTER)]} { set master $::env(BAD_MASTER) }
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "check_macros_bad: no instance of $master"
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $site}] $y
puts "check_macros_bad: [$moved getName] moved from ($x, $y) to ([expr {$x + $site}], $y)"

write_db $::env(BAD_DB)
