# Shift-mode test controls as the SDCs held them before: scan_en at 1 at the port, which reaches the gate.
set period [dict get {func 1500 shift 10000} $::env(SIGNOFF_MODE)]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_max_transition -clock_path 60 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TEST CONTROLS
if {$::env(SIGNOFF_MODE) eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

set_input_delay -max 100 -clock core_clk [get_ports {enable scan_en scan_in d}]
set_input_delay -min 250 -clock core_clk [get_ports {enable scan_en scan_in d}]
set_output_delay 100 -clock core_clk [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
