# ============================================================================
# check_floorplan.tcl : placed design held to the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/5_place.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# A fault can be put into the loaded design here, to see the check fail.
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set report_file $build_dir/reports/check_floorplan.txt
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file $::env(CHECK_REPORT)
}

set results  {}
set failures 0
proc judge {name pass detail} {
  global results failures
  lappend results [format "%-5s %-26s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr failures
  }
}

proc box_um {box} {
  return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set die [box_um [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set die_width  [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_box [$block getCoreArea]
set core_area [expr {[micron [$core_box dx]] * [micron [$core_box dy]]}]

# Components of a DEF by master, read from its text.
proc def_components {path} {
  set counts {}
  set file [open $path]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      dict incr counts $master
    }
  }
  close $file
  if {!$inside} {
    error "check: $path has no COMPONENTS section"
  }
  return $counts
}

# ---------------------------------------------------------------- settings
# The requirements start a partition at 62% utilization.
set required_utilization 0.62
judge settings_utilization [expr {abs($partition_utilization - $required_utilization) < 0.005}] "partition_utilization $partition_utilization (required $required_utilization)"
judge settings_channel [expr {$channel_width <= $channel_limit && $channel_limit <= 12.0}] "channel $channel_width um, limit $channel_limit um"
judge settings_aspect [expr {abs($outline_aspect - 3.5) < 0.05}] "outline_aspect $outline_aspect"
judge settings_chain_limit [expr {$chain_limit <= 2000}] "chain_limit $chain_limit"

set chain_total 0
foreach {clock_port count} $scan_chains {
  incr chain_total $count
}
judge settings_chain_count [expr {$chain_total == 16}] "scan_chains $scan_chains"

set top_layer [expr {$level eq "acs_port" ? "M6" : "M7"}]
lassign [split $routing_layers -] low_layer high_layer
lassign [split $clock_layers -] low_clock high_clock
judge settings_layers [expr {[layer_number $high_layer] <= [layer_number $top_layer] && [layer_number $high_clock] <= [layer_number $top_layer]}] \
  "signal $routing_layers, clock $clock_layers, limit $top_layer"

# ---------------------------------------------------------------- macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {$level eq "acs_port"} {
  judge macro_count [expr {[llength $macros] == 21}] "[llength $macros] SRAMs"
} else {
  set partition_srams 0
  dict for {master count} [def_components $partition_dir/5_place.def] {
    if {[string match fake* $master]} {
      incr partition_srams $count
    }
  }
  set total [expr {[llength $macros] * $partition_srams}]
  judge macro_count [expr {[llength $macros] == 6 && $total == 126}] "[llength $macros] partitions of $partition_srams SRAMs, $total in all"
}

foreach inst $macros {
  if {![$inst isFixed]} {
    judge macro_fixed 0 "[$inst getName] is not fixed"
  }
}

# ---------------------------------------------------------------- partition floorplan
if {$level eq "acs_port"} {
  # Start: cells after the scan swap, taps and macros over the core, from
  # the scan stage's DEF, before placement adds buffers.
  set start_area 0.0
  dict for {master_name count} [def_components $build_dir/4_scan.def] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "check: no view of $master_name"
    }
    set start_area [expr {$start_area + $count * [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  set start [expr {100.0 * $start_area / $core_area}]
  set aim [expr {100.0 * $required_utilization}]
  judge start_utilization [expr {abs($start - $aim) <= 1.0}] [format "%.2f %% (%.0f +- 1)" $start $aim]

  set centre [expr {($die_left + $die_right) / 2}]
  set middle [expr {($die_bottom + $die_top) / 2}]
  set table_masters {fakeram_256x64 fakeram_32x46 fakeram7_64x28 fakeram7_128x64}
  set misoriented {}
  set groups {}
  foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    if {[regexp {g_bank\\?\[(\d)\\?\]} $name -> bank]} {
      set want [expr {$bank == 0 ? "MY" : "R0"}]
      if {[regexp "(^|\[./\])$ingress_unit\[./\]" $name]} {
        set group ingress
      } elseif {[regexp "(^|\[./\])$egress_unit\[./\]" $name]} {
        set group hold
      } else {
        set group stray
      }
    } elseif {[[$inst getMaster] getName] in $table_masters} {
      set want R0
      set group tables
    } else {
      set want R0
      set group stray
    }
    if {$orient ne $want} {
      lappend misoriented "$name $orient, wanted $want"
    }
    lassign [box_um [$inst getBBox]] left bottom right top
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] group_left group_bottom group_right group_top count
      dict set groups $group [list [expr {min($left, $group_left)}] [expr {min($bottom, $group_bottom)}] \
        [expr {max($right, $group_right)}] [expr {max($top, $group_top)}] [incr count]]
    } else {
      dict set groups $group [list $left $bottom $right $top 1]
    }

    # No macro stands in the south-east quarter, between the tracker and
    # the spine.
    if {$right > $centre + 1.0 && $bottom < $middle} {
      judge tracker_clear 0 "$name lies in the south-east quarter"
    }
  }
  judge macro_orient [expr {[llength $misoriented] == 0}] "[llength $misoriented] with pins away from their logic [lrange $misoriented 0 2]"
  judge macro_groups [expr {![dict exists $groups stray]}] "groups [dict keys $groups]"

  foreach {group rule} {
    ingress {$count == 8 && $right <= $centre && $bottom < $middle && $top > $middle && $left - $die_left < 2.0}
    tables  {$count == 5 && $right <= $centre + 0.5 && $bottom > $die_bottom + 0.4 * $die_height}
    hold    {$count == 8 && $left >= $centre - 1.0 && $bottom >= $middle && $die_right - $right < 2.0}
  } {
    if {![dict exists $groups $group]} {
      judge ${group}_place 0 "no macros"
      continue
    }
    lassign [dict get $groups $group] left bottom right top count
    judge ${group}_place [expr $rule] [format "%d macros in %.1f %.1f %.1f %.1f" $count $left $bottom $right $top]
  }
}

