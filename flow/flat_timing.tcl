# ============================================================================
# flat_timing.tcl : timing across both levels, one mode and corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc input {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat_timing: $name $path is missing or empty"
  }
  return $path
}

set platform          [setting PLATFORM_DIR]
set mode              [setting MODE]
set corner            [setting CORNER]
set out_dir           [setting OUT_DIR]
set top_netlist       [input TOP_NETLIST]
set top_spef          [input TOP_SPEF]
set partition_netlist [input PARTITION_NETLIST]
set partition_spef    [input PARTITION_SPEF]
set sdc               [input SDC]
file mkdir $out_dir
file delete $out_dir/summary.txt

# ---------------------------------------------------------------- libraries
# Linked from Liberty alone: cells without timing, fillers and taps, stay
# empty boxes.
source $flow_dir/acs_port.cfg.tcl

set lib_dir $platform/lib/NLDM
foreach flavour $lib_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
foreach macro $sram_masters {
  read_liberty $lib_dir/$macro.lib
}

# ---------------------------------------------------------------- design
# The partition comes from its routed netlist, not from its timing view,
# so that its cells are timed in place.
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier acs_top

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "acs_port"} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] != 6} {
  error "flat_timing: [llength $partitions] partition instances, not 6: $partitions"
}

# ---------------------------------------------------------------- parasitics
# Each partition instance takes the partition's own extraction under its
# instance path.
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}

# A driver without loads has no wires to annotate and is left aside.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> driver] && $section ne ""} {
    set net [get_nets -of_objects [get_pins $driver]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$section eq "partially unannotated" || [llength $loads] + [llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend unannotated $driver
    }
  }
}

# ---------------------------------------------------------------- constraints
# After the parasitics, so that the port budgets take the mean arrival of
# the routed tree, here over the registers of both levels.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A fault can be put into the loaded design here, to see the check fail.
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# ---------------------------------------------------------------- timing
set sides [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
set failures 0
set lines {}
foreach {check side} $sides {
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format end -digits 1 > $out_dir/${check}_ends.txt
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 > $out_dir/${check}_paths.txt
  set slack [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $slack] || abs($slack) >= 1e6} {
    lappend lines [format "FAIL  %-5s %-5s %-2s  no path timed (%s)" $check $mode $corner $slack]
    incr failures
    continue
  }
  set pass [expr {$slack >= 0}]
  if {!$pass} {
    incr failures
  }
  lappend lines [format "%s  %-5s %-5s %-2s  WNS %.1f ps, TNS %.1f ps" [expr {$pass ? "PASS" : "FAIL"}] \
    $check $mode $corner $slack $total]
}

# Every driver that has loads must carry parasitics, or the figures above
# hold ideal wires.
set pass [expr {[llength $unannotated] == 0}]
if {!$pass} {
  incr failures
}
lappend lines [format "%s  wires %-5s %-2s  %d drivers with loads but without full parasitics %s" \
  [expr {$pass ? "PASS" : "FAIL"}] $mode $corner [llength $unannotated] [lrange $unannotated 0 2]]

set unannotated_file [open $out_dir/unannotated.txt w]
puts $unannotated_file [join $unannotated "\n"]
close $unannotated_file

# ---------------------------------------------------------------- verdict
set verdict [expr {$failures == 0 ? "flat_timing: PASS" : "flat_timing: FAIL ($failures)"}]
set report [open $out_dir/summary.txt w]
foreach line $lines {
  puts $report $line
  puts $line
}
puts $report $verdict
close $report
puts $verdict
if {$failures > 0} {
  exit 1
}
