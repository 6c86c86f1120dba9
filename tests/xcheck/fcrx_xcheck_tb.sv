module fcrx_xcheck_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 8.695;
  localparam real MAC_PERIOD = 9.411;
  localparam real REG_PERIOD = 20.0;

  // MINIMUM RESET LENGTHS
  localparam real MAC_RESET_NS = 30.0;
  localparam real CORE_RESET_NS = 60.0;
  localparam real REG_RESET_NS = 60.0;

  localparam int SWEEP_CYCLES = 512;
  localparam int ACCESS_CYCLES = 200;          // register cycles before an access is given up
  localparam bit [31:0] ID_VALUE = 32'h4643_5258;

  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_mac_n = 1'bx;
  logic rst_reg_n = 1'bx;

  logic        mac_valid [2];
  logic [63:0] mac_data [2];
  logic [7:0]  mac_keep [2];
  logic [2:0]  mac_sof [2];
  logic [2:0]  mac_eof [2];
  logic        mac_crc_ok [2];

  logic         fab_valid;
  logic         fab_ready = 1'bx;
  logic [127:0] fab_data;
  logic [15:0]  fab_keep;
  logic         fab_first;
  logic         fab_last;
  logic [3:0]   fab_queue;
  logic         fab_marker;
  logic [2:0]   fab_error;

  logic        reg_req = 1'bx;
  logic        reg_write = 1'bx;
  logic [11:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic       scan_en = 1'bx;
  logic       test_mode = 1'bx;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  fcrx dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_mac     (clk_mac),
    .rst_mac_n   (rst_mac_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .mac0_valid  (mac_valid[0]),
    .mac0_data   (mac_data[0]),
    .mac0_keep   (mac_keep[0]),
    .mac0_sof    (mac_sof[0]),
    .mac0_eof    (mac_eof[0]),
    .mac0_crc_ok (mac_crc_ok[0]),
    .mac1_valid  (mac_valid[1]),
    .mac1_data   (mac_data[1]),
    .mac1_keep   (mac_keep[1]),
    .mac1_sof    (mac_sof[1]),
    .mac1_eof    (mac_eof[1]),
    .mac1_crc_ok (mac_crc_ok[1]),
    .fab_valid   (fab_valid),
    .fab_ready   (fab_ready),
    .fab_data    (fab_data),
    .fab_keep    (fab_keep),
    .fab_first   (fab_first),
    .fab_last    (fab_last),
    .fab_queue   (fab_queue),
    .fab_marker  (fab_marker),
    .fab_error   (fab_error),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Phases are offset so that no two clock edges meet.
  initial #1.3 forever #(MAC_PERIOD / 2) clk_mac = ~clk_mac;
  initial #3.1 forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // WATCHED OUTPUTS
  // Control outputs are watched from the end of the first reset pulses to the end of the
  // run, the fabric outputs and scan_out at each falling edge of clk_core and the register
  // outputs at each falling edge of clk_reg.
  bit watching = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int beats = 0;
  int frames = 0;
  int failures = 0;
  bit unknown_at_start;

  task automatic unknown(string name, string value);
    unknown_samples++;
    if (unknown_samples <= 20) begin
      $display("XCHECK %0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  always @(negedge clk_core) begin
    if (watching) begin
      samples++;
      if ($isunknown(fab_valid)) unknown("fab_valid", $sformatf("%b", fab_valid));
      if ($isunknown(fab_first)) unknown("fab_first", $sformatf("%b", fab_first));
      if ($isunknown(fab_last)) unknown("fab_last", $sformatf("%b", fab_last));
      if ($isunknown(fab_marker)) unknown("fab_marker", $sformatf("%b", fab_marker));
      if ($isunknown(fab_queue)) unknown("fab_queue", $sformatf("%b", fab_queue));
      if ($isunknown(fab_error)) unknown("fab_error", $sformatf("%b", fab_error));
      if (test_mode === 1'b0 && $isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge clk_reg) begin
    if (watching) begin
      if ($isunknown(reg_ack)) unknown("reg_ack", $sformatf("%b", reg_ack));
      if ($isunknown(reg_error)) unknown("reg_error", $sformatf("%b", reg_error));
    end
  end

  // FABRIC STALLS
  bit stalling = 1'b0;
  int core_cycle = 0;

  always @(negedge clk_core) begin
    core_cycle++;
    if (stalling) fab_ready = core_cycle % 3 != 0;
  end

  // DELIVERED FRAMES
  always @(posedge clk_core) begin
    if (fab_valid === 1'b1 && fab_ready === 1'b1) begin
      beats++;
      if (fab_last === 1'b1) frames++;
    end
  end

  task automatic fail(string message);
    failures++;
    $display("XCHECK %0.3f ns: %s", $realtime, message);
  endtask

  // INPUT DRIVERS
  // Inputs change at falling edges, away from the edges that sample them.
  task automatic mac_idle(int port);
    mac_valid[port] = 1'b0;
    mac_data[port] = '0;
    mac_keep[port] = '0;
    mac_sof[port] = '0;
    mac_eof[port] = '0;
    mac_crc_ok[port] = 1'b0;
  endtask

  task automatic mac_unknown(int port);
    mac_valid[port] = 1'bx;
    mac_data[port] = 'x;
    mac_keep[port] = 'x;
    mac_sof[port] = 'x;
    mac_eof[port] = 'x;
    mac_crc_ok[port] = 1'bx;
  endtask

  // A header-only frame of three words (R_CTL, TYPE and OX_ID as given).
  task automatic mac_frame(int port, bit [7:0] r_ctl, bit [7:0] fc_type, bit [15:0] ox_id, bit crc_ok = 1'b1);
    bit [63:0] words [3];

    words[0] = {r_ctl, 24'h01_02_03, 8'h00, 24'h0A_0B_00 | 24'(port)};
    words[1] = {fc_type, 24'h29_00_00, 8'h01, 8'h00, 16'h0000};
    words[2] = {ox_id, 16'hFFFF, 32'h0000_0000};
    for (int index = 0; index < 3; index++) begin
      @(negedge clk_mac);
      mac_valid[port] = 1'b1;
      mac_data[port] = words[index];
      mac_keep[port] = 8'hFF;
      mac_sof[port] = (index == 0) ? 3'd1 : 3'd0;
      mac_eof[port] = (index == 2) ? 3'd1 : 3'd0;
      mac_crc_ok[port] = index == 2 && crc_ok;
    end
    @(negedge clk_mac);
    mac_idle(port);
    repeat (6) @(negedge clk_mac);
  endtask

  task automatic register_access(bit write, bit [11:0] address, bit [31:0] write_data, output logic [31:0] data,
                                 output logic error);
    int waited = 0;

    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write_data;
    reg_req = 1'b1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_CYCLES);
    data = reg_rdata;
    error = reg_error;
    if (waited >= ACCESS_CYCLES) fail($sformatf("no acknowledge for register %03h", address));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_CYCLES);
    if (waited >= ACCESS_CYCLES) fail($sformatf("acknowledge of register %03h stays high", address));
  endtask

  task automatic register_read(bit [11:0] address, output logic [31:0] data);
    logic error;

    register_access(1'b0, address, 32'd0, data, error);
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] write_data, output logic error);
    logic [31:0] data;

    register_access(1'b1, address, write_data, data, error);
  endtask

  task automatic wait_sweep();
    logic [31:0] status;

    repeat (SWEEP_CYCLES) @(posedge clk_core);
    for (int poll = 0; poll < 8; poll++) begin
      register_read(12'h001, status);
      if (status[0] === 1'b0) return;
      repeat (64) @(posedge clk_core);
    end
    fail($sformatf("sweep_busy still set, STATUS %08h", status));
  endtask

  task automatic check_id();
    logic [31:0] id;

    register_read(12'h000, id);
    if (id !== ID_VALUE) fail($sformatf("ID reads %08h", id));
  endtask

  // Steered, exception and CRC-error frames on both ports, with the fabric stalling every
  // third cycle, beside an install command and a refused drain acknowledge.
  task automatic traffic();
    logic error;

    stalling = 1'b1;
    fork
      begin
        mac_frame(0, 8'h06, 8'h08, 16'h1000);
        mac_frame(0, 8'h01, 8'h08, 16'h1000);
        mac_frame(0, 8'h07, 8'h08, 16'h1001, 1'b0);
      end
      begin
        mac_frame(1, 8'h22, 8'h01, 16'h2000);
        mac_frame(1, 8'h06, 8'h08, 16'h2001);
        mac_frame(1, 8'h05, 8'h08, 16'h2001);
      end
      begin
        register_write(12'h010, 32'h000A_0B07, error);
        register_write(12'h011, 32'h0000_3000, error);
        register_write(12'h012, 32'h0000_0003, error);
        register_write(12'h013, 32'h0000_0001, error);
        register_write(12'h018, 32'h0000_0000, error);
        if (error !== 1'b1) fail("drain acknowledge of an idle slot was not refused");
      end
    join
    repeat (100) @(posedge clk_core);
    stalling = 1'b0;
    fab_ready = 1'b1;
  endtask

  // RUN
  initial begin
    logic [31:0] data;

    // Every input but the clocks is unknown for the first cycles. The design's assertions are
    // held off until the resets are low, because they are qualified by them.
    $assertoff(0, dut);
    mac_unknown(0);
    mac_unknown(1);
    repeat (3) @(negedge clk_core);
    unknown_at_start = $isunknown({fab_valid, fab_first, fab_last, fab_marker, fab_queue, fab_error, reg_ack,
                                   reg_error});

    // All three resets at their minimum lengths, from the same time
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_reg_n = 1'b0;
    mac_idle(0);
    mac_idle(1);
    fab_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #0.1 $asserton(0, dut);
    fork
      #(MAC_RESET_NS) rst_mac_n = 1'b1;
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(REG_RESET_NS) rst_reg_n = 1'b1;
    join
    watching = 1'b1;
    $display("XCHECK %0.3f ns: resets released, outputs watched from here to the end", $realtime);

    wait_sweep();
    check_id();
    traffic();

    // Each reset alone, with a frame or an access in flight
    fork
      mac_frame(0, 8'h06, 8'h08, 16'h1100);
      begin
        repeat (2) @(negedge clk_mac);
        rst_mac_n = 1'b0;
        #(MAC_RESET_NS) rst_mac_n = 1'b1;
      end
    join
    traffic();

    fork
      register_read(12'h002, data);
      begin
        repeat (2) @(negedge clk_reg);
        rst_reg_n = 1'b0;
        #(REG_RESET_NS) rst_reg_n = 1'b1;
      end
    join
    check_id();

    fork
      mac_frame(1, 8'h06, 8'h08, 16'h2100);
      begin
        repeat (2) @(negedge clk_mac);
        rst_core_n = 1'b0;
        #(CORE_RESET_NS) rst_core_n = 1'b1;
      end
    join
    wait_sweep();
    check_id();
    traffic();

    // RESULT
    $display("XCHECK %0d core cycles watched, %0d unknown samples, %0d beats and %0d frames delivered",
             samples, unknown_samples, beats, frames);
    if (frames == 0) fail("no frame reached the fabric");
    if (!unknown_at_start) fail("every control output was known before the resets, so the run did not start from X");
    if (unknown_samples > 0 || failures > 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50us;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
