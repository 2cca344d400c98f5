set out $::env(HANDOFF_DIR)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]

# ABSTRACT
# Every layer that the block uses is blocked whole, so a parent passes over it only on the
# layers above. Pins and supply pins keep their shapes.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# NETLIST
# Taps, fill and decaps have no function and are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$design.v
