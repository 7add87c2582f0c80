# ============================================================================
# check_routed_faults.tcl : faults put into a routed partition
# ============================================================================

set db [ord::get_db]

# A two-pin signal net whose wires are taken away
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 && [$net getWire] ne "NULL"} {
    set unrouted $net
    break
  }
}
odb::dbWire_destroy [$unrouted getWire]
puts "fault: [$unrouted getName] unrouted"

# A cell whose VDD pin is off the supply
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    set unpowered $inst
    break
  }
}
[$unpowered findITerm VDD] disconnect
puts "fault: [$unpowered getName] without VDD"

# The buffer with the largest fanout outside the reset and scan enable
# trees, swapped for the weakest delay cell, which drives that load over the
# slew and load limits. Behind a reset register the unclocked flop below
# takes the arrival away, and scan enable is a constant in this mode, so the
# timer would read no slew on either.
proc buffer_source {inst} {
  while {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      # A net driven from a port is named after the port it comes from.
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return [$net getName]
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}
set weak [$db findMaster HB1xp67_ASAP7_75t_L]
set widest 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set fanout [llength [[$out getNet] getITerms]]
  set source [buffer_source $inst]
  if {$fanout > $widest && ![string match -nocase *rst* $source] && ![string match scan_en* $source]} {
    set widest     $fanout
    set overdriven $inst
  }
}
if {![$overdriven swapMaster $weak]} {
  error "check_routed_faults: [$overdriven getName] can't take [$weak getName]"
}
puts "fault: [$overdriven getName] behind [buffer_source $overdriven] driving [expr {$widest - 1}] loads as HB1xp67"

# The buffer with the largest fanout on the scan-enable tree, swapped for
# the same weak delay cell, which the check reads with scan_en free
set widest 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]] || $inst eq $overdriven} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    continue
  }
  set fanout [llength [[$out getNet] getITerms]]
  if {$fanout > $widest && [string match scan_en* [buffer_source $inst]]} {
    set widest      $fanout
    set enable_weak $inst
  }
}
if {$widest == 0 || ![$enable_weak swapMaster $weak]} {
  error "check_routed_faults: no buffer of the scan-enable tree takes [$weak getName]"
}
puts "fault: [$enable_weak getName] of the scan-enable tree driving [expr {$widest - 1}] loads as HB1xp67"

# A scan flop whose clock pin is cut off, which leaves its data unclocked
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set unclocked $inst
    break
  }
}
[$unclocked findITerm CLK] disconnect
puts "fault: [$unclocked getName] without a clock"

# LVT cells swapped for their SLVT twins until SLVT cells are 32% of the
# cells other than fillers, decap cells and taps, which crosses 28%
set total 0
set slvt  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name] || [string match fake* $name]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set swapped 0
foreach inst [$block getInsts] {
  if {$slvt + $swapped >= 0.32 * $total} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(?!FILLER|TAPCELL|DECAP)(.*)_ASAP7_75t_L$} $name -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "fault: $swapped cells swapped to SLVT"

# One SRAM removed, and another moved past the die's east edge
set srams {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    lappend srams [$inst getName]
  }
}
set removed [lindex $srams 0]
odb::dbInst_destroy [$block findInst $removed]
puts "fault: $removed removed"

set moved [$block findInst [lindex $srams 1]]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$block getDieArea] xMax] - 1000}] [[$moved getBBox] yMin]
$moved setPlacementStatus FIRM
puts "fault: [$moved getName] moved past the east edge"
