// Delay and phase source

module dle_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [31:0]  smp_data,
  input  logic         coef_load,
  input  logic [191:0] coef_delay,
  input  logic [191:0] coef_phase,
  input  logic [15:0]  screen_phase,
  input  logic         ctrl_flag_clear,
  output logic         ctrl_flag,
  output logic         rot_valid,
  output logic [33:0]  rot_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         smp_valid_q;
  logic [31:0]  smp_data_q;
  logic         coef_load_q;
  logic [191:0] coef_delay_q;
  logic [191:0] coef_phase_q;
  logic [15:0]  screen_phase_q;
  logic         flag_clear_q;
  logic         rst_n_q;
  logic         core_rst_n;

  logic [47:0]  delay_value;
  logic [47:0]  phase_value;
  logic         delay_overflow;
  logic [10:0]  delay_whole;
  logic [15:0]  delay_fraction;
  logic         clamped;

  logic [3:0][31:0] taps;
  logic [9:1][15:0] mu_line;
  logic [31:0]  weight_product;
  logic [16:0]  weight;
  logic [7:0][19:0] phase_line;

  logic signed [16:0] farrow_i;
  logic signed [16:0] farrow_q;
  logic signed [17:0] cosine;
  logic signed [18:0] sine_minus_cosine;
  logic signed [18:0] sine_plus_cosine;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;
  logic [16:0]  running;

  // Register the reset at the boundary
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Take the reset from the port in test mode, so that no value shifted
  // through rst_n_q can reset the partition during scan shift
  assign core_rst_n = test_mode ? rst_n : rst_n_q;

  // Register the inputs at the boundary
  always_ff @(posedge clk) begin
    smp_valid_q <= smp_valid;
    smp_data_q <= smp_data;
    coef_load_q <= coef_load;
    coef_delay_q <= coef_delay;
    coef_phase_q <= coef_phase;
    screen_phase_q <= screen_phase;
    flag_clear_q <= ctrl_flag_clear;
  end

  // Step the delay and phase polynomials
  dle_poly_accumulator #(
    .VALUE_GUARD (16)
  ) u_delay (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .load     (coef_load_q),
    .coef     (coef_delay_q),
    .value    (delay_value),
    .overflow (delay_overflow)
  );

  dle_poly_accumulator #(
    .VALUE_GUARD (0)
  ) u_phase (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .load     (coef_load_q),
    .coef     (coef_phase_q),
    .value    (phase_value),
    .overflow ()
  );

  // Clamp the applied delay
  dle_delay_clamp u_clamp (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .value    (delay_value),
    .whole    (delay_whole),
    .fraction (delay_fraction),
    .clamped  (clamped)
  );

  // Hold the sticky flag, an event in the clearing cycle wins
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl_flag <= 1'b0;
    end else begin
      ctrl_flag <= (ctrl_flag && !flag_clear_q) || clamped || delay_overflow;
    end
  end

  // Store samples and read the four taps
  dle_ring_buffer u_ring (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (smp_valid_q),
    .smp_data    (smp_data_q),
    .delay_whole (delay_whole),
    .taps        (taps)
  );

  // Carry mu alongside its taps
  always_ff @(posedge clk) begin
    mu_line[1] <= delay_fraction;
    for (int i = 2; i <= 9; i++) begin
      mu_line[i] <= mu_line[i-1];
    end
  end

  // Form mu/6 at 2^-19 for the last Horner step
  assign weight_product = mu_line[9] * 16'd43691 + 32'd16384;

  always_ff @(posedge clk) begin
    weight <= weight_product[31:15];
  end

  // Interpolate I and Q
  dle_farrow u_farrow_i (
    .clk      (clk),
    .tap0     (taps[0][31:16]),
    .tap1     (taps[1][31:16]),
    .tap2     (taps[2][31:16]),
    .tap3     (taps[3][31:16]),
    .mu_early (mu_line[6]),
    .mu_late  (mu_line[8]),
    .weight   (weight),
    .result   (farrow_i)
  );

  dle_farrow u_farrow_q (
    .clk      (clk),
    .tap0     (taps[0][15:0]),
    .tap1     (taps[1][15:0]),
    .tap2     (taps[2][15:0]),
    .tap3     (taps[3][15:0]),
    .mu_early (mu_line[6]),
    .mu_late  (mu_line[8]),
    .weight   (weight),
    .result   (farrow_q)
  );

  // Delay the phase to meet the Farrow output
  always_ff @(posedge clk) begin
    phase_line[0] <= phase_value[47:28];
    for (int i = 1; i < 8; i++) begin
      phase_line[i] <= phase_line[i-1];
    end
  end

  dle_sincos u_sincos (
    .clk               (clk),
    .phase             (phase_line[7]),
    .screen            (screen_phase_q),
    .cosine            (cosine),
    .sine_minus_cosine (sine_minus_cosine),
    .sine_plus_cosine  (sine_plus_cosine)
  );

  // Rotate by the carrier phase
  dle_rotator u_rotator (
    .clk               (clk),
    .in_i              (farrow_i),
    .in_q              (farrow_q),
    .cosine            (cosine),
    .sine_minus_cosine (sine_minus_cosine),
    .sine_plus_cosine  (sine_plus_cosine),
    .out_i             (rotated_i),
    .out_q             (rotated_q)
  );

  // Mark the pipeline filled after reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running <= '0;
    end else begin
      running <= {running[15:0], 1'b1};
    end
  end

  // Register the outputs, zero until the first sample arrives
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rot_data <= '0;
    end else if (running[15]) begin
      rot_data <= {rotated_i, rotated_q};
    end else begin
      rot_data <= '0;
    end
  end

  assign rot_valid = running[16];

  // Leave the scan outputs to scan insertion
  assign scan_out = '0;

endmodule
