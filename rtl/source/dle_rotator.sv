// Phase rotator

module dle_rotator (
  input  logic               clk,
  input  logic signed [16:0] in_i,
  input  logic signed [16:0] in_q,
  input  logic signed [17:0] cosine,
  input  logic signed [18:0] sine_minus_cosine,
  input  logic signed [18:0] sine_plus_cosine,
  output logic signed [16:0] out_i,
  output logic signed [16:0] out_q
);

  logic signed [16:0] in_i2;
  logic signed [16:0] in_q2;
  logic signed [17:0] in_sum;
  logic [36:0] common_sum_next;
  logic [36:0] common_carry_next;
  logic [36:0] i_term_sum_next;
  logic [36:0] i_term_carry_next;
  logic [36:0] q_term_sum_next;
  logic [36:0] q_term_carry_next;
  logic [36:0] common_sum;
  logic [36:0] common_carry;
  logic [36:0] i_term_sum;
  logic [36:0] i_term_carry;
  logic [36:0] q_term_sum;
  logic [36:0] q_term_carry;
  logic [4:0][36:0] rows_i;
  logic [4:0][36:0] rows_q;
  logic [36:0] reduced_sum_i;
  logic [36:0] reduced_carry_i;
  logic [36:0] reduced_sum_q;
  logic [36:0] reduced_carry_q;
  logic [36:0] total_i;
  logic [36:0] total_q;

  // Pre-add I and Q for the shared product
  always_ff @(posedge clk) begin
    in_i2 <= in_i;
    in_q2 <= in_q;
    in_sum <= {in_i[16], in_i} + {in_q[16], in_q};
  end

  // Form c(i+q), i(s-c) and q(s+c), carry-save
  dle_product_tree #(
    .A_WIDTH  (18),
    .B_WIDTH  (18),
    .B_SIGNED (1'b1),
    .P_WIDTH  (37)
  ) u_common (
    .a     (in_sum),
    .b     (cosine),
    .sum   (common_sum_next),
    .carry (common_carry_next)
  );

  dle_product_tree #(
    .A_WIDTH  (17),
    .B_WIDTH  (19),
    .B_SIGNED (1'b1),
    .P_WIDTH  (37)
  ) u_i_term (
    .a     (in_i2),
    .b     (sine_minus_cosine),
    .sum   (i_term_sum_next),
    .carry (i_term_carry_next)
  );

  dle_product_tree #(
    .A_WIDTH  (17),
    .B_WIDTH  (19),
    .B_SIGNED (1'b1),
    .P_WIDTH  (37)
  ) u_q_term (
    .a     (in_q2),
    .b     (sine_plus_cosine),
    .sum   (q_term_sum_next),
    .carry (q_term_carry_next)
  );

  always_ff @(posedge clk) begin
    common_sum <= common_sum_next;
    common_carry <= common_carry_next;
    i_term_sum <= i_term_sum_next;
    i_term_carry <= i_term_carry_next;
    q_term_sum <= q_term_sum_next;
    q_term_carry <= q_term_carry_next;
  end

  // Combine to I = c(i+q) - q(s+c) and Q = c(i+q) + i(s-c), round to 17 bits
  // The two inverted rows of I need +2 to complete their negation, which rides on the rounding constant.
  assign rows_i[0] = common_sum;
  assign rows_i[1] = common_carry;
  assign rows_i[2] = ~q_term_sum;
  assign rows_i[3] = ~q_term_carry;
  assign rows_i[4] = 37'd65538;
  assign rows_q[0] = common_sum;
  assign rows_q[1] = common_carry;
  assign rows_q[2] = i_term_sum;
  assign rows_q[3] = i_term_carry;
  assign rows_q[4] = 37'd65536;

  dle_sum_tree #(
    .ROWS  (5),
    .WIDTH (37)
  ) u_tree_i (
    .rows  (rows_i),
    .sum   (reduced_sum_i),
    .carry (reduced_carry_i)
  );

  dle_sum_tree #(
    .ROWS  (5),
    .WIDTH (37)
  ) u_tree_q (
    .rows  (rows_q),
    .sum   (reduced_sum_q),
    .carry (reduced_carry_q)
  );

  assign total_i = reduced_sum_i + reduced_carry_i;
  assign total_q = reduced_sum_q + reduced_carry_q;

  always_ff @(posedge clk) begin
    out_i <= total_i[33:17];
    out_q <= total_q[33:17];
  end

endmodule
