// Symbol reset tree: synchronizer, spine register and one register per partition pair
module mpic_reset_tree (
  input        clk_sym,
  input        rst_sym_n,
  input        test_mode,
  output       rst_top_n,
  output [3:0] rst_pair_n
);

  wire       rst_sync_n;
  reg        rst_top_q;
  // One copy per pair, kept apart so that each can be placed beside its pair.
  (* keep *)
  reg  [3:0] rst_pair_q;

  mpic_reset_sync u_sync (
    .clk       (clk_sym),
    .rst_n_in  (rst_sym_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  always @(posedge clk_sym) begin
    rst_top_q <= rst_sync_n;
    rst_pair_q <= {4{rst_top_q}};
  end

  assign rst_top_n = rst_top_q;
  assign rst_pair_n = rst_pair_q;

endmodule
