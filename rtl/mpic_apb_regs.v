// APB3 register file with the configuration and snapshot crossings. Configuration writes land in the
// APB registers at once and move to the symbol domain by a toggle handshake whose data register is
// held while the toggle is in flight. Once per block the symbol side takes a snapshot of the counters
// and the loop state, and sends it back to the APB side by a second toggle handshake. A sender keeps
// its toggle and data through a reset of its own domain, so that a transfer in flight lands whole.
module mpic_apb_regs #(
  parameter LANES = 6
) (
  // APB side
  input         apb_pclk,
  input         rst_apb_n,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  // symbol side
  input         clk_sym,
  input         rst_sym_n,
  input         scan_en,
  input         run,
  input         block_zero,
  input  [31:0] valid_count,
  input  [31:0] flip_count,
  input  [31:0] block_count,
  input  [23:0] phase,
  input  [23:0] frequency,
  output        loop_en,
  output [3:0]  kp,
  output [3:0]  ki,
  output [1:0]  leak_sel,
  output [3:0]  pair_cancel_en,
  output [3:0]  pair_acc_en
);

  // configuration word: leak_sel, ki, kp, loop_en, acc_en, cancel_en
  localparam [12:0] CFG_RESET = {2'd0, 4'd12, 4'd4, 3'b111};
  localparam [31:0] ID_VALUE = 32'h4d504900 + LANES;

  localparam [9:0] WORD_ID = 10'h000;
  localparam [9:0] WORD_CTRL = 10'h001;
  localparam [9:0] WORD_LOOP = 10'h002;
  localparam [9:0] WORD_EST = 10'h003;
  localparam [9:0] WORD_STATUS = 10'h004;
  localparam [9:0] WORD_VALID = 10'h008;
  localparam [9:0] WORD_FLIP = 10'h009;
  localparam [9:0] WORD_BLOCK = 10'h00a;
  localparam [9:0] WORD_PHASE = 10'h00b;
  localparam [9:0] WORD_FREQ = 10'h00c;

  // crossings
  reg  cfg_req;
  reg  cfg_seen;
  reg  snap_req;
  reg  snap_seen;
  wire cfg_req_sync;
  wire cfg_ack_sync;
  wire snap_req_sync;
  wire snap_ack_sync;
  wire run_sync;
  wire apb_run_sync;

  mpic_sync u_cfg_req_sync (
    .clk (clk_sym),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  mpic_sync u_cfg_ack_sync (
    .clk (apb_pclk),
    .d   (cfg_seen),
    .q   (cfg_ack_sync)
  );

  mpic_sync u_snap_req_sync (
    .clk (apb_pclk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  mpic_sync u_snap_ack_sync (
    .clk (clk_sym),
    .d   (snap_seen),
    .q   (snap_ack_sync)
  );

  mpic_sync u_run_sync (
    .clk (apb_pclk),
    .d   (run),
    .q   (run_sync)
  );

  // The APB reset crosses from a register, because the synchronizer must not sample the reset
  // synchronizer's test bypass.
  reg apb_run;

  always @(posedge apb_pclk)
    apb_run <= rst_apb_n;

  mpic_sync u_apb_run_sync (
    .clk (clk_sym),
    .d   (apb_run),
    .q   (apb_run_sync)
  );

  // address decode
  wire [9:0] word;
  wire       access;
  wire       sym_reset;
  wire       hit_config;
  wire       hit_snap;
  wire       write_ok;
  wire       read_ok;

  assign word = apb_paddr[11:2];
  assign access = rst_apb_n & apb_psel & apb_penable;
  assign sym_reset = !run_sync;
  assign hit_config = word == WORD_CTRL || word == WORD_LOOP || word == WORD_EST;
  assign hit_snap = word == WORD_VALID || word == WORD_FLIP || word == WORD_BLOCK || word == WORD_PHASE || word == WORD_FREQ;
  assign write_ok = access && apb_pwrite && hit_config && !sym_reset;
  assign read_ok = access && !apb_pwrite && (word == WORD_ID || hit_config || word == WORD_STATUS || (hit_snap && !sym_reset));

  // APB registers and the configuration sender
  reg  [12:0] cfg_q;
  reg  [12:0] cfg_data;
  reg         pend;
  wire        start;
  wire        cfg_pending;

  assign start = pend && cfg_ack_sync == cfg_req && !sym_reset;
  assign cfg_pending = pend || cfg_ack_sync != cfg_req;

  // req and cfg_data hold through an APB reset alone, so a transfer in flight lands as it was sent.
  // While the symbol side is also in reset, req restarts from 0, which is the only way out of X for
  // the toggles in a four-state simulation of power-up.
  always @(posedge apb_pclk) begin
    if (!rst_apb_n) begin
      cfg_q <= CFG_RESET;
      pend <= 1'b1;
      cfg_req <= cfg_req && !sym_reset;
    end else begin
      if (write_ok && word == WORD_CTRL)
        cfg_q[2:0] <= apb_pwdata[2:0];
      if (write_ok && word == WORD_LOOP)
        cfg_q[10:3] <= {apb_pwdata[11:8], apb_pwdata[3:0]};
      if (write_ok && word == WORD_EST)
        cfg_q[12:11] <= apb_pwdata[1:0];
      // pend stays set through a symbol reset, so the reload goes out as it ends
      if (write_ok || sym_reset)
        pend <= 1'b1;
      else if (start)
        pend <= 1'b0;
      if (start) begin
        cfg_data <= cfg_q;
        cfg_req <= !cfg_req;
      end
    end
  end

  // snapshot receiver
  reg          snap_valid;
  reg  [143:0] snap_q;
  reg  [143:0] snap_data;
  wire         snap_land;
  wire         snap_clk;

  assign snap_land = rst_apb_n && snap_req_sync != snap_seen;

  always @(posedge apb_pclk) begin
    if (!rst_apb_n) begin
      snap_seen <= snap_req_sync && !sym_reset;
      snap_valid <= 1'b0;
    end else if (snap_land) begin
      snap_seen <= snap_req_sync;
      snap_valid <= 1'b1;
    end
  end

  mpic_clock_gate u_snap_gate (
    .clk       (apb_pclk),
    .enable    (snap_land),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always @(posedge snap_clk)
    snap_q <= snap_data;

  // read data
  reg [31:0] read_value;

  always @* begin
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {29'd0, cfg_q[2:0]};
      WORD_LOOP: read_value = {20'd0, cfg_q[10:7], 4'd0, cfg_q[6:3]};
      WORD_EST: read_value = {30'd0, cfg_q[12:11]};
      WORD_STATUS: read_value = {29'd0, snap_valid, cfg_pending, sym_reset};
      WORD_VALID: read_value = snap_q[31:0];
      WORD_FLIP: read_value = snap_q[63:32];
      WORD_BLOCK: read_value = snap_q[95:64];
      WORD_PHASE: read_value = {8'd0, snap_q[119:96]};
      WORD_FREQ: read_value = {8'd0, snap_q[143:120]};
      default: read_value = 32'd0;
    endcase
  end

  // The snapshot registers have no reset, so their reads show 0 until a snapshot lands after the
  // APB reset.
  assign apb_prdata = read_ok && (snap_valid || !hit_snap) ? read_value : 32'd0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = access && !write_ok && !read_ok;

  // configuration receiver
  reg [12:0] cfg_sym;
  // One copy per pair, kept apart so that each can be placed beside its pair.
  (* keep *)
  reg [3:0]  pair_cancel_q;
  (* keep *)
  reg [3:0]  pair_acc_q;
  wire       cfg_event;

  assign cfg_event = cfg_req_sync != cfg_seen;

  always @(posedge clk_sym) begin
    if (!rst_sym_n) begin
      cfg_seen <= cfg_req_sync;
      cfg_sym <= CFG_RESET;
      pair_cancel_q <= {4{CFG_RESET[0]}};
      pair_acc_q <= {4{CFG_RESET[1]}};
    end else begin
      if (cfg_event) begin
        cfg_seen <= cfg_req_sync;
        cfg_sym <= cfg_data;
      end
      pair_cancel_q <= {4{cfg_sym[0]}};
      pair_acc_q <= {4{cfg_sym[1]}};
    end
  end

  assign loop_en = cfg_sym[2];
  assign kp = cfg_sym[6:3];
  assign ki = cfg_sym[10:7];
  assign leak_sel = cfg_sym[12:11];
  assign pair_cancel_en = pair_cancel_q;
  assign pair_acc_en = pair_acc_q;

  // snapshot sender
  wire snap_take;
  wire snap_sym_clk;

  assign snap_take = rst_sym_n && block_zero && snap_ack_sync == snap_req;

  // req holds through a symbol reset alone and restarts from 0 only while the APB side is in reset too.
  always @(posedge clk_sym) begin
    if (!rst_sym_n)
      snap_req <= snap_req && apb_run_sync;
    else if (snap_take)
      snap_req <= !snap_req;
  end

  mpic_clock_gate u_snap_sym_gate (
    .clk       (clk_sym),
    .enable    (snap_take),
    .scan_en   (scan_en),
    .gated_clk (snap_sym_clk)
  );

  always @(posedge snap_sym_clk)
    snap_data <= {frequency, phase, block_count, flip_count, valid_count};

endmodule
