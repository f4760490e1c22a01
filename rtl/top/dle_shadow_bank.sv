// Coefficient shadow bank of one source

module dle_shadow_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_en,
  input  logic [4:0]   decode_word,
  input  logic         decode_stage,
  input  logic [31:0]  wdata,
  input  logic [3:0]   strb,
  output logic [191:0] coef_delay,
  output logic [191:0] coef_phase,
  output logic [31:0]  pierce_pos,
  output logic [31:0]  pierce_rate,
  output logic [15:0]  plasma_weight,
  output logic [31:0]  read_data
);

  logic        gclk;
  logic [47:0] delay [4];
  logic [47:0] phase [4];
  logic [31:0] read_mux;
  logic [4:0]  word;

  // Register the decoded word beside the bank
  // The read mux then starts from a local register, not from the bridge across the band.
  always_ff @(posedge clk) begin
    if (decode_stage) begin
      word <= decode_word;
    end
  end

  // Gate the bank on its write enable
  dle_clock_gate u_gate (
    .clk     (clk),
    .enable  (write_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Write the addressed word by byte
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        delay[i] <= '0;
        phase[i] <= '0;
      end
      pierce_pos <= '0;
      pierce_rate <= '0;
      plasma_weight <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int b = 0; b < 4; b++) begin
          if (word == 5'(2 * i) && strb[b]) begin
            delay[i][8*b +: 8] <= wdata[8*b +: 8];
          end
          if (word == 5'(8 + 2 * i) && strb[b]) begin
            phase[i][8*b +: 8] <= wdata[8*b +: 8];
          end
        end
        for (int b = 0; b < 2; b++) begin
          if (word == 5'(2 * i + 1) && strb[b]) begin
            delay[i][32 + 8*b +: 8] <= wdata[8*b +: 8];
          end
          if (word == 5'(9 + 2 * i) && strb[b]) begin
            phase[i][32 + 8*b +: 8] <= wdata[8*b +: 8];
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (word == 5'd16 && strb[b]) begin
          pierce_pos[8*b +: 8] <= wdata[8*b +: 8];
        end
        if (word == 5'd17 && strb[b]) begin
          pierce_rate[8*b +: 8] <= wdata[8*b +: 8];
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (word == 5'd18 && strb[b]) begin
          plasma_weight[8*b +: 8] <= wdata[8*b +: 8];
        end
      end
    end
  end

  // Pack the coefficients, d0 lowest
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      coef_delay[48*i +: 48] = delay[i];
      coef_phase[48*i +: 48] = phase[i];
    end
  end

  // Select the word to read back
  always_comb begin
    case (word)
      5'd0:  read_mux = delay[0][31:0];
      5'd1:  read_mux = {16'd0, delay[0][47:32]};
      5'd2:  read_mux = delay[1][31:0];
      5'd3:  read_mux = {16'd0, delay[1][47:32]};
      5'd4:  read_mux = delay[2][31:0];
      5'd5:  read_mux = {16'd0, delay[2][47:32]};
      5'd6:  read_mux = delay[3][31:0];
      5'd7:  read_mux = {16'd0, delay[3][47:32]};
      5'd8:  read_mux = phase[0][31:0];
      5'd9:  read_mux = {16'd0, phase[0][47:32]};
      5'd10: read_mux = phase[1][31:0];
      5'd11: read_mux = {16'd0, phase[1][47:32]};
      5'd12: read_mux = phase[2][31:0];
      5'd13: read_mux = {16'd0, phase[2][47:32]};
      5'd14: read_mux = phase[3][31:0];
      5'd15: read_mux = {16'd0, phase[3][47:32]};
      5'd16: read_mux = pierce_pos;
      5'd17: read_mux = pierce_rate;
      default: read_mux = {16'd0, plasma_weight};
    endcase
  end

  // Register the read word in the bank
  always_ff @(posedge clk) begin
    read_data <= read_mux;
  end

endmodule
