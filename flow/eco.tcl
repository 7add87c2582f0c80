# ============================================================================
# eco.tcl : last repairs on the routed and extracted design
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ---------------------------------------------------------------- pass
# The stage runs as one or more passes, each a session of its own that
# reads the database that the pass before it wrote:
#   both   setup, hold and limits at once, with SS and FF loaded
#   setup  setup and limits, with SS alone loaded
#   hold   hold, with FF alone loaded
#   recover  SLVT cells with setup slack to spare back to LVT, with SS
#          alone loaded
#   scan   slew and load of the scan-enable tree, with SS alone loaded and
#          the case analysis that holds scan_en constant lifted
#   wires  setup as in setup, with late wire delays read eco_wire_derate
#          times their value in place of the constraints' derate
# The port budgets follow the registers' mean clock arrival, and with both
# corners loaded that mean is taken at one pin for both, which can lie
# 15 ps from the mean at SS alone, where sign-off reads setup (top-33).
set pass  both
set index 1
if {[info exists ::env(ECO_PASS)]} {
  set pass $::env(ECO_PASS)
}
if {[info exists ::env(ECO_INDEX)]} {
  set index $::env(ECO_INDEX)
}
set wanted [dict get {both SS setup SS hold FF recover SS scan SS wires SS} $pass]
if {$corner ne $wanted} {
  error "eco: the $pass pass runs at $wanted, not at $corner"
}
set last [expr {[info exists ::env(ECO_LAST)] ? $::env(ECO_LAST) : 1}]
set from [expr {$index == 1 ? "8_route" : "9_eco_[expr {$index - 1}]"}]
set to   [expr {$last ? "9_eco" : "9_eco_$index"}]

load_design $build_dir/$from.odb
source $flow_dir/summary.tcl
set reports $build_dir/reports
if {$pass eq "both"} {
  source $flow_dir/corners.tcl
} else {
  set scenes {}
}

# Extracted wires before constraints, as the final stage reads them.
read_spef $build_dir/$from.spef
set ::clock_tree_built 1
load_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Sign-off's extractor lumps a long straight wire's capacitance at its ends,
# and read the worst top path of top-38 12.2 ps slower than this flow does.
# A late wire derate of 1.126 in place of 1.05 gave that path sign-off's
# slack, so the wires pass repairs setup at 1.13 (runs/top-41.rst).
set eco_wire_derate 1.13
if {$pass eq "wires"} {
  set_timing_derate -late -net_delay $eco_wire_derate
}

proc write_pass_summary {name} {
  global reports scenes corner
  if {[llength $scenes] > 0} {
    write_summary $name
    return
  }
  set summary [open $reports/${name}_summary.txt w]
  puts $summary [format "%-26s %.1f" setup_wns_${corner}_ps [worst_slack -max]]
  puts $summary [format "%-26s %.1f" setup_tns_${corner}_ps [total_negative_slack -max]]
  puts $summary [format "%-26s %.1f" hold_wns_${corner}_ps  [worst_slack -min]]
  puts $summary [format "%-26s %.1f" hold_tns_${corner}_ps  [total_negative_slack -min]]
  close $summary
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $reports/${name}_paths_$corner.txt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/${name}_hold_$corner.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_drv.txt
}
write_pass_summary eco_${index}_before

set_dont_use $dont_use_cells
if {[info exists opt_config]} {
  set_opt_config {*}$opt_config
}
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjust
if {[info exists trunk_layers]} {
  set_net_routing -layers $trunk_layers [get_nets -quiet clk_trunk_*_net]
}
lassign [split $routing_layers -] bottom_layer top_layer
source $flow_dir/detail_route.tcl
if {![info exists route_eco_iterations]} {
  set route_eco_iterations $route_iterations
}
if {![info exists eco_recover_slack]} {
  set eco_recover_slack 40.0
}

# ---------------------------------------------------------------- repairs
# Slew and load first, then setup, then hold, routed and extracted again
# after each round. The hold repair may spend setup slack down to
# eco_hold_setup_margin, below the earlier stages' margin: the endpoints
# left by then are those whose setup and hold windows are both narrow. A
# hold pass sees no setup at SS, so it only mends the ends that miss.
# The router's own repair of a routed design serves where the flow's tools
# give one (ECO_HOOK); otherwise the plain sequence below runs, in which
# only new and resized cells move.
set block [ord::get_db_block]
set drc_report $reports/eco_${index}_drc.rpt
remove_fillers