# ---------------------------------------------------------------- top floorplan
if {$level eq "acs_top"} {
  set aspect [expr {$die_width / $die_height}]
  judge outline_aspect [expr {abs($aspect - 3.5) <= 0.1}] [format "%.1f x %.1f um, %.2f:1" $die_width $die_height $aspect]

  set ordered {}
  foreach inst $macros {
    regexp {u_port(\d+)} [$inst getName] -> port
    lappend ordered [list $port $inst]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set previous_right ""
  set lowest $die_top
  foreach entry $ordered {
    lassign $entry port inst
    lassign [box_um [$inst getBBox]] left bottom right top
    set lowest [expr {min($lowest, $bottom)}]
    judge partition_orient [expr {[$inst getOrient] eq "R0"}] "u_port$port [$inst getOrient]"
    judge partition_north [expr {$die_top - $top <= $die_margin_north + 0.2}] [format "u_port%d top %.2f um under the die edge" $port [expr {$die_top - $top}]]
    if {$previous_right ne ""} {
      set channel [expr {$left - $previous_right}]
      judge channel [expr {$channel > 0 && $channel <= 12.0}] [format "west of u_port%d: %.2f um" $port $channel]
    }
    set previous_right $right
    set span($port) [list $left $right]
  }
  set spine [expr {$lowest - $die_bottom}]
  judge spine_height [expr {$spine >= $spine_height - 0.5}] [format "%.2f um under the partitions" $spine]
}

# ---------------------------------------------------------------- pins
proc pin_edge {bterm} {
  global die_left die_bottom die_right die_top
  set box [$bterm getBBox]
  lassign [box_um $box] left bottom right top
  set tolerance 0.01
  if {abs($top - $die_top) < $tolerance}       { return north }
  if {abs($bottom - $die_bottom) < $tolerance} { return south }
  if {abs($left - $die_left) < $tolerance}     { return west }
  if {abs($right - $die_right) < $tolerance}   { return east }
  return inside
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

proc pin_x {bterm} {
  lassign [box_um [$bterm getBBox]] left bottom right top
  return [expr {($left + $right) / 2}]
}

set wrong_edge {}
set high_pins  {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layer [pin_layer $bterm]
    judge supply_pin_layer [expr {$layer eq $supply_pin_layer}] "$name on $layer"
    continue
  }
  incr pins
  if {[layer_number [pin_layer $bterm]] > [layer_number $top_layer]} {
    lappend high_pins $name
  }

  set want ""
  foreach {edge patterns from to} $pin_spans {
    foreach pattern $patterns {
      if {$want eq "" && [string match $pattern $name]} {
        set want $edge
      }
    }
  }
  # A root-port or upstream pin that a span names, such as an upstream
  # credit at the allocators, is judged by its span alone.
  if {$level eq "acs_top" && $want eq ""} {
    set pin_port ""
    if {[regexp {^rp(\d)_} $name -> pin_port]} {
      set want north
    } elseif {[regexp {^hb_up(\d)_} $name -> pin_port]} {
      set want south
    }
    if {$pin_port ne ""} {
      lassign $span($pin_port) left right
      set x [pin_x $bterm]
      if {$x < $left || $x > $right + 3.0} {
        lappend wrong_edge "$name at x [format %.1f $x], not at u_port$pin_port"
      }
    }
  }
  if {$level eq "acs_top" && $name eq "clk" && abs([pin_x $bterm] - ($die_left + $die_right) / 2) > 0.01 * $die_width} {
    lappend wrong_edge "clk at x [format %.1f [pin_x $bterm]], not at the middle"
  }
  set edge [pin_edge $bterm]
  if {$want eq "" || $edge ne $want} {
    lappend wrong_edge "$name on $edge, wanted [expr {$want eq "" ? "none named" : $want}]"
  }
}
judge pin_edges [expr {[llength $wrong_edge] == 0}] "$pins pins; [llength $wrong_edge] astray [lrange $wrong_edge 0 4]"
judge pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# ---------------------------------------------------------------- rows
set narrow 0
foreach row [$block getRows] {
  if {[micron [[$row getBBox] dx]] < $row_min_width} {
    incr narrow
  }
}
judge rows [expr {$narrow == 0}] "$narrow rows narrower than $row_min_width um"

# ---------------------------------------------------------------- scan
# Clock port behind a clock pin, through clock gates and buffers.
proc root_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flop_count 0
set enable_astray 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $scan_master} {
    incr scan_flop_count
  } elseif {![matches_any $master_name $clock_gates]} {
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [root_port $enable] ne $scan_enable} {
    incr enable_astray
  }
}
judge scan_enable [expr {$enable_astray == 0}] "$enable_astray scan flops or clock gates whose SE is not on $scan_enable"

