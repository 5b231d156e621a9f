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
