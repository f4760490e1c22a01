// Noumea-DLE top-level testbench

module noumea_dle_tb;

  localparam int DEPTH = 1 << 16;
  localparam int OP_DEPTH = 4096;
  localparam int LATENCY = 23;
  localparam int LATENCY_LIMIT = 24;
  localparam int RELEASE_TO_VALID_MIN = LATENCY + 1;
  localparam int RELEASE_TO_VALID_MAX = LATENCY + 6;
  localparam int RELEASE_TO_ACCEPT = 4;
  localparam int FIRST_WRITE_TRIES = 12;
  localparam int VALID_DROP = 4;
  localparam int APB_TIMEOUT = 200;
  localparam int ERROR_LIMIT = 20;
  localparam int GUARDS = 12;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 160.0;
  localparam real LATE_ERROR_WINDOW = 4.0 * PCLK_PERIOD;
  localparam real PHASE_LIMIT_MRAD = 0.5;
  localparam real TWO_PI = 6.283185307179586;

  // clk and pclk return to the same phase after this many pclk cycles (2,000 clk cycles)
  localparam int PHASE_REPEAT = 851;
  localparam int PHASE_REPEAT_EDGES = 2000;

  // Program operations
  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_WRITE = 8'd1;
  localparam logic [7:0] OP_READ = 8'd2;
  localparam logic [7:0] OP_WAIT = 8'd3;
  localparam logic [7:0] OP_ASSERT = 8'd4;
  localparam logic [7:0] OP_RELEASE = 8'd5;
  localparam logic [7:0] OP_SWEEP = 8'd6;
  localparam logic [7:0] OP_QUIET = 8'd7;
  localparam logic [7:0] OP_NOTE = 8'd8;
  localparam logic [7:0] OP_SAME_CYCLE = 8'd9;
  localparam logic [7:0] OP_FIND_LANDING = 8'd10;
  localparam logic [7:0] OP_LOAD_WINDOW = 8'd11;
  localparam logic [7:0] OP_FIRST_AFTER_PRESETN = 8'd12;
  localparam logic [7:0] OP_WRITE_FIRST = 8'd13;
  localparam logic [7:0] OP_CUT_ALIGNED = 8'd14;
  localparam logic [7:0] OP_RELEASE_WRITE = 8'd15;

  // Timed release, in ns
  localparam real PCLK_LEAD_MIN = 0.5;
  localparam real PCLK_LEAD_MAX = 2.0;
  localparam real RELEASE_LEAD = 2.0;

  // Release selects
  localparam int SELECT_CORE = 0;
  localparam int SELECT_APB = 1;
  localparam int SELECT_EARLY = 2;

  // Operation flags
  localparam int FLAG_ERROR = 0;
  localparam int FLAG_EITHER = 1;
  localparam int FLAG_NO_WAIT = 2;
  localparam int FLAG_CONDITIONAL = 3;
  localparam int FLAG_ZERO_ON_ERROR = 4;
  localparam int FLAG_SCREEN = 5;
  localparam int FLAG_DEADLINE = 6;
  localparam int FLAG_KEEP = 7;

  localparam logic [31:0] NOW = 32'hFFFF_FFFF;

  // Design under test
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] in_valid = '0;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic [31:0] out_data;
  logic epoch_tick = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  noumea_dle dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .epoch_tick(epoch_tick),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [135:0] stimulus [DEPTH];
  logic [71:0] expected [DEPTH];
  logic [191:0] program_word [OP_DEPTH];

  string test_name = "workload";
  real clk_period = 8.5106;

  // Run state
  int errors = 0;
  int edges = 0;
  bit anchored = 1'b0;
  bit quiet = 1'b0;
  int segment_base = 0;
  int cycle = 0;
  int current_index = -1;
  int release_edge = 0;
  bit early_drive = 1'b0;
  int drop_deadline = VALID_DROP + 4;
  int core_resets = 0;
  int pclk_edges = 0;
  int observed_edge = 0;
  int forced_tick_edge = -1;
  int first_output_edge = -1;
  real core_assert_time = 0.0;
  real apb_assert_time = 0.0;
  event cycle_done;

  // Figures
  bit counting = 1'b0;
  longint counted_cycles = 0;
  longint counted_valid = 0;
  int marker_edge [4];
  bit marker_pending [4];
  int latency_measured [4];
  real phase_low [4];
  real phase_high [4];
  int phase_count [4];
  longint compared = 0;

  // Last transfer
  bit last_write_ok = 1'b0;
  real transfer_start = 0.0;
  real transfer_end = 0.0;
  int transfer_start_edge = 0;
  int transfer_end_edge = 0;

  function automatic void finish_run();
    real worst;
    int latency;
    bit latency_equal;
    $display("note: %0d output samples compared, %0d rst_n pulses", compared, core_resets);

    // Report throughput of the sustained run
    if (test_name == "workload") begin
      if (counted_cycles == 0) begin
        errors++;
        $display("ERROR no valid output to count");
      end else begin
        $display("FIGURE composite_samples_per_cycle %0.4f", real'(counted_valid) / real'(counted_cycles));
      end
    end

    // Report latency when impulses were sent
    if (latency_measured[0] != 0 || latency_measured[1] != 0 || latency_measured[2] != 0 || latency_measured[3] != 0) begin
      latency = latency_measured[0];
      latency_equal = 1'b1;
      for (int s = 0; s < 4; s++) begin
        $display("note: source %0d latency %0d cycles", s, latency_measured[s]);
        if (latency_measured[s] != latency) latency_equal = 1'b0;
        if (latency_measured[s] > latency) latency = latency_measured[s];
      end
      if (!latency_equal) begin
        errors++;
        $display("ERROR latency differs between sources");
      end
      if (latency > LATENCY_LIMIT || latency == 0) begin
        errors++;
        $display("ERROR latency %0d cycles is outside 1..%0d", latency, LATENCY_LIMIT);
      end
      $display("FIGURE latency_cycles %0d", latency);
    end

    // Report phase error between sources
    if (phase_count[0] + phase_count[1] + phase_count[2] + phase_count[3] > 0) begin
      worst = 0.0;
      for (int s = 0; s < 4; s++) begin
        $display("note: source %0d phase error %0.4f to %0.4f mrad over %0d samples", s,
                 phase_low[s] * TWO_PI * 1000.0, phase_high[s] * TWO_PI * 1000.0, phase_count[s]);
        if (phase_count[s] == 0) begin
          errors++;
          $display("ERROR source %0d has no phase samples", s);
        end
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i != j && phase_high[i] - phase_low[j] > worst) worst = phase_high[i] - phase_low[j];
        end
      end
      worst = worst * TWO_PI * 1000.0;
      $display("FIGURE phase_error_mrad %0.4f", worst);
      if (worst > PHASE_LIMIT_MRAD) begin
        errors++;
        $display("ERROR phase error %0.4f mrad above %0.1f", worst, PHASE_LIMIT_MRAD);
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("note: stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  // Load the vectors of the run
  initial begin
    string prefix;
    void'($value$plusargs("test=%s", test_name));
    for (int i = 0; i < DEPTH; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end
    for (int i = 0; i < OP_DEPTH; i++) program_word[i] = '0;
    for (int s = 0; s < 4; s++) begin
      marker_edge[s] = 0;
      marker_pending[s] = 1'b0;
      latency_measured[s] = 0;
      phase_low[s] = 1.0;
      phase_high[s] = -1.0;
      phase_count[s] = 0;
    end
    prefix = {"tests/cases/", test_name};
    $readmemh({prefix, "_stimulus.hex"}, stimulus);
    $readmemh({prefix, "_expected.hex"}, expected);
    $readmemh({prefix, "_program.hex"}, program_word);
    $display("note: test %s", test_name);
  end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  real clk_rise_time = 0.0;

  always @(posedge clk) begin
    edges <= edges + 1;
    clk_rise_time = $realtime;
  end

  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // Master side of presetn. A master in reset may drive anything, so it offers a control
  // write that stops the output; a design that took it up would show at once.
  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = 16'h0004;
    pwdata = $urandom & 32'hFFFF_FC0F;
    pstrb = 4'hF;
  end

  function automatic logic signed [15:0] sample_i(logic [31:0] word);
    return word[31:16];
  endfunction

  function automatic logic signed [15:0] sample_q(logic [31:0] word);
    return word[15:0];
  endfunction

  // Drive samples and check the composite output
  always @(negedge clk) begin
    int upcoming;
    logic [135:0] word;
    logic [71:0] check;
    upcoming = edges + 1;
    observed_edge = upcoming;
    if (first_output_edge == 0 && out_data != 32'd0) first_output_edge = upcoming;

    // Check the output
    if (!rst_n) begin
      if (upcoming > drop_deadline && out_valid) fail("out_valid high while rst_n is asserted");
    end else if (!anchored) begin
      if (out_valid) begin
        if (upcoming - release_edge < RELEASE_TO_VALID_MIN || upcoming - release_edge > RELEASE_TO_VALID_MAX)
          fail($sformatf("out_valid rose %0d cycles after rst_n release", upcoming - release_edge));
        if (early_drive && upcoming - release_edge != RELEASE_TO_ACCEPT + LATENCY)
          fail($sformatf("out_valid rose %0d cycles after rst_n release, not %0d as the early samples assume",
                         upcoming - release_edge, RELEASE_TO_ACCEPT + LATENCY));
        early_drive = 1'b0;
        if (core_resets == 0) $display("note: out_valid rose %0d cycles after rst_n release", upcoming - release_edge);
        anchored = 1'b1;
        cycle = LATENCY;
        if (!counting && core_resets == 0) counting = 1'b1;
      end else if (upcoming - release_edge > RELEASE_TO_VALID_MAX) begin
        fail("out_valid did not rise after rst_n release");
        release_edge = upcoming;
      end
    end

    if (anchored) begin
      current_index = segment_base + cycle;
      if (!out_valid) fail($sformatf("out_valid low at index %0d", current_index));
      if (counting) begin
        counted_cycles++;
        if (out_valid) counted_valid++;
      end
      if (quiet) begin
        if (out_data != 32'd0) fail($sformatf("output %08x with no input", out_data));
      end else if (current_index >= DEPTH) begin
        fail("stimulus exhausted");
      end else begin
        check = expected[current_index];
        if (check[71]) begin
          compared++;
          if (out_data !== check[31:0])
            fail($sformatf("index %0d: out_data %08x, model %08x (I %0d/%0d Q %0d/%0d)", current_index,
                           out_data, check[31:0], sample_i(out_data), sample_i(check[31:0]),
                           sample_q(out_data), sample_q(check[31:0])));
        end
        if (check[70]) measure_phase(check[69:68], check[63:32]);
        for (int s = 0; s < 4; s++) begin
          if (marker_pending[s] && out_data != 32'd0) begin
            latency_measured[s] = upcoming - marker_edge[s];
            marker_pending[s] = 1'b0;
          end
        end
      end
    end

    // Drive the next samples
    if (!rst_n) begin
      in_valid = 4'($urandom);
      in_data = {$urandom, $urandom, $urandom, $urandom};
      epoch_tick = 1'($urandom);
    end else if (!anchored && early_drive && upcoming - release_edge >= RELEASE_TO_ACCEPT) begin
      word = stimulus[segment_base + upcoming - release_edge - RELEASE_TO_ACCEPT];
      in_data = word[127:0];
      in_valid = word[131:128];
      epoch_tick = word[132];
    end else if (!anchored) begin
      in_valid = '0;
      in_data = {$urandom, $urandom, $urandom, $urandom};
      epoch_tick = 1'($urandom);
    end else if (quiet || current_index >= DEPTH) begin
      in_valid = '0;
      in_data = {$urandom, $urandom, $urandom, $urandom};
      epoch_tick = 1'b0;
    end else begin
      word = stimulus[current_index];
      in_data = word[127:0];
      in_valid = word[131:128];
      epoch_tick = word[132];
      if (word[135]) begin
        marker_edge[word[134:133]] = upcoming;
        marker_pending[word[134:133]] = 1'b1;
      end
    end

    if (upcoming == forced_tick_edge) epoch_tick = 1'b1;
    if (anchored) cycle++;
    ->cycle_done;
  end

  function automatic void measure_phase(logic [1:0] source, logic [31:0] reference);
    real angle;
    real error;
    angle = $atan2(real'(sample_q(out_data)), real'(sample_i(out_data))) / TWO_PI;
    error = angle - real'(reference) / 4294967296.0;
    error = error - $floor(error + 0.5);
    if (error < phase_low[source]) phase_low[source] = error;
    if (error > phase_high[source]) phase_high[source] = error;
    phase_count[source]++;
  endfunction

  task automatic wait_index(logic [31:0] target, bit on_time);
    if (target == NOW) return;
    if (on_time && anchored && current_index > int'(target))
      fail($sformatf("program reached index %0d late, at %0d", target, current_index));
    while (!(anchored && current_index >= int'(target))) @(cycle_done);
  endtask

  // One APB transfer; presetn ends it on the master side
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                              output int waits, output bit aborted);
    aborted = 1'b0;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    transfer_start = $realtime;
    transfer_start_edge = edges;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? strobe : 4'b0000;
    pprot = 3'($urandom);
    @(posedge pclk);
    if (!presetn) aborted = 1'b1;
    if (!aborted) begin
      #0.5;
      penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready) break;
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("no PREADY for %04x after %0d cycles", address, waits));
          break;
        end
      end
    end
    read_data = prdata;
    error = pslverr;
    transfer_end = $realtime;
    transfer_end_edge = edges;
    #0.5;

    // Leave the bus idle with random values, since the design must hold its own copy
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'($urandom);
    paddr = 16'($urandom);
    pwdata = $urandom;
    pstrb = 4'($urandom);
  endtask

  task automatic check_response(string what, logic [15:0] address, bit error, int waits, logic [7:0] flags);
    if (!flags[FLAG_EITHER] && error != flags[FLAG_ERROR])
      fail($sformatf("%s %04x: PSLVERR %0d, expected %0d", what, address, error, flags[FLAG_ERROR]));
    if (!error && !flags[FLAG_NO_WAIT] && waits < 1)
      fail($sformatf("%s %04x: PREADY with no wait state", what, address));
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, logic [7:0] flags,
                           logic [31:0] deadline);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    apb_transfer(1'b1, address, data, strobe, read_data, error, waits, aborted);
    if (aborted) fail($sformatf("write %04x cut by presetn", address));
    check_response("write", address, error, waits, flags);
    if (flags[FLAG_DEADLINE] && transfer_end_edge - transfer_start_edge > int'(deadline))
      fail($sformatf("write %04x took %0d cycles, more than %0d", address,
                     transfer_end_edge - transfer_start_edge, deadline));
    last_write_ok = !error;
  endtask

  // Repeat a write from the release of rst_n until the port takes it. Refused tries change nothing,
  // so the accepted one is the earliest that the clk domain can make.
  task automatic write_first(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    int tries;
    tries = 0;
    do begin
      apb_transfer(1'b1, address, data, strobe, read_data, error, waits, aborted);
      tries++;
      if (aborted) fail($sformatf("write %04x cut by presetn", address));
    end while (error && tries < FIRST_WRITE_TRIES);
    if (error) fail($sformatf("write %04x refused %0d times after rst_n release", address, tries));
    $display("note: write %04x taken at try %0d, done %0d clk edges after rst_n release", address, tries,
             transfer_end_edge - release_edge);
    last_write_ok = !error;
  endtask

  task automatic apb_read(logic [15:0] address, logic [31:0] value, logic [31:0] mask, logic [31:0] other,
                          logic [7:0] flags, output logic [31:0] read_data, output bit error);
    bit aborted;
    int waits;
    logic [31:0] want;
    apb_transfer(1'b0, address, 32'($urandom), 4'b0000, read_data, error, waits, aborted);
    if (aborted) fail($sformatf("read %04x cut by presetn", address));
    check_response("read", address, error, waits, flags);
    want = (flags[FLAG_CONDITIONAL] && !last_write_ok) ? other : value;
    if (!error && ((read_data ^ want) & mask) != 32'd0)
      fail($sformatf("read %04x: %08x, expected %08x under mask %08x", address, read_data, want, mask));
    if (error && flags[FLAG_ZERO_ON_ERROR] && read_data != 32'd0)
      fail($sformatf("read %04x: PRDATA %08x with PSLVERR", address, read_data));
  endtask

  // Plain read, with no expectation beyond a good response
  task automatic peek(logic [15:0] address, output logic [31:0] value);
    bit error;
    apb_read(address, 32'd0, 32'd0, 32'd0, 8'd0, value, error);
  endtask

  task automatic assert_resets(bit core, bit apb);
    if (core) begin
      rst_n = 1'b0;
      core_assert_time = $realtime;
      anchored = 1'b0;
      counting = 1'b0;
      drop_deadline = edges + 1 + VALID_DROP;
      core_resets++;
    end
    if (apb) begin
      presetn = 1'b0;
      apb_assert_time = $realtime;
    end
  endtask

  task automatic release_resets(bit core, bit apb, real length, int next_base, bit early = 1'b0);
    if (core) while ($realtime < core_assert_time + length) #0.1;
    if (apb) while ($realtime < apb_assert_time + length) #0.1;
    if (core) begin
      segment_base = next_base;
      release_edge = edges;
      early_drive = early;
      rst_n = 1'b1;
    end
    if (apb) presetn = 1'b1;
  endtask

  task automatic wait_anchor();
    while (!anchored) @(cycle_done);
  endtask

  // Addresses next to a target, to show that a cut transfer touched nothing else
  function automatic logic [15:0] guard_address(logic [15:0] address, bit screen, int n);
    logic [8:0] entry;
    entry = address[10:2];
    if (!screen) return (n == 0) ? (address ^ 16'h0004) : (address ^ 16'h0040);
    if (n < 9) return {address[15:11], entry ^ (9'd1 << n), 2'b00};
    if (n == 9) return {address[15:11], entry + 9'd1, 2'b00};
    if (n == 10) return {address[15:11], entry - 9'd1, 2'b00};
    return address ^ 16'h0800;
  endfunction

  task automatic judge_target(logic [15:0] address, int k, logic [31:0] value, logic [31:0] old_value,
                              logic [31:0] new_value, logic [31:0] reset_value, bit keep, bit made);
    if (!keep) begin
      if (value != reset_value)
        fail($sformatf("sweep %04x step %0d: %08x after rst_n, reset value %08x", address, k, value, reset_value));
    end else if (made) begin
      if (value != new_value)
        fail($sformatf("sweep %04x step %0d: %08x, completed write of %08x", address, k, value, new_value));
    end else if (value != old_value && value != new_value) begin
      fail($sformatf("sweep %04x step %0d: %08x, neither %08x nor %08x", address, k, value, old_value, new_value));
    end
  endtask

  // Cut one write at each cycle of its transfer with rst_n or presetn
  task automatic sweep(bit core, logic [15:0] address, logic [31:0] first, logic [31:0] reset_value,
                       logic [7:0] flags, int next_base);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] guards [GUARDS];
    logic [31:0] read_data;
    bit screen;
    bit keep;
    bit error;
    bit aborted;
    bit made;
    int waits;
    int guard_count;
    int steps;
    real cut_time;
    real step;
    string reset_name;
    screen = flags[FLAG_SCREEN];
    keep = screen || flags[FLAG_KEEP] || !core;
    guard_count = screen ? GUARDS : (keep ? 2 : 0);
    step = core ? clk_period / 2.0 : PCLK_PERIOD / 5.0;

    // Record the target and its neighbours
    peek(address, old_value);
    for (int g = 0; g < guard_count; g++) peek(guard_address(address, screen, g), guards[g]);

    // Time one uncut transfer
    apb_transfer(1'b1, address, old_value, 4'b1111, read_data, error, waits, aborted);
    if (error) fail($sformatf("sweep %04x: plain write refused", address));
    steps = int'((transfer_end - transfer_start) / step) + 3;
    reset_name = core ? "rst_n" : "presetn";
    $display("note: sweep of %s over write %04x, %0d steps", reset_name, address, steps);

    for (int k = 0; k <= steps; k++) begin
      new_value = first ^ (32'h0103_0507 * k);
      if (new_value == old_value) new_value = ~new_value;
      cut_time = 0.0;

      // Start the write and assert the reset k cycles into it
      fork
        apb_transfer(1'b1, address, new_value, 4'b1111, read_data, error, waits, aborted);
        begin
          #(k * step + 0.3);
          cut_time = $realtime;
          assert_resets(core, !core);
        end
      join
      made = !aborted && !error;
      if (core && !error && cut_time + LATE_ERROR_WINDOW < transfer_end)
        fail($sformatf("sweep %04x step %0d: write in flight at rst_n ended without PSLVERR", address, k));
      if (!core && !aborted && transfer_end > cut_time)
        fail($sformatf("sweep %04x step %0d: transfer went on under presetn", address, k));

      // Release and access in the first cycle after
      release_resets(core, !core, RESET_LENGTH, next_base);
      apb_transfer(1'b0, address, 32'd0, 4'b0000, read_data, error, waits, aborted);
      if (!core && error) fail($sformatf("sweep %04x step %0d: first read after presetn refused", address, k));
      if (!error) judge_target(address, k, read_data, old_value, new_value, reset_value, keep, made);
      if (core) begin
        wait_anchor();
        peek(address, read_data);
        judge_target(address, k, read_data, old_value, new_value, reset_value, keep, made);
      end

      // Judge the neighbours
      if (keep) begin
        for (int g = 0; g < guard_count; g++) begin
          peek(guard_address(address, screen, g), value);
          if (value != guards[g])
            fail($sformatf("sweep %04x step %0d: neighbour %04x changed to %08x from %08x", address, k,
                           guard_address(address, screen, g), value, guards[g]));
        end
      end
      old_value = read_data;
    end
  endtask

  // Start a transfer just after a given pclk edge
  task automatic aligned_write(int pclk_edge, logic [15:0] address, logic [31:0] data, output bit error,
                               inout real phase);
    logic [31:0] read_data;
    bit aborted;
    int waits;
    while (pclk_edges < pclk_edge) @(posedge pclk);
    if (pclk_edges != pclk_edge) fail($sformatf("aligned write missed pclk edge %0d", pclk_edge));
    #0.5;
    if (phase < 0.0) phase = $realtime - clk_rise_time;
    else if ($realtime - clk_rise_time > phase + 0.0005 || $realtime - clk_rise_time < phase - 0.0005)
      fail("clk and pclk do not return to the same phase; the periods must be 8.510 ns and 20 ns");
    apb_transfer(1'b1, address, data, 4'b1111, read_data, error, waits, aborted);
  endtask

  // Aligned writes, all at the phase of one calibrated write
  int aligned_landing = -1;
  int aligned_pclk_edge = 0;
  int aligned_slots = 0;
  real aligned_phase = -1.0;

  // Find the clk edge at which a register write takes effect from a control write that turns the
  // output on. Later writes started a whole number of phase repeats after it land a whole number of
  // repeats later.
  task automatic find_landing(logic [31:0] control, int output_delay);
    bit error;
    aligned_phase = -1.0;
    aligned_slots = 0;
    while (psel) @(posedge pclk);
    repeat (12) @(posedge pclk);
    if (out_data != 32'd0) fail("output not idle before the control write");
    aligned_pclk_edge = pclk_edges;
    first_output_edge = 0;
    aligned_write(aligned_pclk_edge, 16'h0004, control, error, aligned_phase);
    if (error) fail("control write refused");
    while (first_output_edge <= 0) @(cycle_done);
    aligned_landing = first_output_edge - output_delay;
    first_output_edge = -1;
    $display("note: control write took effect at clk edge %0d", aligned_landing);
  endtask

  // Make the next aligned write, with a tick forced tick_offset edges before it lands
  task automatic next_aligned_write(logic [15:0] address, logic [31:0] data, int tick_offset, output bit error);
    int landing;
    if (aligned_landing < 0) fail("aligned write before the landing was found");
    aligned_slots++;
    landing = aligned_landing + aligned_slots * PHASE_REPEAT_EDGES;
    forced_tick_edge = landing - tick_offset;
    aligned_write(aligned_pclk_edge + aligned_slots * PHASE_REPEAT, address, data, error, aligned_phase);
    while (edges <= landing - tick_offset + 1) @(posedge clk);
    forced_tick_edge = -1;
  endtask

  // Repeat the control write's transfer as commits, with a tick in the cycle of the commit (no load)
  // and in the next one (load)
  task automatic same_cycle_tick(logic [31:0] control, int output_delay);
    int count;
    bit error;
    logic [31:0] value;
    find_landing(control, output_delay);
    peek(16'h0010, value);
    count = int'(value[15:0]);

    // Tick in the cycle in which the commit executes
    next_aligned_write(16'h0008, 32'd1, 1, error);
    if (error) fail("commit refused");
    peek(16'h0008, value);
    if (value[0] != 1'b1) fail("a tick in the cycle of the commit write loaded the set");
    peek(16'h0010, value);
    if (int'(value[15:0]) != count) fail($sformatf("epoch count %0d after a tick in the commit cycle", value[15:0]));
    apb_write(16'h0008, 32'd0, 4'b1111, 8'd0, 32'd0);

    // Tick in the cycle after it
    next_aligned_write(16'h0008, 32'd1, 0, error);
    if (error) fail("commit refused");
    peek(16'h0008, value);
    if (value[0] != 1'b0) fail("a tick in the cycle after the commit write did not load the set");
    peek(16'h0010, value);
    if (int'(value[15:0]) != count + 1) fail($sformatf("epoch count %0d after a tick in the next cycle", value[15:0]));
  endtask

  // Arm, then make one shadow write that lands tick_offset edges after the edge that samples a
  // loading tick. The committed set must load whatever the write's answer, and a refused write
  // must leave the register as committed.
  task automatic load_window_write(logic [15:0] address, logic [31:0] data, logic [31:0] committed,
                                   int tick_offset, logic [7:0] flags);
    int count;
    bit error;
    logic [31:0] value;
    logic [31:0] want;
    peek(16'h0010, value);
    count = int'(value[15:0]);
    apb_write(16'h0008, 32'd1, 4'b1111, 8'd0, 32'd0);

    // Write into the load window
    next_aligned_write(address, data, tick_offset, error);
    $display("note: shadow write %04x lands %0d edges after the tick, PSLVERR %0d", address, tick_offset, error);
    if (error != flags[FLAG_ERROR])
      fail($sformatf("shadow write %04x %0d edges after the tick: PSLVERR %0d, expected %0d", address,
                     tick_offset, error, flags[FLAG_ERROR]));

    // Check the load and the register
    peek(16'h0008, value);
    if (value[0] != 1'b0) fail($sformatf("tick before shadow write %04x did not load the set", address));
    peek(16'h0010, value);
    if (int'(value[15:0]) != ((count + 1) & 16'hFFFF))
      fail($sformatf("epoch count %0d after a tick, expected %0d", value[15:0], (count + 1) & 16'hFFFF));
    want = flags[FLAG_ERROR] ? committed : data;
    peek(address, value);
    if (value != want) fail($sformatf("shadow %04x holds %08x after the load, expected %08x", address, value, want));

    // Restore the committed word for the next load
    apb_write(address, committed, 4'b1111, 8'd0, 32'd0);
  endtask

  // Make the next aligned write with rst_n asserted so that the top's reset falls offset edges after
  // the write's execute edge. The write ends with PSLVERR and the register keeps its reset value.
  // A screen write may or may not have been made, and the next operation releases rst_n.
  task automatic aligned_cut(logic [15:0] address, logic [31:0] data, logic [31:0] reset_value, int offset,
                             int next_base, bit screen);
    int landing;
    bit error;
    logic [31:0] value;
    if (aligned_landing < 0) fail("aligned cut before the landing was found");
    aligned_slots++;
    landing = aligned_landing + aligned_slots * PHASE_REPEAT_EDGES;

    // Assert rst_n within the cycle before the chosen edge
    fork
      aligned_write(aligned_pclk_edge + aligned_slots * PHASE_REPEAT, address, data, error, aligned_phase);
      begin
        while (edges < landing + offset - 1) @(cycle_done);
        #1.0;
        assert_resets(1'b1, 1'b0);
      end
    join
    $display("note: top reset %0d edges after the execute edge of write %04x, PSLVERR %0d", offset, address, error);
    if (!error)
      fail($sformatf("write %04x cut %0d edges after its execute edge ended without PSLVERR", address, offset));

    // Leave the release after a screen cut to the next operation
    if (screen) return;

    // Check the register after the release
    release_resets(1'b1, 1'b0, RESET_LENGTH, next_base);
    wait_anchor();
    peek(address, value);
    if (value != reset_value)
      fail($sformatf("write %04x cut %0d edges after its execute edge: %08x after rst_n, reset value %08x", address,
                     offset, value, reset_value));
  endtask

  // Release rst_n about 2 ns before a clk edge r chosen so that pclk rises 0.5 to 2 ns after edge r+3,
  // and drive samples from the first edge that takes them. A write whose setup phase starts just after
  // that pclk edge is sampled at the third pclk edge after r+3, the first at which the port sees the
  // clk side running, and it executes at edge r+12.
  task automatic release_and_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, int next_base);
    real edge_r;
    real edge_r3;
    real next_pclk;
    real lead;
    real clk_seen;
    real pclk_seen;
    real release_time;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit found;
    int waits;

    // Predict edge r from the clock edges seen last
    while ($realtime < core_assert_time + RESET_LENGTH) @(posedge clk);
    @(posedge pclk);
    pclk_seen = $realtime;
    @(posedge clk);
    clk_seen = $realtime;
    found = 1'b0;
    for (int k = 1; k <= 400 && !found; k++) begin
      edge_r = clk_seen + k * clk_period;
      edge_r3 = edge_r + 3 * clk_period;
      next_pclk = pclk_seen + PCLK_PERIOD * ($floor((edge_r3 - pclk_seen) / PCLK_PERIOD) + 1.0);
      lead = next_pclk - edge_r3;
      found = edge_r - RELEASE_LEAD > $realtime && lead >= PCLK_LEAD_MIN && lead <= PCLK_LEAD_MAX;
    end
    if (!found) fail("no clk edge r with pclk 0.5 to 2 ns after edge r+3");

    // Release, then find edges r and r+3 and the pclk edge after them
    #(edge_r - RELEASE_LEAD - $realtime);
    release_time = $realtime;
    release_resets(1'b1, 1'b0, RESET_LENGTH, next_base, 1'b1);
    @(posedge clk);
    edge_r = $realtime;
    repeat (3) @(posedge clk);
    edge_r3 = $realtime;
    @(posedge pclk);
    lead = $realtime - edge_r3;
    $display("note: rst_n released %0.3f ns before edge r, pclk rises %0.3f ns after edge r+3", edge_r - release_time,
             lead);
    if (lead < PCLK_LEAD_MIN || lead > PCLK_LEAD_MAX)
      fail($sformatf("pclk rose %0.3f ns after edge r+3, outside %0.1f to %0.1f ns", lead, PCLK_LEAD_MIN,
                     PCLK_LEAD_MAX));

    // Start the write at once
    #0.5;
    apb_transfer(1'b1, address, data, strobe, read_data, error, waits, aborted);
    if (error || aborted) fail($sformatf("write %04x in the first pclk cycle after edge r+3 refused", address));
    last_write_ok = !error;
  endtask

  task automatic wait_pclk_edge(int target);
    if (pclk_edges >= target) fail($sformatf("pclk edge %0d already passed", target));
    do begin
      @(posedge pclk);
      #0.5;
    end while (pclk_edges < target);
  endtask

  // Read once on an idle port, then again in the first pclk cycle after a presetn pulse that ends
  // one phase repeat later. The port takes the second request at the fourth pclk edge after presetn
  // rises, two edges later than the first, so both requests start at the same phase of clk.
  task automatic first_after_presetn(logic [15:0] address, logic [31:0] value);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int idle_waits;
    int waits;
    int origin;
    real phase;

    // Time the access on the idle port
    while (psel) @(posedge pclk);
    wait_pclk_edge(pclk_edges + 2);
    origin = pclk_edges;
    phase = $realtime - clk_rise_time;
    wait_pclk_edge(origin + 2);
    apb_transfer(1'b0, address, 32'd0, 4'b0000, read_data, error, idle_waits, aborted);
    if (error || aborted || read_data != value)
      fail($sformatf("read %04x on the idle port: PSLVERR %0d, %08x", address, error, read_data));

    // Pulse presetn and release it at the phase of the origin
    wait_pclk_edge(origin + PHASE_REPEAT - 10);
    assert_resets(1'b0, 1'b1);
    wait_pclk_edge(origin + PHASE_REPEAT);
    release_resets(1'b0, 1'b1, RESET_LENGTH, 0);
    if ($realtime - clk_rise_time > phase + 0.0005 || $realtime - clk_rise_time < phase - 0.0005)
      fail("clk and pclk do not return to the same phase; the periods must be 8.510 ns and 20 ns");

    // Read in the first cycle
    apb_transfer(1'b0, address, 32'd0, 4'b0000, read_data, error, waits, aborted);
    $display("note: read %04x has %0d wait states on the idle port and %0d just after presetn", address,
             idle_waits, waits);
    if (error || aborted || read_data != value)
      fail($sformatf("read %04x after presetn: PSLVERR %0d, %08x", address, error, read_data));
    if (waits != idle_waits + 2)
      fail($sformatf("read %04x after presetn: %0d wait states, expected %0d", address, waits, idle_waits + 2));
  endtask

  // Run the program of the test
  initial begin
    logic [191:0] op;
    logic [7:0] kind;
    logic [7:0] flags;
    logic [3:0] strobe;
    logic [3:0] select;
    logic [15:0] address;
    logic [31:0] target;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] aux;
    logic [31:0] read_data;
    logic [31:0] end_index;
    int offset;
    bit error;
    end_index = 0;
    #0.1;

    // Release both resets after the shortest specified length
    #(RESET_LENGTH + 40.0);
    release_resets(1'b1, 1'b1, RESET_LENGTH, 0);

    for (int i = 0; i < OP_DEPTH; i++) begin
      op = program_word[i];
      kind = op[191:184];
      flags = op[183:176];
      strobe = op[175:172];
      select = op[171:168];
      address = op[167:152];
      target = op[127:96];
      data = op[95:64];
      mask = op[63:32];
      aux = op[31:0];
      offset = int'($signed(op[135:128]));
      if (kind == OP_END) begin
        end_index = target;
        break;
      end
      wait_index(target, flags[FLAG_DEADLINE]);
      case (kind)
        OP_WRITE: apb_write(address, data, strobe, flags, aux);
        OP_READ: apb_read(address, data, mask, aux, flags, read_data, error);
        OP_WAIT: ;
        OP_ASSERT: begin
          #(real'(data) / 1000.0);
          assert_resets(select[SELECT_CORE], select[SELECT_APB]);
        end
        OP_RELEASE: release_resets(select[SELECT_CORE], select[SELECT_APB], real'(data) / 1000.0, int'(aux),
                                   select[SELECT_EARLY]);
        OP_SWEEP: sweep(select[SELECT_CORE], address, data, mask, flags, int'(aux));
        OP_QUIET: quiet = flags[0];
        OP_SAME_CYCLE: same_cycle_tick(data, int'(aux));
        OP_FIND_LANDING: find_landing(data, int'(aux));
        OP_LOAD_WINDOW: load_window_write(address, data, mask, int'(aux), flags);
        OP_FIRST_AFTER_PRESETN: first_after_presetn(address, data);
        OP_WRITE_FIRST: write_first(address, data, strobe);
        OP_CUT_ALIGNED: aligned_cut(address, data, mask, offset, int'(aux), flags[FLAG_SCREEN]);
        OP_RELEASE_WRITE: release_and_write(address, data, strobe, int'(aux));
        OP_NOTE: begin
          $display("note: step %0d at index %0d", data, current_index);
          if (flags[0]) $display("FIGURE sustained_start_ns %0.1f", $realtime);
        end
        default: fail($sformatf("unknown operation %0d at %0d", kind, i));
      endcase
    end

    wait_index(end_index, 1'b0);
    for (int s = 0; s < 4; s++) begin
      if (marker_pending[s]) fail($sformatf("impulse of source %0d never reached the output", s));
    end
    finish_run();
  end

  // Watchdog
  initial begin
    real limit;
    #0.2;
    limit = 0.0;
    for (int i = 0; i < OP_DEPTH; i++) begin
      if (program_word[i][191:184] == OP_END) begin
        limit = real'(program_word[i][95:64]) * 1000.0;
        break;
      end
    end
    if (limit == 0.0) begin
      fail("program has no end");
      finish_run();
    end else begin
      #(limit);
      fail("watchdog expired");
      finish_run();
    end
  end

endmodule
