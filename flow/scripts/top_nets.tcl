# NET NAMES
# The floorplan names each repeater's own net after the repeater. Verilog and SPEF give nets
# and instances one name space, so a reader takes such a net's nodes for the repeater's pins.
# Those nets are renamed before anything is written.
proc rename_repeater_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "nets: $renamed nets renamed apart from instances"
}
