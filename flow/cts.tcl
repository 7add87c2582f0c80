# ============================================================================
# cts.tcl : clock trees, timing and hold repair of one level
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/5_place.odb
load_constraints $::env(SDC)
source $flow_dir/corners.tcl
source $flow_dir/summary.tcl
set block [ord::get_db_block]

set_dont_use $dont_use_cells
if {[info exists opt_config]} {
  set_opt_config {*}$opt_config
}
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjust
set_wire_rc -clock -layer $clock_wire_layer

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- dead drivers
# Buffers, inverters and ties that drive nothing are taken out, such as
# those that held scan_out low before the chains were stitched. Their nets
# keep the ports' names, which read as second drivers of the ports in a
# netlist written from the DEF.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" \
          && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# ---------------------------------------------------------------- port buffers
# Placement leaves some ports on logic gates, rp_tx_* among them. Each
# switching port gets a buffer of its own, which the later repairs keep.
# Ports wired straight to a partition's pins come off do-not-touch here, so
# that their buffers are legalized into the band of rows along the north
# edge, between their pins and the partitions. Both nets of each are then
# held, so that no later repair routes them through the spine.
proc band_nets {} {
  global direct_ports
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] ne "NULL" && [matches_any [$bterm getName] $direct_ports]} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

# Buffers of the band's ports, one for each port net
proc band_buffers {} {
  set buffers {}
  foreach net [band_nets] {
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend buffers [$iterm getInst]
      }
    }
  }
  return $buffers
}

if {$port_buffers} {
  foreach net [band_nets] {
    $net setDoNotTouch 0
  }
  buffer_ports -inputs -outputs
  if {[info exists band_buffer]} {
    set master [[ord::get_db] findMaster $band_buffer]
    foreach inst [band_buffers] {
      $inst swapMaster $master
    }
  }
  detailed_placement

  if {[info exists partition_master]} {
    set band_low 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $partition_master} {
        set band_low [expr {max($band_low, [micron [[$inst getBBox] yMax]])}]
      }
    }
    set outside 0
    set buffers [band_buffers]
    foreach inst $buffers {
      lassign [$inst getLocation] x y
      if {[micron $y] < $band_low} {
        incr outside
      }
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    puts "cts: [llength $buffers] root-port buffers, $outside of them below the north band"
    if {$outside > 0 || [llength $buffers] != [llength [band_nets]]} {
      error "cts: root-port buffers: [llength $buffers] for [llength [band_nets]] ports, $outside below the north band"
    }
  }
}

# ---------------------------------------------------------------- clock gates
# Synthesis gives LVT clock gates, while the tree is built of SLVT buffers.
# An LVT gate slows more from FF to SS than the buffers do, so at SS the
# gated registers fell behind the ungated ones and the mean arrival that
# the port budgets follow, and at FF they came ahead of them: the
# partition's input registers, ungated, lost setup at SS and hold at FF
# together (port-23 and its rebuild, -5.2 ps at SS after the last
# repairs). The gates take the buffers' Vt.
if {[info exists clock_gate_flavour]} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![matches_any $name $clock_gates]} {
      continue
    }
    set target [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$clock_gate_flavour]
    if {$target eq $name} {
      continue
    }
    set master [[ord::get_db] findMaster $target]
    if {$master eq "NULL"} {
      error "cts: no clock gate $target for $name"
    }
    $inst swapMaster $master
    incr swapped
  }
  puts "cts: $swapped clock gates moved to $clock_gate_flavour"
}

# ---------------------------------------------------------------- SRAM clocks
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins come off before the tree and go
# onto its register leaves after it.
set sram_pins {}
set sram_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend sram_pins [$inst getName] $iterm
      dict set sram_nets [$inst getName] [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# ---------------------------------------------------------------- tree
if {$clock_trunk} {
  source $flow_dir/clock_trunk.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
  report_cts -out_file $build_dir/reports/cts.txt
}

# ---------------------------------------------------------------- SRAM clocks back
# Each SRAM gets a buffer of its own, driven from the net that feeds the
# register leaf nearest to its clock pin, so it is clocked at the leaves'
# level. Its clock pins take 25 fF each, too much to hang on a leaf.
# Leaves are reached from the SRAM's old net through buffers alone, so no
# gated branch or inverted edge is taken.
proc register_leaves {net_name} {
  global clock_gates
  set block  [ord::get_db_block]
  set leaves {}
  set level  [list [$block findNet $net_name]]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      set drives_flops 0
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match BUF* $master] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {$pin eq "CLK" && ![matches_any $master $clock_gates]} {
          set drives_flops 1
        }
      }
      set driver [$net getFirstOutput]
      if {$drives_flops && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
      }
    }
    set level $next
  }
  return $leaves
}

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_report [open $build_dir/reports/cts_srams.txt w]
set sram_index  0
dict for {sram_name pins} $sram_pins {
  set old_net [dict get $sram_nets $sram_name]
  set leaves  [register_leaves $old_net]
  if {[llength $leaves] == 0} {
    error "cts: no register leaf under $old_net for $sram_name"
  }

  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf_$sram_index]
  set net    [odb::dbNet_create $block sram_clknet_$sram_index]
  incr sram_index
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $sram_report [format "%-60s %-24s %-24s %8.1f" $sram_name [$buffer getName] [$best getName] [micron $best_distance]]
}
close $sram_report

# ---------------------------------------------------------------- clock buffers in regions
# A region's fence keeps out every cell that is not a member, so a clock
# buffer whose sinks all lie in a region joins it. Otherwise legalisation
# moves it outside, and its wires run back in (200 ps of skew at SS inside
# the allocator block in run top-6). Leaves join first, then the buffers
# above them, until no more join.
set joined 1
while {$joined > 0} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set region ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load_region [[$iterm getInst] getRegion]
      if {$load_region eq "NULL" || ($region ne "" && $load_region ne $region)} {
        set region ""
        break
      }
      set region $load_region
    }
    if {$region ne ""} {
      $region addInst $inst
      incr joined
    }
  }
}
detailed_placement

# ---------------------------------------------------------------- constraints again
# Port budgets count from the mean arrival at the registers, which the
# constraints can take only once the tree stands and its wires are
# estimated. They can be read this way once a session.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_summary cts_tree

# ---------------------------------------------------------------- repair
repair_timing -setup -setup_margin $setup_margin
if {[llength $hold_cells] > 0} {
  unset_dont_use $hold_cells
}
if {![info exists hold_setup_margin]} {
  set hold_setup_margin 0
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
  -max_buffer_percent $hold_buffer_percent
if {[llength $hold_cells] > 0} {
  set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- tree kept
# Setup repair on extracted wires moved about 400 registers of the allocator
# block onto one leaf buffer of the top's tree (93 ps at FF, hold -27.2 ps,
# run top-28), so a level may hold its tree as built from here on.
if {[info exists keep_clock_tree] && $keep_clock_tree} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "cts: $kept clock nets held"
}

save_stage 6_cts
write_summary cts
