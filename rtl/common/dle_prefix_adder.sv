// Kogge-Stone adder

module dle_prefix_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;

  // Form bit generate and propagate
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // Combine spans of 1, 2, 4 ... bits
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    assign generate_bits[level+1][SPAN-1:0] = generate_bits[level][SPAN-1:0];
    assign generate_bits[level+1][WIDTH-1:SPAN] = generate_bits[level][WIDTH-1:SPAN] | (propagate_bits[level][WIDTH-1:SPAN] & generate_bits[level][WIDTH-1-SPAN:0]);

    // Skip the propagate of the last level, which no carry needs
    if (level < LEVELS - 1) begin : g_propagate
      assign propagate_bits[level+1][SPAN-1:0] = propagate_bits[level][SPAN-1:0];
      assign propagate_bits[level+1][WIDTH-1:SPAN] = propagate_bits[level][WIDTH-1:SPAN] & propagate_bits[level][WIDTH-1-SPAN:0];
    end
  end

  // Add the carries into each bit
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
