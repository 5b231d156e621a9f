# Top settings read by the flow and by the floorplan check

# Product
# MPIC_PRODUCT=mpic64 selects the 64 GBd derivative's cut limits and power, which the specification
# derives in its section Sizes at 8 lanes. Every other size follows from the partition's views.
set product [expr {[info exists ::env(MPIC_PRODUCT)] ? $::env(MPIC_PRODUCT) : "mpic"}]
if {$product ni {mpic mpic64}} {
    error "MPIC_PRODUCT is $product, mpic or mpic64 expected"
}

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
# Sign-off reads the cell tables on one extraction and takes couplings as ground.
set timer_reading [expr {$recovery ? "tables" : "crosstalk"}]

# The recovery extracts with the vias' resistance, as sign-off does (flow/common/platform.tcl).
set extract_via_resistance $recovery

# Floorplan
set partition_master mpic_part
set partition_halo 1.0
set channel_width 10.0
set bank_margin 10.0
set core_margin 1.08
set track_share 0.65

# Cut limits in wires
set channel_wires [dict get {mpic 192 mpic64 256} $product]
set spine_wires [dict get {mpic 1100 mpic64 1500} $product]
set lane_wires [dict get {mpic 576 mpic64 768} $product]

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_step 0.432

# Power grid and bumps
# Strap and bump counts are per partition column or per row of partitions, so that every pitch divides
# the partitions' pitch in whole nanometres. M8 and M9 straps are 2 um, the widest that the deck allows.
set m7_width 0.544
set m7_spacing 0.224
set m7_per_column 22
set m8_width 2.0
set m8_spacing 1.0
set m8_per_row 16
set m9_width 2.0
set m9_spacing 1.0
set m9_per_column 16
set bumps_per_column 2
set bumps_per_row 2
set bump_strap_steps 2
set bump_length 16.0
set partition_mw [dict get {mpic 32.9 mpic64 36.6} $product]
set top_mw [dict get {mpic 41.8 mpic64 52.0} $product]

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set top_supply_layer M9

# Placement
set place_density 0.55

# Scan
set scan_clocks [concat [lrepeat 16 clk_sym] apb_pclk]

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_sink_slew 45
set bank_clock_offset 40
set port_buffer BUFx2_ASAP7_75t_R

# Repair
# Against the tables on extracted wires the repair read hold 0.1 to 0.5 ps worse than sign-off at the
# worst ends, so 2 ps of hold margin covers it.
set setup_margin 10
set hold_margin 2
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Options of the setup repair on the global routes, which a router hook may add to (route_top.tcl). In the
# recovery it cuts the repair to steps of a few cells: at the first layouts it sized the whole design for a
# 39 ps miss of the estimate and upsized 5,056 cells, which cost the top 2.7 mW of its own power.
set route_setup_repair_options {}

# Routing and fill
set routing_adjustment 0.25
set route_slack_allowance 100

# The derivative's routing stage reads its constraints again on the extracted clock tree before the last
# repair, so that its port budgets take the reference register that sign-off takes. The released products
# keep the routed layouts that they were signed off with.
set port_budgets_after_route [dict get {mpic 0 mpic64 1} $product]
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
