# ============================================================================
# clock_trunk.tcl : the top's clock trunk, taps and spine leaves
# ============================================================================

# Sourced by cts.tcl at the top, in place of the stock tree. A root buffer
# at the clock pin drives a chain of delay buffers in the spine's middle,
# whose end drives one tree of all the spine's registers, so that every path
# inside the spine shares the clock down to that tree. Each partition's clk
# pin is fed by a trunk of its own along the spine, which leaves the chain
# at the point that balances the partition's registers against the spine's.
# A partition near the middle leaves it late and shares most of the chain
# with the spine. A partition's registers lead the spine's slightly.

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

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ---------------------------------------------------------------- sinks
set clock_port [$block findBTerm $trunk_clock_port]
set port_net   [$clock_port getNet]
set partition_pins {}
set spine_sinks    {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
    lappend partition_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
if {[llength $partition_pins] == 0} {
  error "clock_trunk: no partition on $trunk_clock_port"
}
foreach iterm [concat $partition_pins $spine_sinks] {
  $iterm disconnect
}

# ---------------------------------------------------------------- root
set port_box [lindex [$clock_port getBPins] 0]
set port_box [[lindex [$port_box getBoxes] 0] getBox]
set root_x [micron [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[micron [[$block getCoreArea] yMin]] + 2 * $row_height}]
set root [place_buffer clk_trunk_root $trunk_buffer $root_x $root_y]
drive $root $port_net
set root_net [output_net $root]

# ---------------------------------------------------------------- spine tree
# The chain starts at the leaf buffer in the spine's middle and grows in
# front of it. Chain taps are the nets between its buffers, the first being
# the root's.
set leaf_head [place_buffer clk_leaf_spine $leaf_buffer $root_x $trunk_y]
drive $leaf_head $root_net
foreach sink $spine_sinks {
  $sink connect [output_net $leaf_head]
}

# Every gated net gets a tree of its own, as the builder leaves nets behind
# gates alone unless they are named.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[matches_any [[$inst getMaster] getName] $clock_gates]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
# The other clocks' port nets get trees of their own; named nets are the
# only ones that the builder takes, and the ring clock's 83 registers hung
# on its pin with a slew of 940 ps at SS (run top-30).
set other_nets {}
foreach port $other_clock_ports {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "clock_trunk: clock port $port drives nothing"
  }
  lappend other_nets [$net getName]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [concat [[output_net $leaf_head] getName] $gated_nets $other_nets]
report_cts -out_file $build_dir/reports/cts.txt

# Nets of the chain from the root to the leaf buffer
proc chain_taps {} {
  global leaf_head
  set taps {}
  set inst $leaf_head
  while {1} {
    set net [[$inst findITerm A] getNet]
    set taps [linsert $taps 0 $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_chain_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
  }
  return $taps
}

# ---------------------------------------------------------------- partition trunks
# Each trunk leaves the chain in the spine's middle and runs along the spine
# with repeaters at most trunk_step apart, so that buffers and not wire make
# most of its delay, which then scales between corners as the partition's
# own tree does. A branch buffer below the clk pin ends it.
set trunk_nets   [list [$root_net getName]]
set trunk_heads  [dict create]
set trunk_taps   [dict create]
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  lassign [pin_centre $iterm] x y
  set side [expr {$x < $root_x ? "west" : "east"}]
  set length [expr {abs($x - $root_x)}]
  set steps  [expr {max(1, int(ceil($length / $trunk_step)))}]
  set head   ""
  set feed   ""
  for {set step 0} {$step < $steps} {incr step} {
    set step_x [expr {$root_x + ($x - $root_x) * double($step) / $steps}]
    set repeater [place_buffer clk_trunk_${name}_$step $trunk_buffer $step_x [expr {$trunk_y + 2 * $row_height}]]
    if {$head eq ""} {
      set head $repeater
      drive $repeater $root_net
    } else {
      drive $repeater $feed
    }
    set feed [output_net $repeater]
    lappend trunk_nets [$feed getName]
  }
  set branch [place_buffer clk_branch_$name $branch_buffer $x [expr {$y - $branch_gap}]]
  drive $branch $feed
  $iterm connect [output_net $branch]
  dict set trunk_heads $name $head
  dict set trunk_taps  $name 0
}

# Registers behind a leaf buffer, through buffers and gates
proc leaf_registers {head} {
  global clock_gates
  set registers {}
  set level [list [output_net $head]]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[matches_any $master $clock_gates]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set level $next
  }
  return $registers
}

