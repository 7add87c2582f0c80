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
if {[info exists opt_config]} {
  set_opt_config {*}$opt_config
}
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjust

# The top's trunk keeps to its own layers.
if {[info exists trunk_layers]} {
  set_net_routing -layers $trunk_layers [get_nets -quiet clk_trunk_*_net]
}
lassign [split $routing_layers -] bottom_layer top_layer
source $flow_dir/detail_route.tcl

# A level may bound the routes after the repair, which change only the
# nets around new and resized cells, more tightly than the first.
if {![info exists route_eco_iterations]} {
  set route_eco_iterations $route_iterations
}

# ---------------------------------------------------------------- route
route_in_detail $reports/route_drc.rpt $route_iterations

# ---------------------------------------------------------------- repair on extracted wires
# Global-route estimates leave a few ps of hold at FF unseen, and earlier
# hold buffers on the port paths turn out longer than needed. Setup repair
# on extracted wires takes the spare ones out, hold repair adds what is
# missing, and the router then joins the changed nets in.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_route_eco.spef
read_spef $build_dir/8_route_eco.spef
write_summary route_first

# The hold repair keeps a setup margin where a level sets one, so that the
# padding does not spend the setup slack down to zero.
if {![info exists hold_setup_margin]} {
  set hold_setup_margin 0
}
global_route -start_incremental
repair_timing -setup -setup_margin [expr {max($setup_margin, $hold_setup_margin)}]
if {[llength $hold_cells] > 0} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin
if {[llength $hold_cells] > 0} {
  set_dont_use $hold_cells
}
detailed_placement
global_route -end_incremental
route_in_detail $reports/route_drc.rpt $route_eco_iterations

# ---------------------------------------------------------------- last violations
set violations [reroute_violations $reports/route_drc.rpt $route_eco_iterations]

# ---------------------------------------------------------------- checks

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

# Violations that are left are judged by the routed check, so that the
# final database, its views and the sign-off run show them.
if {$violations > 0 || $antennas > 0} {
  puts "route: $violations routing and $antennas antenna violations left"
}
