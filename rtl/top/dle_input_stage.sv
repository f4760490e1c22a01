// Sample input stage

module dle_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   in_valid,
  input  logic [127:0] in_data,
  output logic [3:0]   smp_valid,
  output logic [127:0] smp_data
);

  logic [3:0]   west_valid;
  logic [127:0] west_data;

  // Register at the west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= '0;
    end else begin
      west_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= in_data;
  end

  // Hop to each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= '0;
    end else begin
      smp_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= west_data;
  end

endmodule
