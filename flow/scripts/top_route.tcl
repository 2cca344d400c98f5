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
# each lost GCell row there is a sixth of the channel. The route goes on with any overflow left
# after 15 rounds, for the detailed router to resolve.
#
# While overflow remains, the router drops one clock net's non-default rule and starts its
# rounds again, which ran for an hour. The tree's rules are taken off here instead.
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
set_macro_extension 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
global_route -congestion_iterations 15 -allow_congestion \
  -congestion_report_file $::env(DESIGN_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners grt_before_repair

# REPAIR AT GLOBAL ROUTE
# Not run. On the global route's parasitics, repair_design had not finished its first tenth of
# the 63,547 nets after 25 minutes, in the router's incremental mode and without it, so the
# layout is routed with the repairs of the clock tree stage alone.
save_design grt

# DETAILED ROUTE
# In run T5 eight markers were left from the twentieth pass on, and the passes after the
# fortieth took up to 17 minutes each, so the pass count can be capped for a trial.
set end_iteration 64
if {[info exists ::env(TOP_DROUTE_END_ITER)]} { set end_iteration $::env(TOP_DROUTE_END_ITER) }
detailed_route \
  -output_drc $::env(DESIGN_DIR)/reports/route_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1
save_design route
