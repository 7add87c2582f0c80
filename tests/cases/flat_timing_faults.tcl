# ============================================================================
# flat_timing_faults.tcl : delays put into two partition instances
# ============================================================================

proc driver_of {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# A data wire inside u_port2 made 2 ns longer, more than a period
set late_data [lindex [lsearch -all -inline -glob [lmap pin [all_registers -data_pins] {get_full_name $pin}] u_port2/*/D] 0]
set_assigned_delay -net -from [driver_of [get_pins $late_data]] -to [get_pins $late_data] 2000
puts "fault: $late_data 2 ns late"

# A clock wire inside u_port4 made 300 ps longer, which breaks hold into
# that register
set late_clock [lindex [lsearch -all -inline -glob [lmap pin [all_registers -clock_pins] {get_full_name $pin}] u_port4/*/CLK] 0]
set_assigned_delay -net -from [driver_of [get_pins $late_clock]] -to [get_pins $late_clock] 300
puts "fault: $late_clock 300 ps late"
