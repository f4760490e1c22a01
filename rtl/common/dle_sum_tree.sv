// Carry-save adder tree

module dle_sum_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int count, int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = (remaining / 3) * 2 + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(int count);
    int remaining;
    int levels;
    remaining = count;
    levels = 0;
    while (remaining > 2) begin
      remaining = (remaining / 3) * 2 + remaining % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Reduce three rows to two per group, level by level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(ROWS, level);
    localparam int OUT_ROWS = rows_after(ROWS, level + 1);

    logic [IN_ROWS-1:0][WIDTH-1:0] in_rows;
    logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows;

    if (level == 0) begin : g_first
      assign in_rows = rows;
    end else begin : g_next
      assign in_rows = g_level[level-1].out_rows;
    end

    for (genvar group = 0; group < IN_ROWS / 3; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = in_rows[3*group];
      assign y = in_rows[3*group+1];
      assign z = in_rows[3*group+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign out_rows[2*group] = x ^ y ^ z;
      assign out_rows[2*group+1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_rest
      assign out_rows[2*(IN_ROWS/3)+rest] = in_rows[3*(IN_ROWS/3)+rest];
    end
  end

  assign sum = g_level[LEVELS-1].out_rows[0];
  assign carry = g_level[LEVELS-1].out_rows[1];

endmodule
