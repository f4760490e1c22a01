// Sample ring buffer

module dle_ring_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             smp_valid,
  input  logic [31:0]      smp_data,
  input  logic [10:0]      delay_whole,
  output logic [3:0][31:0] taps
);

  logic [10:0] write_index;
  logic [11:0] fill;
  logic [31:0] write_word;
  logic [10:0] oldest_next;
  logic signed [12:0] fill_margin;
  logic [3:0] tap_valid_next;
  logic [3:0][8:0] read_addr_next;
  logic [3:0][31:0] tap_next;

  logic [10:0] oldest;
  logic [3:0] tap_valid;
  logic [3:0][8:0] read_addr;
  logic [1:0] rotation_a;
  logic [1:0] rotation_b;
  logic [1:0] rotation_c;
  logic [3:0] valid_a;
  logic [3:0] valid_b;
  logic [3:0] valid_c;
  logic [3:0][31:0] bank_data;
  logic [3:0][31:0] bank_data_q;

  // Advance the write index and fill every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '1;
      fill <= '0;
    end else begin
      write_index <= write_index + 11'd1;
      if (!fill[11]) begin
        fill <= fill + 12'd1;
      end
    end
  end

  // Write zero on a cycle without a sample
  assign write_word = smp_valid ? smp_data : '0;

  // Locate the oldest tap and the taps written since reset
  assign oldest_next = write_index - delay_whole - 11'd2;
  assign fill_margin = {1'b0, fill} - {2'b00, delay_whole} - 13'd3;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tap_valid_next[j] = fill_margin >= -13'(j);
    end
  end

  always_ff @(posedge clk) begin
    oldest <= oldest_next;
    tap_valid <= tap_valid_next;
  end

  // Address each bank with its sample of the window
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_addr_next[b] = oldest[10:2] + 9'(b < oldest[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= read_addr_next;
    rotation_a <= oldest[1:0];
    valid_a <= tap_valid;
    rotation_b <= rotation_a;
    valid_b <= valid_a;
    rotation_c <= rotation_b;
    valid_c <= valid_b;
  end

  // Four banks, bank = sample index mod 4
  for (genvar b = 0; b < 4; b++) begin : g_bank
    dle_ram_2p u_ram (
      .clk     (clk),
      .wr_en   (write_index[1:0] == 2'(b)),
      .wr_addr (write_index[10:2]),
      .wr_data (write_word),
      .rd_en   (1'b1),
      .rd_addr (read_addr[b]),
      .rd_data (bank_data[b])
    );
  end

  // Capture read data straight from the macro pins, because the read access leaves no time for logic
  always_ff @(posedge clk) begin
    bank_data_q <= bank_data;
  end

  // Put the taps in sample order, oldest first
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tap_next[j] = valid_c[j] ? bank_data_q[rotation_c + 2'(j)] : '0;
    end
  end

  always_ff @(posedge clk) begin
    taps <= tap_next;
  end

endmodule
