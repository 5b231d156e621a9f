// Status counters: accepted cycles, decision flips and blocks
module mpic_status (
  input         clk_sym,
  input         rst_n,
  input         valid,
  input         block_zero,
  input         out_valid,
  input  [39:0] stat_flips,
  output [31:0] valid_count,
  output [31:0] flip_count,
  output [31:0] block_count
);

  reg [31:0] valid_count_q;
  reg [31:0] flip_count_q;
  reg [31:0] block_count_q;
  reg [39:0] flips_q;
  reg        flips_valid;
  reg [7:0]  flip_sum;
  reg [7:0]  flip_total;

  // sum of the eight partition counts
  integer p;
  always @* begin
    flip_total = 8'd0;
    for (p = 0; p < 8; p = p + 1)
      flip_total = flip_total + {3'd0, flips_q[5*p +: 5]};
  end

  always @(posedge clk_sym)
    flips_q <= stat_flips;

  always @(posedge clk_sym) begin
    if (!rst_n) begin
      valid_count_q <= 32'd0;
      block_count_q <= 32'd0;
      flips_valid <= 1'b0;
      flip_sum <= 8'd0;
      flip_count_q <= 32'd0;
    end else begin
      if (valid)
        valid_count_q <= valid_count_q + 32'd1;
      if (block_zero)
        block_count_q <= block_count_q + 32'd1;
      flips_valid <= out_valid;
      flip_sum <= flips_valid ? flip_total : 8'd0;
      flip_count_q <= flip_count_q + {24'd0, flip_sum};
    end
  end

  assign valid_count = valid_count_q;
  assign flip_count = flip_count_q;
  assign block_count = block_count_q;

endmodule
