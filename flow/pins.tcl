# ============================================================================
# pins.tcl : placing ports along a span of one edge
# ============================================================================

# Ports matching the patterns, in the order given and by bit within a bus.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && $name ni $names} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Nearest track of a layer to a coordinate across the layer's direction.
proc track_near {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step   [expr {[lindex $tracks 1] - $origin}]
  set index  [expr {round(([dbu $coordinate] - $origin) / double($step))}]
  set index  [expr {max(0, min([llength $tracks] - 1, $index))}]
  return [micron [lindex $tracks $index]]
}

# Places one port on an edge at a position along it.
proc place_edge_pin {name edge position layer_name} {
  global pin_depth
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [micron [$layer getWidth]]
  set along [track_near $layer_name $position]
  switch $edge {
    north { set location [list $along [expr {[micron [$die yMax]] - $pin_depth / 2}]]; set size [list $width $pin_depth] }
    south { set location [list $along [expr {[micron [$die yMin]] + $pin_depth / 2}]]; set size [list $width $pin_depth] }
    west  { set location [list [expr {[micron [$die xMin]] + $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
    east  { set location [list [expr {[micron [$die xMax]] - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# Spreads ports evenly over a span of an edge given in microns, taking
# the layers in turn, so that neighbours on one layer stand two steps apart.
proc place_span {edge names from to layers} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_edge_pin $name $edge [expr {$from + ($index + 0.5) * $step}] $layer
    incr index
  }
}

# The same with the span given as shares of the edge.
proc place_span_share {edge patterns from to} {
  global pin_layers_vertical pin_layers_horizontal
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {north south}} {
    set length [micron [$die dx]]
    set layers $pin_layers_vertical
  } else {
    set length [micron [$die dy]]
    set layers $pin_layers_horizontal
  }
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    error "pins: nothing matches $patterns"
  }
  place_span $edge $names [expr {$from * $length}] [expr {$to * $length}] $layers
}
