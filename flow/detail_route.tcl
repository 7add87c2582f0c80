# ============================================================================
# detail_route.tcl : detailed routing and rerouting of violations
# ============================================================================

proc route_in_detail {report iterations} {
  global bottom_layer top_layer
  detailed_route \
    -output_drc $report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $iterations \
    -verbose 1
}

# Every line of the router's report is one of its four kinds; any other
# stops the stage, since the count could not be trusted.
proc read_violations {report} {
  set count 0
  set nets  {}
  set drc [open $report]
  foreach line [split [read $drc] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {$line ne "" && ![regexp {^(bbox =|comment:)} $line]} {
      error "route: unread line in the router's report: $line"
    }
  }
  close $drc
  return [list $count [lsort -unique $nets]]
}

# Where violations are left, the wires of the signal nets that they name
# are taken out and routed again, six rounds at most. Returns the count
# that is left. At the top a round can move a few violations to new nets
# (69, 17, 34 and 4 left in top-38), so three rounds were not enough.
proc reroute_violations {report iterations} {
  set block [ord::get_db_block]
  lassign [read_violations $report] violations names
  for {set round 1} {$round <= 6 && $violations > 0} {incr round} {
    global_route -start_incremental
    set rerouted 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    global_route -end_incremental
    puts "route: round $round, $violations violations, $rerouted nets routed again"
    route_in_detail $report $iterations
    lassign [read_violations $report] violations names
  }
  return $violations
}
