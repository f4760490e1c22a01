// Sine and cosine generator

module dle_sincos (
  input  logic               clk,
  input  logic [19:0]        phase,
  input  logic [15:0]        screen,
  output logic signed [17:0] cosine,
  output logic signed [18:0] sine_minus_cosine,
  output logic signed [18:0] sine_plus_cosine
);

  logic [19:0] phi;
  logic [57:0] entry;
  logic [1:0]  quadrant2;
  logic [1:0]  quadrant3;
  logic [1:0]  quadrant4;
  logic signed [9:0] offset;
  logic [16:0] table_sine2;
  logic [16:0] table_cosine2;
  logic [16:0] table_sine3;
  logic [16:0] table_cosine3;
  logic signed [12:0] sine_slope;
  logic signed [12:0] cosine_slope;
  logic signed [21:0] sine_product;
  logic signed [21:0] cosine_product;
  logic signed [21:0] sine_round;
  logic signed [21:0] cosine_round;
  logic signed [9:0]  sine_step;
  logic signed [9:0]  cosine_step;
  logic signed [18:0] table_sine_wide;
  logic signed [18:0] table_cosine_wide;
  logic signed [18:0] sine_sum;
  logic signed [18:0] cosine_sum;
  logic [16:0] sine_mag;
  logic [16:0] cosine_mag;
  logic [16:0] sine_mag_next;
  logic [16:0] cosine_mag_next;
  logic signed [17:0] sine_pos;
  logic signed [17:0] cosine_pos;
  logic signed [17:0] sine;
  logic signed [17:0] cosine_folded;

  // Add the phase-screen term
  always_ff @(posedge clk) begin
    phi <= phase + {screen, 4'b0000};
  end

  // Look up the centre of the 1024-step segment
  dle_sincos_rom u_rom (
    .index (phi[17:10]),
    .word  (entry)
  );

  always_ff @(posedge clk) begin
    quadrant2 <= phi[19:18];
    offset <= {!phi[9], phi[8:0]};
    table_sine2 <= entry[57:41];
    table_cosine2 <= entry[40:24];
    sine_slope <= {1'b0, entry[23:12]};
    cosine_slope <= {1'b0, entry[11:0]};
  end

  // Scale the slopes by the offset from the centre
  always_ff @(posedge clk) begin
    quadrant3 <= quadrant2;
    table_sine3 <= table_sine2;
    table_cosine3 <= table_cosine2;
    sine_product <= offset * sine_slope;
    cosine_product <= offset * cosine_slope;
  end

  // Apply the first-order correction
  assign sine_round = sine_product + 22'sd2048;
  assign cosine_round = cosine_product + 22'sd2048;
  assign sine_step = sine_round[21:12];
  assign cosine_step = cosine_round[21:12];
  assign table_sine_wide = {2'b00, table_sine3};
  assign table_cosine_wide = {2'b00, table_cosine3};
  assign sine_sum = table_sine_wide + {{9{sine_step[9]}}, sine_step};
  assign cosine_sum = table_cosine_wide - {{9{cosine_step[9]}}, cosine_step};

  // Hold the magnitudes within 0 to 1 - 2^-17, because the correction can step past either end
  always_comb begin
    if (sine_sum[18]) begin
      sine_mag_next = '0;
    end else if (sine_sum[17]) begin
      sine_mag_next = '1;
    end else begin
      sine_mag_next = sine_sum[16:0];
    end
    if (cosine_sum[18]) begin
      cosine_mag_next = '0;
    end else if (cosine_sum[17]) begin
      cosine_mag_next = '1;
    end else begin
      cosine_mag_next = cosine_sum[16:0];
    end
  end

  always_ff @(posedge clk) begin
    quadrant4 <= quadrant3;
    sine_mag <= sine_mag_next;
    cosine_mag <= cosine_mag_next;
  end

  // Fold into the quadrant
  assign sine_pos = {1'b0, sine_mag};
  assign cosine_pos = {1'b0, cosine_mag};

  always_ff @(posedge clk) begin
    case (quadrant4)
      2'd0: begin
        sine <= sine_pos;
        cosine_folded <= cosine_pos;
      end
      2'd1: begin
        sine <= cosine_pos;
        cosine_folded <= -sine_pos;
      end
      2'd2: begin
        sine <= -sine_pos;
        cosine_folded <= -cosine_pos;
      end
      default: begin
        sine <= -cosine_pos;
        cosine_folded <= sine_pos;
      end
    endcase
  end

  // Form the sums for the three-multiply rotator
  always_ff @(posedge clk) begin
    cosine <= cosine_folded;
    sine_minus_cosine <= {sine[17], sine} - {cosine_folded[17], cosine_folded};
    sine_plus_cosine <= {sine[17], sine} + {cosine_folded[17], cosine_folded};
  end

endmodule
