// Point accumulators and the serial send of their sums to the estimator. Each
// of the 32 entries sums its cycle sums and counts over its 240-cycle window,
// and at its slot strobe (block phase 8t) hands the three words to the shared
// send register and restarts from zero. The send register shifts its 48-bit
// word out in four 12-bit pieces and then runs empty for the rest of the slot.
module mpic_point_acc (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         acc_en,
  input  wire [7:0]   block_phase,
  input  wire [223:0] sums_i,
  input  wire [223:0] sums_q,
  input  wire [127:0] counts,
  output reg  [11:0]  acc_data
);

  // slot decode, one stage per pipeline step
  reg [4:0] slot_decided;
  reg slot_start_decided;
  reg [31:0] slot_onehot;
  reg [4:0] slot_summed;
  reg slot_start_summed;

  always @(posedge clk)
    if (!reset_n) begin
      slot_decided <= 5'd0;
      slot_start_decided <= 1'b0;
      slot_onehot <= 32'd0;
      slot_summed <= 5'd0;
      slot_start_summed <= 1'b0;
    end else begin
      slot_decided <= block_phase[7:3];
      slot_start_decided <= block_phase[2:0] == 3'd0;
      slot_onehot <= 32'd1 << slot_decided;
      slot_summed <= slot_decided;
      slot_start_summed <= slot_start_decided;
    end

  // accumulators
  wire [42:0] words [0:31];

  genvar t;
  generate
    for (t = 0; t < 32; t = t + 1) begin : entry
      wire [6:0] sum_i = sums_i[7*t +: 7];
      wire [6:0] sum_q = sums_q[7*t +: 7];
      wire [3:0] count = counts[4*t +: 4];
      wire restart = slot_onehot[t] & slot_start_summed;
      wire guard = slot_onehot[t] | slot_onehot[(t + 1) % 32];
      wire add = acc_en & ~guard & (count != 4'd0);
      wire gated_clk;

      // The gate does the holding. It opens only for a restart, a reset or a
      // cycle with matching lanes outside the guard while accumulation is on.
      mpic_clock_gate gate (
        .clk       (clk),
        .enable    (~reset_n | restart | add),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      reg [15:0] total_i;
      reg [15:0] total_q;
      reg [10:0] total_count;

      always @(posedge gated_clk)
        if (!reset_n || restart) begin
          total_i <= 16'd0;
          total_q <= 16'd0;
          total_count <= 11'd0;
        end else begin
          total_i <= total_i + {{9{sum_i[6]}}, sum_i};
          total_q <= total_q + {{9{sum_q[6]}}, sum_q};
          total_count <= total_count + {7'd0, count};
        end

      assign words[t] = {total_count, total_q, total_i};
    end
  endgenerate

  // send register
  reg [42:0] send;

  always @(posedge clk)
    if (!reset_n)
      send <= 43'd0;
    else if (slot_start_summed)
      send <= words[slot_summed];
    else
      send <= {12'd0, send[42:12]};

  always @(posedge clk)
    if (!reset_n)
      acc_data <= 12'd0;
    else
      acc_data <= send[11:0];

endmodule
