# ============================================================================
# pdn.tcl : power grid of one level
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/2_floorplan.odb

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid straps} {
  foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}

proc add_connects {grid connects} {
  foreach {lower upper cut_pitch} $connects {
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core $power_straps
add_connects core $power_connects

# ---------------------------------------------------------------- macro grids
if {[llength $sram_connects] > 0} {
  define_pdn_grid -name sram -macro -cells [lmap name $sram_masters {string cat ^ $name \$}] \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_straps sram $sram_straps
  add_connects sram $sram_connects
}

if {[llength $block_connects] > 0} {
  define_pdn_grid -name partitions -macro -cells $block_masters -voltage_domains CORE
  add_connects partitions $block_connects
}

pdngen

# ---------------------------------------------------------------- checks
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- bumps
# Feed points for the drop analysis: VDD bumps on every M9 VDD strap that
# lies a bump pitch from the last, VSS bumps half a pitch east and north.
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend centres [micron [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

if {$bump_pitch > 0} {
  set core [[ord::get_db_block] getCoreArea]
  set vdd_straps [strap_centres VDD $supply_pin_layer]
  set vss_straps [strap_centres VSS $supply_pin_layer]
  set half [expr {$bump_pitch / 2}]
  set bumps [open $build_dir/reports/bumps.txt w]
  set bump_sites {}
  puts $bumps [format "%-4s %-4s %10s %10s" net layer x_um y_um]
  set last -1e9
  foreach x $vdd_straps {
    if {$x - $last < $bump_pitch - 1e-6} {
      continue
    }
    set last $x
    set x_vss [nearest [expr {$x + $half}] $vss_straps]
    for {set y [expr {[micron [$core yMin]] + $half}]} {$y < [micron [$core yMax]]} {set y [expr {$y + $bump_pitch}]} {
      puts $bumps [format "%-4s %-4s %10.3f %10.3f" VDD $supply_pin_layer $x $y]
      dict lappend bump_sites VDD [list $x $y]
      if {$y + $half < [micron [$core yMax]] && $x_vss > $x} {
        puts $bumps [format "%-4s %-4s %10.3f %10.3f" VSS $supply_pin_layer $x_vss [expr {$y + $half}]]
        dict lappend bump_sites VSS [list $x_vss [expr {$y + $half}]]
      }
    }
  }
  close $bumps

  # Sign-off feed points: each bump's pad touches every M9 strap of its net
  # that lies under it, so each such strap gets a point at the bump.
  set half_pad [expr {$bump_pad / 2}]
  set sources  [open $build_dir/reports/bumps.toml w]
  foreach net {VDD VSS} {
    set straps [strap_centres $net $supply_pin_layer]
    set points {}
    foreach site [dict get $bump_sites $net] {
      lassign $site x y
      foreach strap $straps {
        if {abs($strap - $x) <= $half_pad + 1e-6} {
          lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $strap $y]
        }
      }
    }
    puts $sources "sources.$net = \["
    puts $sources "  [join $points ",\n  "]"
    puts $sources "\]"
  }
  close $sources
}

save_stage 3_pdn
