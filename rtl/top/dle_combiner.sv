// Four-way combiner

module dle_combiner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   rot_valid,
  input  logic [135:0] rot_data,
  input  logic [3:0]   source_en,
  input  logic [1:0]   shift,
  output logic         out_valid,
  output logic [31:0]  out_data
);

  localparam logic signed [19:0] SAT_MAX = 20'sd32767;
  localparam logic signed [19:0] SAT_MIN = -20'sd32768;

  logic [3:0]         hop_valid;
  logic [135:0]       hop_data;
  logic signed [16:0] term_i [4];
  logic signed [16:0] term_q [4];
  logic               valid1;
  logic signed [17:0] pair_i [2];
  logic signed [17:0] pair_q [2];
  logic signed [19:0] rounding;
  logic               valid2;
  logic [1:0]         shift2;
  logic signed [19:0] total_i;
  logic signed [19:0] total_q;
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;
  logic [15:0]        clipped_i;
  logic [15:0]        clipped_q;

  // Hop from each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_valid <= '0;
    end else begin
      hop_valid <= rot_valid;
    end
  end

  always_ff @(posedge clk) begin
    hop_data <= rot_data;
  end

  // Mask the disabled sources
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      term_i[s] = source_en[s] ? $signed(hop_data[34*s + 17 +: 17]) : 17'sd0;
      term_q[s] = source_en[s] ? $signed(hop_data[34*s +: 17]) : 17'sd0;
    end
  end

  // Add in pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= &hop_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_i[0] <= 18'(term_i[0]) + 18'(term_i[1]);
    pair_i[1] <= 18'(term_i[2]) + 18'(term_i[3]);
    pair_q[0] <= 18'(term_q[0]) + 18'(term_q[1]);
    pair_q[1] <= 18'(term_q[2]) + 18'(term_q[3]);
  end

  // Add the pairs and half an output LSB
  always_comb begin
    case (shift)
      2'd1:    rounding = 20'sd1;
      2'd2:    rounding = 20'sd2;
      2'd3:    rounding = 20'sd4;
      default: rounding = 20'sd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    shift2 <= shift;
    total_i <= 20'(pair_i[0]) + 20'(pair_i[1]) + rounding;
    total_q <= 20'(pair_q[0]) + 20'(pair_q[1]) + rounding;
  end

  // Shift and saturate to 16 bits
  assign scaled_i = total_i >>> shift2;
  assign scaled_q = total_q >>> shift2;

  always_comb begin
    if (scaled_i > SAT_MAX) begin
      clipped_i = 16'h7FFF;
    end else if (scaled_i < SAT_MIN) begin
      clipped_i = 16'h8000;
    end else begin
      clipped_i = scaled_i[15:0];
    end
    if (scaled_q > SAT_MAX) begin
      clipped_q = 16'h7FFF;
    end else if (scaled_q < SAT_MIN) begin
      clipped_q = 16'h8000;
    end else begin
      clipped_q = scaled_q[15:0];
    end
  end

  // Register at the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {clipped_i, clipped_q};
  end

endmodule
