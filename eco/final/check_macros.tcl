proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set base [open_block $::env(BASE_DB)]
set block [open_block $::env(CHECK_DB)]

# MACRO PLACES
set faults 0
set macros 0
foreach base_inst [$base getInsts] {
  if {![[$base_inst getMaster] isBlock]} continue
  incr macros
  set name [$base_inst getName]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "check_macros: $name is missing"
    incr faults
    continue
  }
  set base_place [list [[$base_inst getMaster] getName] {*}[$base_inst getLocation] [$base_inst getOrient]]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$place ne $base_place} {
    puts "check_macros: $name is $place, base $base_place"
    incr faults
  }
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr count }
}
if {$count != $macros} {
  puts "check_macros: $count macros against $macros in the base"
  incr faults
}

if {$faults > 0} {
  error "check_macros: $faults faults in $::env(CHECK_DB)"
}
puts "check_macros: all $macros macros at their base place and orientation"
