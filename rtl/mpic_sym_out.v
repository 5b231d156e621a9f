// Output register bank and the 264-cycle valid delay
module mpic_sym_out #(
  parameter LANES = 6
) (
  input                    clk_sym,
  input                    rst_n,
  input                    scan_en,
  input                    valid_in,
  input  [128*LANES-1:0]   part_x,
  input  [128*LANES-1:0]   part_y,
  output                   sym_out_valid,
  output [128*LANES-1:0]   sym_out_x,
  output [128*LANES-1:0]   sym_out_y
);

  localparam SLICE = 16 * LANES;
  localparam DELAY = 264;

  // valid_pipe[k] holds the accepted valid of cycle n after edge n + k + 1
  reg  [DELAY-2:0] valid_pipe;
  reg              out_valid_q;
  wire             load;

  always @(posedge clk_sym) begin
    if (!rst_n) begin
      valid_pipe <= {(DELAY-1){1'b0}};
      out_valid_q <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[DELAY-3:0], valid_in};
      out_valid_q <= valid_pipe[DELAY-2];
    end
  end

  // the bank holds at the edge where a symbol reset starts
  assign load = valid_pipe[DELAY-2] && rst_n;
  assign sym_out_valid = out_valid_q;

  // output registers, one clock gate per partition slice
  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_slice
      wire             slice_clk;
      reg  [SLICE-1:0] x_q;
      reg  [SLICE-1:0] y_q;

      mpic_clock_gate u_gate (
        .clk       (clk_sym),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
      );

      always @(posedge slice_clk) begin
        x_q <= part_x[SLICE*p +: SLICE];
        y_q <= part_y[SLICE*p +: SLICE];
      end

      assign sym_out_x[SLICE*p +: SLICE] = x_q;
      assign sym_out_y[SLICE*p +: SLICE] = y_q;
    end
  endgenerate

endmodule
