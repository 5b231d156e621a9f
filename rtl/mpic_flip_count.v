// Count of lanes whose second decision differs from the first
module mpic_flip_count #(
  parameter LANES = 6
) (
  input  wire               clk,
  input  wire               reset_n,
  input  wire [2*LANES-1:0] flips,
  output reg  [4:0]         stat_flips
);

  // Lanes padded to 16, summed as a balanced tree.
  wire [15:0] padded;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : pad
      if (k < 2 * LANES) begin : used
        assign padded[k] = flips[k];
      end else begin : unused
        assign padded[k] = 1'b0;
      end
    end
  endgenerate

  wire [1:0] pairs [0:7];
  wire [2:0] quads [0:3];
  wire [3:0] octets [0:1];

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : pair
      assign pairs[i] = {1'b0, padded[2*i]} + {1'b0, padded[2*i+1]};
    end
    for (i = 0; i < 4; i = i + 1) begin : quad
      assign quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (i = 0; i < 2; i = i + 1) begin : octet
      assign octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
  endgenerate

  always @(posedge clk)
    if (!reset_n)
      stat_flips <= 5'd0;
    else
      stat_flips <= {1'b0, octets[0]} + {1'b0, octets[1]};

endmodule
