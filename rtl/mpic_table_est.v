// Interference table estimator. The eight acc_data streams are captured word by word, and the sums S
// and the count n of one entry are merged from the words as they arrive. The entry's Tf is then
// updated as sat25((Tf * 2^leak + 2^(leak-1) + S * 2^19 - n * Tf) >>> leak) in a carry-save tree
// with radix-4 rows of n * Tf, and the new entry, rounded to 8 bits, is broadcast once per slot.
module mpic_table_est (
  input         clk_sym,
  input         rst_n,
  input         scan_en,
  input         run,
  input  [7:0]  phase,
  input  [1:0]  leak_sel,
  input  [95:0] acc_data,
  output [3:0]  pair_wr_en,
  output [19:0] pair_wr_index,
  output [31:0] pair_wr_i,
  output [31:0] pair_wr_q
);

  // Edges are counted from n_t, the cycle of phase 8t, and the partitions drive word j of entry t
  // at n_t + 7 + j. The datapath registers load every cycle, so each one holds entry t's value only
  // after the edge named in its label.

  // slot strobes
  reg        primed;
  wire       slot_step;
  wire       slot_write;
  wire [4:0] write_entry;

  always @(posedge clk_sym) begin
    if (!rst_n)
      primed <= 1'b0;
    else if (run && phase == 8'd15)
      primed <= 1'b1;
  end

  assign slot_step = run & (phase[2:0] == 3'd0);
  assign slot_write = primed & (phase[2:0] == 3'd0);
  assign write_entry = phase[7:3] - 5'd2;

  // word capture, word j after n_t + 8 + j
  reg [95:0] word_q;

  always @(posedge clk_sym)
    word_q <= acc_data;

  // eight-way sums of the word fields
  reg [8:0]  i_low_next;
  reg [8:0]  i_high_next;
  reg [6:0]  i_nibble_next;
  reg [19:0] q_low_next;
  reg [19:0] q_high_next;
  reg [6:0]  count_low_next;
  reg [13:0] count_next;

  reg [8:0]  i_low;
  reg [8:0]  i_high;
  reg [14:0] i_word;
  reg [6:0]  i_nibble;
  reg [19:0] q_low_half;
  reg [10:0] q_low;
  reg [19:0] q_high_half;
  reg [6:0]  count_low;
  reg [18:0] sum_i;
  reg [18:0] sum_i_late;
  reg [18:0] sum_q;
  reg [13:0] count;

  integer p;
  always @* begin
    i_low_next = 9'd0;
    i_high_next = 9'd0;
    i_nibble_next = 7'd0;
    q_low_next = 20'd0;
    q_high_next = 20'd0;
    count_low_next = 7'd0;
    count_next = {7'd0, count_low};
    for (p = 0; p < 8; p = p + 1) begin
      i_low_next = i_low_next + {3'd0, word_q[12*p +: 6]};
      i_high_next = i_high_next + {3'd0, word_q[12*p+6 +: 6]};
      i_nibble_next = i_nibble_next + {{3{word_q[12*p+3]}}, word_q[12*p +: 4]};
      q_low_next[10*(p/4) +: 10] = q_low_next[10*(p/4) +: 10] + {2'd0, word_q[12*p+4 +: 8]};
      q_high_next[10*(p/4) +: 10] = q_high_next[10*(p/4) +: 10] + {{2{word_q[12*p+7]}}, word_q[12*p +: 8]};
      count_low_next = count_low_next + {3'd0, word_q[12*p+8 +: 4]};
      count_next = count_next + {3'd0, word_q[12*p +: 7], 4'd0};
    end
  end

  // S_I from words 0 and 1
  always @(posedge clk_sym) begin
    i_low <= i_low_next;
    i_high <= i_high_next;
    i_word <= {6'd0, i_low} + {i_high, 6'd0};
    i_nibble <= i_nibble_next;
    sum_i <= {4'd0, i_word} + {i_nibble, 12'd0};
    sum_i_late <= sum_i;
  end

  // S_Q from words 1 and 2, each summed in two halves of four partitions
  always @(posedge clk_sym) begin
    q_low_half <= q_low_next;
    q_low <= {1'd0, q_low_half[9:0]} + {1'd0, q_low_half[19:10]};
    q_high_half <= q_high_next;
    sum_q <= {8'd0, q_low} + {q_high_half[9], q_high_half[9:0], 8'd0} + {q_high_half[19], q_high_half[19:10], 8'd0};
  end

  // n from words 2 and 3
  always @(posedge clk_sym) begin
    count_low <= count_low_next;
    count <= count_next;
  end

  // Tf ring
  // The entries not in the update pipeline circulate through a 31-deep ring that steps at every
  // slot start, so the entry leaving the ring at n_t + 8 is always entry t and the new Tf of entry t
  // enters it at n_t + 16. The data bits have no reset. A cleared valid bit makes its entry read
  // as 0, which is the reset value of Tf.
  reg  [1549:0] ring;
  reg  [30:0]   ring_valid;
  reg  [49:0]   tf_read;
  reg           read_valid;
  wire [49:0]   tf_new;
  wire [49:0]   tf_current;
  wire          ring_clk;

  mpic_clock_gate u_ring_gate (
    .clk       (clk_sym),
    .enable    (slot_step),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always @(posedge ring_clk) begin
    ring <= {ring[1499:0], tf_new};
    tf_read <= ring[1549:1500];
  end

  always @(posedge clk_sym) begin
    if (!rst_n) begin
      ring_valid <= 31'd0;
      read_valid <= 1'b0;
    end else if (slot_step) begin
      ring_valid <= {ring_valid[29:0], primed};
      read_valid <= ring_valid[30];
    end
  end

  assign tf_current = read_valid ? tf_read : 50'd0;

  // leak of this update, sampled at n_t + 12
  reg [1:0] leak_row;
  reg [1:0] leak_tree;
  reg [1:0] leak_add;
  reg [1:0] leak_shift;

  always @(posedge clk_sym) begin
    leak_row <= leak_sel;
    leak_tree <= leak_row;
    leak_add <= leak_tree;
    leak_shift <= leak_add;
  end

  // update of the I and Q parts
  function [42:0] multiple;
    input [1:0]  digit;
    input [24:0] one;
    input [26:0] three;
    begin
      case (digit)
        2'd0: multiple = 43'd0;
        2'd1: multiple = {{18{one[24]}}, one};
        2'd2: multiple = {{17{one[24]}}, one, 1'b0};
        default: multiple = {{16{three[26]}}, three};
      endcase
    end
  endfunction

  function [42:0] csa_sum;
    input [42:0] a;
    input [42:0] b;
    input [42:0] c;
    csa_sum = a ^ b ^ c;
  endfunction

  function [42:0] csa_carry;
    input [42:0] a;
    input [42:0] b;
    input [42:0] c;
    csa_carry = ((a & b) | (c & (a | b))) << 1;
  endfunction

  wire [15:0] entry;

  genvar c;
  genvar k;
  generate
    for (c = 0; c < 2; c = c + 1) begin : g_part
      wire [24:0]  tf;
      wire [18:0]  sum;
      reg  [26:0]  three;
      reg  [42:0]  scaled;
      reg  [171:0] tree;
      reg  [42:0]  pair_sum;
      reg  [42:0]  pair_carry;
      wire         low_carry;
      reg  [28:0]  total;
      reg  [28:0]  shifted;
      wire         above;
      wire         below;
      wire [12:0]  rounded;
      wire         entry_above;
      wire         entry_below;
      reg  [7:0]   entry_q;

      assign tf = tf_current[25*c +: 25];
      assign sum = (c == 0) ? sum_i_late : sum_q;

      // 3 * Tf, held from n_t + 9 to n_t + 16
      always @(posedge clk_sym)
        three <= {{2{tf[24]}}, tf} + {tf[24], tf, 1'b0};

      // Tf * 2^leak + 2^(leak-1), with the 7 that completes the inverted rows below
      always @* begin
        case (leak_row)
          2'd0: scaled = {{4{tf[24]}}, tf, 1'b1, 10'd0, 3'd7};
          2'd1: scaled = {{3{tf[24]}}, tf, 1'b1, 11'd0, 3'd7};
          2'd2: scaled = {{2{tf[24]}}, tf, 1'b1, 12'd0, 3'd7};
          default: scaled = {tf[24], tf, 1'b1, 13'd0, 3'd7};
        endcase
      end

      // rows at n_t + 13: -n * Tf as seven inverted radix-4 rows, S * 2^19 and the scaled Tf
      wire [42:0] rows [0:8];

      for (k = 0; k < 7; k = k + 1) begin : g_row
        assign rows[k] = ~(multiple(count[2*k +: 2], tf, three) << (2 * k));
      end

      assign rows[7] = {{5{sum[18]}}, sum, 19'd0};
      assign rows[8] = scaled;

      // carry-save reduction 9 to 6 to 4
      wire [42:0] level1 [0:5];
      wire [42:0] level2 [0:3];

      assign level1[0] = csa_sum(rows[0], rows[1], rows[2]);
      assign level1[1] = csa_carry(rows[0], rows[1], rows[2]);
      assign level1[2] = csa_sum(rows[3], rows[4], rows[5]);
      assign level1[3] = csa_carry(rows[3], rows[4], rows[5]);
      assign level1[4] = csa_sum(rows[6], rows[7], rows[8]);
      assign level1[5] = csa_carry(rows[6], rows[7], rows[8]);
      assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
      assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
      assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
      assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);

      always @(posedge clk_sym)
        tree <= {level2[3], level2[2], level2[1], level2[0]};

      // carry-save reduction 4 to 3 to 2 at n_t + 14
      wire [42:0] level3_sum;
      wire [42:0] level3_carry;

      assign level3_sum = csa_sum(tree[42:0], tree[85:43], tree[128:86]);
      assign level3_carry = csa_carry(tree[42:0], tree[85:43], tree[128:86]);

      always @(posedge clk_sym) begin
        pair_sum <= csa_sum(level3_sum, level3_carry, tree[171:129]);
        pair_carry <= csa_carry(level3_sum, level3_carry, tree[171:129]);
      end

      // carry-propagate add at n_t + 15
      // Only the carry out of the low 14 bits reaches the shifted result, so the add keeps bits 42:14.
      assign low_carry = {1'b0, pair_sum[13:0]} + {1'b0, pair_carry[13:0]} > 15'h3fff;

      always @(posedge clk_sym)
        total <= pair_sum[42:14] + pair_carry[42:14] + {28'd0, low_carry};

      // shift by the leak
      always @* begin
        case (leak_shift)
          2'd0: shifted = total;
          2'd1: shifted = {total[28], total[28:1]};
          2'd2: shifted = {{2{total[28]}}, total[28:2]};
          default: shifted = {{3{total[28]}}, total[28:3]};
        endcase
      end

      // new Tf into the ring at n_t + 16
      assign above = !shifted[28] && shifted[27:24] != 4'h0;
      assign below = shifted[28] && shifted[27:24] != 4'hf;
      assign tf_new[25*c +: 25] = above ? 25'h0ffffff : below ? 25'h1000000 : shifted[24:0];

      // Rounding the unsaturated value gives the same entry as rounding the saturated Tf, because
      // both saturate to 8 bits beyond the 25-bit range.
      assign rounded = {shifted[28], shifted[28:17]} + {12'd0, shifted[16]};
      assign entry_above = !rounded[12] && rounded[11:7] != 5'h00;
      assign entry_below = rounded[12] && rounded[11:7] != 5'h1f;

      // entry at n_t + 16
      always @(posedge clk_sym) begin
        if (entry_above)
          entry_q <= 8'h7f;
        else if (entry_below)
          entry_q <= 8'h80;
        else
          entry_q <= rounded[7:0];
      end

      assign entry[8*c +: 8] = entry_q;
    end
  endgenerate

  // write strobe and index at n_t + 16
  reg       entry_en;
  reg [4:0] entry_index;

  always @(posedge clk_sym) begin
    if (!rst_n)
      entry_en <= 1'b0;
    else
      entry_en <= slot_write;
  end

  always @(posedge clk_sym)
    entry_index <= write_entry;

  // broadcast beside each partition pair at n_t + 17
  // One copy per pair, kept apart so that each can be placed beside its pair.
  (* keep *)
  reg [3:0]  pair_en_q;
  (* keep *)
  reg [19:0] pair_index_q;
  (* keep *)
  reg [31:0] pair_i_q;
  (* keep *)
  reg [31:0] pair_q_q;

  always @(posedge clk_sym) begin
    if (!rst_n)
      pair_en_q <= 4'd0;
    else
      pair_en_q <= {4{entry_en}};
  end

  always @(posedge clk_sym) begin
    pair_index_q <= {4{entry_index}};
    pair_i_q <= {4{entry[7:0]}};
    pair_q_q <= {4{entry[15:8]}};
  end

  assign pair_wr_en = pair_en_q;
  assign pair_wr_index = pair_index_q;
  assign pair_wr_i = pair_i_q;
  assign pair_wr_q = pair_q_q;

endmodule
