# ============================================================================
# eco.tcl : last repairs on the routed and extracted design
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/8_route.odb
source $flow_dir/corners.tcl
source $flow_dir/summary.tcl
set reports $build_dir/reports

# Extracted wires before constraints, as the final stage reads them.
read_spef $build_dir/8_route.spef
set ::clock_tree_built 1
load_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_summary eco_before

set_dont_use $dont_use_cells
if {[info exists opt_config]} {
  set_opt_config {*}$opt_config
}
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjust
if {[info exists trunk_layers]} {
  set_net_routing -layers $trunk_layers [get_nets -quiet clk_trunk_*_net]
}
lassign [split $routing_layers -] bottom_layer top_layer
source $flow_dir/detail_route.tcl
if {![info exists route_eco_iterations]} {
  set route_eco_iterations $route_iterations
}

# ---------------------------------------------------------------- repairs
# Slew and load first, then setup, then hold, routed and extracted again
# after each round. The hold repair may spend setup slack down to
# eco_hold_setup_margin, below the earlier stages' margin: the endpoints
# left by then are those whose setup and hold windows are both narrow.
# The router's own repair of a routed design serves where the flow's tools
# give one (ECO_HOOK); otherwise the plain sequence below runs, in which
# only new and resized cells move.
set block [ord::get_db_block]
remove_fillers
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}

if {[info commands routed_repair] ne ""} {
  routed_repair $reports/eco_drc.rpt
} else {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_design_wires
  repair_timing -setup -setup_margin $eco_setup_margin
  if {[llength $hold_cells] > 0} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin
  if {[llength $hold_cells] > 0} {
    set_dont_use $hold_cells
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  route_in_detail $reports/eco_drc.rpt $route_eco_iterations
}

# ---------------------------------------------------------------- route
set violations [reroute_violations $reports/eco_drc.rpt $route_eco_iterations]
set antennas [check_antennas -report_file $reports/eco_antennas.txt]

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 9_eco

set summary [open $reports/eco_checks.txt w]
puts $summary [format "%-26s %d" drc_violations $violations]
puts $summary [format "%-26s %d" antenna_violations $antennas]
close $summary

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_eco.spef
read_spef $build_dir/9_eco.spef
write_summary eco
