# Top settings read by the flow and by the floorplan check

# Floorplan
set partition_master mpic_part
set partition_halo 1.0
set channel_width 10.0
set bank_margin 10.0
set core_margin 1.08
set track_share 0.65

# Cut limits in wires
set channel_wires 192
set spine_wires 1100
set lane_wires 576

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_step 0.432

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
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing and fill
set routing_adjustment 0.25
set route_slack_allowance 100
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
