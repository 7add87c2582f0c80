# ============================================================================
# acs_port.macros.tcl : SRAM placement of the partition
# ============================================================================

set core      [$block getCoreArea]
set core_left   [micron [$core xMin]]
set core_right  [micron [$core xMax]]
set core_bottom [micron [$core yMin]]
set core_top    [micron [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set core_centre [expr {($core_left + $core_right) / 2}]

# Macros sit on the site grid across and on the M4 track grid upright, so
# that their pins meet the tracks.
proc place_sram {inst x y orient} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [micron [$master getWidth]] [micron [$master getHeight]]]
}

# Finds a buffer's macros under one unit, keyed by bank and lane.
proc buffer_macros {unit} {
  global block buffer_master
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $buffer_master} {
      continue
    }
    if {![regexp "(^|\[./\])${unit}\[./\]" $name]} {
      continue
    }
    if {![regexp {g_bank\\?\[(\d+)\\?\].*g_lane\\?\[(\d+)\\?\]} $name -> bank lane]} {
      error "macros: $name has no bank and lane"
    }
    dict set found $bank $lane $inst
  }
  if {[dict size $found] != 2 || [dict size [dict get $found 0]] != 4 || [dict size [dict get $found 1]] != 4} {
    error "macros: $unit does not hold two banks of four lanes"
  }
  return $found
}

# A stack of lanes: bank 0 in the west column turned to face east (MY),
# bank 1 in the east column facing west (R0), the channel between them.
proc place_buffer_stack {macros lanes left top channel} {
  global macro_halo macro_gap buffer_master
  lassign [master_size $buffer_master] width height
  set right_column [expr {$left + $width + 2 * $macro_halo + $channel}]
  set y $top
  foreach lane $lanes {
    set y [expr {$y - $height}]
    place_sram [dict get $macros 0 $lane] $left $y MY
    place_sram [dict get $macros 1 $lane] $right_column $y R0
    set y [expr {$y - $macro_gap}]
  }
  return [expr {$right_column + $width}]
}

lassign [master_size $buffer_master] buffer_width buffer_height
set stack_width [expr {2 * $buffer_width + 2 * $macro_halo}]

# ---------------------------------------------------------------- ingress buffer
# Middle of the west edge, between the rp_rx_ pins and the south-edge
# crossbar pins.
set ingress [buffer_macros $ingress_unit]
set ingress_height [expr {4 * $buffer_height + 3 * $macro_gap}]
place_buffer_stack $ingress {0 1 2 3} $core_left \
  [expr {$core_middle + $ingress_height / 2}] $buffer_channel

# ---------------------------------------------------------------- tables
# One column flush with the north edge, ending at the centre line, pins
# facing the search and route logic to the west.
set y $core_top
foreach master_name $table_order {
  lassign [master_size $master_name] width height
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set y [expr {$y - $height}]
    place_sram $inst [expr {$core_centre - $width}] $y R0
    set y [expr {$y - $macro_gap}]
  }
}
set table_right $core_centre

# ---------------------------------------------------------------- hold buffer
# North-east corner under the rp_tx_ pins, as two stacks of two lanes whose
# channels take the width left east of the tables.
set hold [buffer_macros $egress_unit]
set hold_left    [expr {$table_right + $macro_gap}]
set hold_channel [expr {($core_right - $hold_left - 2 * $stack_width - $macro_gap) / 2}]
if {$hold_channel < $row_min_width} {
  error "macros: the hold buffer's channels are [format %.2f $hold_channel] um wide"
}
set stack_right [place_buffer_stack $hold {0 1} $hold_left $core_top $hold_channel]
place_buffer_stack $hold {2 3} [expr {$stack_right + $macro_gap}] $core_top $hold_channel
