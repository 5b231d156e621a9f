# Partition settings read by the flow and by the floorplan check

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
set place_density 0.62
set eco_room_density 50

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

# Repair
set setup_margin 10
set hold_margin 10

# Routing and fill
set routing_adjustment 0.25
set route_slack_allowance 20
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
