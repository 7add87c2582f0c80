# ============================================================================
# acs_top.macros.tcl : partition placement of the top
# ============================================================================

# Partitions by port number, from their instance names (u_port0 to u_port5).
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  if {![regexp {u_port(\d+)} [$inst getName] -> port]} {
    error "macros: partition [$inst getName] has no port number"
  }
  dict set partitions $port $inst
}
if {[dict size $partitions] != $partition_count} {
  error "macros: found [dict size $partitions] partitions, not $partition_count"
}

# One row along the north edge in port order from west to east, all in the
# same orientation. Origins sit on the shared track grid, so the channels
# come out within a track pitch of the planned width.
set die  [$block getDieArea]
set top_edge [expr {[micron [$die yMax]] - $die_margin_north}]
set y [expr {floor(($top_edge - $partition_height) / $partition_grid_y) * $partition_grid_y}]
foreach port [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $port]
  set x [expr {$die_margin_side + $port * ($partition_width + $channel_width)}]
  set x [expr {round($x / $partition_grid_x) * $partition_grid_x}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}
