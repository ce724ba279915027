# Netlist of a placed DEF for the equivalence job, without taps, fill and decaps
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
