// Reset synchroniser

module dle_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync_q <= meta;
    end
  end

  // Bypass in scan so that shifted values never reset the logic behind
  assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
