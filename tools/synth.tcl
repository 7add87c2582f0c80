# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

array set setting {blackbox {} abstract {} threads 4 leak_price 0.04}
array set setting $argv

foreach key {design rtl sdc platform out} {
  if {![info exists setting($key)]} {
    error "synth.tcl: $key is not given"
  }
}

set design $setting(design)
set out    $setting(out)
file mkdir $out

set_thread_count $setting(threads)

# ---------------------------------------------------------------- libraries
# The slow corner in LVT first, which sets the units (ps, fF) and gives the
# flops and clock gates, then SLVT. The macros come last.
set lib_dir $setting(platform)/lib/NLDM

foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}

foreach macro {fakeregfile_64x64 fakeram_32x46 fakeram7_64x28 fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

foreach view $setting(abstract) {
  read_liberty $view
}

# ---------------------------------------------------------------- cells
# Flops map to DFFHQNx1 alone, which the scan swap turns into SDFHx1. DFFHQx4
# has no scan twin and the scan flops come later, so both are barred here.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFHQNx1_ASAP7_75t_SL DFFLQ* DFFASRHQNx1_* SDF* DHLx* DLLx*
  ICG*
}

# Clock gates are ICGx1 or ICGx2 only. Synthesis ties their test enable low,
# and the scan step moves it to scan_en.
unset_dont_use {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L}
set_clock_gating -min_bits 4

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------- wires
read_lef $setting(platform)/lef/asap7_tech_1x_201209.lef
read_lef $setting(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $setting(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $setting(platform)/setRC.tcl

# SLVT cells count as larger by this share. Raise it if the SLVT share in
# synth_summary.txt comes near the specification's limit.
set_layout_estimate -figures [list leak_price $setting(leak_price)]

# ---------------------------------------------------------------- registers
# Registers pair by name with the RTL for the sign-off RTL check, so none is
# merged or dropped, and each stores its value in the true polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
foreach module $setting(blackbox) {
  read_rtl -blackbox $module
}
read_slang -top $design {*}$setting(rtl)

read_sdc -read_dir /opt/signoff $setting(sdc)

# ---------------------------------------------------------------- synthesis
# The inner stages and the hints on gated registers share one folder, which
# the equivalence job reads.
synthesize -stages $out/1_synth_hints

# ---------------------------------------------------------------- reports
report_results          > $out/synth_results.txt
report_cell_usage       > $out/synth_stat.txt
report_estimate         > $out/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 -digits 1 > $out/synth_paths.txt
report_memories         > $out/synth_memories.txt

# Worst path into each unit, to point the RTL at its long paths
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string first . $name] > 0} {
    dict set units [lindex [split $name .] 0] 1
  }
}

set unit_report $out/synth_units.txt
file delete $unit_report
foreach unit [lsort [dict keys $units]] {
  set worst_pin   ""
  set worst_slack 1e30
  foreach pin [concat [get_pins -quiet $unit.*/D] [get_pins -quiet $unit.*/*_in*]] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst_slack} {
      set worst_pin   $pin
      set worst_slack $slack
    }
  }
  if {$worst_pin ne ""} {
    report_checks -to $worst_pin -digits 1 >> $unit_report
  }
}

# Equivalence hints
write_hints $out/1_synth_hints

# Cell mix: standard cells by flavour, with macros and partitions apart
array set count {cells 0 slvt 0 flops 0 gates 0 macros 0 blocks 0}
array set area  {cells 0.0 macros 0.0 blocks 0.0}
foreach cell [get_cells *] {
  set master    [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  if {[string match fake* $master]} {
    set kind macros
  } elseif {![string match *_ASAP7_75t_* $master]} {
    set kind blocks
  } else {
    set kind cells
    if {[string match *_ASAP7_75t_SL $master]} { incr count(slvt) }
    if {[string match DFF* $master]}           { incr count(flops) }
    if {[string match ICG* $master]}           { incr count(gates) }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
}

set summary [open $out/synth_summary.txt w]
puts $summary [format "%-18s %s"   design            $design]
puts $summary [format "%-18s %d"   cells             $count(cells)]
puts $summary [format "%-18s %d"   flops             $count(flops)]
puts $summary [format "%-18s %d"   clock_gates       $count(gates)]
puts $summary [format "%-18s %d"   slvt_cells        $count(slvt)]
puts $summary [format "%-18s %.1f" slvt_pct          [expr {100.0 * $count(slvt) / max(1, $count(cells))}]]
puts $summary [format "%-18s %.1f" cell_area_um2     $area(cells)]
puts $summary [format "%-18s %d"   macros            $count(macros)]
puts $summary [format "%-18s %.1f" macro_area_um2    $area(macros)]
puts $summary [format "%-18s %d"   partitions        $count(blocks)]
puts $summary [format "%-18s %.1f" worst_slack_ps    [worst_slack -max]]
close $summary

write_netlist $out/1_synth.v
