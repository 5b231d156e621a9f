// Block phase count and blk_start
module mpic_block_timer (
  input        clk_sym,
  input        rst_n,
  input        run,
  output [7:0] phase,
  output       block_zero,
  output       blk_start
);

  // phase is beta of the cycle on the input pins, so it is 0 at n_run
  reg [7:0] phase_q;
  reg       blk_start_q;

  always @(posedge clk_sym) begin
    if (!rst_n || !run)
      phase_q <= 8'd0;
    else
      phase_q <= phase_q + 8'd1;
  end

  assign block_zero = run & (phase_q == 8'd0);

  always @(posedge clk_sym) begin
    if (!rst_n)
      blk_start_q <= 1'b0;
    else
      blk_start_q <= block_zero;
  end

  assign phase = phase_q;
  assign blk_start = blk_start_q;

endmodule
