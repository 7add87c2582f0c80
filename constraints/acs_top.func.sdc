# ============================================================================
# acs_top.func.sdc : top-level constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
set core_period 740.7
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# ---------------------------------------------------------------- mode
# Scan enable is held low in functional mode. Shift paths are timed in the
# shift mode's own file.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

proc port_budget {edge delay ports} {
  set inputs  [get_ports -filter "direction == input"  $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  set_input_delay  {*}$edge -max $delay $inputs
  set_input_delay  {*}$edge -min 0      $inputs
  set_output_delay {*}$edge -max $delay $outputs
  set_output_delay {*}$edge -min 0      $outputs
}

# Root ports
port_budget $core_edge 300 {rp*_rx_* rp*_tx_*}

# Host bridge, upstream and return
port_budget $core_edge 370 {hb_*}

# Pass-through
port_budget $core_edge 330 {pt_in_* pt_out_*}

# Register ring
port_budget $ring_edge 4000 {ring_in_* ring_out_*}

# Scan, with the ring-clock chain apart
set core_chains {}
for {set chain 0} {$chain < 111} {incr chain} {
  lappend core_chains scan_in[$chain] scan_out[$chain]
}
port_budget $core_edge 300 [concat scan_en $core_chains]
port_budget $ring_edge 300 {scan_in[111] scan_out[111]}

# scan_in and scan_out carry data only in shift, where scan_en is 1 and the
# shift mode's file times them at 100 MHz. Their setup is cut here, and hold
# stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# ---------------------------------------------------------------- asynchronous inputs
# rst_n and ring_rst_n are asserted asynchronously and enter two-stage
# synchronizers on both clocks. One core period bounds each pin's path, so the
# synchronizers see a change within a cycle. The pins take an input delay of
# zero at the clock's source, so that the timer starts their paths, and the
# bound leaves clock latency out: taken from the core clock's mean arrival,
# as for the other ports, it charged the ring clock's synchronizer with the
# whole latency of the core's tree, which the pin never sees.
set_input_delay -clock core_clk 0 [get_ports {rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# The reset synchronizers take the pins at any time, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------- ring head crossings
# The ring head's FIFOs pass Gray-coded pointers through two-stage
# synchronizers and hold each word until its pointer has crossed. One core
# period, without clock latency, keeps the pointer bits within one capture
# cycle of each other and every word ahead of its pointer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The same crossing in the other direction, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Synchronizers take the crossing data at any time, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The same for the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
