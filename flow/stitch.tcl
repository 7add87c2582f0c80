# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]

# Clock port behind a flop's clock pin, through clock gates and buffers.
proc clock_port_of {net} {
  global clock_root
  set start $net
  for {set depth 0} {$depth < 32} {incr depth} {
    set key [$net getName]
    if {[info exists clock_root($key)]} {
      set clock_root([$start getName]) $clock_root($key)
      return $clock_root($key)
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set clock_root([$start getName]) [[lindex $ports 0] getName]
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "stitch: no clock port behind net [$start getName]"
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "stitch: port $name not found"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $port connect $net
  }
  return $net
}

# ---------------------------------------------------------------- domains
foreach {clock_port count} $scan_chains {
  set members($clock_port) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} {
    continue
  }
  set clock_port [clock_port_of [[$inst findITerm CLK] getNet]]
  if {![info exists members($clock_port)]} {
    error "stitch: [$inst getName] is clocked from $clock_port, which has no chains"
  }
  lassign [$inst getLocation] x y
  lappend members($clock_port) [list $inst $x $y]
}

# ---------------------------------------------------------------- order
# Each domain is cut into vertical stripes of equal flop count, one a
# chain. A chain climbs the west half of its stripe and comes down the
# east half, so both of its ends lie near the scan ports on the south edge.
proc chain_order {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {($chain * $total) / $count}]
    set last  [expr {(($chain + 1) * $total) / $count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up   [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap flop [concat $up $down] {lindex $flop 0}]
  }
  return $chains
}

# A chain never ends on a synchronizer's first stage, whose output would
# then reach a port and fail the crossing check. Such a stage is known by
# name, or by a data input taken straight from a port or from a flop on
# another clock; port registers fall under this too, which costs nothing.
proc first_stage {flop} {
  global synchronizers scan_master
  foreach pattern $synchronizers {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  # Back through buffers and inverters, which later repairs may take out
  # and so leave the flop on the port itself.
  set driver [$data getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set data   [$input getNet]
    set driver [$data getFirstOutput]
  }
  foreach port [$data getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return 1
    }
  }
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[[$source getMaster] getName] ne $scan_master} {
    return 0
  }
  set own   [clock_port_of [[$flop findITerm CLK] getNet]]
  set other [clock_port_of [[$source findITerm CLK] getNet]]
  return [expr {$own ne $other}]
}

# Drives an output port itself or through one buffer or inverter.
proc drives_port {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![$iterm isInputSignal]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# The chain ends on its flop nearest to its scan_out pin that is neither a
# first stage nor a port register, whose output path would carry the wire.
proc choose_chain_end {chain out_port} {
  set port_x [[$out_port getBBox] xMin]
  set port_y [[$out_port getBBox] yMin]
  set best ""
  set best_distance 1e18
  foreach flop $chain {
    if {[first_stage $flop] || [drives_port $flop]} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "stitch: no flop of a chain may end it"
  }
  set index [lsearch -exact $chain $best]
  return [concat [lreplace $chain $index $index] [list $best]]
}

# ---------------------------------------------------------------- stitch
set end_buffer_cell [[ord::get_db] findMaster $scan_end_buffer]
if {$end_buffer_cell eq "NULL"} {
  error "stitch: cell $scan_end_buffer not found"
}
set chain_index 0
set lengths {}
set orders {}
foreach {clock_port count} $scan_chains {
  set flop_count [llength $members($clock_port)]
  if {$flop_count == 0} {
    error "stitch: no flop on $clock_port"
  }
  # Chains over the limit are still stitched, so that placement goes on;
  # the floorplan check fails on them.
  if {$flop_count > $count * $chain_limit} {
    puts "stitch: WARNING $flop_count flops on $clock_port need more than $count chains of $chain_limit"
  }
  foreach chain [chain_order $members($clock_port) $count] {
    set port_bit [expr {$scan_port_base + $chain_index}]
    set out_port [$block findBTerm "scan_out\[$port_bit\]"]
    if {$out_port eq "NULL"} {
      error "stitch: port scan_out\[$port_bit\] not found"
    }
    set chain [choose_chain_end $chain $out_port]

    set previous [port_net "scan_in\[$port_bit\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set output [[$flop findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $output
      }
      set previous $output
    }

    # The tie that held scan_out low gives way to a buffer behind the
    # chain's last flop, which keeps the wire to the pin off its function.
    set tie_net [$out_port getNet]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_${port_bit}_chain"]
    set buffer [odb::dbInst_create $block $end_buffer_cell "scan_out_${port_bit}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $out_port connect $out_net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }

    lappend lengths [list $chain_index $clock_port [llength $chain] [[lindex $chain end] getName]]
    lappend orders [lmap flop $chain {$flop getName}]
    incr chain_index
  }
}

# ---------------------------------------------------------------- report
set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops last]
foreach entry $lengths {
  lassign $entry index clock_port length last
  puts $report [format "%-6d %-10s %6d  %s" $index $clock_port $length $last]
}
close $report

# Flops of each chain from scan_in to scan_out, the reference of the scan
# shift check
set report [open $build_dir/reports/scan_order.txt w]
puts $report [format "%-6s %8s  %s" chain position flop]
set chain_index 0
foreach chain $orders {
  set position 0
  foreach name $chain {
    puts $report [format "%-6d %8d  %s" $chain_index $position $name]
    incr position
  }
  incr chain_index
}
close $report

global_connect
