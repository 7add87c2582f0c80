# ============================================================================
# acs_port.pins.tcl : port placement of the partition
# ============================================================================

source $flow_dir/pins.tcl

foreach {edge patterns from to} $pin_spans {
  place_span_share $edge $patterns $from $to
}
