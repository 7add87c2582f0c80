# ============================================================================
# scan.tcl : swap of the flops for scan flops
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_design $build_dir/3_pdn.odb
set block [ord::get_db_block]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: cell $name not found"
  }
  return $master
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_cell     [find_master $scan_master]
set inverter_cell [find_master $scan_inverter]

set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
  error "scan: port $scan_enable not found"
}
set enable_net [$enable_port getNet]

# ---------------------------------------------------------------- flops
# Every flop becomes SDFHx1 under its own name, with its clock, data and
# inverted output kept. A flop with a true output gets an inverter behind
# the new QN. Scan inputs stay open until the chains are stitched.
set swapped   0
set inverted  0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASR* $master_name] || [string match *ASYNC* $master_name]} {
    error "scan: [$inst getName] has an asynchronous set or reset"
  }
  if {![matches_any $master_name $scan_flops]} {
    continue
  }

  set name     [$inst getName]
  set clock    [[$inst findITerm CLK] getNet]
  set data     [[$inst findITerm D] getNet]
  set output   ""
  set true_out 0
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set output [$iterm getNet]
      set true_out [expr {$pin eq "Q"}]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_cell $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D]   connect $data
  [$flop findITerm SE]  connect $enable_net
  if {$true_out} {
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block $inverter_cell "${name}_qn_inv"]
    [$inverter findITerm A] connect $inverted_net
    if {$output ne "" && $output ne "NULL"} {
      [$inverter findITerm Y] connect $output
    }
    incr inverted
  } elseif {$output ne "" && $output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  incr swapped
}

# ---------------------------------------------------------------- clock gates
# The test enable of every clock gate moves from its tie to scan_en, which
# opens all gates during shift. Ties left without a load are removed.
set gates 0
set loose_ties {}
foreach inst [$block getInsts] {
  if {![matches_any [[$inst getMaster] getName] $clock_gates]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL" && $old_net ne $enable_net} {
    $test_enable disconnect
    lappend loose_ties $old_net
  }
  $test_enable connect $enable_net
  incr gates
}

foreach net [lsort -unique $loose_ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

global_connect

# ---------------------------------------------------------------- report
set report [open $build_dir/reports/scan_swap.txt w]
puts $report [format "%-22s %d" scan_flops $swapped]
puts $report [format "%-22s %d" output_inverters $inverted]
puts $report [format "%-22s %d" clock_gates $gates]
close $report

if {$swapped == 0} {
  error "scan: no flop was swapped"
}

save_stage 4_scan
