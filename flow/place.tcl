# ============================================================================
# place.tcl : placement, scan stitching and design repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/4_scan.odb
load_constraints $::env(SDC)
set block [ord::get_db_block]

set_dont_use $dont_use_cells
if {[info exists opt_config]} {
  set_opt_config {*}$opt_config
}
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjust

# ---------------------------------------------------------------- regions
# The placer fences a region: its members are placed inside the box and
# every other cell outside it. Logic carries no unit names, so a region
# takes its flops by name and then the cells that drive nothing but those
# flops and each other, or the unit's logic would crowd round the box.
# Names are matched as the RTL gives them, without the escapes before the
# brackets of bit indices.
proc region_members {patterns} {
  global scan_master
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend flops $inst
        break
      }
    }
  }
  return [region_cone $flops]
}

# The flops and the logic that serves them alone.
proc region_cone {flops} {
  set inside [dict create]
  set frontier {}
  foreach inst $flops {
    dict set inside $inst 1
    lappend frontier $inst
  }

  # Input cones back to flops, ports, macros and clock gates
  set cone {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set cell [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $inside $cell]} {
            continue
          }
          set master [$cell getMaster]
          if {[$master isBlock] || [$master isSequential]} {
            continue
          }
          dict set inside $cell 1
          lappend cone $cell
          lappend next $cell
        }
      }
    }
    set frontier $next
  }

  # Shared logic stays free
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach cell $cone {
      set shared 0
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          set shared 1
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} {
            set shared 1
          }
        }
      }
      if {$shared} {
        dict unset inside $cell
        set changed 1
      } else {
        lappend kept $cell
      }
    }
    set cone $kept
  }
  return [dict keys $inside]
}

set core [$block getCoreArea]
foreach {name patterns x_from x_to y_from y_to} $place_regions {
  set region [odb::dbRegion_create $block $name]
  set x_low  [expr {[micron [$core xMin]] + $x_from * [micron [$core dx]]}]
  set x_high [expr {[micron [$core xMin]] + $x_to * [micron [$core dx]]}]
  set y_low  [expr {[micron [$core yMin]] + $y_from * $spine_height}]
  set y_high [expr {[micron [$core yMin]] + $y_to * $spine_height}]
  odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]

  set region_cells [region_members $patterns]
  if {[llength $region_cells] == 0} {
    error "place: region $name holds no cell"
  }
  set area 0.0
  foreach inst $region_cells {
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  puts [format "region %-12s %5d cells, %.1f um2 in %.1f-%.1f x %.1f-%.1f um" \
    $name [llength $region_cells] $area $x_low $x_high $y_low $y_high]
}

# ---------------------------------------------------------------- partition regions
# A region for each listed partition, at the pins that a group of the top's
# flops talks to: its x span is a share of the partition's width, it stands on
# the spine's top row below the partition, and its height gives the
# members the stated density. A rule is a regular expression on the flop's
# name whose first group is a bit index, and the width of the index's field
# a partition: a flop belongs to partition N when index / width is N. A box
# that runs into an earlier region is cut back to its near edge.
proc unescaped {name} {
  return [string map {\\ ""} $name]
}

proc region_boxes {block} {
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
    }
  }
  return $boxes
}

