# ============================================================================
# acs_port.func.sdc : partition constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
set core_period 740.7

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------- mode
# Scan enable is held low in functional mode. Shift paths are timed in the
# shift mode's own file.
set_case_analysis 0 [get_ports scan_en]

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
# Every port is registered next to its pin, and the partition may spend at
# most a quarter of the period between pin and flop. The top owns the other
# three quarters, which stand here as the outside delay.
source /opt/signoff/sdc.tcl

set outside_delay [expr {0.75 * $core_period}]
set core_edge     [at_mean_arrival core_clk]

set_input_delay  {*}$core_edge -max $outside_delay [all_inputs -no_clocks]
set_input_delay  {*}$core_edge -min 0              [all_inputs -no_clocks]
set_output_delay {*}$core_edge -max $outside_delay [all_outputs]
set_output_delay {*}$core_edge -min 0              [all_outputs]

# ---------------------------------------------------------------- root ports
# The top buffers each root-port pin in its north row band and joins the
# buffer to this pin by a short wire. The outside delay is the top's 300 ps
# pin budget, 30 ps for the wires and pin, and 47 ps for a BUFx4 at SS.
# The top times these pins against the mean arrival of its own registers,
# and the partition's registers lead those by up to 36 ps at SS, which the
# inputs lose: they take 20 ps more. The 5% derates on the two unshared
# clock paths cost up to 35 ps of hold at FF (layout run top-29). The inputs
# keep a hold margin of 30 ps and the outputs one of 60 ps, of which the
# buffer gives at least 13 ps at FF, so the minimum delays are -17 ps and
# -47 ps. The top's routed hold at these inputs was 27.6 to 46.9 ps with a
# 40 ps margin (top-32), and the padding for it held up rp_tx_ready's setup
# at SS.
set root_input_delay  397
set root_output_delay 377
set root_input_hold   -17
set root_output_hold  -47
set root_inputs  [get_ports -filter "direction == input"  {rp_rx_* rp_tx_*}]
set root_outputs [get_ports -filter "direction == output" {rp_rx_* rp_tx_*}]

set_input_delay  {*}$core_edge -max $root_input_delay  $root_inputs
set_input_delay  {*}$core_edge -min $root_input_hold   $root_inputs
set_output_delay {*}$core_edge -max $root_output_delay $root_outputs
set_output_delay {*}$core_edge -min $root_output_hold  $root_outputs

# ---------------------------------------------------------------- scan ports
# scan_in and scan_out carry data only in shift, where scan_en is 1 and the
# shift mode's file times them at 100 MHz. Their setup is cut here, and hold
# stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
