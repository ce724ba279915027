# Netlist and parasitics of one level's database, with ODB, NETLIST, SPEF, STAGE (place or route)
# and PLATFORM_DIR set: extracted from the routed wires, or estimated from the placement

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_db $::env(ODB)
foreach vt {RVT LVT SLVT} {
  foreach library [lsort [glob [file join $platform lib NLDM asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]] {
    read_liberty $library
  }
}
source [file join $platform setRC.tcl]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

if {$::env(STAGE) eq "route"} {
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  write_spef $::env(SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
