// Register port, firmware commands and statistics counters.
module fcrx_regs
  import fcrx_pkg::*;
#(
  parameter int QUEUES = 8
) (
  // CLOCKS AND RESETS
  input  logic              clk_reg,
  input  logic              rst_reg_n,
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              test_mode,

  // REGISTER PORT
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,

  // FIRMWARE OPERATIONS
  output logic              fw_valid,
  output fcrx_fw_req_t      fw_req,
  input  logic              fw_ready,
  input  logic              fw_done,
  input  fcrx_fw_rsp_t      fw_rsp,

  // STATUS AND STATISTICS
  input  logic              sweep_busy,
  input  logic [7:0]        migration_status,   // slots ackable, slots busy
  input  logic [EVENTS-1:0] events,
  input  logic              tx_frame_valid,
  input  logic [3:0]        tx_frame_queue
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_SCRATCH = 12'h002;
  localparam logic [11:0] ADDR_CMD_SID = 12'h010;
  localparam logic [11:0] ADDR_CMD_OXID = 12'h011;
  localparam logic [11:0] ADDR_CMD_ARG = 12'h012;
  localparam logic [11:0] ADDR_CMD_OP = 12'h013;
  localparam logic [11:0] ADDR_CMD_RESULT = 12'h014;
  localparam logic [11:0] ADDR_DRAIN_ACK = 12'h018;
  localparam logic [5:0]  PAGE_COUNTER = 6'h04;      // 0x100 to 0x13F
  localparam logic [7:0]  PAGE_QUEUE_FRAMES = 8'h14; // 0x140 to 0x14F
  localparam logic [31:0] BLOCK_ID = 32'h4643_5258;

  localparam int COUNTED_QUEUES = QUEUES + 1;        // the last one is the exception queue

  // REGISTER CLOCK SIDE
  logic        request;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_alive;
  logic        core_busy;
  logic        core_ack;
  logic [31:0] result_data;
  logic        result_error;
  logic        core_rst_reg_n;
  logic        link_rst_n;
  logic        core_up_sync;
  logic        core_busy_sync;
  logic        core_ack_sync;

  // CORE STATE IN THE REGISTER CLOCK
  // The core reset clears the copies of core_alive and core_ack at once, so no
  // acknowledge is taken while the core is in reset, even one that was still
  // in the synchronizer when the reset came.
  fcrx_reset_sync u_core_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_reg_n)
  );

  assign link_rst_n = rst_reg_n & core_rst_reg_n;

  fcrx_sync u_core_up_sync (
    .clk      (clk_reg),
    .rst_n    (link_rst_n),
    .async_in (core_alive),
    .sync_out (core_up_sync)
  );

  fcrx_sync u_core_ack_sync (
    .clk      (clk_reg),
    .rst_n    (link_rst_n),
    .async_in (core_ack),
    .sync_out (core_ack_sync)
  );

  fcrx_sync u_core_busy_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .async_in (core_busy),
    .sync_out (core_busy_sync)
  );

  // HOST HANDSHAKE
  // The state is request and reg_ack themselves. A request starts only while
  // the core is out of reset and idle, which also covers an access that the
  // core still finishes after a register reset. A core reset during an access
  // withdraws the request, and the access starts again once the core is back.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
        reg_error <= 1'b0;
      end
    end else if (request) begin
      if (!core_up_sync) begin
        request <= 1'b0;
      end else if (core_ack_sync) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= result_data;
        reg_error <= result_error;
      end
    end else if (reg_req && core_up_sync && !core_busy_sync) begin
      request <= 1'b1;
    end
  end

  // Held for the core until the acknowledge comes back.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      hold_write <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
    end else if (!request && !reg_ack) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // CORE CLOCK SIDE

  // REQUEST IN THE CORE CLOCK
  // After a core reset a request is served only once it has been seen low, so
  // an access withdrawn by the register side is never served twice. The check
  // waits until the synchronizer holds samples taken after the reset.
  logic       request_sync;
  logic [1:0] settle;
  logic       armed;

  fcrx_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign core_alive = settle[0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle <= '0;
      armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      armed <= armed || (settle[1] && !request_sync);
    end
  end

  // STATISTICS COUNTERS
  // Event pulses are registered first. A counter read in the cycle of its
  // increment returns the old value, and the increment is kept.
  logic [EVENTS-1:0]                    event_pulse;
  logic [COUNTED_QUEUES-1:0]            queue_pulse;
  logic [EVENTS-1:0][31:0]              event_count;
  logic [COUNTED_QUEUES-1:0][31:0]      queue_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_pulse <= '0;
      queue_pulse <= '0;
    end else begin
      event_pulse <= events;
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_pulse[queue] <= tx_frame_valid && tx_frame_queue == 4'(queue);
      end
      queue_pulse[QUEUES] <= tx_frame_valid && tx_frame_queue == QUEUE_EXCEPTION;
    end
  end

  for (genvar index = 0; index < EVENTS; index++) begin : g_event_count
    logic        count_clk;
    logic [31:0] count;

    fcrx_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (event_pulse[index]),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign event_count[index] = count;
  end

  for (genvar index = 0; index < COUNTED_QUEUES; index++) begin : g_queue_count
    logic        count_clk;
    logic [31:0] count;

    fcrx_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (queue_pulse[index]),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign queue_count[index] = count;
  end

  // ADDRESS DECODE
  logic        counter_hit;
  logic        queue_hit;
  logic [3:0]  queue_index;
  logic        readable;
  logic        writable;
  logic        command;
  logic        command_ok;
  logic [31:0] read_value;
  logic [31:0] scratch;
  logic [23:0] cmd_sid;
  logic [15:0] cmd_oxid;
  logic [3:0]  cmd_arg;
  logic [31:0] cmd_result;
  logic [31:0] status;

  assign status = {8'd0, migration_status[7:4], migration_status[3:0], 4'd0, 4'(QUEUES), 7'd0, sweep_busy};

  assign counter_hit = hold_addr[11:6] == PAGE_COUNTER && hold_addr[5:0] < 6'(EVENTS);
  assign queue_hit = hold_addr[11:4] == PAGE_QUEUE_FRAMES
                     && (hold_addr[3:0] < 4'(QUEUES) || hold_addr[3:0] == QUEUE_EXCEPTION);
  assign queue_index = hold_addr[3:0] == QUEUE_EXCEPTION ? 4'(QUEUES) : hold_addr[3:0];

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    command = 1'b0;
    read_value = '0;
    case (hold_addr)
      ADDR_ID: begin
        readable = 1'b1;
        read_value = BLOCK_ID;
      end
      ADDR_STATUS: begin
        readable = 1'b1;
        read_value = status;
      end
      ADDR_SCRATCH: begin
        readable = 1'b1;
        writable = 1'b1;
        read_value = scratch;
      end
      ADDR_CMD_SID: begin
        readable = 1'b1;
        writable = 1'b1;
        read_value = {8'd0, cmd_sid};
      end
      ADDR_CMD_OXID: begin
        readable = 1'b1;
        writable = 1'b1;
        read_value = {16'd0, cmd_oxid};
      end
      ADDR_CMD_ARG: begin
        readable = 1'b1;
        writable = 1'b1;
        read_value = {28'd0, cmd_arg};
      end
      ADDR_CMD_OP: begin
        command = 1'b1;
      end
      ADDR_CMD_RESULT: begin
        readable = 1'b1;
        read_value = cmd_result;
      end
      ADDR_DRAIN_ACK: begin
        command = 1'b1;
      end
      default: begin
        if (counter_hit) begin
          readable = 1'b1;
          read_value = event_count[hold_addr[4:0]];
        end else if (queue_hit) begin
          readable = 1'b1;
          read_value = queue_count[queue_index];
        end
      end
    endcase
  end

  // Operation codes other than install, migrate, retire and read are refused.
  assign command_ok = hold_addr == ADDR_DRAIN_ACK
                      || (hold_wdata[2:0] >= FW_INSTALL && hold_wdata[2:0] <= FW_READ);

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_ISSUE,
    ACCESS_WAIT,
    ACCESS_ACK,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t access_state;
  logic          start;
  logic          issue;
  logic          command_op;
  logic          finish;

  assign start = access_state == ACCESS_IDLE && request_sync && armed;
  assign finish = fw_done && (access_state == ACCESS_WAIT || (access_state == ACCESS_ISSUE && fw_ready));
  assign issue = start && hold_write && command && command_ok;

  // The acknowledge falls one cycle before busy, so the register side never
  // takes a stale acknowledge for the next request.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_state <= ACCESS_IDLE;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      result_data <= '0;
      result_error <= 1'b0;
      fw_valid <= 1'b0;
      fw_req <= '0;
      command_op <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_ISSUE: begin
          if (fw_ready) begin
            fw_valid <= 1'b0;
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_ACK: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            access_state <= ACCESS_RELEASE;
          end
        end
        ACCESS_RELEASE: begin
          core_busy <= 1'b0;
          access_state <= ACCESS_IDLE;
        end
        ACCESS_IDLE: begin
          if (issue) begin
            core_busy <= 1'b1;
            result_data <= '0;
            fw_valid <= 1'b1;
            fw_req.op <= hold_addr == ADDR_DRAIN_ACK ? FW_DRAIN_ACK : hold_wdata[2:0];
            fw_req.s_id <= cmd_sid;
            fw_req.ox_id <= cmd_oxid;
            fw_req.owner <= hold_addr == ADDR_DRAIN_ACK ? {2'd0, hold_wdata[1:0]} : cmd_arg;
            command_op <= hold_addr == ADDR_CMD_OP;
            access_state <= ACCESS_ISSUE;
          end else if (start) begin
            core_busy <= 1'b1;
            core_ack <= 1'b1;
            result_data <= hold_write ? '0 : read_value;
            result_error <= hold_write ? !writable : !readable;
            access_state <= ACCESS_ACK;
          end
        end
        default: begin
          // waiting for fw_done
        end
      endcase

      if (finish) begin
        result_error <= fw_rsp.error;
        core_ack <= 1'b1;
        access_state <= ACCESS_ACK;
      end
    end
  end

  // WRITABLE REGISTERS
  logic write_start;

  assign write_start = start && hold_write;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scratch <= '0;
      cmd_sid <= '0;
      cmd_oxid <= '0;
      cmd_arg <= '0;
    end else if (write_start) begin
      if (hold_addr == ADDR_SCRATCH) begin
        scratch <= hold_wdata;
      end
      if (hold_addr == ADDR_CMD_SID) begin
        cmd_sid <= hold_wdata[23:0];
      end
      if (hold_addr == ADDR_CMD_OXID) begin
        cmd_oxid <= hold_wdata[15:0];
      end
      if (hold_addr == ADDR_CMD_ARG) begin
        cmd_arg <= hold_wdata[3:0];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_result <= '0;
    end else if (finish && command_op) begin
      cmd_result <= fw_rsp.result;
    end
  end

endmodule