set plain_flops 0
foreach inst [$block getInsts] {
  if {[matches_any [[$inst getMaster] getName] $scan_flops]} {
    incr plain_flops
  }
}
judge scan_swap [expr {$plain_flops == 0 && $scan_flop_count > 0}] "$scan_flop_count scan flops, $plain_flops left unswapped"

# A synchronizer's first stage: data straight from an input port or from a
# flop on another clock.
proc first_stage {flop} {
  global scan_master
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  foreach port [$data getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return 1
    }
  }
  set driver [$data getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $scan_master} {
    return 0
  }
  return [expr {[root_port [[$flop findITerm CLK] getNet]] ne [root_port [[[$driver getInst] findITerm CLK] getNet]]}]
}

# Next link of a chain: the scan input or scan_out port that a net reaches
# through buffers and inverters, which repair and the stitch may have shared
# with functional loads. The shift simulation checks the polarity.
proc next_flop {net} {
  global scan_master
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0 && [llength $seen] < 256} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] getName] eq $scan_master} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach port [$net getBTerms] {
      if {[string match "scan_out*" [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
  }
  if {[llength $found] != 1} {
    return [list end "[llength $found] links"]
  }
  return [lindex $found 0]
}

set chains 0
set chained 0
set astray {}
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set bit [expr {$scan_port_base + $chain}]
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend astray "scan_in\[$bit\] missing"
    continue
  }
  set length 0
  set clocks {}
  lassign [next_flop [$in_port getNet]] kind item
  while {$kind eq "flop" && $length <= $scan_flop_count} {
    incr length
    lappend clocks [root_port [[$item findITerm CLK] getNet]]
    set last $item
    lassign [next_flop [[$item findITerm QN] getNet]] kind item
  }
  set clocks [lsort -unique $clocks]
  incr chained $length
  if {$kind ne "port" || $item ne "scan_out\[$bit\]"} {
    lappend astray "chain $bit ends at '$item'"
  } elseif {$length > $chain_limit || $length == 0} {
    lappend astray "chain $bit holds $length flops"
  } elseif {[llength $clocks] != 1} {
    lappend astray "chain $bit mixes $clocks"
  } elseif {[first_stage $last]} {
    lappend astray "chain $bit ends on [$last getName], a first stage"
  } else {
    incr chains
  }
}
judge scan_chains [expr {$chains == $chain_total && [llength $astray] == 0}] "$chains of $chain_total chains good [lrange $astray 0 3]"
judge scan_coverage [expr {$chained == $scan_flop_count}] "$chained of $scan_flop_count scan flops on chains"

# ---------------------------------------------------------------- verdict
set report [open $report_file w]
foreach line $results {
  puts $report $line
}
puts $report [expr {$failures == 0 ? "check_floorplan: PASS" : "check_floorplan: FAIL ($failures)"}]
close $report

foreach line $results {
  puts $line
}
if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
