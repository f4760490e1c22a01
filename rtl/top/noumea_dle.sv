// Noumea-DLE top level

module noumea_dle #(
  parameter int PSI_COUNT = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [31:0]  out_data,
  input  logic         epoch_tick,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [15:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  logic         core_reset_sync_n;
  logic         core_reset_q;
  logic         core_rst_n;
  logic [3:0]   source_reset_q;
  logic [3:0]   source_rst_n;
  logic         running;
  logic [1:0]   slot;

  logic [3:0]   smp_valid;
  logic [127:0] smp_data;
  logic [3:0]   coef_load;
  logic [3:0]   pierce_load;
  logic [191:0] coef_delay [4];
  logic [191:0] coef_phase [4];
  logic [15:0]  screen_phase [4];
  logic [3:0]   ctrl_flag_clear;
  logic [3:0]   ctrl_flag;
  logic [3:0]   rot_valid;
  logic [135:0] rot_data;

  logic         req;
  logic [15:0]  held_addr;
  logic         held_write;
  logic [31:0]  held_wdata;
  logic [3:0]   held_strb;
  logic         ack;
  logic [31:0]  resp_data;
  logic         resp_error;
  logic         write;
  logic [31:0]  wdata;
  logic [3:0]   strb;
  logic [4:0]   decode_word;
  logic [3:0]   decode_load;
  logic [8:0]   screen_index;
  logic         control_write;
  logic         commit_write;
  logic         status_write;
  logic [3:0]   bank_write;
  logic         tropo_issue;
  logic         plasma_issue;
  logic [31:0]  register_data [5];
  logic [31:0]  bank_data [4];

  logic         screen_enable_write;
  logic         tropo_en;
  logic         plasma_en;
  logic [3:0]   source_en;
  logic [1:0]   shift;
  logic         armed;
  logic         shadow_busy;
  logic [15:0]  epoch_count;
  logic [3:0]   status;

  logic [31:0]  shadow_pos [4];
  logic [31:0]  shadow_rate [4];
  logic [15:0]  shadow_weight [4];
  logic [31:0]  pierce_pos [4];
  logic [15:0]  plasma_weight [4];
  logic [35:0]  slot_index;
  logic [31:0]  tropo_capture;
  logic [31:0]  plasma_capture;
  logic [31:0]  tropo_word [4];
  logic [8:0]   tropo_index [4];
  logic [31:0]  plasma_word [4];
  logic [8:0]   plasma_index [4];
  logic         result_valid [PSI_COUNT];
  logic [1:0]   result_source [PSI_COUNT];
  logic [15:0]  result [PSI_COUNT];

  // Synchronise the core reset
  dle_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync_n)
  );

  // Pipeline the released reset to the top logic and to each partition
  // The partition registers its rst_n pin once more, so one top flop is enough here.
  always_ff @(posedge clk) begin
    core_reset_q <= core_reset_sync_n;
    source_reset_q <= {4{core_reset_q}};
  end

  // Bypass every reset flop in scan
  assign core_rst_n = test_mode ? rst_n : core_reset_q;
  assign source_rst_n = test_mode ? {4{rst_n}} : source_reset_q;

  // Mark the clk domain as running and step the screen slots
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      slot <= '0;
    end else begin
      running <= 1'b1;
      slot <= slot + 2'd1;
    end
  end

  // Samples in
  dle_input_stage u_input_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .smp_valid (smp_valid),
    .smp_data  (smp_data)
  );

  // APB port and register access
  dle_apb_port u_apb_port (
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (req),
    .held_addr  (held_addr),
    .held_write (held_write),
    .held_wdata (held_wdata),
    .held_strb  (held_strb),
    .ack        (ack),
    .core_up    (running),
    .resp_data  (resp_data),
    .resp_error (resp_error)
  );

  dle_reg_bridge u_reg_bridge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req            (req),
    .held_addr      (held_addr),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .held_strb      (held_strb),
    .ack            (ack),
    .resp_data      (resp_data),
    .resp_error     (resp_error),
    .shadow_busy    (shadow_busy),
    .register_data  (register_data),
    .bank_data      (bank_data),
    .tropo_capture  (tropo_capture),
    .plasma_capture (plasma_capture),
    .write          (write),
    .wdata          (wdata),
    .strb           (strb),
    .decode_word    (decode_word),
    .decode_load    (decode_load),
    .screen_index   (screen_index),
    .control_write  (control_write),
    .commit_write   (commit_write),
    .status_write   (status_write),
    .bank_write     (bank_write),
    .tropo_issue    (tropo_issue),
    .plasma_issue   (plasma_issue)
  );

  assign register_data[0] = 32'h4E444C45;
  assign register_data[1] = {22'd0, shift, source_en, 2'd0, plasma_en, tropo_en};
  assign register_data[2] = {31'd0, armed};
  assign register_data[3] = {28'd0, status};
  assign register_data[4] = {16'd0, epoch_count};

  // Control, commit and epoch
  dle_epoch_control u_epoch_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .epoch_tick          (epoch_tick),
    .control_write       (control_write),
    .commit_write        (commit_write),
    .status_write        (status_write),
    .wdata               (wdata[9:0]),
    .strb                (strb[1:0]),
    .ctrl_flag           (ctrl_flag),
    .ctrl_flag_clear     (ctrl_flag_clear),
    .coef_load           (coef_load),
    .pierce_load         (pierce_load),
    .screen_enable_write (screen_enable_write),
    .tropo_en            (tropo_en),
    .plasma_en           (plasma_en),
    .source_en           (source_en),
    .shift               (shift),
    .armed               (armed),
    .shadow_busy         (shadow_busy),
    .epoch_count         (epoch_count),
    .status              (status)
  );

  // Shadow banks and pierce points, one per source
  for (genvar s = 0; s < 4; s++) begin : g_bank
    dle_shadow_bank u_shadow_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .write_en      (bank_write[s]),
      .decode_word   (decode_word),
      .decode_stage  (decode_load[s]),
      .wdata         (wdata),
      .strb          (strb),
      .coef_delay    (coef_delay[s]),
      .coef_phase    (coef_phase[s]),
      .pierce_pos    (shadow_pos[s]),
      .pierce_rate   (shadow_rate[s]),
      .plasma_weight (shadow_weight[s]),
      .read_data     (bank_data[s])
    );

    dle_pierce u_pierce (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .load          (pierce_load[s]),
      .shadow_pos    (shadow_pos[s]),
      .shadow_rate   (shadow_rate[s]),
      .shadow_weight (shadow_weight[s]),
      .pos           (pierce_pos[s]),
      .weight        (plasma_weight[s])
    );

    assign slot_index[9*s +: 9] = pierce_pos[s][31:23];
  end

  // Screen memories
  dle_screen_memory u_tropo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .slot       (slot),
    .slot_index (slot_index),
    .apb_issue  (tropo_issue),
    .apb_write  (write),
    .apb_index  (screen_index),
    .apb_wdata  (wdata),
    .apb_strb   (strb),
    .capture    (tropo_capture),
    .word       (tropo_word),
    .word_index (tropo_index)
  );

  dle_screen_memory u_plasma (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .slot       (slot),
    .slot_index (slot_index),
    .apb_issue  (plasma_issue),
    .apb_write  (write),
    .apb_index  (screen_index),
    .apb_wdata  (wdata),
    .apb_strb   (strb),
    .capture    (plasma_capture),
    .word       (plasma_word),
    .word_index (plasma_index)
  );

  // Shared screen interpolators
  for (genvar u = 0; u < PSI_COUNT; u++) begin : g_interp
    dle_screen_interp #(
      .UNIT      (u),
      .PSI_COUNT (PSI_COUNT)
    ) u_interp (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .slot_bit      (slot[0]),
      .tropo_word    (tropo_word),
      .tropo_index   (tropo_index),
      .plasma_word   (plasma_word),
      .plasma_index  (plasma_index),
      .pierce_pos    (pierce_pos),
      .plasma_weight (plasma_weight),
      .enable_write  (screen_enable_write),
      .enable_data   (wdata[1:0]),
      .result_valid  (result_valid[u]),
      .result_source (result_source[u]),
      .result        (result[u])
    );
  end

  // Hop the screen phase to each partition, holding it while the stored word
  // is two entries or more from the pierce point
  for (genvar s = 0; s < 4; s++) begin : g_screen_hop
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        screen_phase[s] <= '0;
      end else if (result_valid[s % PSI_COUNT] && result_source[s % PSI_COUNT] == 2'(s)) begin
        screen_phase[s] <= result[s % PSI_COUNT];
      end
    end
  end

  // Sources, west to east
  dle_source u_source0 (
    .clk             (clk),
    .rst_n           (source_rst_n[0]),
    .smp_valid       (smp_valid[0]),
    .smp_data        (smp_data[31:0]),
    .coef_load       (coef_load[0]),
    .coef_delay      (coef_delay[0]),
    .coef_phase      (coef_phase[0]),
    .screen_phase    (screen_phase[0]),
    .ctrl_flag_clear (ctrl_flag_clear[0]),
    .ctrl_flag       (ctrl_flag[0]),
    .rot_valid       (rot_valid[0]),
    .rot_data        (rot_data[33:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  dle_source u_source1 (
    .clk             (clk),
    .rst_n           (source_rst_n[1]),
    .smp_valid       (smp_valid[1]),
    .smp_data        (smp_data[63:32]),
    .coef_load       (coef_load[1]),
    .coef_delay      (coef_delay[1]),
    .coef_phase      (coef_phase[1]),
    .screen_phase    (screen_phase[1]),
    .ctrl_flag_clear (ctrl_flag_clear[1]),
    .ctrl_flag       (ctrl_flag[1]),
    .rot_valid       (rot_valid[1]),
    .rot_data        (rot_data[67:34]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  dle_source u_source2 (
    .clk             (clk),
    .rst_n           (source_rst_n[2]),
    .smp_valid       (smp_valid[2]),
    .smp_data        (smp_data[95:64]),
    .coef_load       (coef_load[2]),
    .coef_delay      (coef_delay[2]),
    .coef_phase      (coef_phase[2]),
    .screen_phase    (screen_phase[2]),
    .ctrl_flag_clear (ctrl_flag_clear[2]),
    .ctrl_flag       (ctrl_flag[2]),
    .rot_valid       (rot_valid[2]),
    .rot_data        (rot_data[101:68]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  dle_source u_source3 (
    .clk             (clk),
    .rst_n           (source_rst_n[3]),
    .smp_valid       (smp_valid[3]),
    .smp_data        (smp_data[127:96]),
    .coef_load       (coef_load[3]),
    .coef_delay      (coef_delay[3]),
    .coef_phase      (coef_phase[3]),
    .screen_phase    (screen_phase[3]),
    .ctrl_flag_clear (ctrl_flag_clear[3]),
    .ctrl_flag       (ctrl_flag[3]),
    .rot_valid       (rot_valid[3]),
    .rot_data        (rot_data[135:102]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // Combiner and composite output
  dle_combiner u_combiner (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .rot_valid (rot_valid),
    .rot_data  (rot_data),
    .source_en (source_en),
    .shift     (shift),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // Tie the top's own chains until scan insertion stitches them
  assign scan_out[20:16] = '0;

endmodule
