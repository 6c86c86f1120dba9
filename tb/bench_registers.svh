  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h001;
  localparam bit [11:0] ADDR_SCRATCH = 12'h002;
  localparam bit [11:0] ADDR_CMD_SID = 12'h010;
  localparam bit [11:0] ADDR_CMD_OXID = 12'h011;
  localparam bit [11:0] ADDR_CMD_ARG = 12'h012;
  localparam bit [11:0] ADDR_CMD_OP = 12'h013;
  localparam bit [11:0] ADDR_CMD_RESULT = 12'h014;
  localparam bit [11:0] ADDR_DRAIN_ACK = 12'h018;
  localparam bit [11:0] ADDR_COUNTER = 12'h100;
  localparam bit [11:0] ADDR_QUEUE_FRAMES = 12'h140;
  localparam bit [31:0] ID_VALUE = 32'h4643_5258;

  localparam int ACCESS_CYCLES = 4000;        // register cycles before the host gives up on an access
  localparam int ANSWER_CYCLES = 16;          // a read or write, with the core out of reset
  localparam int COMMAND_CYCLES = 64;         // a command once the sweep has ended
  bit answer_timed = 1'b0;                     // the core is known to be out of reset and sweep

  // REGISTER HOST
  // Four-phase: request with stable address and data, acknowledge, request low, acknowledge low.
  bit register_busy = 1'b0;
  bit host_reset = 1'b0;                       // a test resets the port, so the host abandons its access
  bit reg_req_seen = 1'b0;
  bit reg_ack_seen = 1'b0;
  bit reg_reset_seen = 1'b0;
  bit core_reset_seen = 1'b0;
  logic [31:0] reg_rdata_seen;
  logic reg_error_seen;

  // The handshake runs in one process of its own, and tests hand it their accesses.
  bit          host_go = 1'b0;
  bit          host_done = 1'b0;
  bit          host_write_request;
  bit [11:0]   host_address;
  bit [31:0]   host_data;
  bit [31:0]   host_read_data;
  bit          host_error;

  task automatic register_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, output bit error);
    while (register_busy) @(posedge clk_reg);
    register_busy = 1'b1;
    host_write_request = write;
    host_address = address;
    host_data = data;
    host_done = 1'b0;
    host_go = 1'b1;
    wait (host_done);
    read_data = host_read_data;
    error = host_error;
    register_busy = 1'b0;
  endtask

  initial begin
    forever begin
      int waited;

      wait (host_go);
      host_go = 1'b0;
      @(negedge clk_reg);
      reg_write = host_write_request;
      reg_addr = host_address;
      reg_wdata = host_data;
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b1 && waited < ACCESS_CYCLES && !host_reset);
      host_read_data = reg_rdata;
      host_error = reg_error === 1'b1;
      if (waited >= ACCESS_CYCLES) fail($sformatf("no acknowledge for register %03h", host_address));
      if (host_write_request && !host_reset && reg_rdata !== 32'h0) begin
        fail($sformatf("write of register %03h answered with read data %08h", host_address, reg_rdata));
      end
      if (verbose) begin
        $display("BENCH %0.3f ns: register %03h %s %08h%s after %0d cycles", $realtime, host_address,
                 host_write_request ? "write" : "read ", host_write_request ? host_data : host_read_data,
                 host_error ? " refused" : "", waited);
      end
      if (answer_timed && !host_reset) begin
        int limit = (host_address == ADDR_CMD_OP || host_address == ADDR_DRAIN_ACK) ? COMMAND_CYCLES : ANSWER_CYCLES;

        if (waited > limit) begin
          fail($sformatf("register %03h answered after %0d cycles, over %0d", host_address, waited, limit));
        end
      end
      @(negedge clk_reg);
      reg_req = 1'b0;
      reg_wdata = 32'(next_random());
      reg_addr = 12'(next_random());
      reg_write = next_random() % 2 == 0;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b0 && waited < ACCESS_CYCLES && !host_reset);
      if (waited >= ACCESS_CYCLES) fail($sformatf("acknowledge of register %03h never dropped", host_address));
      host_done = 1'b1;
    end
  end

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit error;

    register_access(1'b0, address, 32'h0, value, error);
    if (error) fail($sformatf("read of register %03h refused", address));
  endtask

  task automatic reg_write_value(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    bit        error;

    register_access(1'b1, address, value, ignored, error);
    if (error) fail($sformatf("write of register %03h refused", address));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] value, input bit [31:0] mask = '1);
    bit [31:0] seen;

    reg_read(address, seen);
    if ((seen & mask) != (value & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, seen, value, mask));
    end
  endtask

  // HANDSHAKE CHECKS
  always @(posedge clk_reg) begin
    if (checking && rst_reg_n && !host_reset) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b1 && !reg_ack_seen && !reg_req_seen) fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && reg_ack_seen && reg_req_seen) fail("reg_ack fell while the request was high");
      if (reg_ack === 1'b1 && reg_ack_seen && (reg_rdata !== reg_rdata_seen || reg_error !== reg_error_seen)) begin
        fail("register read data or error changed while reg_ack was high");
      end
    end
    if (checking && reg_ack !== 1'b1 && (reg_rdata !== 32'h0 || reg_error !== 1'b0)) begin
      fail($sformatf("reg_rdata %08h and reg_error %b without reg_ack", reg_rdata, reg_error));
    end
    if (checking && !rst_reg_n && reg_reset_seen === 1'b0 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0 || reg_error !== 1'b0)) begin
      fail("register outputs not low while the register port is in reset");
    end
    if (checking && !rst_core_n && core_reset_seen === 1'b0 && reg_ack === 1'b1 && !reg_ack_seen) begin
      fail("reg_ack rose while the core was in reset");
    end
    reg_reset_seen = rst_reg_n;
    core_reset_seen = rst_core_n;
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack === 1'b1;
    reg_rdata_seen = reg_rdata;
    reg_error_seen = reg_error;
  end

  // FIRMWARE COMMANDS
  bit [31:0] last_result;

  task automatic command(input bit [2:0] operation, input bit [39:0] key, input int argument, output bit error);
    bit [31:0] ignored;

    reg_write_value(ADDR_CMD_SID, {8'h00, key[39:16]});
    reg_write_value(ADDR_CMD_OXID, {16'h0000, key[15:0]});
    reg_write_value(ADDR_CMD_ARG, 32'(argument));
    register_access(1'b1, ADDR_CMD_OP, {29'h0, operation}, ignored, error);
    reg_read(ADDR_CMD_RESULT, last_result);
    if (last_result[1] != error) begin
      fail($sformatf("command %0d on %010h: reg_error %b but result refused bit %b", operation, key, error,
                     last_result[1]));
    end
  endtask

  task automatic install(input bit [39:0] key, input int queue, input bit refuse = 1'b0);
    bit error;

    command(FW_INSTALL, key, queue, error);
    if (error != refuse) fail($sformatf("install of %010h on queue %0d %s", key, queue, error ? "refused" : "accepted"));
    if (!error) begin
      expect_event(EV_SPLICE);
      if (state_of(key) == XCH_NONE) set_entries[set_of(key)]++;
      exchange_state[key] = XCH_ACTIVE;
      exchange_owner[key] = queue;
    end
  endtask

  task automatic migrate(input bit [39:0] key, input int target, output int slot, input bit refuse = 1'b0);
    bit error;
    int old_queue = exchange_owner.exists(key) ? exchange_owner[key] : -1;

    announced_key = key;
    announced_queue = old_queue;
    announced_target = target;
    announced = !refuse;
    command(FW_MIGRATE, key, target, error);
    announced = 1'b0;
    slot = -1;
    if (error != refuse) fail($sformatf("migration of %010h to %0d %s", key, target, error ? "refused" : "accepted"));
    if (!error) begin
      expect_event(EV_MIGRATE);
      slot = int'(last_result[5:4]);
      if (!migrations[slot].active) begin
        open_migration(slot, key, old_queue, target);
      end else if (migrations[slot].key != key) begin
        fail($sformatf("migration given slot %0d, which is still busy", slot));
      end
      exchange_state[key] = XCH_MIGRATING;
      exchange_owner[key] = target;
    end
  endtask

  // The scoreboard treats the acknowledge as given from the request on, since the splice can
  // reach the fabric before reg_ack does.
  task automatic drain_acknowledge(input int slot, input bit refuse = 1'b0);
    bit [31:0] ignored;
    bit        error;
    bit        was_given;

    if (slot < 0) return;
    was_given = migrations[slot].acknowledged;
    migrations[slot].acknowledged = 1'b1;
    register_access(1'b1, ADDR_DRAIN_ACK, 32'(slot), ignored, error);
    if (error != refuse) fail($sformatf("drain acknowledge of slot %0d %s", slot, error ? "refused" : "accepted"));
    if (error) begin
      migrations[slot].acknowledged = was_given;
      expect_event(EV_ACK_REFUSED);
    end else begin
      expect_event(EV_SPLICE);
    end
    if (!error && migrations[slot].active) begin
      exchange_state[migrations[slot].key] = XCH_ACTIVE;
    end
  endtask

  function automatic void migration_done(int slot);
    if (slot < 0) return;
    if (migrations[slot].active && migration_slot_of.exists(migrations[slot].key)) begin
      migration_slot_of.delete(migrations[slot].key);
    end
    migrations[slot].active = 1'b0;
  endfunction

  task automatic retire(input bit [39:0] key, input bit refuse = 1'b0);
    bit error;

    command(FW_RETIRE, key, 0, error);
    if (error != refuse) fail($sformatf("retire of %010h %s", key, error ? "refused" : "accepted"));
    if (!error) begin
      exchange_state[key] = XCH_RETIRING;
      expect_event(EV_RETIRE);
      expect_event(EV_SPLICE);
    end
  endtask

  task automatic read_entry(input bit [39:0] key, output bit [31:0] result);
    bit error;

    command(FW_READ, key, 0, error);
    if (error) fail($sformatf("read of entry %010h refused", key));
    result = last_result;
  endtask

  // STATISTICS
  int counter_base [EVENTS];
  int counter_now [EVENTS];
  int queue_base [16];
  int queue_now [16];

  task automatic read_statistics();
    for (int event_number = 0; event_number < EVENTS; event_number++) begin
      bit [31:0] value;

      reg_read(ADDR_COUNTER + 12'(event_number), value);
      counter_now[event_number] = int'(value);
    end
    for (int queue = 0; queue < 16; queue++) begin
      bit [31:0] value;

      queue_now[queue] = 0;
      if (queue < queue_count || queue == 15) begin
        reg_read(ADDR_QUEUE_FRAMES + 12'(queue), value);
        queue_now[queue] = int'(value);
      end
    end
  endtask

  task automatic statistics_baseline();
    read_statistics();
    counter_base = counter_now;
    queue_base = queue_now;
  endtask

  function automatic int counted(int event_number);
    return counter_now[event_number] - counter_base[event_number];
  endfunction

  task automatic wait_sweep_done();
    bit [31:0] status;
    int        polls = 0;

    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) fail("owner table sweep never ended");
  endtask