# A hold pass may pad the wire from a root-port buffer of the north band to
# its partition's pin, which the stages before hold. The port's own net and
# the buffer stay as they are.
proc band_outputs {} {
  global direct_ports
  set nets {}
  if {![info exists direct_ports]} {
    return $nets
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set matched 0
    foreach pattern $direct_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}
set released {}
if {$pass eq "hold"} {
  foreach net [band_outputs] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend released $net
    }
  }
  puts "eco: [llength $released] root-port buffer outputs open to hold repair"
}
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}

# ---------------------------------------------------------------- recover
# SLVT cells of the data paths whose output has more setup slack at SS
# than eco_recover_slack go back to their LVT twin, which has the same
# footprint, so nothing moves or is routed again. Clock cells and the
# held root-port buffers keep their Vt, and the setup pass that follows
# mends a path that several swaps took too far.
proc recover_slvt {} {
  global eco_recover_slack
  set db [ord::get_db]
  set swapped 0
  set kept 0

  # Cells that drive the level's outputs keep their Vt. Flat timing reads
  # those ports' budgets against the mean clock arrival of both levels'
  # registers, which at the top's pass-through outputs took 48.8 ps more
  # than the top's own reading (top-41).
  set to_outputs {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $to_outputs [$inst getName]]} {
        continue
      }
      dict set to_outputs [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }

  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_SL$} $name -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    if {[$inst isDoNotTouch] || [dict exists $to_outputs [$inst getName]]} {
      incr kept
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      incr kept
      continue
    }
    set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set worst 1e9
    set clock 0
    set timed 0
    foreach pin $outputs {
      if {[sta::is_clock $pin]} {
        set clock 1
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set worst [expr {min($worst, $slack)}]
        set timed 1
      }
    }
    # A cell with no timed output, such as a buffer of the scan-enable tree
    # under case analysis, keeps the Vt that its limits were repaired with.
    if {$clock || !$timed || $worst <= $eco_recover_slack} {
      incr kept
      continue
    }
    $inst swapMaster $twin
    incr swapped
  }
  puts "eco: $swapped SLVT cells to LVT, $kept kept, [dict size $to_outputs] cells drive outputs"
}

# ---------------------------------------------------------------- scan enable
# The scan pass repairs the scan-enable tree alone: every other signal net
# is held for its repair, which would otherwise also buffer nets that the
# later passes judge with timing.
proc scan_enable_nets {} {
  global scan_enable
  set block [ord::get_db_block]
  set nets {}
  set level [list [[$block findBTerm $scan_enable] getNet]]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set level $next
  }
  return $nets
}

proc hold_all_but_scan_enable {} {
  set tree {}
  foreach net [scan_enable_nets] {
    dict set tree [$net getName] 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $tree [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "eco: [dict size $tree] scan-enable nets repaired, [llength $held] other nets held"
  return $held
}

if {$pass eq "recover"} {
  recover_slvt
} elseif {$pass ne "scan" && [info commands routed_repair] ne ""} {
  routed_repair $drc_report $pass
} else {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  if {$pass eq "scan"} {
    set held [hold_all_but_scan_enable]
    repair_design_wires
    foreach net $held {
      $net setDoNotTouch 0
    }
  } elseif {$pass ne "hold"} {
    repair_design_wires
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$pass in {both hold}} {
    if {[llength $hold_cells] > 0} {
      unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin
    if {[llength $hold_cells] > 0} {
      set_dont_use $hold_cells
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  route_in_detail $drc_report $route_eco_iterations
}

foreach net $released {
  $net setDoNotTouch 1
}

# The reports that follow read the constraints' own derates.
if {$pass eq "wires"} {
  load_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- route
# A recover pass changes no footprint, so its wires stand as they were.
set summary [open $reports/eco_${index}_checks.txt w]
puts $summary [format "%-26s %s" pass $pass]
if {$pass ne "recover"} {
  set violations [reroute_violations $drc_report $route_eco_iterations]
  set antennas [check_antennas -report_file $reports/eco_${index}_antennas.txt]
  puts $summary [format "%-26s %d" drc_violations $violations]
  puts $summary [format "%-26s %d" antenna_violations $antennas]
} else {
  puts $summary [format "%-26s %s" drc_violations "not routed again"]
}
close $summary

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage $to

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$to.spef
read_spef $build_dir/$to.spef
write_pass_summary eco_$index

# The scan-enable tree read on the new extracted wires, with its case
# analysis lifted.
if {$pass eq "scan"} {
  set held [scan_enable_free]
  set summary [open $reports/eco_${index}_scan.txt w]
  puts $summary [format "%-26s %d" slew_violations [sta::max_slew_violation_count]]
  puts $summary [format "%-26s %d" capacitance_violations [sta::max_capacitance_violation_count]]
  close $summary
  report_check_types -max_slew -max_capacitance -violators -digits 1 >> $reports/eco_${index}_scan.txt
  scan_enable_hold $held
}
