// Two-port 128x64 SRAM wrapper
module mpic_sram_2p (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        ren,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata
);

  // Both enables are held off during scan shift so that shifting never
  // disturbs the array or its output latches.
  wire write_enable = wen & ~scan_en;
  wire read_enable = ren & ~scan_en;

  fakeregfile_128x64 macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