# ---------------------------------------------------------------- balance
# A partition's registers are taken as its clk pin's arrival plus the mean
# of the view's shortest and longest clock path, the spine's as the mean of
# its registers' arrivals. Arrivals are read without the OCV derates, as
# the views give theirs. The partitions should lead the spine at SS by
# tap_lead_ss, within tap_window_ss either side, and at FF by no less than
# tap_lead_ff. Each round the chain grows until the latest partition can
# lead by that much, and each partition's trunk then moves along the chain
# by as many taps as its lead at SS is off, as far as its lead at FF allows.
# The outer partitions' trunks hold more wire, whose delay does not scale
# from FF to SS, so a lead balanced at FF grows at SS with the distance.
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
proc mean_arrivals {pins} {
  set early 0.0
  set late  0.0
  foreach pin $pins {
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late  [expr {$late + [get_property $pin arrival_max_rise]}]
  }
  return [list [expr {$early / [llength $pins]}] [expr {$late / [llength $pins]}]]
}

set spine_pins {}
foreach pin [leaf_registers $leaf_head] {
  lappend spine_pins [get_pins $pin]
}
puts [format "clock_trunk: %d spine registers" [llength $spine_pins]]

set balance_report [open $build_dir/reports/cts_balance.txt w]
puts $balance_report [format "%-6s %-9s %5s %8s %8s %8s %8s %8s %8s" \
  round partition tap part_FF spine_FF lead_FF part_SS spine_SS lead_SS]
for {set round 1} {$round <= $trunk_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [mean_arrivals $spine_pins] spine_ff spine_ss
  set spine_ss_step [expr {$delay_step * $spine_ss / $spine_ff}]
  set partitions [dict create]
  set least_lead 1e9
  dict for {name head} $trunk_heads {
    set pin [get_pins $name/$trunk_clock_port]
    set part_ff [expr {[get_property $pin arrival_min_rise] + $view_insertion_ff}]
    set part_ss [expr {[get_property $pin arrival_max_rise] + $view_insertion_ss}]
    set lead_ff [expr {$spine_ff - $part_ff}]
    set lead_ss [expr {$spine_ss - $part_ss}]
    dict set partitions $name [list $lead_ff $lead_ss]
    puts $balance_report [format "%-6d %-9s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
      $round $name [dict get $trunk_taps $name] $part_ff $spine_ff $lead_ff $part_ss $spine_ss $lead_ss]
    set least_lead [expr {min($least_lead, $lead_ff - $tap_lead_ff, ($lead_ss - $tap_lead_ss) * $delay_step / $spine_ss_step)}]
  }

  # The spine comes too early for some partition: the chain grows.
  if {$least_lead < -$tap_window_ss * $delay_step / $spine_ss_step} {
    insert_before $leaf_head clk_chain_$round [expr {int(ceil(-$least_lead / $delay_step))}]
    continue
  }

  set moves 0
  set taps [chain_taps]
  dict for {name leads} $partitions {
    lassign $leads lead_ff lead_ss
    set tap [dict get $trunk_taps $name]
    set shift 0
    if {$lead_ss > $tap_lead_ss + $tap_window_ss} {
      set shift [expr {min(int(round(($lead_ss - $tap_lead_ss) / $spine_ss_step)), \
                           int(floor(($lead_ff - $tap_lead_ff) / $delay_step)))}]
    } elseif {$lead_ss < $tap_lead_ss - $tap_window_ss || $lead_ff < $tap_lead_ff} {
      set shift [expr {-max(int(round(($tap_lead_ss - $lead_ss) / $spine_ss_step)), \
                            int(ceil(($tap_lead_ff - $lead_ff) / $delay_step)), 1)}]
    }
    set target [expr {max(0, min([llength $taps] - 1, $tap + $shift))}]
    if {$target != $tap} {
      set a_term [[dict get $trunk_heads $name] findITerm A]
      $a_term disconnect
      $a_term connect [lindex $taps $target]
      dict set trunk_taps $name $target
      incr moves
    }
  }
  if {$moves == 0} {
    break
  }
}
close $balance_report
if {$round > $trunk_rounds} {
  error "clock_trunk: no balance after $trunk_rounds rounds, see reports/cts_balance.txt"
}

# ---------------------------------------------------------------- keep
# The trunk runs on M6 under a rule of double width and spacing, with M7
# for its drops alone; the routing stages hold it to trunk_layers.
create_ndr -name $trunk_rule -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr $trunk_rule -net $name
}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|chain|branch|leaf)_} [$inst getName]] \
      && ![string match clkbuf_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
