// Phase-screen interpolator unit

module dle_screen_interp #(
  parameter int UNIT = 0,
  parameter int PSI_COUNT = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_bit,
  input  logic [31:0] tropo_word [4],
  input  logic [8:0]  tropo_index [4],
  input  logic [31:0] plasma_word [4],
  input  logic [8:0]  plasma_index [4],
  input  logic [31:0] pierce_pos [4],
  input  logic [15:0] plasma_weight [4],
  input  logic        enable_write,
  input  logic [1:0]  enable_data,
  output logic        result_valid,
  output logic [1:0]  result_source,
  output logic [15:0] result
);

  // A unit serves a second source when one is PSI_COUNT above its own
  localparam bit SHARED = (UNIT + PSI_COUNT) < 4;

  logic               tropo_en;
  logic               plasma_en;
  logic [1:0]         served;
  logic [24:0]        tropo_offset;
  logic [24:0]        plasma_offset;
  logic [1:0]         source1;
  logic               valid1;
  logic [31:0]        tropo1;
  logic [31:0]        plasma1;
  logic signed [17:0] tropo_offset1;
  logic signed [17:0] plasma_offset1;
  logic [15:0]        weight1;
  logic signed [31:0] tropo_product;
  logic signed [33:0] plasma_product;
  logic [1:0]         source2;
  logic               valid2;
  logic [15:0]        tropo_value2;
  logic signed [15:0] plasma_value2;
  logic [16:0]        tropo_product2;
  logic [18:0]        plasma_product2;
  logic [15:0]        weight2;
  logic [1:0]         source3;
  logic               valid3;
  logic [15:0]        tropo3;
  logic signed [17:0] plasma3;
  logic [15:0]        weight3;
  logic signed [33:0] weighted_product;
  logic [1:0]         source4;
  logic               valid4;
  logic [15:0]        tropo4;
  logic [16:0]        plasma_product4;
  logic [15:0]        plasma_term;

  // Copy the screen enables into the unit
  // CONTROL sits across the band, too far for its enables to pass the result adder into the
  // screen-phase registers in one cycle. The copy loads on the same write as CONTROL, and keep
  // stops synthesis merging the copies back into one.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tropo_en <= 1'b0;
      plasma_en <= 1'b0;
    end else if (enable_write) begin
      tropo_en <= enable_data[0];
      plasma_en <= enable_data[1];
    end
  end

  // Pick the source for this cycle
  always_comb begin
    if (SHARED && slot_bit) begin
      served = 2'(UNIT + PSI_COUNT);
    end else begin
      served = 2'(UNIT);
    end
  end

  // Measure the pierce point from the entry of each stored word, modulo the screen
  assign tropo_offset = pierce_pos[served][31:7] - {tropo_index[served], 16'd0};
  assign plasma_offset = pierce_pos[served][31:7] - {plasma_index[served], 16'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source1 <= 2'(UNIT);
      source2 <= 2'(UNIT);
      source3 <= 2'(UNIT);
      source4 <= 2'(UNIT);
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      source1 <= served;
      source2 <= source1;
      source3 <= source2;
      source4 <= source3;
      valid1 <= (&tropo_offset[24:17] || ~|tropo_offset[24:17]) && (&plasma_offset[24:17] || ~|plasma_offset[24:17]);
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  // Select the words, offsets and weight
  always_ff @(posedge clk) begin
    tropo1 <= tropo_word[served];
    plasma1 <= plasma_word[served];
    tropo_offset1 <= tropo_offset[17:0];
    plasma_offset1 <= plasma_offset[17:0];
    weight1 <= plasma_weight[served];
  end

  // Multiply the slopes by the offsets, keeping the bits from the rounding bit up
  assign tropo_product = $signed(tropo1[15:0]) * tropo_offset1;
  assign plasma_product = $signed(plasma1[15:0]) * plasma_offset1;

  always_ff @(posedge clk) begin
    tropo_value2 <= tropo1[31:16];
    plasma_value2 <= plasma1[31:16];
    tropo_product2 <= tropo_product[31:15];
    plasma_product2 <= plasma_product[33:15];
    weight2 <= weight1;
  end

  // Add the rounded slope terms to the values
  always_ff @(posedge clk) begin
    tropo3 <= tropo_value2 + tropo_product2[16:1] + 16'(tropo_product2[0]);
    plasma3 <= 18'(plasma_value2) + $signed(plasma_product2[18:1]) + 18'(plasma_product2[0]);
    weight3 <= weight2;
  end

  // Weight the plasma term; the sum wraps at one turn, so bits above 27 are dropped
  assign weighted_product = plasma3 * $signed({1'b0, weight3});

  always_ff @(posedge clk) begin
    tropo4 <= tropo3;
    plasma_product4 <= weighted_product[27:11];
  end

  // Round the weighted plasma term and add the enabled screens
  assign plasma_term = plasma_product4[16:1] + 16'(plasma_product4[0]);
  assign result_valid = valid4;
  assign result_source = source4;
  assign result = (tropo_en ? tropo4 : 16'd0) + (plasma_en ? plasma_term : 16'd0);

endmodule
