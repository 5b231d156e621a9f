// Input register bank and run flag
module mpic_sym_in #(
  parameter LANES = 6
) (
  input                   clk_sym,
  input                   rst_n,
  input                   scan_en,
  input                   sym_in_valid,
  input  [96*LANES-1:0]   sym_in_x,
  input  [96*LANES-1:0]   sym_in_y,
  output                  run,
  output                  valid,
  output [96*LANES-1:0]   bank_x,
  output [96*LANES-1:0]   bank_y
);

  localparam SLICE = 12 * LANES;

  reg  run_q;
  reg  valid_q;
  wire accept;

  assign accept = sym_in_valid & run_q;

  // run flag and accepted valid
  always @(posedge clk_sym) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      run_q <= 1'b1;
      valid_q <= accept;
    end
  end

  assign run = run_q;
  assign valid = valid_q;

  // symbol registers, one clock gate per partition slice
  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_slice
      wire             slice_clk;
      reg  [SLICE-1:0] x_q;
      reg  [SLICE-1:0] y_q;

      mpic_clock_gate u_gate (
        .clk       (clk_sym),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
      );

      always @(posedge slice_clk) begin
        x_q <= sym_in_x[SLICE*p +: SLICE];
        y_q <= sym_in_y[SLICE*p +: SLICE];
      end

      assign bank_x[SLICE*p +: SLICE] = x_q;
      assign bank_y[SLICE*p +: SLICE] = y_q;
    end
  endgenerate

endmodule
