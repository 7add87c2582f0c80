# ============================================================================
# clock_trunk.tcl : the top's clock trunk and partition branches
# ============================================================================

# Sourced by cts.tcl at the top, in place of the stock tree. The tree
# builder first makes the tree of the top's own registers, clock gates
# included, with the partitions taken off the clock. A root buffer at the
# clock pin then drives that tree through a buffer of its own, and a trunk
# that runs west and east along the spine with a buffer under each
# partition, each of which drives a branch up to the partition's clk pin.
# The branches and the top tree are then balanced against the partitions'
# insertion delay from their views.

set block [ord::get_db_block]

proc place_buffer {name master_name x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_trunk: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu [expr {$x - [micron [$master getWidth]] / 2.0}]] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc drive {inst net} {
  [$inst findITerm A] connect $net
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ---------------------------------------------------------------- sinks
set clock_port [$block findBTerm $trunk_clock_port]
set port_net   [$clock_port getNet]
set partition_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
    lappend partition_pins $iterm
  }
}
if {[llength $partition_pins] == 0} {
  error "clock_trunk: no partition on $trunk_clock_port"
}
foreach iterm $partition_pins {
  $iterm disconnect
}

# ---------------------------------------------------------------- top tree
# Built on the clock pin as a whole, so that the branches behind the clock
# gates are balanced against the rest. Left to itself on the gated nets
# alone, the builder clocked the gates' registers 100 to 160 ps late.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -balance_levels
report_cts -out_file $build_dir/reports/cts.txt
set tree_loads {}
foreach iterm [$port_net getITerms] {
  lappend tree_loads $iterm
}

# ---------------------------------------------------------------- root
set port_box [lindex [$clock_port getBPins] 0]
set port_box [[lindex [$port_box getBoxes] 0] getBox]
set root_x [micron [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[micron [[$block getCoreArea] yMin]] + 2 * $row_height}]
set root [place_buffer clk_trunk_root $trunk_buffer $root_x $root_y]
drive $root $port_net
set root_net [output_net $root]

# ---------------------------------------------------------------- top tree root
# The top's tree hangs on a buffer of its own above the root. The delay
# chain in front of it is lengthened by the balance below.
set top_root [place_buffer clk_top_root $trunk_buffer $root_x $trunk_y]
drive $top_root $root_net
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect [output_net $top_root]
}

# ---------------------------------------------------------------- trunk and branches
# Partitions are taken from the root outwards on each side, so that every
# trunk buffer drives the next one and the branch of its own partition.
set west {}
set east {}
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  if {$x < $root_x} {
    lappend west [list [expr {$root_x - $x}] $iterm $x $y]
  } else {
    lappend east [list [expr {$x - $root_x}] $iterm $x $y]
  }
}

# Repeaters stand at most trunk_step apart, so that buffers and not wire
# make most of the trunk's delay, which then scales between corners as the
# partitions' own trees and the top's do.
set branch_heads {}
foreach side {west east} {
  set feed   $root_net
  set feed_x $root_x
  set feed_y $root_y
  set index  0
  foreach entry [lsort -real -index 0 [set $side]] {
    lassign $entry distance iterm x y
    set name [[$iterm getInst] getName]
    set length [expr {abs($x - $feed_x) + abs($trunk_y - $feed_y)}]
    set steps  [expr {int(ceil($length / $trunk_step))}]
    for {set step 1} {$step < $steps} {incr step} {
      set share [expr {double($step) / $steps}]
      set along [expr {$share * $length}]
      set rise  [expr {abs($trunk_y - $feed_y)}]
      if {$along <= $rise} {
        set step_x $feed_x
        set step_y [expr {$feed_y + ($trunk_y > $feed_y ? $along : -$along)}]
      } else {
        set step_x [expr {$feed_x + ($x > $feed_x ? 1 : -1) * ($along - $rise)}]
        set step_y $trunk_y
      }
      set repeater [place_buffer clk_trunk_${side}_[incr index] $trunk_buffer $step_x $step_y]
      drive $repeater $feed
      set feed [output_net $repeater]
    }
    set trunk [place_buffer clk_trunk_$name $trunk_buffer $x $trunk_y]
    drive $trunk $feed
    set feed   [output_net $trunk]
    set feed_x $x
    set feed_y $trunk_y

    set branch [place_buffer clk_branch_$name $branch_buffer $x [expr {$y - $branch_gap}]]
    drive $branch $feed
    $iterm connect [output_net $branch]
    dict set branch_heads $name $branch
  }
}

