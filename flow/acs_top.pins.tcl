# ============================================================================
# acs_top.pins.tcl : port placement of the top
# ============================================================================

source $flow_dir/pins.tcl

# Layer and centre of a partition's pin.
proc partition_pin {iterm} {
  set box [$iterm getBBox]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  return [list $layer [micron [expr {([$box xMin] + [$box xMax]) / 2}]]]
}

# ---------------------------------------------------------------- partitions
# Root-port pins above each partition, upstream pins below it.
set die [$block getDieArea]
foreach port [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $port]
  set upstream_end 0.0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match rp_* $name]} {
      set top_name [string map [list rp_ rp${port}_] $name]
      set edge north
    } elseif {[string match up_* $name]} {
      set top_name [string map [list up_ hb_up${port}_] $name]
      set edge south
    } else {
      continue
    }
    if {[$block findBTerm $top_name] eq "NULL"} {
      continue
    }
    lassign [partition_pin $iterm] layer x
    place_edge_pin $top_name $edge $x $layer
    set upstream_end [expr {$edge eq "south" ? max($upstream_end, $x) : $upstream_end}]
  }

  # Upstream ports that the partition does not have sit just east of the
  # others, except the credit, which goes to the allocators.
  set rest {}
  foreach name [ports_matching [list hb_up${port}_*]] {
    if {[[$block findBTerm $name] getFirstPinPlacementStatus] eq "NONE" && ![string match *_credit $name]} {
      lappend rest $name
    }
  }
  place_span south $rest [expr {$upstream_end + 0.5}] [expr {$upstream_end + 0.5 + 0.2 * [llength $rest]}] $pin_layers_vertical
}

# ---------------------------------------------------------------- spans
foreach {edge patterns from to} $pin_spans {
  place_span_share $edge $patterns $from $to
}
