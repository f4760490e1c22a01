// Forward-difference accumulator

module dle_poly_accumulator #(
  parameter int VALUE_GUARD = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [191:0] coef,
  output logic [47:0]  value,
  output logic         overflow
);

  localparam int GUARD = 16;
  localparam int WIDTH0 = 48 + VALUE_GUARD;

  logic [WIDTH0-1:0] order0;
  logic [63:0] order1;
  logic [63:0] order2;
  logic [47:0] order3;
  logic signed [63:0] diff1;
  logic signed [63:0] diff2;
  logic signed [63:0] diff3;
  logic [WIDTH0-1:0] addend0;
  logic [63:0] addend1;
  logic [63:0] addend2;
  logic [WIDTH0-1:0] sum0;
  logic [63:0] sum1;
  logic [63:0] sum2;
  logic [WIDTH0-1:0] load0;
  logic [63:0] load1;
  logic [63:0] load2;
  logic sum0_overflow;

  // Align each higher difference to the guard LSB of the order below
  assign diff1 = order1;
  assign diff2 = order2;
  assign diff3 = 64'(signed'(order3));
  assign addend0 = WIDTH0'(diff1 >>> GUARD);
  assign addend1 = 64'(diff2 >>> GUARD);
  assign addend2 = diff3;

  // Step every order from the old values
  dle_prefix_adder #(.WIDTH(WIDTH0)) u_add0 (
    .a   (order0),
    .b   (addend0),
    .sum (sum0)
  );

  dle_prefix_adder #(.WIDTH(64)) u_add1 (
    .a   (order1),
    .b   (addend1),
    .sum (sum1)
  );

  dle_prefix_adder #(.WIDTH(64)) u_add2 (
    .a   (order2),
    .b   (addend2),
    .sum (sum2)
  );

  // Detect signed overflow of the lowest order
  assign sum0_overflow = (order0[WIDTH0-1] == addend0[WIDTH0-1]) && (sum0[WIDTH0-1] != order0[WIDTH0-1]);

  // Place the coefficients above zero guard bits
  assign load0 = WIDTH0'(coef[47:0]) << VALUE_GUARD;
  assign load1 = 64'(coef[95:48]) << GUARD;
  assign load2 = 64'(coef[143:96]) << GUARD;

  // Load after the adders, so the load select stays off the carry path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order0 <= '0;
      order1 <= '0;
      order2 <= '0;
      order3 <= '0;
      overflow <= 1'b0;
    end else if (load) begin
      order0 <= load0;
      order1 <= load1;
      order2 <= load2;
      order3 <= coef[191:144];
      overflow <= 1'b0;
    end else begin
      order0 <= sum0;
      order1 <= sum1;
      order2 <= sum2;
      overflow <= sum0_overflow;
    end
  end

  assign value = order0[WIDTH0-1:VALUE_GUARD];

endmodule
