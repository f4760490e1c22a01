// Active pierce point of one source

module dle_pierce (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] shadow_pos,
  input  logic [31:0] shadow_rate,
  input  logic [15:0] shadow_weight,
  output logic [31:0] pos,
  output logic [15:0] weight
);

  logic [31:0] rate;
  logic [31:0] next_pos;

  // Step the position with a prefix adder, since the loop closes in one cycle
  dle_prefix_adder #(
    .WIDTH (32)
  ) u_step (
    .a   (pos),
    .b   (rate),
    .sum (next_pos)
  );

  // Load on the epoch, otherwise step by the rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos <= '0;
      rate <= '0;
      weight <= '0;
    end else if (load) begin
      pos <= shadow_pos;
      rate <= shadow_rate;
      weight <= shadow_weight;
    end else begin
      pos <= next_pos;
    end
  end

endmodule
