# ============================================================================
# place.tcl : placement, scan stitching and design repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/4_scan.odb
load_constraints $::env(SDC)
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjust

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- scan chains
source $flow_dir/stitch.tcl

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 5_place

# ---------------------------------------------------------------- reports
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]

# Buffer tree of the scan enable, from the port down to the SE pins
set enable_buffers 0
set enable_depth   0
set enable_pins    0
set level_nets [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $level_nets] > 0} {
  set next_nets {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master_name] || [string match INV* $master_name])} {
        incr enable_buffers
        lappend next_nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enable_pins
      }
    }
  }
  if {[llength $next_nets] > 0} {
    incr enable_depth
  }
  set level_nets $next_nets
}

set summary [open $reports/place_summary.txt w]
puts $summary [format "%-22s %.1f" wns_ps [worst_slack -max]]
puts $summary [format "%-22s %.1f" tns_ps [total_negative_slack -max]]
puts $summary [format "%-22s %.1f" hold_wns_ps [worst_slack -min]]
puts $summary [format "%-22s %d"   cells $cells]
puts $summary [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-22s %d"   scan_enable_buffers $enable_buffers]
puts $summary [format "%-22s %d"   scan_enable_levels $enable_depth]
puts $summary [format "%-22s %d"   scan_enable_pins $enable_pins]
close $summary

# ---------------------------------------------------------------- congestion
# Global routing here only measures congestion; the database was saved
# before it.
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion

set overflow 0
set hot_spots 0
set congestion [open $reports/place_congestion.rpt]
foreach line [split [read $congestion] "\n"] {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    incr overflow [expr {max(0, $usage - $capacity)}]
    incr hot_spots
  }
}
close $congestion
set summary [open $reports/place_summary.txt a]
puts $summary [format "%-22s %d" route_overflow $overflow]
puts $summary [format "%-22s %d" congested_edges $hot_spots]
close $summary
