# ============================================================================
# floorplan.tcl : outline, macros, pins and taps of one level
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $::env(NETLIST)
set block [ord::get_db_block]

# ---------------------------------------------------------------- areas
# Flops count at the size of their scan twin, which replaces them after the
# floorplan.
set scan_area  0.0
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster $scan_master]
  if {$master ne "NULL"} {
    set scan_area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
}
if {$scan_area == 0.0} {
  error "floorplan: scan flop $scan_master not found"
}

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set is_flop 0
  foreach pattern $scan_flops {
    if {[string match $pattern [$master getName]]} {
      set is_flop 1
    }
  }
  if {$is_flop} {
    set area [expr {$scan_area}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# ---------------------------------------------------------------- outline
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

if {$level eq "acs_port"} {
  # Taps: a checkerboard at twice the tap distance and a cap at each end of
  # every row piece; about one cut per row where it meets a macro.
  set tap_cell     [[ord::get_db] findMaster $tap_master]
  set tap_area     [expr {[micron [$tap_cell getWidth]] * [micron [$tap_cell getHeight]]}]
  set fixed_area   [expr {$cell_area + $macro_area}]
  set core_area    [expr {$fixed_area / $partition_utilization}]

  # The partition's height is the free variable: the top's outline is
  # 3.5 times as wide as it is tall once the spine has its height.
  set inset        $partition_core_inset
  set width_fixed  [expr {2 * $die_margin_side + 12 * $inset + ($partition_count - 1) * $channel_width}]
  set height_fixed [expr {$outline_aspect * ($die_margin_north + 2 * $inset + $spine_height)}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set b [expr {$height_fixed - $width_fixed}]
    set core_height [expr {(-$b + sqrt($b * $b + 4 * $outline_aspect * $partition_count * $core_area)) / (2 * $outline_aspect)}]
    set core_width  [expr {$core_area / $core_height}]
    set rows        [expr {$core_height / $row_height}]
    set taps        [expr {$rows * ($core_width / (2 * $tap_distance) + 4)}]
    set core_area   [expr {($fixed_area + $taps * $tap_area) / $partition_utilization}]
  }

  set core_height [snap_near $core_height [expr {8 * $row_height}]]
  set core_width  [snap_up [expr {$core_area / $core_height}] $partition_grid_x]
  set die_width   [expr {$core_width + 2 * $inset}]
  set die_height  [expr {$core_height + 2 * $inset}]
  set core_box    [list $inset $inset [expr {$inset + $core_width}] [expr {$inset + $core_height}]]
} else {
  set block_master [[ord::get_db] findMaster $partition_master]
  if {$block_master eq "NULL"} {
    error "floorplan: no view of $partition_master"
  }
  set partition_width  [micron [$block_master getWidth]]
  set partition_height [micron [$block_master getHeight]]

  set die_width  [expr {2 * $die_margin_side + $partition_count * $partition_width + ($partition_count - 1) * $channel_width}]
  set die_width  [snap_up $die_width $partition_grid_x]
  set die_height [snap_up [expr {$die_margin_north + $partition_height + $spine_height}] [expr {8 * $row_height}]]
  set inset      $top_core_inset
  set core_box   [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
}

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- macros
source $flow_dir/$level.macros.tcl

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "floorplan: macro [$inst getName] is not placed"
  }
}

# ---------------------------------------------------------------- pins
source $flow_dir/$level.pins.tcl

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] is not placed"
  }
}

# ---------------------------------------------------------------- taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# ---------------------------------------------------------------- report
set core [$block getCoreArea]
set core_um2 [expr {[micron [$core dx]] * [micron [$core dy]]}]
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[string match $tap_master [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
}

set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "%-22s %.3f x %.3f" die_um $die_width $die_height]
puts $report [format "%-22s %.3f x %.3f" core_um [micron [$core dx]] [micron [$core dy]]]
puts $report [format "%-22s %d" flops $flop_count]
puts $report [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-22s %.1f" tap_area_um2 $tap_area]
puts $report [format "%-22s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_um2}]]
close $report

save_stage 2_floorplan
