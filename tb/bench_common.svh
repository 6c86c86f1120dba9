  // RUN STATE
  string   run_name = "";
  bit      verbose = 1'b0;
  int      error_count = 0;
  int      errors_shown = 0;
  bit      checking = 1'b0;                    // outputs are judged once the first reset has acted
  longint  core_cycle = 0;
  realtime core_edge_time = 0.0;
  realtime core_edge_step = 8.695;
  realtime run_limit_ns = 2.0e6;
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  localparam int MOST_ERRORS_SHOWN = 40;

  function automatic void fail(string text);
    error_count++;
    if (errors_shown < MOST_ERRORS_SHOWN) begin
      $display("ERROR %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, text);
      errors_shown++;
    end
    if (error_count >= 4 * MOST_ERRORS_SHOWN) begin
      $display("BENCH %s: stopped after %0d errors", run_name, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("BENCH %0.3f ns: %s", $realtime, text);
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator, so a run repeats whatever seed $urandom is given.
  function automatic bit [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic mac_cycles(input int count);
    repeat (count) @(posedge clk_mac);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  // WATCHDOG
  initial begin
    do begin
      #1000;
    end while ($realtime <= run_limit_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", run_name, run_limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic bench_start();
    int seed;

    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h1000_0001;
    error_count = 0;
    errors_shown = 0;
    checking = 1'b0;
    frame_count = 0;
    for (int port = 0; port < 2; port++) begin
      mac_valid[port] = 1'b0;
      mac_data[port] = '0;
      mac_keep[port] = '0;
      mac_sof[port] = '0;
      mac_eof[port] = '0;
      mac_crc_ok[port] = 1'b0;
      offered[port] = 0;
      port_serial[port] = 0;
      mac_busy[port] = 1'b0;
      mac_queue[port].delete();
    end
    ready_mode = READY_HIGH;
    ready_low_percent = 0;
    delivered_frames = 0;
    delivered_markers = 0;
    for (int queue = 0; queue < 16; queue++) delivered_per_queue[queue] = 0;
    capture_open = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    register_busy = 1'b0;
    fork
      mac_port_process(0);
      mac_port_process(1);
    join_none
  endtask

  task automatic bench_finish();
    if (stray_bytes > 0) $display("BENCH %0d frames carried data in bytes that are not kept", stray_bytes);
    if (error_count == 0) begin
      $display("BENCH %s: %0d frames offered, %0d delivered, %0d markers", run_name,
               offered[0] + offered[1], delivered_frames, delivered_markers);
      $display("BENCH PASS");
    end else begin
      $display("BENCH %s: %0d errors", run_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask
