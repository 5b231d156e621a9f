// Output side of one lane: table lookup, subtraction and second decision
module mpic_lane_back (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         cancel_en,
  input  wire [11:0]  delayed,
  input  wire [255:0] entries,
  output reg  [15:0]  lane_out,
  output reg          flip
);

  // Drops the two quarter-LSB bits of a rounded difference and saturates.
  function [5:0] scale_saturate;
    input [9:0] value;
    begin
      if (value[9:7] == 3'b000 || value[9:7] == 3'b111)
        scale_saturate = value[7:2];
      else if (value[9])
        scale_saturate = 6'b100000;
      else
        scale_saturate = 6'b011111;
    end
  endfunction

  // D1: symbol and its table entry
  wire [3:0] first_point = {~delayed[11], delayed[10], ~delayed[5], delayed[4]};
  wire [15:0] table_entry [0:15];

  genvar t;
  generate
    for (t = 0; t < 16; t = t + 1) begin : entry
      assign table_entry[t] = entries[16*t +: 16];
    end
  endgenerate

  wire [15:0] selected = table_entry[first_point];

  reg [11:0] symbol;
  reg [7:0] entry_i;
  reg [7:0] entry_q;

  always @(posedge clk) begin
    symbol <= delayed;
    entry_i <= cancel_en ? selected[15:8] : 8'd0;
    entry_q <= cancel_en ? selected[7:0] : 8'd0;
  end

  // D2: subtract, round, saturate, decide again
  wire [9:0] difference_i = {{2{symbol[11]}}, symbol[11:6], 2'b10} - {{2{entry_i[7]}}, entry_i};
  wire [9:0] difference_q = {{2{symbol[5]}}, symbol[5:0], 2'b10} - {{2{entry_q[7]}}, entry_q};
  wire [5:0] corrected_i = scale_saturate(difference_i);
  wire [5:0] corrected_q = scale_saturate(difference_q);
  wire [3:0] second_point = {~corrected_i[5], corrected_i[4], ~corrected_q[5], corrected_q[4]};
  wire [3:0] symbol_point = {~symbol[11], symbol[10], ~symbol[5], symbol[4]};

  always @(posedge clk)
    lane_out <= {corrected_i, corrected_q, second_point};

  always @(posedge clk)
    if (!reset_n)
      flip <= 1'b0;
    else
      flip <= second_point != symbol_point;

endmodule
