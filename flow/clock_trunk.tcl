# ============================================================================
# clock_trunk.tcl : the top's clock trunk, taps and spine leaves
# ============================================================================

# Sourced by cts.tcl at the top, in place of the stock tree. A root buffer
# at the clock pin drives a trunk west and east along the spine. Below each
# partition a tap drives both the partition's clk pin and the leaf tree of
# the spine's registers beneath it, so a path between a partition and the
# spine under it shares the clock up to that tap. A tap at the trunk's
# centre drives the registers of the spine's middle block. The leaves and
# branches are then balanced against the partitions' insertion delay.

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

# ---------------------------------------------------------------- taps
# One tap a partition at its clk pin's x, and one at the centre. Each
# spine register goes to the tap nearest to it along the spine.
set taps [dict create centre [list $root_x ""]]
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  dict set taps [[$iterm getInst] getName] [list $x $iterm]
}

set members [dict create]
foreach iterm $spine_sinks {
  lassign [inst_centre [$iterm getInst]] x y
  set best ""
  set best_distance 1e18
  dict for {name tap} $taps {
    set distance [expr {abs($x - [lindex $tap 0])}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend members $best $iterm
}

# ---------------------------------------------------------------- trunk
# Partitions are taken from the root outwards on each side, so that every
# trunk buffer drives the next one and the tap of its own partition.
# Repeaters stand at most trunk_step apart, so that buffers and not wire
# make most of the trunk's delay, which then scales between corners as the
# partitions' own trees and the leaves do.
set trunk_nets [list [$root_net getName]]
set tap_feeds  [dict create centre $root_net]
set west {}
set east {}
dict for {name tap} $taps {
  lassign $tap x iterm
  if {$name eq "centre"} {
    continue
  }
  if {$x < $root_x} {
    lappend west [list [expr {$root_x - $x}] $name $x]
  } else {
    lappend east [list [expr {$x - $root_x}] $name $x]
  }
}
foreach side {west east} {
  set feed   $root_net
  set feed_x $root_x
  set feed_y $root_y
  set index  0
  foreach entry [lsort -real -index 0 [set $side]] {
    lassign $entry distance name x
    set length [expr {abs($x - $feed_x) + abs($trunk_y - $feed_y)}]
    set steps  [expr {int(ceil($length / $trunk_step))}]
    for {set step 1} {$step < $steps} {incr step} {
      set along [expr {double($step) / $steps * $length}]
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
      lappend trunk_nets [$feed getName]
    }
    set trunk [place_buffer clk_trunk_$name $trunk_buffer $x $trunk_y]
    drive $trunk $feed
    set feed   [output_net $trunk]
    set feed_x $x
    set feed_y $trunk_y
    lappend trunk_nets [$feed getName]
    dict set tap_feeds $name $feed
  }
}

# ---------------------------------------------------------------- tap heads
# A tap buffer takes its feed off the trunk; the delay that evens the taps
# out goes in front of it, where partition and leaf still share it. Behind
# it, the branch buffer drives the partition's clk pin and the leaf buffer
# the spine's registers, each with a delay of its own in front.
set tap_heads    [dict create]
set branch_heads [dict create]
set leaf_heads   [dict create]
set leaf_nets    {}
dict for {name tap} $taps {
  lassign $tap x iterm
  set tap_head [place_buffer clk_tap_$name $trunk_buffer $x [expr {$trunk_y + 2 * $row_height}]]
  drive $tap_head [dict get $tap_feeds $name]
  dict set tap_heads $name $tap_head

  if {$iterm ne ""} {
    lassign [pin_centre $iterm] pin_x pin_y
    set branch [place_buffer clk_branch_$name $branch_buffer $pin_x [expr {$pin_y - $branch_gap}]]
    drive $branch [output_net $tap_head]
    $iterm connect [output_net $branch]
    dict set branch_heads $name $branch
  }

  if {![dict exists $members $name]} {
    continue
  }
  set leaf [place_buffer clk_leaf_$name $leaf_buffer $x [expr {$trunk_y - 2 * $row_height}]]
  drive $leaf [output_net $tap_head]
  foreach sink [dict get $members $name] {
    $sink connect [output_net $leaf]
  }
  dict set leaf_heads $name $leaf
  lappend leaf_nets [[output_net $leaf] getName]
}

# ---------------------------------------------------------------- leaf trees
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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [concat $leaf_nets $gated_nets]
report_cts -out_file $build_dir/reports/cts.txt

# Registers of each tap, behind its leaf through buffers and gates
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
# of the view's shortest and longest clock path, a leaf's as the mean of its
# registers' arrivals. Arrivals are read without the OCV derates, as the
# views give theirs. Each round first evens out each tap: the partition
# should lead its leaf at FF by tap_lead, within tap_window either side, and
# at SS by at least tap_lead_ss, and the early side of the two gets delay
# buffers at the foot of its branch or leaf. Once every tap is even, the taps
# that come early against the latest are delayed in front of the tap buffer.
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

set leaf_pins [dict create]
dict for {name leaf} $leaf_heads {
  set pins {}
  foreach pin [leaf_registers $leaf] {
    lappend pins [get_pins $pin]
  }
  dict set leaf_pins $name $pins
  puts [format "clock_trunk: tap %-8s %5d registers" $name [llength $pins]]
}

set balance_report [open $build_dir/reports/cts_balance.txt w]
puts $balance_report [format "%-6s %-9s %8s %8s %8s %8s %8s %8s" \
  round tap part_FF leaf_FF lead_FF part_SS leaf_SS lead_SS]
for {set round 1} {$round <= $trunk_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict create]
  set tap_moves    [dict create]
  set branch_moves [dict create]
  set leaf_moves   [dict create]
  dict for {name tap_head} $tap_heads {
    set part_ff ""
    set part_ss ""
    set leaf_ff ""
    set leaf_ss ""
    if {[dict exists $branch_heads $name]} {
      set pin [get_pins $name/$trunk_clock_port]
      set part_ff [expr {[get_property $pin arrival_min_rise] + $view_insertion_ff}]
      set part_ss [expr {[get_property $pin arrival_max_rise] + $view_insertion_ss}]
    }
    if {[dict exists $leaf_pins $name]} {
      lassign [mean_arrivals [dict get $leaf_pins $name]] leaf_ff leaf_ss
    }
    if {$part_ff ne "" && $leaf_ff ne ""} {
      set lead_ff [expr {$leaf_ff - $part_ff}]
      set lead_ss [expr {$leaf_ss - $part_ss}]
      puts $balance_report [format "%-6d %-9s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
        $round $name $part_ff $leaf_ff $lead_ff $part_ss $leaf_ss $lead_ss]
      set leaf_ss_step [expr {$delay_step * $leaf_ss / $leaf_ff}]
      if {$lead_ff > $tap_lead + $tap_window} {
        set count [expr {min(int(round(($lead_ff - $tap_lead) / $delay_step)), \
                             int(floor(($lead_ss - $tap_lead_ss) / $leaf_ss_step)))}]
        if {$count > 0} {
          dict set branch_moves $name $count
        }
      } elseif {$lead_ff < $tap_lead - $tap_window || $lead_ss < $tap_lead_ss - $tap_window} {
        set count [expr {max(int(round(($tap_lead - $lead_ff) / $delay_step)), 1)}]
        dict set leaf_moves $name $count
      }
      dict set arrivals $name [list $leaf_ff $leaf_ss]
    } elseif {$leaf_ff ne ""} {
      puts $balance_report [format "%-6d %-9s %8s %8.1f %8s %8s %8.1f %8s" \
        $round $name - $leaf_ff - - $leaf_ss -]
      dict set arrivals $name [list $leaf_ff $leaf_ss]
    } else {
      puts $balance_report [format "%-6d %-9s %8.1f %8s %8s %8.1f %8s %8s" \
        $round $name $part_ff - - $part_ss - -]
      dict set arrivals $name [list [expr {$part_ff + $tap_lead}] [expr {$part_ss + $tap_lead_ss}]]
    }
  }

  if {[dict size $branch_moves] > 0 || [dict size $leaf_moves] > 0} {
    dict for {name count} $branch_moves {
      insert_before [dict get $branch_heads $name] clk_branch_delay_${name}_$round $count
    }
    dict for {name count} $leaf_moves {
      insert_before [dict get $leaf_heads $name] clk_leaf_delay_${name}_$round $count
    }
    continue
  }

  set latest 0.0
  dict for {name arrival} $arrivals {
    set latest [expr {max($latest, [lindex $arrival 0])}]
  }
  dict for {name arrival} $arrivals {
    set count [expr {int(round(($latest - [lindex $arrival 0]) / $delay_step))}]
    if {$latest - [lindex $arrival 0] > $tap_window && $count > 0} {
      dict set tap_moves $name $count
    }
  }
  if {[dict size $tap_moves] == 0} {
    break
  }
  dict for {name count} $tap_moves {
    insert_before [dict get $tap_heads $name] clk_tap_delay_${name}_$round $count
  }
}
close $balance_report
if {$round > $trunk_rounds} {
  error "clock_trunk: no balance after $trunk_rounds rounds, see reports/cts_balance.txt"
}

# ---------------------------------------------------------------- keep
# The trunk runs on M6 under a rule of double width and spacing, with M7
# for its drops alone; global routing takes the layers from trunk_routing.
create_ndr -name $trunk_rule -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr $trunk_rule -net $name
}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|tap|branch|leaf)_} [$inst getName]] \
      && ![string match clkbuf_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
