# Netlist of a DEF without taps, fill and decaps: openroad -exit with LEFS, DEF and NETLIST set

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
