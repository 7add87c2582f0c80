# ============================================================================
# scan_netlist.tcl : gate netlist of a placed level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

load_design $build_dir/5_place.odb
write_verilog $build_dir/5_place.v
