// Input side of one lane. The symbol is rotated by the loop's correction in two
// stages (four products, then sum, round and saturate), then sliced into its
// point, its two component errors and its phase error. The data registers of
// each stage run on a clock gated by the valid that is loaded beside them, so
// they hold their value in invalid cycles, while the phase error is a control
// register that is forced to zero for an invalid cycle.
module mpic_lane_front (
  input  wire        clk,
  input  wire        clk_in,
  input  wire        clk_product,
  input  wire        clk_rotate,
  input  wire        clk_decide,
  input  wire        reset_n,
  input  wire        valid_rotated,
  input  wire [11:0] symbol_pin,
  input  wire [7:0]  coef_cos,
  input  wire [7:0]  coef_sin,
  input  wire [8:0]  coef_cos_neg,
  input  wire [8:0]  coef_sin_neg,
  output reg  [11:0] rotated,
  output reg  [3:0]  point,
  output reg  [3:0]  error_i,
  output reg  [3:0]  error_q,
  output reg  [8:0]  phase_error
);

  // Drops the six fraction bits of a rounded sum and saturates to 6 bits.
  function [5:0] scale_saturate;
    input [13:0] value;
    begin
      if (value[13:11] == 3'b000 || value[13:11] == 3'b111)
        scale_saturate = value[11:6];
      else if (value[13])
        scale_saturate = 6'b100000;
      else
        scale_saturate = 6'b011111;
    end
  endfunction

  // One radix-4 Booth partial product, a digit of -2..2 times the coefficient.
  function [9:0] booth_term;
    input [2:0] bits;
    input [7:0] coef;
    input [8:0] coef_neg;
    reg one;
    reg two;
    begin
      one = bits[1] ^ bits[0];
      two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      booth_term = ({10{one & ~bits[2]}} & {{2{coef[7]}}, coef})
                 | ({10{one & bits[2]}} & {coef_neg[8], coef_neg})
                 | ({10{two & ~bits[2]}} & {coef[7], coef, 1'b0})
                 | ({10{two & bits[2]}} & {coef_neg, 1'b0});
    end
  endfunction

  // Product of a 6-bit symbol component and a coefficient, kept to 13 bits,
  // which holds every product of the loop's coefficients (at most 64 in
  // magnitude). The negated coefficient comes from a register shared by every
  // lane, so each product is three selected terms and two additions.
  function [12:0] booth_product;
    input [5:0] value;
    input [7:0] coef;
    input [8:0] coef_neg;
    reg [9:0] term0;
    reg [9:0] term1;
    reg [9:0] term2;
    begin
      term0 = booth_term({value[1:0], 1'b0}, coef, coef_neg);
      term1 = booth_term(value[3:1], coef, coef_neg);
      term2 = booth_term(value[5:3], coef, coef_neg);
      booth_product = {{3{term0[9]}}, term0} + {term1[9], term1, 2'b00} + {term2[8:0], 4'b0000};
    end
  endfunction

  // Product of a component and the level of the other component's decision,
  // divided by 8. The factor 2*idx-3 is {~idx[1], idx[0], 1} in three bits.
  function [8:0] level_product;
    input [5:0] value;
    input [1:0] index;
    reg [8:0] wide;
    reg [8:0] twice;
    reg [8:0] four_times;
    begin
      wide = {{3{value[5]}}, value};
      twice = index[0] ? {wide[7:0], 1'b0} : 9'd0;
      four_times = index[1] ? 9'd0 : {wide[6:0], 2'b00};
      level_product = wide + twice - four_times;
    end
  endfunction

  // input register
  reg [11:0] symbol;

  always @(posedge clk_in)
    symbol <= symbol_pin;

  // products
  wire [5:0] x_i = symbol[11:6];
  wire [5:0] x_q = symbol[5:0];

  reg [12:0] product_ic;
  reg [12:0] product_qs;
  reg [12:0] product_is;
  reg [12:0] product_qc;

  always @(posedge clk_product) begin
    product_ic <= booth_product(x_i, coef_cos, coef_cos_neg);
    product_qs <= booth_product(x_q, coef_sin, coef_sin_neg);
    product_is <= booth_product(x_i, coef_sin, coef_sin_neg);
    product_qc <= booth_product(x_q, coef_cos, coef_cos_neg);
  end

  // sum, round, saturate
  wire [13:0] sum_i = {product_ic[12], product_ic} - {product_qs[12], product_qs} + 14'd32;
  wire [13:0] sum_q = {product_is[12], product_is} + {product_qc[12], product_qc} + 14'd32;

  always @(posedge clk_rotate)
    rotated <= {scale_saturate(sum_i), scale_saturate(sum_q)};

  // slicer
  wire [5:0] y_i = rotated[11:6];
  wire [5:0] y_q = rotated[5:0];
  wire [1:0] index_i = {~y_i[5], y_i[4]};
  wire [1:0] index_q = {~y_q[5], y_q[4]};

  always @(posedge clk_decide) begin
    point <= {index_i, index_q};
    error_i <= {~y_i[3], y_i[2:0]};
    error_q <= {~y_q[3], y_q[2:0]};
  end

  // phase detector
  wire [8:0] detector = level_product(y_q, index_i) - level_product(y_i, index_q);

  always @(posedge clk)
    if (!reset_n || !valid_rotated)
      phase_error <= 9'd0;
    else
      phase_error <= detector;

endmodule
