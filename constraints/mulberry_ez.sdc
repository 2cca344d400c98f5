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
  error "mulberry_ez.sdc: no mode $sdc_mode"
}

# CORE CLOCK
set core_period [dict get {func 1176 shift 10000 flow 1176} $sdc_mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {$sdc_mode eq "func"} {
  # In func the scan enable and test mode are held at 0.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # In shift test mode is held at 1 at the port.
  set_case_analysis 1 [get_ports test_mode]
  # scan_en is held at 1 at the scan flops' SE pins only. Held at the port it would also reach the
  # SE pin of every clock gate, and OpenSTA passes no rising edge through a gate whose SE is a
  # constant 1, so no register behind a gate would be timed in shift. The gates' SE pins stay free:
  # the clock passes them, and scan_en is timed into them as a gating check. The slices take
  # scan_en at their pins as their own shift mode does. Before the scan swap (a synthesized
  # netlist) there are no scan flops and nothing is held.
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
                      -filter "lib_pin_name == SE"]
  if {[llength $scan_enables] > 0} {
    # The scan flops' SE pins at 1 (see above).
    set_case_analysis 1 $scan_enables
  }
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
# The staging SRAMs have a typical view only, so they take 10% both ways.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

proc block_inputs {outside budget ports} {
  set_input_delay {*}$outside -max $budget $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc block_outputs {outside budget ports} {
  set_output_delay {*}$outside -max $budget $ports
  set_output_delay {*}$outside -min 0 $ports
}

# Quad lanes, north
block_inputs $core_outside 530 [get_ports {quad_valid[*] quad_data[*]}]
block_outputs $core_outside 530 [get_ports {quad_ready[*]}]

# Visible-quad lanes, south
block_outputs $core_outside 590 [get_ports {vis_valid[*] vis_data[*]}]
block_inputs $core_outside 590 [get_ports {vis_ready[*]}]

# L2 link, east
block_outputs $core_outside 650 [get_ports {l2_req_valid l2_req_write l2_req_addr[*] l2_req_data[*] l2_rsp_credit}]
block_inputs $core_outside 650 [get_ports {l2_req_credit l2_rsp_valid l2_rsp_data[*]}]

# Register ring, west
block_inputs $ring_outside 4000 [get_ports {ring_in_valid ring_in_data[*]}]
block_outputs $ring_outside 4000 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains, west: 19 shifts on the ring clock, the others on the core clock
# scan_out is defined only while scan_en is high and is not sampled in func, so there the scan
# ports take 10% of the period outside in place of 45%. The slices' chains pass through the
# block, and their last register and wire then have 90% of the period. The layout flow gives them
# the whole period.
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_budget [dict get [list shift [expr {round(0.45 * $core_period)}] func [expr {round(0.10 * $core_period)}] flow 0] $sdc_mode]
set ring_scan_budget [dict get {shift 4500 func 1000 flow 0} $sdc_mode]
block_inputs $core_outside $scan_budget [get_ports $core_chains -filter "direction == input"]
block_outputs $core_outside $scan_budget [get_ports $core_chains -filter "direction == output"]
block_inputs $ring_outside $ring_scan_budget [get_ports {scan_in[19]}]
block_outputs $ring_outside $ring_scan_budget [get_ports {scan_out[19]}]
# In flow mode scan_en and test_mode are timed from the pin with no outside delay, which gives
# their trees across the die the whole period. They are held in func. In shift scan_en reaches the
# clock gates and the slices' pins, with the scan ports' 45% of the period outside.
if {$sdc_mode eq "flow"} {
  block_inputs $core_outside 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  block_inputs $core_outside $scan_budget [get_ports scan_en]
  # scan_en also reaches the ring bridge's clock gates. The tester changes it only between
  # shifts, and both clocks shift at 10 ns, so one shift period from the pin bounds that path in
  # place of the core period that bounds the ring FIFO crossings below (a path from a port is
  # more specific than one from a clock, so this one wins). Its hold check goes with the
  # crossings' below.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# RESETS AND STRAP
block_inputs $core_outside 0 [get_ports {core_rst_n ring_node[*]}]
block_inputs $ring_outside 0 [get_ports ring_rst_n]
# Both reset pins are asynchronous and enter through two-stage synchronizers in each domain.
# ring_node is a strap that holds still while the block runs and is registered on core_clk.
# So these pins are bounded by one core period instead of a port budget.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n ring_node[*]}]
# A first synchronizer stage, or the register of a static strap, has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n ring_node[*]}]

# CLOCK CROSSINGS
# Ring packets cross between ring_clk and core_clk only through the ring FIFOs, whose Gray
# pointers and combined resets are synchronized in the receiving domain. The FIFO words are
# read a synchronizer delay after they are written, so one core period bounds every path.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so a hold check between them has no fixed edge pair.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
