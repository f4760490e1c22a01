// Carry-save Booth multiplier

module dle_product_tree #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b0,
  parameter int P_WIDTH = 32
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [P_WIDTH-1:0] sum,
  output logic [P_WIDTH-1:0] carry
);

  // An unsigned b needs a zero above its top bit, so that its last digit stays positive
  localparam int B_BITS = B_SIGNED ? B_WIDTH : B_WIDTH + 1;
  localparam int DIGITS = (B_BITS + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  logic [P_WIDTH-1:0] multiplicand;
  logic [2*DIGITS:0] recode_bits;
  logic [DIGITS-1:0] negative;
  logic [ROWS-1:0][P_WIDTH-1:0] rows;
  logic [P_WIDTH-1:0] correction;

  // Sign-extend a to the product width
  assign multiplicand = {{(P_WIDTH-A_WIDTH){a[A_WIDTH-1]}}, a};

  // Extend b for radix-4 recoding, with a zero below bit 0
  if (B_SIGNED) begin : g_signed
    assign recode_bits = {{(2*DIGITS-B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  end else begin : g_unsigned
    assign recode_bits = {{(2*DIGITS-B_WIDTH){1'b0}}, b, 1'b0};
  end

  // Select one row per digit in -2..2
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic low;
    logic middle;
    logic high;
    logic one;
    logic two;
    logic [P_WIDTH-1:0] magnitude;

    assign low = recode_bits[2*j];
    assign middle = recode_bits[2*j+1];
    assign high = recode_bits[2*j+2];
    assign one = middle ^ low;
    assign two = (high && !middle && !low) || (!high && middle && low);
    assign negative[j] = high;
    assign magnitude = one ? multiplicand : (two ? {multiplicand[P_WIDTH-2:0], 1'b0} : '0);
    assign rows[j] = (high ? ~magnitude : magnitude) << (2 * j);
  end

  // Complete each negation with a one at the digit place
  always_comb begin
    correction = '0;
    for (int j = 0; j < DIGITS; j++) begin
      correction[2*j] = negative[j];
    end
  end

  assign rows[ROWS-1] = correction;

  // Reduce the rows to sum and carry
  dle_sum_tree #(
    .ROWS  (ROWS),
    .WIDTH (P_WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
