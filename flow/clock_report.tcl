# ============================================================================
# clock_report.tcl : the top's clock latencies and their unshared parts
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/final.odb
set block [ord::get_db_block]
read_spef $build_dir/final.spef
set ::clock_tree_built 1
load_constraints $::env(SDC)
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
      error "clock_report: no $kind in $view"
    }
    set total [expr {$total + $first}]
  }
  return [expr {$total / 2.0}]
}
set view [view_insertion [string map [list CORNER $corner_view] [lindex $block_libs 0]]]

# One corner is loaded, so a pin's latest arrival is that corner's.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# ---------------------------------------------------------------- spine
set spine 0.0
set spine_late 0.0
set count 0
foreach pin [all_registers -clock $trunk_clock -edge_triggered -clock_pins] {
  set late  [arrival $pin]
  set spine [expr {$spine + $late}]
  set spine_late [expr {max($spine_late, $late)}]
  incr count
}
set spine [expr {$spine / $count}]
set leaf  [arrival [get_pins clk_leaf_spine/Y]]

set report [open $build_dir/reports/clock_latency_$corner.txt w]
puts $report "Latencies in ps from the clk pin at $corner, without derates, on final.spef."
puts $report [format "spine registers      %6d, mean %6.1f" $count $spine]
puts $report [format "spine tree root      %6.1f, latest register %6.1f (unshared between spine registers %.1f at most)" \
  $leaf $spine_late [expr {$spine_late - $leaf}]]
puts $report [format "partition insertion  %6.1f (view)" $view]
puts $report ""
puts $report [format "%-9s %8s %8s %8s %10s %10s %8s" \
  partition tap regs lead part_unsh spine_unsh derate]

# ---------------------------------------------------------------- partitions
# The common point of a partition and the spine is the chain net that its
# trunk leaves from, so the unshared latency of a path between them is the
# partition's registers and the spine's mean, each less that net's arrival.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set name [$inst getName]
  if {[$block findInst clk_trunk_${name}_0] eq "NULL"} {
    error "clock_report: no trunk for $name"
  }
  set tap  [arrival [get_pins clk_trunk_${name}_0/A]]
  set regs [expr {[arrival [get_pins $name/$trunk_clock_port]] + $view}]
  set part_unshared  [expr {$regs - $tap}]
  set spine_unshared [expr {$spine - $tap}]
  puts $report [format "%-9s %8.1f %8.1f %8.1f %10.1f %10.1f %8.1f" \
    $name $tap $regs [expr {$spine - $regs}] $part_unshared $spine_unshared \
    [expr {0.05 * ($part_unshared + $spine_unshared)}]]
}
close $report
