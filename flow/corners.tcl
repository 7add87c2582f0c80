# ============================================================================
# corners.tcl : slow and fast scenes for setup and hold
# ============================================================================

# The session already holds the slow libraries from load.tcl. The fast ones
# are read beside them, and each scene names its own set.
if {$corner ne "SS"} {
  error "corners.tcl: the session must start at SS, not $corner"
}

proc library_names {} {
  return [lmap library [get_libs *] {get_name $library}]
}

set slow_libraries [library_names]

foreach flavour $lib_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_FF_nldm_*.lib*]
  }
}
foreach view $block_libs {
  read_liberty [string map {CORNER fast} $view]
}

set fast_libraries {}
foreach name [library_names] {
  if {$name ni $slow_libraries} {
    lappend fast_libraries $name
  }
}

# The SRAMs have a typical view only, which both scenes share; the
# constraints derate it.
lappend fast_libraries {*}$sram_masters

define_scene SS -liberty $slow_libraries
define_scene FF -liberty $fast_libraries
set scenes {SS FF}
