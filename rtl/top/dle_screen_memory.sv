// Phase-screen memory with round-robin slots

module dle_screen_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot,
  input  logic [35:0] slot_index,
  input  logic        apb_issue,
  input  logic        apb_write,
  input  logic [8:0]  apb_index,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] capture,
  output logic [31:0] word [4],
  output logic [8:0]  word_index [4]
);

  logic        ram_en;
  logic        ram_we;
  logic [8:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_wmask;
  logic [31:0] ram_rdata;
  logic        tag1_valid;
  logic [1:0]  tag1_source;
  logic        tag2_valid;
  logic [1:0]  tag2_source;
  logic        tag3_valid;
  logic [1:0]  tag3_source;
  logic [8:0]  tag2_index;
  logic [8:0]  tag3_index;

  // Drive the macro from flops without reset
  // The enable follows the released core reset, so that the slot at the first edge after the
  // release (count 0) reads as every later slot does.
  always_ff @(posedge clk) begin
    ram_en <= rst_n;
    if (apb_issue) begin
      ram_we <= apb_write;
      ram_addr <= apb_index;
    end else begin
      ram_we <= 1'b0;
      ram_addr <= slot_index[9*slot +: 9];
    end
    ram_wdata <= apb_wdata;
    for (int b = 0; b < 4; b++) begin
      ram_wmask[8*b +: 8] <= {8{apb_strb[b]}};
    end
  end

  dle_ram_1p u_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .wmask (ram_wmask),
    .rdata (ram_rdata)
  );

  // Capture under the output pins
  always_ff @(posedge clk) begin
    capture <= ram_rdata;
  end

  // Follow each slot read to its source
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_source <= '0;
      tag2_valid <= 1'b0;
      tag2_source <= '0;
      tag3_valid <= 1'b0;
      tag3_source <= '0;
    end else begin
      tag1_valid <= !apb_issue;
      tag1_source <= slot;
      tag2_valid <= tag1_valid && ram_en;
      tag2_source <= tag1_source;
      tag3_valid <= tag2_valid;
      tag3_source <= tag2_source;
    end
  end

  always_ff @(posedge clk) begin
    tag2_index <= ram_addr;
    tag3_index <= tag2_index;
  end

  // Keep the last word read for each source, with its entry; the core reset clears them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        word[s] <= '0;
        word_index[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (tag3_valid && tag3_source == 2'(s)) begin
          word[s] <= capture;
          word_index[s] <= tag3_index;
        end
      end
    end
  end

endmodule
