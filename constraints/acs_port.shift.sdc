# ============================================================================
# acs_port.shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks
set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ---------------------------------------------------------------- mode
# Scan enable is held high for the whole shift, which also opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so their delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- port budgets
# The partition keeps the same quarter of the period at its pins as in
# functional mode, and the top the other three quarters.
source /opt/signoff/sdc.tcl

set outside_delay [expr {0.75 * $scan_period}]
set scan_edge     [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_edge -max $outside_delay [all_inputs -no_clocks]
set_input_delay  {*}$scan_edge -min 0              [all_inputs -no_clocks]
set_output_delay {*}$scan_edge -max $outside_delay [all_outputs]
set_output_delay {*}$scan_edge -min 0              [all_outputs]

# ---------------------------------------------------------------- root ports
# The same hold margin at the root-port pins as in functional mode, since
# the top checks them in both modes, less the 13 ps of its pin buffer at FF.
set root_input_hold  -17
set root_output_hold -47
set root_inputs    [get_ports -filter "direction == input"  {rp_rx_* rp_tx_*}]
set root_outputs   [get_ports -filter "direction == output" {rp_rx_* rp_tx_*}]

set_input_delay  {*}$scan_edge -min $root_input_hold  $root_inputs
set_output_delay {*}$scan_edge -min $root_output_hold $root_outputs
