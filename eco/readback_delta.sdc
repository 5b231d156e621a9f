# Read-back delta, synthesized alone before it joins the routed top

# clocks
create_clock -name clk_sym -period 1000 [get_ports {clk_sym clk_sym_snap}]
create_clock -name apb_pclk -period 10000 [get_ports {clk_apb clk_apb_snap}]
set_clock_groups -asynchronous -group clk_sym -group apb_pclk

# The delta's ports are nets inside the top, so the routed logic on each side keeps 30% of the symbol
# cycle and 20% of the APB cycle.
set_input_delay 300 -clock clk_sym [get_ports {rst_top_qn cfg_req_sync_qn cfg_seen_qn tbl_wr_*}]
set_input_delay 2000 -clock apb_pclk [get_ports {test_mode apb_* apb_reset_qn run_sync_qn pend_qn cfg_req_qn cfg_ack_sync_qn snap_valid_qn pend_next_base prdata_base* pslverr_base}]
set_output_delay 2000 -clock apb_pclk [get_ports {pend_next prdata* pslverr}]

# The delta's gates are placed among routed cells without the layout's own repair of its first
# placement, so high-fanout nets are buffered here.
set_max_fanout 6 [current_design]
