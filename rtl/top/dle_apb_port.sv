// APB4 port on pclk

module dle_apb_port (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [15:0] held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,
  output logic [3:0]  held_strb,
  input  logic        ack,
  input  logic        core_up,
  input  logic [31:0] resp_data,
  input  logic        resp_error
);

  typedef enum logic [1:0] {
    RECOVER,
    IDLE,
    WAIT
  } state_t;

  state_t state;
  logic   apb_rst_n;
  logic   ack_sync;
  logic   core_up_sync;
  logic   start;

  dle_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Keep both synchronisers out of presetn so that they always show the clk side
  dle_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  dle_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_up_sync)
  );

  assign start = (state == IDLE) && psel && penable && core_up_sync;

  // Hold the request while the handshake runs
  always_ff @(posedge pclk) begin
    if (start) begin
      held_addr <= paddr;
      held_write <= pwrite;
      held_wdata <= pwdata;
      held_strb <= pstrb;
    end
  end

  // Sequence the four-phase handshake
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= RECOVER;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            req <= 1'b1;
            state <= WAIT;
          end else if (psel && penable) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= RECOVER;
          end
        end
        WAIT: begin
          if (!core_up_sync) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= RECOVER;
          end else if (ack_sync) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= resp_error;
            prdata <= resp_data;
            state <= RECOVER;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
