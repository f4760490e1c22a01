// Cubic Farrow interpolator

module dle_farrow (
  input  logic               clk,
  input  logic signed [15:0] tap0,
  input  logic signed [15:0] tap1,
  input  logic signed [15:0] tap2,
  input  logic signed [15:0] tap3,
  input  logic [15:0]        mu_early,
  input  logic [15:0]        mu_late,
  input  logic [16:0]        weight,
  output logic signed [16:0] result
);

  logic signed [19:0] tap0_wide;
  logic signed [19:0] tap1_wide;
  logic signed [19:0] tap2_wide;
  logic signed [19:0] tap3_wide;
  logic signed [15:0] center1;
  logic signed [15:0] center2;
  logic signed [15:0] center3;
  logic signed [15:0] center4;
  logic signed [15:0] center5;
  logic signed [15:0] center6;
  logic signed [19:0] cubic;
  logic signed [19:0] square;
  logic signed [19:0] square2;
  logic signed [19:0] linear;
  logic signed [19:0] linear2;
  logic signed [19:0] linear3;
  logic signed [19:0] linear4;
  logic [36:0] cubic_sum_next;
  logic [36:0] cubic_carry_next;
  logic [36:0] cubic_sum;
  logic [36:0] cubic_carry;
  logic [36:0] inner_total;
  logic signed [21:0] inner;
  logic [38:0] inner_sum_next;
  logic [38:0] inner_carry_next;
  logic [38:0] inner_sum;
  logic [38:0] inner_carry;
  logic [38:0] outer_total;
  logic signed [22:0] outer;
  logic [40:0] outer_sum_next;
  logic [40:0] outer_carry_next;
  logic [40:0] outer_sum;
  logic [40:0] outer_carry;
  logic [40:0] result_total;
  logic [3:0][36:0] inner_rows;
  logic [36:0] inner_reduced_sum;
  logic [36:0] inner_reduced_carry;
  logic [3:0][38:0] outer_rows;
  logic [38:0] outer_reduced_sum;
  logic [38:0] outer_reduced_carry;
  logic [3:0][40:0] result_rows;
  logic [40:0] result_reduced_sum;
  logic [40:0] result_reduced_carry;

  // Form the coefficients times six
  assign tap0_wide = {{4{tap0[15]}}, tap0};
  assign tap1_wide = {{4{tap1[15]}}, tap1};
  assign tap2_wide = {{4{tap2[15]}}, tap2};
  assign tap3_wide = {{4{tap3[15]}}, tap3};

  always_ff @(posedge clk) begin
    center1 <= tap2;
    cubic <= tap0_wide - tap1_wide - (tap1_wide <<< 1) + tap2_wide + (tap2_wide <<< 1) - tap3_wide;
    square <= tap1_wide + (tap1_wide <<< 1) - (tap2_wide <<< 1) - (tap2_wide <<< 2) + tap3_wide + (tap3_wide <<< 1);
    linear <= (tap1_wide <<< 1) + (tap1_wide <<< 2) - tap0_wide - tap2_wide - (tap2_wide <<< 1) - (tap3_wide <<< 1);
  end

  // Multiply the cubic term by mu, carry-save
  dle_product_tree #(
    .A_WIDTH  (20),
    .B_WIDTH  (16),
    .B_SIGNED (1'b0),
    .P_WIDTH  (37)
  ) u_cubic (
    .a     (cubic),
    .b     (mu_early),
    .sum   (cubic_sum_next),
    .carry (cubic_carry_next)
  );

  always_ff @(posedge clk) begin
    center2 <= center1;
    square2 <= square;
    linear2 <= linear;
    cubic_sum <= cubic_sum_next;
    cubic_carry <= cubic_carry_next;
  end

  // Add the square term, keep one fraction bit
  assign inner_rows[0] = {square2[19], square2, 16'd0};
  assign inner_rows[1] = cubic_sum;
  assign inner_rows[2] = cubic_carry;
  assign inner_rows[3] = 37'd16384;

  dle_sum_tree #(
    .ROWS  (4),
    .WIDTH (37)
  ) u_inner_tree (
    .rows  (inner_rows),
    .sum   (inner_reduced_sum),
    .carry (inner_reduced_carry)
  );

  assign inner_total = inner_reduced_sum + inner_reduced_carry;

  always_ff @(posedge clk) begin
    center3 <= center2;
    linear3 <= linear2;
    inner <= inner_total[36:15];
  end

  // Multiply by mu, carry-save
  dle_product_tree #(
    .A_WIDTH  (22),
    .B_WIDTH  (16),
    .B_SIGNED (1'b0),
    .P_WIDTH  (39)
  ) u_inner (
    .a     (inner),
    .b     (mu_late),
    .sum   (inner_sum_next),
    .carry (inner_carry_next)
  );

  always_ff @(posedge clk) begin
    center4 <= center3;
    linear4 <= linear3;
    inner_sum <= inner_sum_next;
    inner_carry <= inner_carry_next;
  end

  // Add the linear term
  assign outer_rows[0] = {{2{linear4[19]}}, linear4, 17'd0};
  assign outer_rows[1] = inner_sum;
  assign outer_rows[2] = inner_carry;
  assign outer_rows[3] = 39'd32768;

  dle_sum_tree #(
    .ROWS  (4),
    .WIDTH (39)
  ) u_outer_tree (
    .rows  (outer_rows),
    .sum   (outer_reduced_sum),
    .carry (outer_reduced_carry)
  );

  assign outer_total = outer_reduced_sum + outer_reduced_carry;

  always_ff @(posedge clk) begin
    center5 <= center4;
    outer <= outer_total[38:16];
  end

  // Multiply by mu/6, which also removes the factor of six
  dle_product_tree #(
    .A_WIDTH  (23),
    .B_WIDTH  (17),
    .B_SIGNED (1'b0),
    .P_WIDTH  (41)
  ) u_outer (
    .a     (outer),
    .b     (weight),
    .sum   (outer_sum_next),
    .carry (outer_carry_next)
  );

  always_ff @(posedge clk) begin
    center6 <= center5;
    outer_sum <= outer_sum_next;
    outer_carry <= outer_carry_next;
  end

  // Add the centre tap and round to an integer
  assign result_rows[0] = {{5{center6[15]}}, center6, 20'd0};
  assign result_rows[1] = outer_sum;
  assign result_rows[2] = outer_carry;
  assign result_rows[3] = 41'd524288;

  dle_sum_tree #(
    .ROWS  (4),
    .WIDTH (41)
  ) u_result_tree (
    .rows  (result_rows),
    .sum   (result_reduced_sum),
    .carry (result_reduced_carry)
  );

  assign result_total = result_reduced_sum + result_reduced_carry;

  always_ff @(posedge clk) begin
    result <= result_total[36:20];
  end

endmodule
