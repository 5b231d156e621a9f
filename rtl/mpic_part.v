// Partition of the interference canceller for LANES lanes of each polarization.
// The input side rotates, decides and accumulates every valid symbol and writes
// it into a one-block SRAM delay line. The output side reads it back 256 cycles
// later, subtracts the entry of its first decision from the local table copy and
// decides again. Every input is registered beside its pin and every output
// leaves from a register, so the top owns all long wires.
module mpic_part #(
  parameter LANES = 6
) (
  input  wire                clk_sym,
  input  wire                rst_sym_n,
  input  wire                sym_in_valid,
  input  wire [12*LANES-1:0] sym_in_x,
  input  wire [12*LANES-1:0] sym_in_y,
  output wire [16*LANES-1:0] sym_out_x,
  output wire [16*LANES-1:0] sym_out_y,
  input  wire                blk_start,
  output wire [12:0]         loop_pd,
  input  wire [7:0]          loop_cos,
  input  wire [7:0]          loop_sin,
  output wire [11:0]         acc_data,
  input  wire                tbl_wr_en,
  input  wire [4:0]          tbl_wr_index,
  input  wire [7:0]          tbl_wr_i,
  input  wire [7:0]          tbl_wr_q,
  input  wire                cfg_cancel_en,
  input  wire                cfg_acc_en,
  output wire [4:0]          stat_flips,
  input  wire                test_mode,
  input  wire                scan_en,
  input  wire [15:0]         scan_in,
  output wire [15:0]         scan_out
);

  // Scan chains are stitched in layout.
  assign scan_out = 16'd0;

  // reset and configuration pin registers
  reg reset_n;
  reg cancel_en;
  reg acc_en;

  always @(posedge clk_sym)
    reset_n <= rst_sym_n;

  always @(posedge clk_sym) begin
    cancel_en <= cfg_cancel_en;
    acc_en <= cfg_acc_en;
  end

  // loop input and coefficient registers
  reg [7:0] loop_cos_in;
  reg [7:0] loop_sin_in;
  reg [7:0] coef_cos;
  reg [7:0] coef_sin;
  reg [8:0] coef_cos_neg;
  reg [8:0] coef_sin_neg;

  // The negated coefficients are kept beside the coefficients, so that every
  // lane's Booth products share one negation.
  wire [8:0] loop_cos_neg = 9'd0 - {loop_cos_in[7], loop_cos_in};
  wire [8:0] loop_sin_neg = 9'd0 - {loop_sin_in[7], loop_sin_in};

  always @(posedge clk_sym)
    if (!reset_n) begin
      loop_cos_in <= 8'd64;
      loop_sin_in <= 8'd0;
      coef_cos <= 8'd64;
      coef_sin <= 8'd0;
      coef_cos_neg <= 9'h1c0;
      coef_sin_neg <= 9'd0;
    end else begin
      loop_cos_in <= loop_cos;
      loop_sin_in <= loop_sin;
      coef_cos <= loop_cos_in;
      coef_sin <= loop_sin_in;
      coef_cos_neg <= loop_cos_neg;
      coef_sin_neg <= loop_sin_neg;
    end

  // valid chain
  reg valid_in;
  reg valid_product;
  reg valid_rotated;
  reg valid_decided;

  always @(posedge clk_sym)
    if (!reset_n) begin
      valid_in <= 1'b0;
      valid_product <= 1'b0;
      valid_rotated <= 1'b0;
      valid_decided <= 1'b0;
    end else begin
      valid_in <= sym_in_valid;
      valid_product <= valid_in;
      valid_rotated <= valid_product;
      valid_decided <= valid_rotated;
    end

  // Block phase of the cycle in the rotate stage. It free-runs modulo 256 and
  // is realigned by blk_start, which marks phase 0 at the input register.
  reg block_start_in;
  reg block_start_product;
  reg [7:0] block_phase;

  always @(posedge clk_sym)
    if (!reset_n) begin
      block_start_in <= 1'b0;
      block_start_product <= 1'b0;
      block_phase <= 8'd0;
    end else begin
      block_start_in <= blk_start;
      block_start_product <= block_start_in;
      block_phase <= block_start_product ? 8'd0 : block_phase + 8'd1;
    end

  // stage clock gates, one per polarization
  wire [1:0] clk_in;
  wire [1:0] clk_product;
  wire [1:0] clk_rotate;
  wire [1:0] clk_decide;

  genvar pol;
  generate
    for (pol = 0; pol < 2; pol = pol + 1) begin : stage_gate
      mpic_clock_gate gate_in (
        .clk       (clk_sym),
        .enable    (sym_in_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_in[pol])
      );

      mpic_clock_gate gate_product (
        .clk       (clk_sym),
        .enable    (valid_in),
        .scan_en   (scan_en),
        .gated_clk (clk_product[pol])
      );

      mpic_clock_gate gate_rotate (
        .clk       (clk_sym),
        .enable    (valid_product),
        .scan_en   (scan_en),
        .gated_clk (clk_rotate[pol])
      );

      mpic_clock_gate gate_decide (
        .clk       (clk_sym),
        .enable    (valid_rotated),
        .scan_en   (scan_en),
        .gated_clk (clk_decide[pol])
      );
    end
  endgenerate

  // lane fronts, X lanes first
  wire [24*LANES-1:0] symbols_in = {sym_in_y, sym_in_x};
  wire [24*LANES-1:0] rotated;
  wire [8*LANES-1:0] points;
  wire [8*LANES-1:0] errors_i;
  wire [8*LANES-1:0] errors_q;
  wire [18*LANES-1:0] phase_errors;

  genvar k;
  generate
    for (k = 0; k < 2 * LANES; k = k + 1) begin : front
      mpic_lane_front lane (
        .clk           (clk_sym),
        .clk_in        (clk_in[k / LANES]),
        .clk_product   (clk_product[k / LANES]),
        .clk_rotate    (clk_rotate[k / LANES]),
        .clk_decide    (clk_decide[k / LANES]),
        .reset_n       (reset_n),
        .valid_rotated (valid_rotated),
        .symbol_pin    (symbols_in[12*k +: 12]),
        .coef_cos      (coef_cos),
        .coef_sin      (coef_sin),
        .coef_cos_neg  (coef_cos_neg),
        .coef_sin_neg  (coef_sin_neg),
        .rotated       (rotated[12*k +: 12]),
        .point         (points[4*k +: 4]),
        .error_i       (errors_i[4*k +: 4]),
        .error_q       (errors_q[4*k +: 4]),
        .phase_error   (phase_errors[9*k +: 9])
      );
    end
  endgenerate

  // loop detector sum
  mpic_phase_sum #(
    .LANES (LANES)
  ) phase_sum (
    .clk          (clk_sym),
    .reset_n      (reset_n),
    .phase_errors (phase_errors),
    .loop_pd      (loop_pd)
  );

  // point sums and accumulators
  wire [223:0] sums_i;
  wire [223:0] sums_q;
  wire [127:0] counts;

  mpic_point_sums #(
    .LANES (LANES)
  ) point_sums (
    .clk           (clk_sym),
    .reset_n       (reset_n),
    .valid_decided (valid_decided),
    .points        (points),
    .errors_i      (errors_i),
    .errors_q      (errors_q),
    .sums_i        (sums_i),
    .sums_q        (sums_q),
    .counts        (counts)
  );

  mpic_point_acc point_acc (
    .clk         (clk_sym),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .acc_en      (acc_en),
    .block_phase (block_phase),
    .sums_i      (sums_i),
    .sums_q      (sums_q),
    .counts      (counts),
    .acc_data    (acc_data)
  );

  // delay line
  wire [24*LANES-1:0] delayed;

  mpic_delay_line #(
    .LANES (LANES)
  ) delay_line (
    .clk         (clk_sym),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .block_phase (block_phase),
    .rotated     (rotated),
    .delayed     (delayed)
  );

  // table copy
  wire [511:0] entries;

  mpic_table_copy table_copy (
    .clk          (clk_sym),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .tbl_wr_en    (tbl_wr_en),
    .tbl_wr_index (tbl_wr_index),
    .tbl_wr_i     (tbl_wr_i),
    .tbl_wr_q     (tbl_wr_q),
    .entries      (entries)
  );

  // lane backs
  wire [32*LANES-1:0] lanes_out;
  wire [2*LANES-1:0] flips;

  generate
    for (k = 0; k < 2 * LANES; k = k + 1) begin : back
      mpic_lane_back lane (
        .clk       (clk_sym),
        .reset_n   (reset_n),
        .cancel_en (cancel_en),
        .delayed   (delayed[12*k +: 12]),
        .entries   (entries[256*(k / LANES) +: 256]),
        .lane_out  (lanes_out[16*k +: 16]),
        .flip      (flips[k])
      );
    end
  endgenerate

  assign sym_out_x = lanes_out[16*LANES-1:0];
  assign sym_out_y = lanes_out[32*LANES-1:16*LANES];

  mpic_flip_count #(
    .LANES (LANES)
  ) flip_count (
    .clk        (clk_sym),
    .reset_n    (reset_n),
    .flips      (flips),
    .stat_flips (stat_flips)
  );

endmodule
