// Joint phase loop. The eight loop_pd partials are captured at the spine and merged into E, scaled
// by the proportional and integral gains, and accumulated into the 24-bit phase phi and frequency nu
// in a single-cycle recurrence that holds while loop_en is 0. The cosine and sine of phi[23:16] are
// registered at the spine and again beside each partition pair for the broadcast.
module mpic_phase_loop (
  input          clk_sym,
  input          rst_n,
  input  [103:0] loop_pd,
  input          loop_en,
  input  [3:0]   kp,
  input  [3:0]   ki,
  output [23:0]  phase,
  output [23:0]  frequency,
  output [31:0]  pair_cos,
  output [31:0]  pair_sin
);

  reg  [103:0] pd_q;
  reg  [15:0]  error_q;
  reg  [23:0]  prop_q;
  reg  [23:0]  integ_q;
  reg  [23:0]  phi_q;
  reg  [23:0]  nu_q;
  reg  [7:0]   cos_q;
  reg  [7:0]   sin_q;
  // One copy per pair, kept apart so that each can be placed beside its pair.
  (* keep *)
  reg  [31:0]  pair_cos_q;
  (* keep *)
  reg  [31:0]  pair_sin_q;

  reg  [15:0]        merged;
  wire signed [23:0] scaled;
  wire [7:0]         table_cos;
  wire [7:0]         table_sin;

  // merge of the eight partials
  integer p;
  always @* begin
    merged = 16'd0;
    for (p = 0; p < 8; p = p + 1)
      merged = merged + {{3{pd_q[13*p+12]}}, pd_q[13*p +: 13]};
  end

  // E * 64, sign-extended to the phase width
  assign scaled = {{2{error_q[15]}}, error_q, 6'd0};

  mpic_sincos u_sincos (
    .angle  (phi_q[23:16]),
    .cosine (table_cos),
    .sine   (table_sin)
  );

  // capture at n + 7 to broadcast at n + 12
  always @(posedge clk_sym) begin
    if (!rst_n) begin
      pd_q <= 104'd0;
      error_q <= 16'd0;
      prop_q <= 24'd0;
      integ_q <= 24'd0;
      phi_q <= 24'd0;
      nu_q <= 24'd0;
      cos_q <= 8'd64;
      sin_q <= 8'd0;
      pair_cos_q <= {4{8'd64}};
      pair_sin_q <= 32'd0;
    end else begin
      pd_q <= loop_pd;
      error_q <= merged;
      prop_q <= scaled >>> kp;
      integ_q <= scaled >>> ki;
      if (loop_en) begin
        nu_q <= nu_q - integ_q;
        phi_q <= phi_q + nu_q - prop_q;
      end
      cos_q <= table_cos;
      sin_q <= table_sin;
      pair_cos_q <= {4{cos_q}};
      pair_sin_q <= {4{sin_q}};
    end
  end

  assign phase = phi_q;
  assign frequency = nu_q;
  assign pair_cos = pair_cos_q;
  assign pair_sin = pair_sin_q;

endmodule
