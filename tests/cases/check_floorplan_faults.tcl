# ============================================================================
# check_floorplan_faults.tcl : faults put into a placed partition
# ============================================================================

# An ingress buffer macro turned so that its pins face the west edge
set turned [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "u_ingress*g_bank*0*u_rf"] 0]
set turned [$block findInst $turned]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus FIRM

# A root-port pin moved to the south edge
place_pin -pin_name rp_rx_valid -layer M5 -location {20.0 0.2} -pin_size {0.024 0.384}

# A chain cut after its first flop
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set flop [$iterm getInst]
  }
}
set next_net [[$flop findITerm QN] getNet]
foreach iterm [$next_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