if {[info exists partition_regions] && [llength $partition_regions] > 0} {
  set partition_insts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master &&
        [regexp {u_port(\d+)} [$inst getName] -> port]} {
      dict set partition_insts $port $inst
    }
  }
  set core_y [micron [$core yMin]]
  foreach {name rules ports x_from x_to density} $partition_regions {
    # Flops of each partition by rule
    set flops_of [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $scan_master} {
        continue
      }
      set flop_name [unescaped [$inst getName]]
      foreach {rule width} $rules {
        if {[regexp $rule $flop_name -> index]} {
          dict lappend flops_of [expr {$index / $width}] $inst
          break
        }
      }
    }
    foreach port $ports {
      set inst [dict get $partition_insts $port]
      if {![dict exists $flops_of $port]} {
        error "place: region ${name}_$port holds no flop"
      }
      set port_cells [region_cone [dict get $flops_of $port]]
      set area 0.0
      foreach cell $port_cells {
        set master [$cell getMaster]
        set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
      }
      set box    [$inst getBBox]
      set width  [micron [$box getDX]]
      set x_low  [expr {[micron [$box xMin]] + $x_from * $width}]
      set x_high [expr {[micron [$box xMin]] + $x_to * $width}]
      set y_high [expr {$core_y + floor(([micron [$box yMin]] - $macro_halo - $core_y) / $row_height) * $row_height}]
      foreach other [region_boxes $block] {
        lassign $other o_x_low o_y_low o_x_high o_y_high
        if {$o_x_low >= $x_high || $o_x_high <= $x_low || $o_y_high <= $y_high - 2 * $row_height} {
          continue
        }
        if {($o_x_low + $o_x_high) / 2.0 > ($x_low + $x_high) / 2.0} {
          set x_high [expr {$o_x_low - $row_height}]
        } else {
          set x_low [expr {$o_x_high + $row_height}]
        }
      }
      set rows   [expr {int(ceil($area / $density / ($x_high - $x_low) / $row_height))}]
      set y_low  [expr {$y_high - $rows * $row_height}]
      set region [odb::dbRegion_create $block ${name}_$port]
      odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
      foreach cell $port_cells {
        $region addInst $cell
      }
      puts [format "region %-12s %5d cells, %.1f um2 in %.1f-%.1f x %.1f-%.1f um" \
        ${name}_$port [llength $port_cells] $area $x_low $x_high $y_low $y_high]
    }
  }
}

# ---------------------------------------------------------------- direct ports
# Ports wired straight to a partition's pins keep a bare wire. Their budgets
# are the partition's, and a repair at this level would put its buffers in
# the spine, far below the pins.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach pattern $direct_ports {
    if {[string match $pattern [$bterm getName]]} {
      $net setDoNotTouch 1
      break
    }
  }
}

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density {*}$place_options

# ---------------------------------------------------------------- setup repair
# The placer buffers long wires for slew alone, in chains of small buffers.
# A setup repair buffers and sizes them again for timing. The logic keeps its
# form, which keeps the netlist's equivalence check short. It runs before
# the chains are stitched, because its buffering may put an inverter pair
# behind a flop, and the chain check cannot follow a scan input taken
# behind one.
estimate_parasitics -placement
repair_design_wires
estimate_parasitics -placement
set design_wns [worst_slack -max]
set design_tns [total_negative_slack -max]
repair_timing -setup -skip_pin_swap

# ---------------------------------------------------------------- scan chains
source $flow_dir/stitch.tcl

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design_wires
detailed_placement

# The stitch and the legalization lengthen late paths again. This pass has
# inverters barred, so that it buffers with buffers alone and every scan
# input stays where the chain check can follow it.
estimate_parasitics -placement
set_dont_use INV*
repair_timing -setup -skip_pin_swap
unset_dont_use INV*
set_dont_use $dont_use_cells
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
puts $summary [format "%-22s %.1f" wns_before_repair_ps $design_wns]
puts $summary [format "%-22s %.1f" tns_before_repair_ps $design_tns]
puts $summary [format "%-22s %d"   cells $cells]
puts $summary [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-22s %d"   scan_enable_buffers $enable_buffers]
puts $summary [format "%-22s %d"   scan_enable_levels $enable_depth]
puts $summary [format "%-22s %d"   scan_enable_pins $enable_pins]
close $summary

# ---------------------------------------------------------------- congestion
# Global routing here only measures congestion and the timing of routed
# wires; the database was saved before it.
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

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 1 \
  > $reports/place_route_paths.txt

set summary [open $reports/place_summary.txt a]
puts $summary [format "%-22s %d" route_overflow $overflow]
puts $summary [format "%-22s %d" congested_edges $hot_spots]
puts $summary [format "%-22s %.1f" route_wns_ps [worst_slack -max]]
puts $summary [format "%-22s %.1f" route_tns_ps [total_negative_slack -max]]
close $summary
