# Cell delays of a level for its scan shift simulation

foreach lib $::env(SCAN_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SCAN_LEVEL)

write_sdf -no_timestamp -no_version $::env(SCAN_SDF)
