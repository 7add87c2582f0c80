# ============================================================================
# picture.tcl : picture of a stage's layout from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] $::env(LEVEL).cfg.tcl]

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
read_def $::env(DEF)

# Supply wires hide the cells, so they are left out of the pictures.
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)

# At the top the cells are too small to show at that width, so the middle
# of the spine gets a picture of its own.
if {[llength $block_lefs] > 0} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set spine_top [expr {[$die yMax] / double($units)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set spine_top [expr {min($spine_top, [[$inst getBBox] yMin] / double($units))}]
    }
  }
  set middle [expr {[$die xMax] / 2.0 / $units}]
  save_image -resolution 0.2 \
    -area [list [expr {$middle - 140}] 0 [expr {$middle + 140}] [expr {$spine_top + 10}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [string map {.png _spine.png} $::env(IMAGE)]
}
