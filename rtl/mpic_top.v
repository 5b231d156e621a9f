// Chinchilla-MPIC top level. The input bank feeds the eight partitions directly, and the output bank
// takes their corrected lanes 264 cycles after the input. The spine holds the phase loop, the table
// estimator, the block timer, the status counters and the APB register file. The loop broadcast,
// table writes, configuration and reset leave for the partitions from a register beside each pair
// (P0/P4, P1/P5, P2/P6, P3/P7).
module mpic_top #(
  parameter LANES = 6
) (
  input                    clk_sym,
  input                    rst_sym_n,
  input                    sym_in_valid,
  input  [96*LANES-1:0]    sym_in_x,
  input  [96*LANES-1:0]    sym_in_y,
  output                   sym_out_valid,
  output [128*LANES-1:0]   sym_out_x,
  output [128*LANES-1:0]   sym_out_y,
  input                    apb_pclk,
  input                    apb_presetn,
  input                    apb_psel,
  input                    apb_penable,
  input                    apb_pwrite,
  input  [11:0]            apb_paddr,
  input  [31:0]            apb_pwdata,
  output [31:0]            apb_prdata,
  output                   apb_pready,
  output                   apb_pslverr,
  input                    test_mode,
  input                    scan_en,
  input  [16:0]            scan_in,
  output [16:0]            scan_out
);

  localparam IN_SLICE = 12 * LANES;
  localparam OUT_SLICE = 16 * LANES;

  // resets
  wire       rst_top_n;
  wire [3:0] rst_pair_n;
  wire       rst_apb_n;

  mpic_reset_tree u_reset_tree (
    .clk_sym    (clk_sym),
    .rst_sym_n  (rst_sym_n),
    .test_mode  (test_mode),
    .rst_top_n  (rst_top_n),
    .rst_pair_n (rst_pair_n)
  );

  mpic_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (rst_apb_n)
  );

  // input bank
  wire                  run;
  wire                  valid;
  wire [96*LANES-1:0]   bank_x;
  wire [96*LANES-1:0]   bank_y;

  mpic_sym_in #(
    .LANES (LANES)
  ) u_sym_in (
    .clk_sym      (clk_sym),
    .rst_n        (rst_top_n),
    .scan_en      (scan_en),
    .sym_in_valid (sym_in_valid),
    .sym_in_x     (sym_in_x),
    .sym_in_y     (sym_in_y),
    .run          (run),
    .valid        (valid),
    .bank_x       (bank_x),
    .bank_y       (bank_y)
  );

  // block timer
  wire [7:0] phase;
  wire       block_zero;
  wire       blk_start;

  mpic_block_timer u_block_timer (
    .clk_sym    (clk_sym),
    .rst_n      (rst_top_n),
    .run        (run),
    .phase      (phase),
    .block_zero (block_zero),
    .blk_start  (blk_start)
  );

  // configuration and status registers
  wire        loop_en;
  wire [3:0]  kp;
  wire [3:0]  ki;
  wire [1:0]  leak_sel;
  wire [3:0]  pair_cancel_en;
  wire [3:0]  pair_acc_en;
  wire [31:0] valid_count;
  wire [31:0] flip_count;
  wire [31:0] block_count;
  wire [23:0] loop_phase;
  wire [23:0] loop_frequency;

  mpic_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .apb_pclk       (apb_pclk),
    .rst_apb_n      (rst_apb_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk_sym        (clk_sym),
    .rst_sym_n      (rst_top_n),
    .scan_en        (scan_en),
    .run            (run),
    .block_zero     (block_zero),
    .valid_count    (valid_count),
    .flip_count     (flip_count),
    .block_count    (block_count),
    .phase          (loop_phase),
    .frequency      (loop_frequency),
    .loop_en        (loop_en),
    .kp             (kp),
    .ki             (ki),
    .leak_sel       (leak_sel),
    .pair_cancel_en (pair_cancel_en),
    .pair_acc_en    (pair_acc_en)
  );

  // phase loop
  wire [103:0] loop_pd;
  wire [31:0]  pair_cos;
  wire [31:0]  pair_sin;

  mpic_phase_loop u_phase_loop (
    .clk_sym   (clk_sym),
    .rst_n     (rst_top_n),
    .loop_pd   (loop_pd),
    .loop_en   (loop_en),
    .kp        (kp),
    .ki        (ki),
    .phase     (loop_phase),
    .frequency (loop_frequency),
    .pair_cos  (pair_cos),
    .pair_sin  (pair_sin)
  );

  // table estimator
  wire [95:0] acc_data;
  wire [3:0]  pair_wr_en;
  wire [19:0] pair_wr_index;
  wire [31:0] pair_wr_i;
  wire [31:0] pair_wr_q;

  mpic_table_est u_table_est (
    .clk_sym       (clk_sym),
    .rst_n         (rst_top_n),
    .scan_en       (scan_en),
    .run           (run),
    .phase         (phase),
    .leak_sel      (leak_sel),
    .acc_data      (acc_data),
    .pair_wr_en    (pair_wr_en),
    .pair_wr_index (pair_wr_index),
    .pair_wr_i     (pair_wr_i),
    .pair_wr_q     (pair_wr_q)
  );

  // status counters
  wire [39:0] stat_flips;

  mpic_status u_status (
    .clk_sym     (clk_sym),
    .rst_n       (rst_top_n),
    .valid       (valid),
    .block_zero  (block_zero),
    .out_valid   (sym_out_valid),
    .stat_flips  (stat_flips),
    .valid_count (valid_count),
    .flip_count  (flip_count),
    .block_count (block_count)
  );

  // partitions, scan chains through P0 to P7
  wire [128*LANES-1:0] part_x;
  wire [128*LANES-1:0] part_y;
  wire [143:0]         chain;

  assign chain[15:0] = scan_in[15:0];

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_part
      mpic_part u_part (
        .clk_sym       (clk_sym),
        .rst_sym_n     (rst_pair_n[p%4]),
        .sym_in_valid  (valid),
        .sym_in_x      (bank_x[IN_SLICE*p +: IN_SLICE]),
        .sym_in_y      (bank_y[IN_SLICE*p +: IN_SLICE]),
        .sym_out_x     (part_x[OUT_SLICE*p +: OUT_SLICE]),
        .sym_out_y     (part_y[OUT_SLICE*p +: OUT_SLICE]),
        .blk_start     (blk_start),
        .loop_pd       (loop_pd[13*p +: 13]),
        .loop_cos      (pair_cos[8*(p%4) +: 8]),
        .loop_sin      (pair_sin[8*(p%4) +: 8]),
        .acc_data      (acc_data[12*p +: 12]),
        .tbl_wr_en     (pair_wr_en[p%4]),
        .tbl_wr_index  (pair_wr_index[5*(p%4) +: 5]),
        .tbl_wr_i      (pair_wr_i[8*(p%4) +: 8]),
        .tbl_wr_q      (pair_wr_q[8*(p%4) +: 8]),
        .cfg_cancel_en (pair_cancel_en[p%4]),
        .cfg_acc_en    (pair_acc_en[p%4]),
        .stat_flips    (stat_flips[5*p +: 5]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (chain[16*p +: 16]),
        .scan_out      (chain[16*(p+1) +: 16])
      );
    end
  endgenerate

  // The top's own clk_sym flops and chain 16 are stitched in layout, so chain 16 reads 0 here.
  assign scan_out = {1'b0, chain[143:128]};

  // output bank
  mpic_sym_out #(
    .LANES (LANES)
  ) u_sym_out (
    .clk_sym       (clk_sym),
    .rst_n         (rst_top_n),
    .scan_en       (scan_en),
    .valid_in      (valid),
    .part_x        (part_x),
    .part_y        (part_y),
    .sym_out_valid (sym_out_valid),
    .sym_out_x     (sym_out_x),
    .sym_out_y     (sym_out_y)
  );

endmodule