# ---------------------------------------------------------------- balance
# Each partition's registers are taken as its clk pin's arrival plus the mean
# of the view's shortest and longest clock path. They should lead the top's
# mean register arrival at FF by trunk_lead, within trunk_window either side,
# and at SS by at least trunk_lead_ss. Arrivals are read without the OCV
# derates, as the views give theirs. A partition that leads too little in
# either corner delays the whole top tree; one that leads too much at FF is
# delayed at the foot of its branch, by as many buffers of delay_step as the
# FF miss takes and its SS lead allows, and the arrivals are read again.
# A chain of delay buffers slows more from FF to SS than the trunk's wires
# and the top's tree do, so balancing at FF alone left the inner
# partitions, which take the longest chains, up to 34 ps late at SS
# (run top-13).
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# Mean of the first entries of the view's shortest and longest clock path
proc view_insertion {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(\w+\)\s*\{\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> first]} {
      error "clock_trunk: no $kind in $view"
    }
    set total [expr {$total + $first}]
  }
  return [expr {$total / 2.0}]
}
set view_insertion_ff [view_insertion [string map {CORNER fast} [lindex $block_libs 0]]]
set view_insertion_ss [view_insertion [string map {CORNER slow} [lindex $block_libs 0]]]
puts [format "clock_trunk: partition insertion %.1f ps at FF, %.1f ps at SS" $view_insertion_ff $view_insertion_ss]

proc insert_before {inst name count} {
  global delay_buffer
  for {set index 1} {$index <= $count} {incr index} {
    set a_term [$inst findITerm A]
    set feed   [$a_term getNet]
    lassign [$inst getLocation] x y
    set added [place_buffer ${name}_$index $delay_buffer [micron $x] [micron $y]]
    $a_term disconnect
    drive $added $feed
    $a_term connect [output_net $added]
  }
}

# With both scenes loaded, the earliest arrival is FF's and the latest SS's.
proc register_means {clock} {
  set early 0.0
  set late  0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late  [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [list [expr {$early / $count}] [expr {$late / $count}] $count]
}

set balance_report [open $build_dir/reports/cts_balance.txt w]
puts $balance_report [format "%-6s %-9s %8s %8s %8s %8s %8s %8s %8s" \
  round partition pin_FF regs_FF top_FF lead_FF regs_SS top_SS lead_SS]
for {set round 1} {$round <= $trunk_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [register_means $trunk_clock] top_early top_late register_count
  # A delay buffer's step at SS, scaled as the top's tree scales
  set delay_step_ss [expr {$delay_step * $top_late / $top_early}]
  set top_steps 0
  set early_names {}
  dict for {name branch} $branch_heads {
    set pin   [get_pins $name/$trunk_clock_port]
    set registers [expr {[get_property $pin arrival_min_rise] + $view_insertion_ff}]
    set lead  [expr {$top_early - $registers}]
    set registers_ss [expr {[get_property $pin arrival_max_rise] + $view_insertion_ss}]
    set lead_ss [expr {$top_late - $registers_ss}]
    puts $balance_report [format "%-6d %-9s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
      $round $name [get_property $pin arrival_min_rise] $registers $top_early $lead \
      $registers_ss $top_late $lead_ss]
    if {$lead < $trunk_lead - $trunk_window} {
      set top_steps [expr {max($top_steps, int(round(($trunk_lead - $lead) / $delay_step)), 1)}]
    }
    if {$lead_ss < $trunk_lead_ss} {
      set top_steps [expr {max($top_steps, int(ceil(($trunk_lead_ss - $lead_ss) / $delay_step_ss)))}]
    }
    if {$lead > $trunk_lead + $trunk_window} {
      set count [expr {min(int(round(($lead - $trunk_lead) / $delay_step)), \
                           int(floor(($lead_ss - $trunk_lead_ss) / $delay_step_ss)))}]
      if {$count > 0} {
        dict set early_names $name $count
      }
    }
  }
  if {$top_steps > 0} {
    insert_before $top_root clk_top_delay_$round $top_steps
  } elseif {[dict size $early_names] > 0} {
    dict for {name count} $early_names {
      insert_before [dict get $branch_heads $name] clk_branch_delay_${name}_$round $count
    }
  } else {
    break
  }
}
close $balance_report
if {$round > $trunk_rounds} {
  error "clock_trunk: no balance after $trunk_rounds rounds, see reports/cts_balance.txt"
}

# ---------------------------------------------------------------- keep
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_branch_* [$inst getName]] \
      || [string match clk_top_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
