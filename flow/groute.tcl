# ============================================================================
# groute.tcl : global routing and repair on its wires
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/6_cts.odb
source $flow_dir/corners.tcl
source $flow_dir/summary.tcl
set reports $build_dir/reports

# Wires before constraints, so that the port budgets take the tree's mean
# arrival on them.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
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

# Tracks over the adjusted capacity, the edges that carry them, and the
# edges whose use surely fills the capacity before the adjustment. The
# report gives an edge's adjusted capacity as the sum over its direction's
# layers, each rounded down, so an edge is surely full only where its use
# reaches the adjusted sum plus one track a layer, scaled back up. The
# report stops at 10,000 edges a direction, so on a crowded die the sums
# are lower bounds.
proc direction_layers {} {
  global routing_layers
  lassign [split $routing_layers -] bottom top
  set tech  [[ord::get_db] getTech]
  set low   [[$tech findLayer $bottom] getRoutingLevel]
  set high  [[$tech findLayer $top] getRoutingLevel]
  set count [dict create Horizontal 0 Vertical 0]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} {
      continue
    }
    dict incr count [expr {[$layer getDirection] eq "HORIZONTAL" ? "Horizontal" : "Vertical"}]
  }
  return $count
}

proc overflow_of {report} {
  global layer_adjust
  set layers   [direction_layers]
  set overflow 0
  set edges    0
  set full     0
  set kind     Horizontal
  set congestion [open $report]
  foreach line [split [read $congestion] "\n"] {
    regexp {^violation type: (\w+) congestion} $line -> kind
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr overflow [expr {max(0, $usage - $capacity)}]
      incr edges
      if {$usage >= ($capacity + [dict get $layers $kind]) / (1.0 - $layer_adjust)} {
        incr full
      }
    }
  }
  close $congestion
  return [list $overflow $edges $full]
}

proc judge_overflow {overflow edges full} {
  global route_overflow_limit
  if {$full > 0 || $overflow > $route_overflow_limit} {
    error "groute: $overflow tracks over capacity on $edges edges, $full of them full"
  }
}

# ---------------------------------------------------------------- route
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion
lassign [overflow_of $reports/groute_congestion.rpt] overflow edges full

set summary [open $reports/groute_overflow.txt w]
puts $summary [format "%-26s %d" first_overflow $overflow]
puts $summary [format "%-26s %d" first_congested_edges $edges]
puts $summary [format "%-26s %d" first_full_edges $full]
close $summary

# A congested route would leave the detailed router shorts by the thousand,
# so the stage stops here with the report written.
if {[catch {judge_overflow $overflow $edges $full} message]} {
  estimate_parasitics -global_routing
  write_summary groute_failed
  error $message
}

# ---------------------------------------------------------------- repair
estimate_parasitics -global_routing
write_summary groute_first

global_route -start_incremental
repair_design_wires
repair_timing -setup -setup_margin $setup_margin
if {[llength $hold_cells] > 0} {
  unset_dont_use $hold_cells
}
if {![info exists hold_setup_margin]} {
  set hold_setup_margin 0
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
  -max_buffer_percent $hold_buffer_percent
if {[llength $hold_cells] > 0} {
  set_dont_use $hold_cells
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
check_placement -verbose

lassign [overflow_of $reports/groute_congestion.rpt] overflow edges full
set summary [open $reports/groute_overflow.txt a]
puts $summary [format "%-26s %d" overflow $overflow]
puts $summary [format "%-26s %d" congested_edges $edges]
puts $summary [format "%-26s %d" full_edges $full]
close $summary
judge_overflow $overflow $edges $full

# ---------------------------------------------------------------- antennas
# The technology LEF of the kit has no antenna rules and the kit no diode,
# so a violation here could not be repaired and stops the stage.
set antennas [check_antennas -report_file $reports/groute_antennas.txt]
if {$antennas > 0} {
  error "groute: $antennas antenna violations"
}

estimate_parasitics -global_routing
save_stage 7_groute
write_summary groute
