# Synthesis of an ECO delta, a netlist that joins a routed level, set up by the SYNTH_* variables of tools.mk

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# Cell choice as for the levels, with feedthroughs passed as assigns, since the delta's ports are nets
# of the routed level.
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

read_rtl -top $top {*}$env(SYNTH_SOURCES)

# Registers keep their names and polarity, so that the sign-off checks pair them with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_layout_estimate -figures {aim 0.97}
read_sdc $env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/netlist.v
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 5 > $out/timing.rpt
