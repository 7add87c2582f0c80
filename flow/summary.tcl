# ============================================================================
# summary.tcl : timing and area summary of a stage
# ============================================================================

# Setup and hold at each scene, the clock tree, cells and area, written to
# reports/STAGE_summary.txt; the paths go beside it.
proc write_summary {stage} {
  global build_dir scenes
  set block   [ord::get_db_block]
  set reports $build_dir/reports

  set summary [open $reports/${stage}_summary.txt w]
  foreach scene $scenes {
    puts $summary [format "%-26s %.1f" setup_wns_${scene}_ps [worst_slack -max -scene $scene]]
    puts $summary [format "%-26s %.1f" setup_tns_${scene}_ps [total_negative_slack -max -scene $scene]]
    puts $summary [format "%-26s %.1f" hold_wns_${scene}_ps  [worst_slack -min -scene $scene]]
    puts $summary [format "%-26s %.1f" hold_tns_${scene}_ps  [total_negative_slack -min -scene $scene]]
  }

  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set buffers    0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    # Fillers, the decap cells among them, are left out of the cell count.
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  puts $summary [format "%-26s %d"   cells $cells]
  puts $summary [format "%-26s %d"   buffers $buffers]
  puts $summary [format "%-26s %.1f" cell_area_um2 $cell_area]
  puts $summary [format "%-26s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $summary

  foreach scene $scenes {
    report_checks -path_delay max -scene $scene -group_path_count 20 -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1 > $reports/${stage}_paths_${scene}.txt
    report_checks -path_delay min -scene $scene -group_path_count 20 -format full_clock_expanded \
      -digits 1 > $reports/${stage}_hold_${scene}.txt
  }
  report_clock_skew -digits 1 > $reports/${stage}_skew.txt
  report_clock_skew -hold -digits 1 >> $reports/${stage}_skew.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
}
