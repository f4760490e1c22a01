// Applied delay clamp

module dle_delay_clamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] value,
  output logic [10:0] whole,
  output logic [15:0] fraction,
  output logic        clamped
);

  localparam logic [11:0] LIMIT = 12'd1880;

  logic below;
  logic above;

  // Compare against 0 and 1880.0 samples
  assign below = value[47];
  assign above = !value[47] && ((value[46:35] > LIMIT) || ((value[46:35] == LIMIT) && (value[34:0] != '0)));

  // Register integer part and mu
  always_ff @(posedge clk) begin
    if (below) begin
      whole <= '0;
      fraction <= '0;
    end else if (above) begin
      whole <= LIMIT[10:0];
      fraction <= '0;
    end else begin
      whole <= value[45:35];
      fraction <= value[34:19];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamped <= 1'b0;
    end else begin
      clamped <= below || above;
    end
  end

endmodule
