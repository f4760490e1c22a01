// Control, commit and epoch registers

module dle_epoch_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch_tick,
  input  logic        control_write,
  input  logic        commit_write,
  input  logic        status_write,
  input  logic [9:0]  wdata,
  input  logic [1:0]  strb,
  input  logic [3:0]  ctrl_flag,
  output logic [3:0]  ctrl_flag_clear,
  output logic [3:0]  coef_load,
  output logic [3:0]  pierce_load,
  output logic        screen_enable_write,
  output logic        tropo_en,
  output logic        plasma_en,
  output logic [3:0]  source_en,
  output logic [1:0]  shift,
  output logic        armed,
  output logic        shadow_busy,
  output logic [15:0] epoch_count,
  output logic [3:0]  status
);

  logic       tick_q;
  logic       fire;
  logic [1:0] pierce_delay;

  // Register the tick at the north edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= epoch_tick;
    end
  end

  assign fire = tick_q & armed;

  // Arm, disarm and count epochs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      epoch_count <= '0;
    end else begin
      if (commit_write && strb[0]) begin
        armed <= wdata[0];
      end else if (fire) begin
        armed <= 1'b0;
      end
      if (fire) begin
        epoch_count <= epoch_count + 16'd1;
      end
    end
  end

  // Drive one load hop per partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_load <= '0;
    end else begin
      coef_load <= {4{fire}};
    end
  end

  // Load the pierce points three cycles after the partitions, because the
  // partition applies screen_phase nine registers before rot_data and its
  // coefficients eighteen, and the interpolators take five
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pierce_delay <= '0;
      pierce_load <= '0;
    end else begin
      pierce_delay <= {pierce_delay[0], coef_load[0]};
      pierce_load <= {4{pierce_delay[1]}};
    end
  end

  // Hold shadow writes off from arming until the pierce points have loaded
  assign shadow_busy = armed | coef_load[0] | pierce_delay[0] | pierce_delay[1] | pierce_load[0];

  // Write the screen enables
  // Each screen interpolator loads a copy on the same write, so these two bits only feed the
  // read-back. Keep holds them apart from the copies in synthesis.
  assign screen_enable_write = control_write && strb[0];

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tropo_en <= 1'b0;
      plasma_en <= 1'b0;
    end else if (screen_enable_write) begin
      tropo_en <= wdata[0];
      plasma_en <= wdata[1];
    end
  end

  // Write the other control fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_en <= '0;
      shift <= '0;
    end else if (control_write) begin
      if (strb[0]) begin
        source_en <= wdata[7:4];
      end
      if (strb[1]) begin
        shift <= wdata[9:8];
      end
    end
  end

  // Clear sticky flags for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_flag_clear <= '0;
    end else begin
      ctrl_flag_clear <= (status_write && strb[0]) ? wdata[3:0] : 4'd0;
    end
  end

  // Hop the sticky flags back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= ctrl_flag;
    end
  end

endmodule
