# ============================================================================
# final.tcl : extraction, final timing and the routed design's files
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/9_eco.odb

# ---------------------------------------------------------------- SRAM pin strips
# The SRAMs have no layout, so their supply pins exist only in their LEF,
# and in the level above this one the grid's via pads on them stood alone,
# 96 nm tall (M4.W.3). Each supply pin of an SRAM is drawn as a strip of
# its net over the pin, as the macro's own metal would be, so that the pads
# stand in a wire at every level. The SRAMs' signal pins end 24 nm short of
# the supply pins' west ends, so a strip keeps 48 nm from any signal pin in
# line with it (M4.S.2, 40 nm). The strips lie in the SRAMs' obstructions,
# where nothing else is routed, and are added only here, so that the stages
# before see the grid as it was.
proc sram_strip_span {signals box} {
  set gap 48
  set x0 [$box xMin]
  set x1 [$box xMax]
  foreach signal $signals {
    lassign $signal layer s0 t0 s1 t1
    if {$layer ne [[$box getTechLayer] getName]} {
      continue
    }
    if {$t0 >= [$box yMax] + $gap || $t1 <= [$box yMin] - $gap} {
      continue
    }
    if {$s1 <= $x0 && $x0 - $s1 < $gap} {
      set x0 [expr {$s1 + $gap}]
    }
    if {$s0 >= $x1 && $s0 - $x1 < $gap} {
      set x1 [expr {$s0 - $gap}]
    }
  }
  return [list $x0 $x1]
}

if {[info exists sram_pin_strips] && $sram_pin_strips} {
  set block  [ord::get_db_block]
  set strips 0
  set signal_boxes {}
  foreach name $sram_masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      continue
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {![$box isVia]} {
            lappend boxes [list [[$box getTechLayer] getName] \
              [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    dict set signal_boxes $name $boxes
  }
  foreach net_name {VDD VSS} {
    set net  [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![dict exists $signal_boxes $name]} {
        continue
      }
      set transform [$inst getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box isVia]} {
            continue
          }
          lassign [sram_strip_span [dict get $signal_boxes $name] $box] x0 x1
          set rect [odb::Rect]
          $rect init $x0 [$box yMin] $x1 [$box yMax]
          $transform apply $rect
          odb::dbSBox_create $wire [$box getTechLayer] \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
          incr strips
        }
      }
    }
  }
  if {$strips == 0} {
    error "final: no SRAM supply pin to draw"
  }
  puts "final: $strips SRAM supply pin strips"
}

source $flow_dir/corners.tcl
source $flow_dir/summary.tcl
set reports $build_dir/reports

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ---------------------------------------------------------------- extraction
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef

# ---------------------------------------------------------------- timing
# Parasitics before constraints, so that the port budgets take the tree's
# mean arrival on extracted wires, as the sign-off reads them.
set ::clock_tree_built 1
load_constraints $::env(SDC)
set_propagated_clock [all_clocks]

write_summary final
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators > $reports/final_checks.txt
