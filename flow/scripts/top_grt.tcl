source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/detour.tcl
set ::clock_tree_built 1
open_corners $::env(DESIGN_DIR)/cts.odb
set block [ord::get_db_block]

# SLICE CROSSINGS
# The clock tree stage leaves none, and this confirms it on the saved placement.
legalize_and_detour detour_route
global_connect

# GLOBAL ROUTE
# Over the slices only M7 is free, so every horizontal wire takes a channel or a band. The
# router keeps a quarter of every layer in reserve. The channels' GCells are left whole, since
# each lost GCell row there is a sixth of the channel. Detailed routing starts only from a global
# route without overflow: run T5 started from 250 overflows and kept 9 markers after 45 passes.
#
# While overflow remains, the router drops one clock net's non-default rule and starts its
# rounds again, which ran for an hour. The tree's rules are taken off here instead.
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(DESIGN_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners grt_before_repair

# SETUP REPAIR AT GLOBAL ROUTE
# In run T5 the worst paths lost about 150 ps between the tree stage's estimate and the route,
# so setup is repaired once more on the global route's parasitics, with the route kept open for
# the nets that the repair changes.
global_route -start_incremental
repair_timing -setup -setup_margin 20 -skip_pin_swap
legalize
global_connect
global_route -end_incremental -congestion_report_file $::env(DESIGN_DIR)/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners grt
save_design grt
