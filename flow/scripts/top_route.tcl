source [file dirname [info script]]/top_corners.tcl
set ::clock_tree_built 1
open_corners $::env(DESIGN_DIR)/grt.odb

# DETAILED ROUTE
detailed_route \
  -output_drc $::env(DESIGN_DIR)/reports/route_drc.rpt \
  -verbose 1
save_design route
