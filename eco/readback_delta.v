// Table read-back as an ECO delta of the routed production top. Its inputs are nets of the routed
// netlist (flops by their QN output, so no inverter is needed to reach them), its outputs replace the
// drivers of pend's D pin, the read data and PSLVERR, and its flops carry the register names of the
// patched mpic_apb_regs. Every clock input is joined to an existing leaf net of its domain.
module mpic_readback_delta (
  // clock leaves
  input         clk_apb,
  input         clk_apb_snap,
  input         clk_sym,
  input         clk_sym_snap,
  // APB side
  input         test_mode,
  input         apb_presetn,
  input         apb_reset_qn,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:2] apb_paddr,
  input  [4:0]  apb_pwdata,
  input         run_sync_qn,
  input         pend_qn,
  input         cfg_req_qn,
  input         cfg_ack_sync_qn,
  input         snap_valid_qn,
  input         pend_next_base,
  input  [24:0] prdata_base,
  input         pslverr_base,
  output        pend_next,
  output [24:0] prdata,
  output        pslverr,
  // symbol side
  input         rst_top_qn,
  input         cfg_req_sync_qn,
  input         cfg_seen_qn,
  input         tbl_wr_en_qn,
  input  [4:0]  tbl_wr_index_qn,
  input  [7:0]  tbl_wr_i_qn,
  input  [7:0]  tbl_wr_q_qn
);

  // APB reset, as the synchronizer's bypass gives it
  wire rst_apb_n;

  assign rst_apb_n = test_mode ? apb_presetn : ~apb_reset_qn;

  // decode
  wire [9:0] word;
  wire       access;
  wire       sym_reset;
  wire       hit_sel;
  wire       hit_entry;
  wire       write_sel;
  wire       read_sel;
  wire       read_entry;
  wire       snap_valid;

  assign word = apb_paddr[11:2];
  assign access = rst_apb_n & apb_psel & apb_penable;
  assign sym_reset = run_sync_qn;
  assign snap_valid = ~snap_valid_qn;
  assign hit_sel = word == 10'h005;
  assign hit_entry = word == 10'h00d;
  assign write_sel = access & apb_pwrite & hit_sel & ~sym_reset;
  assign read_sel = access & ~apb_pwrite & hit_sel;
  assign read_entry = access & ~apb_pwrite & hit_entry & ~sym_reset;

  // TBL_SEL and its transfer
  reg  [17:13] cfg_q;
  reg  [17:13] cfg_data;
  wire         start;

  assign start = ~pend_qn & (cfg_ack_sync_qn == cfg_req_qn) & ~sym_reset;
  assign pend_next = pend_next_base | write_sel;

  // cfg_data has no reset, so a transfer in flight keeps its word through an APB reset.
  always @(posedge clk_apb) begin
    if (!rst_apb_n)
      cfg_q <= 5'd0;
    else if (write_sel)
      cfg_q <= apb_pwdata;
  end

  always @(posedge clk_apb) begin
    if (rst_apb_n && start)
      cfg_data <= cfg_q;
  end

  // applied index
  reg  [17:13] cfg_sym;
  wire         cfg_event;

  assign cfg_event = cfg_req_sync_qn != cfg_seen_qn;

  always @(posedge clk_sym) begin
    if (rst_top_qn)
      cfg_sym <= 5'd0;
    else if (cfg_event)
      cfg_sym <= cfg_data;
  end

  // capture
  reg  [15:0] capture_entry;
  reg  [4:0]  capture_index;
  reg         capture_fresh;
  wire        capture_hit;
  wire        index_change;

  assign capture_hit = ~tbl_wr_en_qn & (~tbl_wr_index_qn == cfg_sym);
  assign index_change = cfg_event & (cfg_data != cfg_sym);

  always @(posedge clk_sym) begin
    if (rst_top_qn) begin
      capture_entry <= 16'd0;
      capture_index <= 5'd0;
      capture_fresh <= 1'b0;
    end else begin
      if (capture_hit) begin
        capture_entry <= ~{tbl_wr_q_qn, tbl_wr_i_qn};
        capture_index <= ~tbl_wr_index_qn;
      end
      if (index_change)
        capture_fresh <= 1'b0;
      else if (capture_hit)
        capture_fresh <= 1'b1;
    end
  end

  // snapshot
  reg [165:144] snap_data;
  reg [165:144] snap_q;

  always @(posedge clk_sym_snap)
    snap_data <= {capture_fresh, capture_index, capture_entry};

  always @(posedge clk_apb_snap)
    snap_q <= snap_data;

  // read data and error
  wire [24:0] entry_value;

  assign entry_value = {snap_q[165], 3'd0, snap_q[164:144]};
  assign prdata = prdata_base | ({25{read_sel}} & {20'd0, cfg_q}) | ({25{read_entry & snap_valid}} & entry_value);
  assign pslverr = pslverr_base & ~read_sel & ~write_sel & ~read_entry;

endmodule
