# ============================================================================
# abstract.tcl : layout and timing views of the placed partition
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/5_place.odb

# The view's arcs must not hold the slow driving cell of the partition's
# own constraints, or every input arc gains its delay, so a copy of the
# constraints without it is read.
set source_sdc [open $::env(SDC)]
set view_sdc   $build_dir/$level.view.sdc
set copy       [open $view_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $source_sdc
close $copy

load_constraints $view_sdc
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner_view $build_dir/$level.$corner_view.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
