# ============================================================================
# final.tcl : extraction, final timing and the routed design's files
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/8_route.odb
source $flow_dir/corners.tcl
source $flow_dir/summary.tcl
set reports $build_dir/reports

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ---------------------------------------------------------------- extraction
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef

# ---------------------------------------------------------------- timing
# Parasitics before constraints, so that the port budgets take the tree's
# mean arrival on extracted wires, as the sign-off reads them.
set ::clock_tree_built 1
load_constraints $::env(SDC)
set_propagated_clock [all_clocks]

write_summary final
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators > $reports/final_checks.txt
