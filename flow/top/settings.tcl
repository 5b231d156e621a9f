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
