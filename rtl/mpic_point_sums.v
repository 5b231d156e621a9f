// Per-point error sums and counts of one cycle
module mpic_point_sums #(
  parameter LANES = 6
) (
  input  wire                clk,
  input  wire                reset_n,
  input  wire                valid_decided,
  input  wire [8*LANES-1:0]  points,
  input  wire [8*LANES-1:0]  errors_i,
  input  wire [8*LANES-1:0]  errors_q,
  output wire [223:0]        sums_i,
  output wire [223:0]        sums_q,
  output wire [127:0]        counts
);

  // Eight signed 4-bit values to 7 bits, as a balanced tree.
  function [6:0] sum8;
    input [31:0] terms;
    reg [4:0] pair0;
    reg [4:0] pair1;
    reg [4:0] pair2;
    reg [4:0] pair3;
    reg [5:0] quad0;
    reg [5:0] quad1;
    begin
      pair0 = {terms[3], terms[3:0]} + {terms[7], terms[7:4]};
      pair1 = {terms[11], terms[11:8]} + {terms[15], terms[15:12]};
      pair2 = {terms[19], terms[19:16]} + {terms[23], terms[23:20]};
      pair3 = {terms[27], terms[27:24]} + {terms[31], terms[31:28]};
      quad0 = {pair0[4], pair0} + {pair1[4], pair1};
      quad1 = {pair2[4], pair2} + {pair3[4], pair3};
      sum8 = {quad0[5], quad0} + {quad1[5], quad1};
    end
  endfunction

  function [3:0] count8;
    input [7:0] bits;
    reg [1:0] pair0;
    reg [1:0] pair1;
    reg [1:0] pair2;
    reg [1:0] pair3;
    reg [2:0] quad0;
    reg [2:0] quad1;
    begin
      pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
      pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
      pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
      pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
      quad0 = {1'b0, pair0} + {1'b0, pair1};
      quad1 = {1'b0, pair2} + {1'b0, pair3};
      count8 = {1'b0, quad0} + {1'b0, quad1};
    end
  endfunction

  // The reset clears every sum and count through the valid, which costs one
  // gate in place of one per register bit.
  wire counted = valid_decided & reset_n;

  genvar pol;
  genvar pt;
  genvar k;
  generate
    for (pol = 0; pol < 2; pol = pol + 1) begin : polarization
      for (pt = 0; pt < 16; pt = pt + 1) begin : entry
        wire [7:0] match;
        wire [31:0] masked_i;
        wire [31:0] masked_q;

        // masked lane errors
        for (k = 0; k < 8; k = k + 1) begin : lane
          if (k < LANES) begin : used
            wire [3:0] lane_point = points[4*(LANES*pol+k) +: 4];
            assign match[k] = counted && lane_point == pt;
            assign masked_i[4*k +: 4] = errors_i[4*(LANES*pol+k) +: 4] & {4{match[k]}};
            assign masked_q[4*k +: 4] = errors_q[4*(LANES*pol+k) +: 4] & {4{match[k]}};
          end else begin : unused
            assign match[k] = 1'b0;
            assign masked_i[4*k +: 4] = 4'd0;
            assign masked_q[4*k +: 4] = 4'd0;
          end
        end

        // cycle sums
        reg [6:0] sum_i;
        reg [6:0] sum_q;
        reg [3:0] count;

        always @(posedge clk) begin
          sum_i <= sum8(masked_i);
          sum_q <= sum8(masked_q);
          count <= count8(match);
        end

        assign sums_i[7*(16*pol+pt) +: 7] = sum_i;
        assign sums_q[7*(16*pol+pt) +: 7] = sum_q;
        assign counts[4*(16*pol+pt) +: 4] = count;
      end
    end
  endgenerate

endmodule
