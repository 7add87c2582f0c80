# ============================================================================
# views.tcl : hand-off views of the routed partition, one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/final.odb
set views_dir $build_dir/views
file mkdir $views_dir

# The timing view must not hold the slow driving cell of the constraints,
# or every input arc gains its delay, so the constraints are read without
# it. Only one corner is loaded, so the view gets that corner's delays and
# clock-to-output alone.
set source_sdc [open $::env(SDC)]
set view_sdc   $views_dir/$level.view.sdc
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

write_timing_model -library_name ${level}_$corner_view $views_dir/$level.$corner_view.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  write_verilog $views_dir/$level.v
  write_sdc $views_dir/$level.sdc
}
