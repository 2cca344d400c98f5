# The slice's SDC before the shift fix, kept as a bad input: scan_en is held at 1 at the port, so no register behind a clock gate has a rising clock arrival in shift.
# MODE
# The flow places and repairs in mode flow, which is func with scan_en and test_mode left free,
# so that their nets are buffered and timed.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "mulberry_slice.sdc: no mode $sdc_mode"
}

# CORE CLOCK
set core_period [dict get {func 1176 shift 10000 flow 1176} $sdc_mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
set test_value [expr {$sdc_mode eq "shift" ? 1 : 0}]
if {$sdc_mode ne "flow"} {
  # Each mode is timed with its own scan enable and test mode, 0 in func and 1 in shift.
  set_case_analysis $test_value [get_ports scan_en]
  set_case_analysis $test_value [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
# Timing views are written with SDC_VIEWS=1 and no drivers, because write_timing_model
# would count the clock port's driver into every arc of the view.
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have a typical view only, so they take 10% both ways.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
# Every slice port meets a register on each side. The top takes 45% of the period between
# its register and the slice pin, so each port delay here is 0.45 of the period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set boundary [expr {round(0.45 * $core_period)}]

proc slice_inputs {outside boundary ports} {
  set_input_delay {*}$outside -max $boundary $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc slice_outputs {outside boundary ports} {
  set_output_delay {*}$outside -max $boundary $ports
  set_output_delay {*}$outside -min 0 $ports
}

# Quad port
slice_inputs $core_outside $boundary [get_ports {quad_valid quad_data[*]}]
slice_outputs $core_outside $boundary [get_ports quad_credit]

# Visible-quad port
slice_outputs $core_outside $boundary [get_ports {vis_valid vis_data[*]}]
slice_inputs $core_outside $boundary [get_ports vis_credit]

# Tile port
slice_outputs $core_outside $boundary [get_ports {tile_req_valid tile_req_store tile_req_depth_addr[*] tile_req_id_addr[*]}]
slice_inputs $core_outside $boundary [get_ports tile_req_ready]
slice_outputs $core_outside $boundary [get_ports {tile_out_valid tile_out_data[*]}]
slice_inputs $core_outside $boundary [get_ports {tile_out_ready tile_in_valid tile_in_data[*] tile_store_done}]

# Ring segment
slice_inputs $core_outside $boundary [get_ports {ring_in_valid ring_in_data[*]}]
slice_outputs $core_outside $boundary [get_ports {ring_out_valid ring_out_data[*]}]

# Reset and strap
slice_inputs $core_outside $boundary [get_ports {core_rst_n slice_index[*]}]

# Scan chains
# scan_out is defined only while scan_en is high and is not sampled in func, so there the scan
# ports take 10% of the period outside in place of 45%. The layout flow keeps 45% on them.
set scan_boundary [expr {$sdc_mode eq "func" ? round(0.10 * $core_period) : $boundary}]
slice_inputs $core_outside $scan_boundary [get_ports {scan_in[*]}]
if {$sdc_mode eq "flow"} {
  slice_inputs $core_outside $boundary [get_ports {scan_en test_mode}]
}
slice_outputs $core_outside $scan_boundary [get_ports {scan_out[*]}]
