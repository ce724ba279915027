# Picture of a placed DEF: openroad -exit scripts/layout_image.tcl, with LEFS, DEF, IMAGE and RESOLUTION set

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Without a window the display controls are not available, so the supply wires, which
# would hide the cells, are taken out of this scratch copy instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
  }
}
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
