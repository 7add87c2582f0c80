# ============================================================================
# check_routed.tcl : routed design held to its CI limits, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set stage final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}

load_design $build_dir/$stage.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# A fault can be put into the loaded design here, to see the check fail.
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set report_file $build_dir/reports/check_routed_${mode}_$corner.txt
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file $::env(CHECK_REPORT)
}
file delete $report_file

set results  {}
set failures 0
proc judge {class name pass detail} {
  global results failures mode corner
  lappend results [string trimright [format "%-5s %-12s %-26s %s" [expr {$pass ? "PASS" : "FAIL"}] $class \
    ${name}_${mode}_$corner $detail]]
  if {!$pass} {
    incr failures
  }
}

# An item that can't be judged fails its own class, and the others go on.
proc item {class name body} {
  if {[catch {uplevel 1 $body} message]} {
    judge $class $name 0 "can't run: [lindex [split $message \n] 0]"
  }
}

proc read_lines {path} {
  if {![file readable $path]} {
    error "$path can't be read"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# ---------------------------------------------------------------- parasitics
# Parasitics before constraints, as in the final stage, so that the port
# budgets take the tree's mean arrival on extracted wires. A stage before
# the final one has no extraction, and its estimated wires can't pass.
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  judge nets extracted 0 "no $stage.spef, wires estimated from the placement"
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
with_output_to_variable sdc_messages {load_constraints $::env(SDC)}
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]

set unmatched {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend unmatched [string trim $line]
  }
}
judge constraints unmatched [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] constraints that match nothing [lrange $unmatched 0 2]"

item constraints unconstrained {
  with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock}
  set gap_file [open $build_dir/reports/routed_constraints_${mode}_$corner.txt w]
  puts $gap_file $gaps
  close $gap_file
  set gap_lines [lmap line [split [string trim $gaps] "\n"] {string trim $line}]
  set gap_lines [lsearch -all -inline -not -exact $gap_lines ""]
  judge constraints unconstrained [expr {[llength $gap_lines] == 0}] \
    "[llength $gap_lines] lines from check_setup [lrange $gap_lines 0 5]"
}

