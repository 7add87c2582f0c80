# ============================================================================
# eco_repair.tcl : the router's repair of a routed design
# ============================================================================

# Sourced by flow/eco.tcl through ECO_HOOK, once a pass.
# repair_routed_timing repairs limits, setup and hold on extracted wires,
# routes and extracts again after each round, and takes back a round that
# lost. With -all_gains a
# narrow miss at the end also gets its late nets shortened and the clocks
# of its late registers moved.
proc routed_repair {drc_report pass} {
  global platform hold_cells eco_rounds eco_setup_margin eco_hold_margin eco_hold_setup_margin
  global route_eco_iterations bottom_layer top_layer

  set options [list -rounds $eco_rounds -more_rounds -all_gains \
    -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $drc_report -bottom_routing_layer $bottom_layer \
                   -top_routing_layer $top_layer -droute_end_iter $route_eco_iterations]]
  switch $pass {
    setup - wires {
      lappend options -skip_hold
    }
    hold {
      lappend options -skip_design -hold_args [list -hold_missed_only]
    }
    default {
      lappend options -hold_args [list -setup_margin $eco_hold_setup_margin]
    }
  }

  if {[llength $hold_cells] > 0} {
    unset_dont_use $hold_cells
  }
  repair_routed_timing {*}$options
  if {[llength $hold_cells] > 0} {
    set_dont_use $hold_cells
  }
}
