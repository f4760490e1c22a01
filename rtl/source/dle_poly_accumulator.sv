// Forward-difference accumulator

module dle_poly_accumulator #(
  parameter int SHIFT1 = 16,
  parameter int SHIFT2 = 16,
  parameter int SHIFT3 = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [191:0] coef,
  output logic [47:0]  value,
  output logic         overflow
);

  logic [3:0][47:0] acc;
  logic signed [47:0] diff1;
  logic signed [47:0] diff2;
  logic signed [47:0] diff3;
  logic [47:0] addend0;
  logic [47:0] addend1;
  logic [47:0] addend2;
  logic [47:0] sum0;
  logic [47:0] sum1;
  logic [47:0] sum2;
  logic sum0_overflow;

  // Scale each higher difference to the order below
  assign diff1 = acc[1];
  assign diff2 = acc[2];
  assign diff3 = acc[3];
  assign addend0 = diff1 >>> SHIFT1;
  assign addend1 = diff2 >>> SHIFT2;
  assign addend2 = diff3 >>> SHIFT3;

  // Step every order from the old values
  dle_prefix_adder #(.WIDTH(48)) u_add0 (
    .a   (acc[0]),
    .b   (addend0),
    .sum (sum0)
  );

  dle_prefix_adder #(.WIDTH(48)) u_add1 (
    .a   (acc[1]),
    .b   (addend1),
    .sum (sum1)
  );

  dle_prefix_adder #(.WIDTH(48)) u_add2 (
    .a   (acc[2]),
    .b   (addend2),
    .sum (sum2)
  );

  // Detect signed overflow of the lowest order
  assign sum0_overflow = (acc[0][47] == addend0[47]) && (sum0[47] != acc[0][47]);

  // Load after the adders, so the load select stays off the carry path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc <= '0;
      overflow <= 1'b0;
    end else if (load) begin
      acc <= coef;
      overflow <= 1'b0;
    end else begin
      acc[0] <= sum0;
      acc[1] <= sum1;
      acc[2] <= sum2;
      overflow <= sum0_overflow;
    end
  end

  assign value = acc[0];

endmodule