# ---------------------------------------------------------------- slack
# Setup binds at SS, hold at both corners. A slack of 1e6 ps or more means
# that no path was timed.
set sides [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
foreach {check side} $sides {
  item $check slack {
    set slack [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $slack] || abs($slack) >= 1e6} {
      judge $check slack 0 "no path timed ($slack)"
    } else {
      judge $check slack [expr {$slack >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $slack $total]
    }
    report_checks -path_delay $side -group_path_count 10 -format end -digits 1 \
      > $build_dir/reports/routed_${check}_${mode}_$corner.txt
  }
}

# ---------------------------------------------------------------- electrical
# The libraries' slew and load limits, as the timer reads them on the
# extracted wires of this mode and corner.
item electrical slew {
  set count [sta::max_slew_violation_count]
  judge electrical slew [expr {$count == 0}] "$count pins over the slew limit"
}
item electrical capacitance {
  set count [sta::max_capacitance_violation_count]
  judge electrical capacitance [expr {$count == 0}] "$count pins over the load limit"
}
report_check_types -max_slew -max_capacitance -violators -digits 1 \
  > $build_dir/reports/routed_electrical_${mode}_$corner.txt

# The modes hold scan_en constant, so its tree has no slew above; the
# limits still hold for it, and it is read with the case analysis lifted.
item electrical scan_enable {
  set held [scan_enable_free]
  if {$held eq ""} {
    judge electrical scan_enable 0 "no case analysis on $scan_enable found in $::env(SDC)"
  } else {
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    report_check_types -max_slew -max_capacitance -violators -digits 1 \
      > $build_dir/reports/routed_scan_enable_${mode}_$corner.txt
    scan_enable_hold $held
    judge electrical scan_enable [expr {$slews == 0 && $loads == 0}] \
      "$slews pins over the slew limit and $loads over the load limit with $scan_enable free"
  }
}

# ---------------------------------------------------------------- clocks
# Insertion delay at a register is the mean of its early and late clock
# arrival. Port registers are the flops that take an input or drive an
# output, at the top also a partition's pin. Scan pins are left aside,
# since the enable reaches every flop.
proc insertion {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

proc boundary {pins} {
  return [lsearch -all -inline -not -glob [lsort -unique $pins] scan_*]
}

if {$mode eq "func"} {
  item clocks insertion {
    set clock core_clk
    set clock_pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [$pin instance]
      if {![get_property $inst is_macro] && ![string match ICG* [get_property $inst ref_name]]} {
        dict set clock_pins $inst $pin
      }
    }

    set inputs  [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set outputs [lmap port [all_outputs] {get_full_name $port}]
    set sources [get_ports [boundary $inputs]]
    set sinks   [get_ports [boundary $outputs]]
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "acs_port"} {
        lappend partitions [get_cells [$inst getName]]
      }
    }
    foreach cell $partitions {
      foreach pin [get_pins -of_objects $cell] {
        set name [get_property $pin lib_pin_name]
        if {[string match scan_* $name] || $name eq "clk"} {
          continue
        }
        if {[get_property $pin direction] eq "output"} {
          lappend sources $pin
        } else {
          lappend sinks $pin
        }
      }
    }

    set port_registers {}
    foreach pin [get_fanout -from $sources -endpoints_only -flat] {
      set inst [$pin instance]
      if {[dict exists $clock_pins $inst]} {
        dict set port_registers $inst [dict get $clock_pins $inst]
      }
    }
    foreach pin [get_fanin -to $sinks -startpoints_only -flat] {
      set inst [$pin instance]
      if {[dict exists $clock_pins $inst]} {
        dict set port_registers $inst [dict get $clock_pins $inst]
      }
    }
    if {[dict size $port_registers] == 0} {
      error "no port registers on $clock"
    }

    set times [lmap pin [dict values $port_registers] {insertion $pin $clock}]
    lassign [spread $times] low mean high
    judge clocks insertion 1 [format "%d port registers, min %.1f, mean %.1f, max %.1f ps" \
      [llength $times] $low $mean $high]
    set figures [open $build_dir/reports/insertion_$corner.txt w]
    puts $figures [format "port_register_mean_ps %.1f" $mean]
    close $figures

    # Each partition's port registers take their clock at its clk pin plus
    # the partition's own mean insertion, which its own check has written.
    if {$level eq "acs_top"} {
      set own ""
      foreach line [read_lines $::env(PARTITION_BUILD)/reports/insertion_$corner.txt] {
        regexp {^port_register_mean_ps\s+([-0-9.]+)$} $line -> own
      }
      if {$own eq ""} {
        error "the partition's insertion_$corner.txt holds no mean"
      }

      # Each level's port budget counts from its own mean, so an offset
      # moves budget from one level to the other. The bound is the one that
      # sign-off sets on a level's own port registers on this kit, not the
      # hold uncertainty, which is a margin for jitter in every hold check.
      set clock_balance_limit 30.0
      set worst 0.0
      set apart {}
      foreach cell $partitions {
        set clk [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
        set arrival [insertion $clk $clock]
        set offset [expr {$arrival + $own - $mean}]
        lappend apart [format "%s %+.1f" [get_full_name $cell] $offset]
        set worst [expr {max($worst, abs($offset))}]
      }
      judge clocks balance [expr {$worst <= $clock_balance_limit}] \
        [format "partitions' port registers against the top's mean %.1f ps, own insertion %.1f ps, worst %.1f ps (limit %.1f): %s" \
        $mean $own $worst $clock_balance_limit [join $apart ", "]]
    }
  }
}

# ---------------------------------------------------------------- layout
# The layout needs no constraints, so it is judged once, in the session of
# the main mode at SS.
if {$mode eq "func" && $corner eq "SS"} {

  # -------------------------------------------------------------- router DRC
  # Counted as the route stage counts it: every line of the router's report
  # is one of its four kinds.
  item drc router {
    set violations 0
    foreach line [read_lines $build_dir/reports/route_drc.rpt] {
      set line [string trim $line]
      if {[string match "violation type:*" $line]} {
        incr violations
      } elseif {$line ne "" && ![regexp {^(srcs:|bbox =|comment:)} $line]} {
        error "unread line in the router's report: $line"
      }
    }
    judge drc router [expr {$violations == 0}] "$violations violations in route_drc.rpt"
  }

  # -------------------------------------------------------------- nets
  # A signal net with a driver and a load needs wires.
  item nets unrouted {
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$terms >= 2 && [$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
        lappend unrouted [$net getName]
      }
    }
    judge nets unrouted [expr {[llength $unrouted] == 0}] "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"
  }

  # -------------------------------------------------------------- supplies
  item supply pins {
    set checked 0
    set astray {}
    foreach inst [$block getInsts] {
      set supplies 0
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
          continue
        }
        incr supplies
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          lappend astray "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
      }
      if {$supplies == 0} {
        lappend astray "[$inst getName] ([[$inst getMaster] getName]) has no supply pins"
      }
    }
    judge supply pins [expr {$checked > 0 && [llength $astray] == 0}] \
      "$checked supply pins, [llength $astray] off their supply net [lrange $astray 0 4]"
  }

  # -------------------------------------------------------------- macros
  item macros legal {
    set die [$block getDieArea]
    set boxes {}
    set illegal {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {![$inst isPlaced]} {
        lappend illegal "[$inst getName] unplaced"
      } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "[$inst getName] outside the die"
      }
      foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
          lappend illegal "[$inst getName] overlaps $other"
        }
      }
      lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    judge macros legal [expr {[llength $boxes] > 0 && [llength $illegal] == 0}] \
      "[expr {[llength $boxes] / 2}] macros, [llength $illegal] illegal [lrange $illegal 0 4]"
  }

  # The partition's SRAMs are counted in its own routed netlist, which the
  # top's six instances share.
  item macros count {
    set srams 0
    set partitions 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match fake* [$master getName]]} {
        incr srams
      } elseif {[$master isBlock]} {
        incr partitions
      }
    }
    if {$level eq "acs_port"} {
      judge macros count [expr {$srams == 21 && $partitions == 0}] "$srams SRAMs, $partitions other blocks (21)"
    } else {
      set partition_srams 0
      foreach line [read_lines $partition_dir/acs_port.v] {
        if {[regexp {^\s*fake\S+\s+\S+\s*\(} $line]} {
          incr partition_srams
        }
      }
      set total [expr {$srams + $partitions * $partition_srams}]
      judge macros count [expr {$partitions == 6 && $total == 126}] \
        "$partitions partitions of $partition_srams SRAMs and $srams own, $total in all (126)"
    }
  }

  # -------------------------------------------------------------- threshold voltage
  # Cells are counted as in the stage summaries, fillers (decap cells
  # among them) and macros aside.
  item vt slvt {
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match FILLER* [$master getName]]
          || [string match DECAP* [$master getName]]} {
        continue
      }
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
    set share [expr {$cells == 0 ? 100.0 : 100.0 * $slvt / $cells}]
    judge vt slvt [expr {$cells > 0 && $share <= 28.0}] [format "%d of %d cells SLVT, %.1f %% (28 %%)" $slvt $cells $share]
  }
}

# ---------------------------------------------------------------- verdict
set verdict [expr {$failures == 0 ? "check_routed: PASS" : "check_routed: FAIL ($failures)"}]
set report [open $report_file w]
foreach line $results {
  puts $report $line
}
puts $report $verdict
close $report

foreach line $results {
  puts $line
}
puts $verdict
if {$failures > 0} {
  exit 1
}
