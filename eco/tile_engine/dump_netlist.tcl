# Writes the block's connectivity as plain lines for eco/tile_engine/eco_cones.py:
#   P port direction net
#   I instance master x y
#   T instance pin direction net [x y of a macro pin]
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "P [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out "I [$inst getName] [$master getName] $x $y"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} { continue }
    set net [$iterm getNet]
    set place ""
    if {[$master isBlock]} {
      lassign [$iterm getAvgXY] found px py
      if {$found} { set place " $px $py" }
    }
    puts $out "T [$inst getName] [$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]$place"
  }
}
close $out
