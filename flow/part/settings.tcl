# Partition settings read by the flow and by the floorplan check

# Layout revision
# The derivative's area and power recovery (release 1.3) is laid out with MPIC_LAYOUT=recovery. Without it
# every stage runs as for the first layouts of releases 1.0 to 1.2.
set layout_revision first
if {[info exists ::env(MPIC_LAYOUT)]} {
    set layout_revision $::env(MPIC_LAYOUT)
}
if {$layout_revision ni {first recovery}} {
    error "MPIC_LAYOUT is $layout_revision, first or recovery expected"
}
set recovery [expr {$layout_revision eq "recovery"}]

# Timer
# Sign-off reads the cell tables on one extraction and takes couplings as ground. The first layouts aimed
# at a reading with crosstalk, which read the derivative's setup 35 ps worse than sign-off.
set timer_reading [expr {$recovery ? "tables" : "crosstalk"}]

# The recovery extracts with the vias' resistance, as sign-off does (flow/common/platform.tcl).
set extract_via_resistance $recovery

# Floorplan
set utilization 0.56
set aspect_ratio 1.5
set core_margin 1.08
set macro_master fakeregfile_128x64
set macro_halo 1.0
set macro_channel 10.0
set macro_orient_bank_a MY
set macro_orient_bank_b R0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_step 0.432

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Placement
# Timing-driven placement repairs slew and load on the half-spread wires of its early passes. The first
# layouts keep those repairs, which gave the derivative 12,003 buffers that no constraint needed, so the
# recovery drops them, as the top does, and leaves repair to the steps after it.
set place_density 0.62
set eco_room_density 50
set place_keeps_repairs [expr {!$recovery}]

# Scan
set scan_clocks [lrepeat 16 clk_sym]

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_sink_slew 45
set sram_clock_pins {wclk rclk}
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set sram_clock_lead 90
set port_buffer BUFx2_ASAP7_75t_R

# The builder left the recovery's input register branches up to 7 ps early against its longest path, and so
# lengthened the setup arcs that the top closes against by up to 13.6 ps at 17 symbol pins. The recovery's
# tree is evened out to this skew once it is built (ps, 0 for none), which leaves sym_in_valid and one
# sym_in_y pin over 3 ps.
set tree_even_skew [expr {$recovery ? 20 : 0}]

# Repair
# The first layouts repaired hold 10 ps beyond the uncertainty against a timer that read hold about 5 ps worse
# than sign-off. Read as sign-off reads, the recovery's timer lies within 4.4 ps of sign-off at the ends that
# come within 0.1 ns of the worst hold at FF, on the kind side at most, so 5 ps covers it.
set setup_margin 10
set hold_margin [expr {$recovery ? 5 : 10}]

# Port budgets count from the register nearest to the mean clock arrival. The recovery chooses it again on
# the global routes and on the extracted wires, as sign-off does. The first layouts' routing stage chose it
# before any wire was estimated, 38 ps early on the extracted wires.
set port_reference_on_wires $recovery

# Routing and fill
set routing_adjustment 0.25
set route_slack_allowance 20
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
