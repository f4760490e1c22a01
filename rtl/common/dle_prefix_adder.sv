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
  localparam int MIDDLE = LEVELS / 2;

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;

  // Keep the middle level and the carries as nets, so that area mapping cannot
  // fold the tree back into a long carry chain (a 64-bit add then misses the clock)
  (* keep *) logic [WIDTH-1:0] middle_generate;
  (* keep *) logic [WIDTH-1:0] middle_propagate;
  (* keep *) logic [WIDTH-1:0] carries;

  // Form bit generate and propagate
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // Pass the middle level through the kept nets
  assign middle_generate = generate_bits[MIDDLE];
  assign middle_propagate = propagate_bits[MIDDLE];

  // Combine spans of 1, 2, 4 ... bits
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    if (level == MIDDLE) begin : g_middle
      assign generate_bits[level+1][SPAN-1:0] = middle_generate[SPAN-1:0];
      assign generate_bits[level+1][WIDTH-1:SPAN] = middle_generate[WIDTH-1:SPAN] | (middle_propagate[WIDTH-1:SPAN] & middle_generate[WIDTH-1-SPAN:0]);
      assign propagate_bits[level+1][SPAN-1:0] = middle_propagate[SPAN-1:0];
      assign propagate_bits[level+1][WIDTH-1:SPAN] = middle_propagate[WIDTH-1:SPAN] & middle_propagate[WIDTH-1-SPAN:0];
    end else begin : g_plain
      assign generate_bits[level+1][SPAN-1:0] = generate_bits[level][SPAN-1:0];
      assign generate_bits[level+1][WIDTH-1:SPAN] = generate_bits[level][WIDTH-1:SPAN] | (propagate_bits[level][WIDTH-1:SPAN] & generate_bits[level][WIDTH-1-SPAN:0]);

      // Skip the propagate of the last level, which no carry needs
      if (level < LEVELS - 1) begin : g_propagate
        assign propagate_bits[level+1][SPAN-1:0] = propagate_bits[level][SPAN-1:0];
        assign propagate_bits[level+1][WIDTH-1:SPAN] = propagate_bits[level][WIDTH-1:SPAN] & propagate_bits[level][WIDTH-1-SPAN:0];
      end
    end
  end

  // Add the carries into each bit
  assign carries = {generate_bits[LEVELS][WIDTH-2:0], 1'b0};
  assign sum = propagate_bits[0] ^ carries;

endmodule
