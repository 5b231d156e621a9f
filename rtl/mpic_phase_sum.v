// Sum of the partition's phase errors for the loop
module mpic_phase_sum #(
  parameter LANES = 6
) (
  input  wire               clk,
  input  wire               reset_n,
  input  wire [18*LANES-1:0] phase_errors,
  output reg  [12:0]        loop_pd
);

  // Four signed 9-bit values to 11 bits.
  function [10:0] sum4;
    input [35:0] terms;
    reg [9:0] low;
    reg [9:0] high;
    begin
      low = {terms[8], terms[8:0]} + {terms[17], terms[17:9]};
      high = {terms[26], terms[26:18]} + {terms[35], terms[35:27]};
      sum4 = {low[9], low} + {high[9], high};
    end
  endfunction

  // Lanes padded to eight per polarization, X first.
  wire [71:0] padded_x;
  wire [71:0] padded_y;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : pad
      if (k < LANES) begin : used
        assign padded_x[9*k +: 9] = phase_errors[9*k +: 9];
        assign padded_y[9*k +: 9] = phase_errors[9*LANES + 9*k +: 9];
      end else begin : unused
        assign padded_x[9*k +: 9] = 9'd0;
        assign padded_y[9*k +: 9] = 9'd0;
      end
    end
  endgenerate

  // partial sums
  reg [10:0] partial_x_low;
  reg [10:0] partial_x_high;
  reg [10:0] partial_y_low;
  reg [10:0] partial_y_high;

  always @(posedge clk)
    if (!reset_n) begin
      partial_x_low <= 11'd0;
      partial_x_high <= 11'd0;
      partial_y_low <= 11'd0;
      partial_y_high <= 11'd0;
    end else begin
      partial_x_low <= sum4(padded_x[35:0]);
      partial_x_high <= sum4(padded_x[71:36]);
      partial_y_low <= sum4(padded_y[35:0]);
      partial_y_high <= sum4(padded_y[71:36]);
    end

  // total
  wire [11:0] total_x = {partial_x_low[10], partial_x_low} + {partial_x_high[10], partial_x_high};
  wire [11:0] total_y = {partial_y_low[10], partial_y_low} + {partial_y_high[10], partial_y_high};

  always @(posedge clk)
    if (!reset_n)
      loop_pd <= 13'd0;
    else
      loop_pd <= {total_x[11], total_x} + {total_y[11], total_y};

endmodule
