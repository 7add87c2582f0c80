# ============================================================================
# stage_netlist.tcl : gate netlist of one stage's database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/$::env(STAGE).odb
write_verilog $build_dir/$::env(STAGE).v
