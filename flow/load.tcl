# ============================================================================
# load.tcl : libraries, settings and the design of one stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]

foreach name {LEVEL PLATFORM_DIR BUILD_DIR} {
  if {![info exists ::env($name)]} {
    error "load.tcl: $name is not set"
  }
}

set level     $::env(LEVEL)
set platform  $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set corner    SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_view [dict get {SS slow TT typical FF fast} $corner]
file mkdir $build_dir/reports

source $flow_dir/outline.cfg.tcl
source $flow_dir/$level.cfg.tcl

# ---------------------------------------------------------------- views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $platform/lef/$macro.lef
}
foreach view $block_lefs {
  read_lef $view
}

set lib_dir $platform/lib/NLDM
foreach flavour $lib_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
foreach macro $sram_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach view $block_libs {
  read_liberty [string map [list CORNER $corner_view] $view]
}

# ---------------------------------------------------------------- design
# The floorplan starts from the netlist, every later stage from the
# database of the stage before it.
proc load_design {from} {
  global level
  if {[file extension $from] eq ".odb"} {
    read_db $from
  } else {
    read_verilog $from
    link_design $level
  }
}

proc load_constraints {sdc} {
  global platform
  read_sdc $sdc
  source $platform/setRC.tcl
}

# ---------------------------------------------------------------- repair
# Design repair also splits wires longer than max_wire_length (um) where a
# level sets it, so that a long wire gets repeaters along its way.
# The modes hold scan_en constant by case analysis, and a constant net has
# no slew, so repair would leave the scan-enable tree as it is; the case
# analysis is lifted for the repair alone.
proc repair_design_wires {} {
  global max_wire_length
  set held [scan_enable_free]
  if {[info exists max_wire_length] && $max_wire_length > 0} {
    repair_design -max_wire_length $max_wire_length
  } else {
    repair_design
  }
  scan_enable_hold $held
}

# Lifts the case analysis that the session's constraints (SDC in the
# environment) set on the scan enable, and returns its value, or an empty
# string where they set none.
proc scan_enable_free {} {
  global scan_enable
  if {![info exists scan_enable] || ![info exists ::env(SDC)]} {
    return ""
  }
  set file [open $::env(SDC)]
  set text [read $file]
  close $file
  set pattern "set_case_analysis\\s+(\\d)\\s+\\\[get_ports\\s+\\{?$scan_enable\\}?\\\]"
  if {![regexp -line $pattern $text -> value]} {
    return ""
  }
  unset_case_analysis [get_ports $scan_enable]
  return $value
}

proc scan_enable_hold {value} {
  global scan_enable
  if {$value ne ""} {
    set_case_analysis $value [get_ports $scan_enable]
  }
}

# ---------------------------------------------------------------- outputs
proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {micron} {
  return [expr {round($micron * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
