# ============================================================================
# views.tcl : hand-off views of a routed level, one corner or mode
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

load_design $build_dir/final.odb
set views_dir $build_dir/views
file mkdir $views_dir

# The timing view must not hold the slow driving cell of the constraints,
# or every input arc gains its delay, so the constraints are read without
# it. Only one corner is loaded, so the view gets that corner's delays and
# clock-to-output alone.
set source_sdc [open $::env(SDC)]
set view_sdc   $build_dir/$level.$mode.view.sdc
set copy       [open $view_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $source_sdc
close $copy

# Parasitics come first, so that the port budgets take the mean clock
# arrival of the routed tree.
set ::clock_tree_built 1
read_spef $build_dir/final.spef
load_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# The timing views are those of the functional mode. Scan shift gets its
# constraints only.
if {$mode eq "func"} {
  write_timing_model -library_name ${level}_$corner_view $views_dir/$level.$corner_view.lib
}

# The supply pins on the pin layer are written as segments of about
# supply_pin_segment um along each strap. Their union is the same metal. The
# top's drop analysis draws a block's current at the middle of each of its
# pin shapes: with whole straps it drew each partition's 0.3 A at the middle
# of its straps, where the partition's rails in fact draw it all along them.
proc segment_supply_pins {lef layer length} {
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set step   [expr {double($length)}]
  set pin    ""
  set use    ""
  set at     ""
  set out    {}
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set use ""
    } elseif {$pin ne "" && [lrange [string trim $line] 0 end] eq [list END $pin]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> at]} {
    }
    if {$pin ne "" && $use in {POWER GROUND} && $at eq $layer
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set from [expr {$horizontal ? $x0 : $y0}]
      set to   [expr {$horizontal ? $x1 : $y1}]
      set count [expr {max(1, int(round(($to - $from) / $step)))}]
      for {set index 0} {$index < $count} {incr index} {
        set a [expr {$from + ($to - $from) * $index / $count}]
        set b [expr {$index == $count - 1 ? $to : $from + ($to - $from) * ($index + 1) / $count}]
        if {$horizontal} {
          lappend out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $a $y0 $b $y1]
        } else {
          lappend out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $a $x1 $b]
        }
        incr pieces
      }
      continue
    }
    lappend out $line
  }
  if {$pieces == 0} {
    error "views: no supply pin on $layer in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "views: supply pins on $layer written as $pieces segments"
}

# The top keeps its supply straps whole, since the die joins them at bumps.
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  if {[info exists supply_pin_segment]} {
    segment_supply_pins $views_dir/$level.lef $supply_pin_layer $supply_pin_segment
  }
  write_verilog $views_dir/$level.v
}

if {$corner eq "SS"} {
  write_sdc $views_dir/$level.$mode.sdc
}
