# Picture of a placed DEF: openroad -exit scripts/layout_image.tcl, with LEFS, DEF, IMAGE and RESOLUTION set

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Without a window the display controls are not available, so the supply wires and pins,
# which would hide the cells, are taken out of this scratch copy instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
save_image -width $::env(WIDTH) $::env(IMAGE)
