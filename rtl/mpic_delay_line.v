// One-block delay of the rotated symbols in two banks of SRAM. Bank A is written
// at even block phases and bank B at odd ones, each at address phase[7:1], and
// the bank not being written reads the word written 255 edges earlier, so no
// macro is read and written at one edge. Each bank has its own write register,
// loaded only in the cycle before its write, and every SRAM input comes
// straight from a register.
module mpic_delay_line #(
  parameter LANES = 6
) (
  input  wire                clk,
  input  wire                reset_n,
  input  wire                scan_en,
  input  wire [7:0]          block_phase,
  input  wire [24*LANES-1:0] rotated,
  output reg  [24*LANES-1:0] delayed
);

  localparam WIDTH = 24 * LANES;

  // write and read control
  reg write_a;
  reg write_b;
  reg [6:0] write_address;
  reg [6:0] read_address;
  reg read_b;

  wire [6:0] next_address = block_phase[7:1] + {6'd0, block_phase[0]};

  always @(posedge clk)
    if (!reset_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
      write_address <= 7'd0;
      read_address <= 7'd0;
      read_b <= 1'b0;
    end else begin
      write_a <= ~block_phase[0];
      write_b <= block_phase[0];
      write_address <= block_phase[7:1];
      read_address <= next_address;
      read_b <= write_a;
    end

  // bank write registers
  wire clk_write_a;
  wire clk_write_b;

  mpic_clock_gate gate_a (
    .clk       (clk),
    .enable    (~block_phase[0]),
    .scan_en   (scan_en),
    .gated_clk (clk_write_a)
  );

  mpic_clock_gate gate_b (
    .clk       (clk),
    .enable    (block_phase[0]),
    .scan_en   (scan_en),
    .gated_clk (clk_write_b)
  );

  reg [WIDTH-1:0] data_a;
  reg [WIDTH-1:0] data_b;

  always @(posedge clk_write_a)
    data_a <= rotated;

  always @(posedge clk_write_b)
    data_b <= rotated;

  // Words are padded to 192 bits, and bits beyond the lanes are written as 0.
  wire [191:0] word_a;
  wire [191:0] word_b;
  wire [191:0] read_word_a;
  wire [191:0] read_word_b;

  genvar b;
  generate
    for (b = 0; b < 192; b = b + 1) begin : pad
      if (b < WIDTH) begin : used
        assign word_a[b] = data_a[b];
        assign word_b[b] = data_b[b];
      end else begin : unused
        assign word_a[b] = 1'b0;
        assign word_b[b] = 1'b0;
      end
    end
  endgenerate

  // macros, one facing pair per 64-bit slice
  genvar m;
  generate
    for (m = 0; m < 3; m = m + 1) begin : slice
      mpic_sram_2p bank_a (
        .clk     (clk),
        .scan_en (scan_en),
        .wen     (write_a),
        .waddr   (write_address),
        .wdata   (word_a[64*m +: 64]),
        .ren     (write_b),
        .raddr   (read_address),
        .rdata   (read_word_a[64*m +: 64])
      );

      mpic_sram_2p bank_b (
        .clk     (clk),
        .scan_en (scan_en),
        .wen     (write_b),
        .waddr   (write_address),
        .wdata   (word_b[64*m +: 64]),
        .ren     (write_a),
        .raddr   (read_address),
        .rdata   (read_word_b[64*m +: 64])
      );
    end
  endgenerate

  // D0
  always @(posedge clk)
    if (read_b)
      delayed <= read_word_b[WIDTH-1:0];
    else
      delayed <= read_word_a[WIDTH-1:0];

endmodule
