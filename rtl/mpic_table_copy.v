// Partition copy of the 32-entry interference table
module mpic_table_copy (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         tbl_wr_en,
  input  wire [4:0]   tbl_wr_index,
  input  wire [7:0]   tbl_wr_i,
  input  wire [7:0]   tbl_wr_q,
  output wire [511:0] entries
);

  // pin registers
  reg write_en;
  reg [4:0] write_index;
  reg [15:0] write_value;

  always @(posedge clk)
    if (!reset_n)
      write_en <= 1'b0;
    else
      write_en <= tbl_wr_en;

  always @(posedge clk) begin
    write_index <= tbl_wr_index;
    write_value <= {tbl_wr_i, tbl_wr_q};
  end

  // entries, {I, Q} in quarter-LSB
  genvar t;
  generate
    for (t = 0; t < 32; t = t + 1) begin : entry
      wire gated_clk;
      reg [15:0] value;

      mpic_clock_gate gate (
        .clk       (clk),
        .enable    (~reset_n | (write_en & write_index == t)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk)
        if (!reset_n)
          value <= 16'd0;
        else
          value <= write_value;

      assign entries[16*t +: 16] = value;
    end
  endgenerate

endmodule
