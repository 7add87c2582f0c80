# ============================================================================
# route.tcl : detailed routing, repair on extracted wires, fillers
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/7_groute.odb
source $flow_dir/corners.tcl
source $flow_dir/summary.tcl
set reports $build_dir/reports

# Wires before constraints, so that the port budgets take the tree's mean
# arrival on them.
source $platform/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjust
lassign [split $routing_layers -] bottom_layer top_layer

proc route_in_detail {} {
  global reports bottom_layer top_layer route_iterations
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations \
    -verbose 1
}

# ---------------------------------------------------------------- route
route_in_detail

# ---------------------------------------------------------------- repair on extracted wires
# Global-route estimates leave a few ps of hold at FF unseen, and earlier
# hold buffers on the port paths turn out longer than needed. Setup repair
# on extracted wires takes the spare ones out, hold repair adds what is
# missing, and the router then joins the changed nets in.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_route_eco.spef
read_spef $build_dir/8_route_eco.spef
write_summary route_first

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
if {[llength $hold_cells] > 0} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $route_hold_margin
if {[llength $hold_cells] > 0} {
  set_dont_use $hold_cells
}
detailed_placement
global_route -end_incremental
route_in_detail

# ---------------------------------------------------------------- checks
# Every line of the router's report is one of its four kinds; any other
# stops the stage, since the count could not be trusted.
set violations 0
set drc [open $reports/route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {$line ne "" && ![regexp {^(srcs:|bbox =|comment:)} $line]} {
    error "route: unread line in the router's report: $line"
  }
}
close $drc

set antennas [check_antennas -report_file $reports/route_antennas.txt]

# ---------------------------------------------------------------- fill
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 8_route

set summary [open $reports/route_checks.txt w]
puts $summary [format "%-26s %d" drc_violations $violations]
puts $summary [format "%-26s %d" antenna_violations $antennas]
close $summary

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_route.spef
read_spef $build_dir/8_route.spef
write_summary route

if {$violations > 0 || $antennas > 0} {
  error "route: $violations routing and $antennas antenna violations"
}
