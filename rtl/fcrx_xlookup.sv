// Exchange lookup with its slot arbitration, owner-table loop and placement of new exchanges.
module fcrx_xlookup
  import fcrx_pkg::*;
#(
  parameter int QUEUES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  output logic                   sweep_busy,

  // HEADERS
  input  logic [1:0]             hdr_valid,
  input  fcrx_hdr_t [1:0]        hdr,
  output logic [1:0]             hdr_ready,

  // FIRMWARE OPERATIONS
  input  logic                   fw_valid,
  input  fcrx_fw_req_t           fw_req,
  output logic                   fw_ready,
  output logic                   fw_done,
  output fcrx_fw_rsp_t           fw_rsp,

  // REORDER BUFFER
  input  logic                   retire_valid,
  input  logic [39:0]            retire_key,
  input  logic [10:0]            retire_entry,
  output logic                   retire_ready,
  input  logic                   marker_valid,
  input  logic [1:0]             marker_slot,
  input  logic                   marker_internal,
  input  logic [QUEUES-1:0][9:0] queue_load,
  output logic                   link_valid,
  output fcrx_link_t             link,
  input  logic                   link_ready,

  // OWNER TABLE
  output logic [3:0]             owner_enable,
  output logic [3:0]             owner_write,
  output logic [3:0][8:0]        owner_address,
  output logic [3:0][63:0]       owner_write_data,
  output logic [3:0][63:0]       owner_write_mask,
  input  logic [3:0][63:0]       owner_read_data,

  output logic [EVENTS-1:0]      events,
  output logic [7:0]             migration_status  // slots ackable, slots busy
);

  // LOOKUP KINDS
  // Firmware lookups keep their FW_* codes. A drain acknowledge becomes a splice.
  localparam logic [2:0] OP_FRAME = 3'd0;
  localparam logic [2:0] OP_SPLICE = 3'd5;

  typedef struct packed {
    logic [2:0]   op;
    logic         firmware;                    // the firmware request waits for this lookup
    logic [8:0]   set;
    logic [39:0]  key;
    logic [1:0]   way;                         // automatic retire: the way that was allocated
    logic [3:0]   target;                      // new owner, or the splice's destination queue
    logic [1:0]   mslot;                       // splice: its migration slot
    logic         retire;                      // splice: the slot belongs to a retire
    logic         unknown;                     // R_CTL/TYPE pair outside the steered list
    logic         allocate;                    // FCP_CMND that may take a free way
    logic [2:0]   miss_reason;
    logic         port;
    logic [8:0]   frame_slot;
    logic         complete;
    logic         crc_ok;
    logic [127:0] head_words;
  } lookup_t;

  // PIPELINE STAGES
  logic    s1_valid;                           // read issued, SRAM access under way
  lookup_t s1;
  logic    s2_valid;                           // read data registered, compare and write
  lookup_t s2;

  function automatic logic [8:0] set_of(input logic [39:0] key);
    return key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ {5'd0, key[39:36]};
  endfunction

  // TABLE SWEEP
  // The macros keep their contents through a core reset. Every valid bit is
  // cleared, one set per cycle, before the first lookup.
  logic [8:0] sweep_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_busy) begin
      sweep_set <= sweep_set + 9'd1;
      if (sweep_set == 9'd511) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // LEAST-LOADED QUEUE
  // The comparator tree is registered after its groups of four and again at its
  // root. Ties go to the lowest rank, and the ranks rotate with every allocation so
  // that an idle block spreads new exchanges over the queues.
  localparam int QUARTERS = (QUEUES + 3) / 4;
  localparam int LEAVES = 4 * QUARTERS;

  typedef struct packed {
    logic [9:0] load;
    logic [3:0] rank;
    logic [3:0] owner;
  } candidate_t;

  function automatic candidate_t lighter(input candidate_t first, input candidate_t second);
    if ({second.load, second.rank} < {first.load, first.rank}) begin
      return second;
    end
    return first;
  endfunction

  logic [3:0]                rotation;
  logic                      allocated;
  candidate_t [LEAVES-1:0]   leaf;
  candidate_t [QUARTERS-1:0] quarter;
  candidate_t [QUARTERS-1:0] quarter_q;
  candidate_t                lightest;
  logic [3:0]                least_queue;

  for (genvar index = 0; index < LEAVES; index++) begin : g_leaf
    if (index < QUEUES) begin : g_queue
      assign leaf[index].load = queue_load[index];
    end else begin : g_pad
      assign leaf[index].load = '1;
    end
    assign leaf[index].rank = 4'(index) ^ rotation;
    assign leaf[index].owner = 4'(index);
  end

  always_comb begin
    for (int node = 0; node < QUARTERS; node++) begin
      quarter[node] = lighter(lighter(leaf[4 * node], leaf[4 * node + 1]),
                              lighter(leaf[4 * node + 2], leaf[4 * node + 3]));
    end
    lightest = quarter_q[0];
    for (int node = 1; node < QUARTERS; node++) begin
      lightest = lighter(lightest, quarter_q[node]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_q <= '0;
      least_queue <= '0;
      rotation <= '0;
    end else begin
      quarter_q <= quarter;
      least_queue <= lightest.owner;
      if (allocated) begin
        rotation <= rotation + 4'd1;
      end
    end
  end

  // FIRMWARE REQUEST
  // Firmware has one operation open at a time. An install or migrate to a queue
  // that does not exist, and an unknown code, are refused without a lookup.
  logic         fw_busy;
  logic         fw_issue;
  logic         fw_ack;
  logic         fw_reject;
  logic [39:0]  request_key;
  logic [8:0]   request_set;
  logic [2:0]   fw_op;
  logic [39:0]  fw_key;
  logic [8:0]   fw_set;
  logic [3:0]   fw_target;
  logic         fw_target_ok;
  logic         fw_take;
  logic         ack_accept;
  logic         ack_refused;
  logic         lookup_fw_done;
  fcrx_fw_rsp_t lookup_fw_rsp;

  assign fw_ready = !fw_busy && !sweep_busy;
  assign request_key = {fw_req.s_id, fw_req.ox_id};
  assign request_set = set_of(request_key);
  assign ack_refused = fw_ack && !ack_accept;
  assign fw_target_ok = 32'(fw_req.owner) < QUEUES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_busy <= 1'b0;
      fw_issue <= 1'b0;
      fw_ack <= 1'b0;
      fw_reject <= 1'b0;
      fw_op <= FW_NONE;
      fw_key <= '0;
      fw_set <= '0;
      fw_target <= '0;
    end else begin
      fw_ack <= 1'b0;
      fw_reject <= 1'b0;

      if (fw_valid && fw_ready) begin
        fw_busy <= 1'b1;
        fw_op <= fw_req.op;
        fw_key <= request_key;
        fw_set <= request_set;
        fw_target <= fw_req.owner;
        unique case (fw_req.op)
          FW_INSTALL, FW_MIGRATE: begin
            fw_issue <= fw_target_ok;
            fw_reject <= !fw_target_ok;
          end
          FW_RETIRE, FW_READ: begin
            fw_issue <= 1'b1;
          end
          FW_DRAIN_ACK: begin
            fw_ack <= 1'b1;
          end
          default: begin
            fw_reject <= 1'b1;
          end
        endcase
      end

      if (fw_take) begin
        fw_issue <= 1'b0;
      end

      if (lookup_fw_done || fw_reject || ack_refused) begin
        fw_busy <= 1'b0;
      end
    end
  end

  // Refusals that need no lookup answer in the cycle after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_done <= 1'b0;
      fw_rsp <= '0;
    end else begin
      fw_done <= lookup_fw_done || fw_reject || ack_refused;
      if (lookup_fw_done) begin
        fw_rsp <= lookup_fw_rsp;
      end else if (fw_reject || ack_refused) begin
        fw_rsp.error <= 1'b1;
        fw_rsp.result <= 32'd2;
      end
    end
  end

  // AUTOMATIC RETIRE
  // A retire that finds its entry busy or no free migration slot waits for the next
  // splice, which is the only event that frees a slot or makes an entry active.
  logic        retire_pending;
  logic        retire_wait;
  logic [39:0] retire_key_q;
  logic [8:0]  retire_set;
  logic [1:0]  retire_way;
  logic        retire_finish;
  logic        retire_block;
  logic        retire_cancel;
  logic        splice_finish;

  assign retire_ready = !retire_pending && !sweep_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_pending <= 1'b0;
      retire_wait <= 1'b0;
      retire_key_q <= '0;
      retire_set <= '0;
      retire_way <= '0;
    end else begin
      if (retire_valid && retire_ready) begin
        retire_pending <= 1'b1;
        retire_key_q <= retire_key;
        retire_set <= retire_entry[10:2];
        retire_way <= retire_entry[1:0];
      end

      if (retire_finish || retire_cancel) begin
        retire_pending <= 1'b0;
      end

      if (retire_block) begin
        retire_wait <= 1'b1;
      end else if (splice_finish) begin
        retire_wait <= 1'b0;
      end
    end
  end

  // A retire splice removes the entry that a waiting retire was meant for. The waiting
  // retire is dropped then, or it could later remove a new entry of the same key.
  assign retire_cancel = splice_finish && s2.retire && s2.key == retire_key_q;

  // MIGRATION SLOTS
  logic        free_valid;
  logic [1:0]  free_slot;
  logic        splice_valid;
  logic        splice_take;
  logic [1:0]  splice_slot;
  logic [39:0] splice_key;
  logic [8:0]  splice_set;
  logic [3:0]  splice_target;
  logic        splice_retire;
  logic        splice_firmware;
  logic        claim_valid;
  logic [1:0]  claim_kind;
  logic [3:0]  claim_target;

  fcrx_migrate u_migrate (
    .clk             (clk),
    .rst_n           (rst_n),
    .claim_valid     (claim_valid),
    .claim_slot      (free_slot),
    .claim_kind      (claim_kind),
    .claim_key       (s2.key),
    .claim_set       (s2.set),
    .claim_target    (claim_target),
    .release_valid   (splice_finish),
    .release_slot    (s2.mslot),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .marker_valid    (marker_valid),
    .marker_slot     (marker_slot),
    .marker_internal (marker_internal),
    .ack_valid       (fw_ack),
    .ack_slot        (fw_target[1:0]),
    .ack_accept      (ack_accept),
    .splice_valid    (splice_valid),
    .splice_take     (splice_take),
    .splice_slot     (splice_slot),
    .splice_key      (splice_key),
    .splice_set      (splice_set),
    .splice_target   (splice_target),
    .splice_retire   (splice_retire),
    .splice_firmware (splice_firmware),
    .slot_busy       (migration_status[3:0]),
    .slot_ackable    (migration_status[7:4])
  );

  // LOOKUP CANDIDATES
  lookup_t [1:0] header_lookup;
  lookup_t       control_lookup;

  for (genvar port = 0; port < 2; port++) begin : g_header
    always_comb begin
      header_lookup[port] = '0;
      header_lookup[port].op = OP_FRAME;
      header_lookup[port].key = {hdr[port].s_id, hdr[port].ox_id};
      header_lookup[port].set = set_of({hdr[port].s_id, hdr[port].ox_id});
      header_lookup[port].unknown = hdr[port].reason == REASON_UNKNOWN;
      header_lookup[port].allocate = hdr[port].fcp_cmnd && !(hdr[port].complete && !hdr[port].crc_ok);
      if (hdr[port].reason == REASON_UNKNOWN) begin
        header_lookup[port].miss_reason = REASON_UNKNOWN;
      end else if (hdr[port].fcp_cmnd) begin
        header_lookup[port].miss_reason = REASON_CRC;
      end else begin
        header_lookup[port].miss_reason = REASON_MISS;
      end
      header_lookup[port].port = hdr[port].port;
      header_lookup[port].frame_slot = hdr[port].slot;
      header_lookup[port].complete = hdr[port].complete;
      header_lookup[port].crc_ok = hdr[port].crc_ok;
      header_lookup[port].head_words = hdr[port].head_words;
    end
  end

  // Splices first, since they free slots and release parked frames, then firmware,
  // then the automatic retire.
  always_comb begin
    control_lookup = '0;
    if (splice_valid) begin
      control_lookup.op = OP_SPLICE;
      control_lookup.firmware = splice_firmware;
      control_lookup.set = splice_set;
      control_lookup.key = splice_key;
      control_lookup.target = splice_target;
      control_lookup.mslot = splice_slot;
      control_lookup.retire = splice_retire;
    end else if (fw_issue) begin
      control_lookup.op = fw_op;
      control_lookup.firmware = 1'b1;
      control_lookup.set = fw_set;
      control_lookup.key = fw_key;
      control_lookup.target = fw_target;
    end else begin
      control_lookup.op = FW_RETIRE;
      control_lookup.set = retire_set;
      control_lookup.key = retire_key_q;
      control_lookup.way = retire_way;
    end
  end

  // ISSUE
  // A read may not issue two cycles after another one, because that cycle carries
  // the older lookup's write. Control lookups run one at a time so that a migration
  // slot is never claimed twice.
  logic    issue_open;
  logic    control_request;
  logic    control_busy;
  logic    issue_control;
  logic    issue_header;
  logic    header_port;
  logic    prefer_port1;
  logic    issue;
  lookup_t issue_lookup;

  assign issue_open = !sweep_busy && link_ready && !s2_valid;
  assign control_request = splice_valid || fw_issue || (retire_pending && !retire_wait);
  assign control_busy = (s1_valid && s1.op != OP_FRAME) || (s2_valid && s2.op != OP_FRAME);
  assign issue_control = issue_open && control_request && !control_busy;
  assign issue_header = issue_open && !issue_control && (hdr_valid != 2'b00);
  assign header_port = hdr_valid[1] && (!hdr_valid[0] || prefer_port1);
  assign hdr_ready[0] = issue_header && !header_port;
  assign hdr_ready[1] = issue_header && header_port;
  assign issue = issue_control || issue_header;
  assign issue_lookup = issue_control ? control_lookup : header_lookup[header_port];

  assign splice_take = issue_control && splice_valid;
  assign fw_take = issue_control && !splice_valid && fw_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_port1 <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      if (issue_header) begin
        prefer_port1 <= !header_port;
      end
      s1_valid <= issue;
      s2_valid <= s1_valid;
    end
  end

  // The stage and link records are wide and mostly idle, so they load on gated clocks.
  logic stage1_clk;
  logic stage2_clk;
  logic link_clk;

  fcrx_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  fcrx_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  fcrx_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (test_mode),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
    end else begin
      s1 <= issue_lookup;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2 <= '0;
    end else begin
      s2 <= s1;
    end
  end

  // FORWARDED ENTRIES
  // The second lookup of a pair read its set before the first one wrote it. The
  // registered write replaces that way's copy ahead of every use.
  fcrx_entry_t              forward_entry;
  logic [WAYS-1:0]          forward_select;
  fcrx_entry_t [WAYS-1:0]   entry;

  for (genvar way = 0; way < WAYS; way++) begin : g_forward
    assign entry[way] = forward_select[way] ? forward_entry : fcrx_entry_t'(owner_read_data[way]);
  end

  // TAG COMPARE
  logic [WAYS-1:0]       hit_way;
  logic [WAYS-1:0]       free_way;
  logic [WAYS-1:0]       active_way;
  logic [WAYS-1:0]       free_pick;
  logic [WAYS-1:0][9:0]  bumped_pending;
  logic                  hit;
  logic                  set_full;
  logic [1:0]            hit_index;
  logic [1:0]            free_index;
  fcrx_entry_t           hit_entry;
  logic [9:0]            hit_bumped;
  logic                  hit_active;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign hit_way[way] = entry[way].valid && entry[way].tag == s2.key;
    assign free_way[way] = !entry[way].valid;
    assign active_way[way] = entry[way].state == STATE_ACTIVE;
    assign bumped_pending[way] = entry[way].pending + 10'd1;
  end

  assign free_pick[0] = free_way[0];
  assign free_pick[1] = free_way[1] && !free_way[0];
  assign free_pick[2] = free_way[2] && free_way[1:0] == 2'b00;
  assign free_pick[3] = free_way[3] && free_way[2:0] == 3'b000;
  assign hit = hit_way != '0;
  assign set_full = free_way == '0;

  always_comb begin
    hit_entry = '0;
    hit_bumped = '0;
    hit_index = '0;
    free_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (hit_way[way]) begin
        hit_entry = hit_entry | entry[way];
        hit_bumped = hit_bumped | bumped_pending[way];
        hit_index = hit_index | 2'(way);
      end
      if (free_pick[way]) begin
        free_index = free_index | 2'(way);
      end
    end
  end

  assign hit_active = hit_entry.state == STATE_ACTIVE;

  // ENTRY UPDATE AND LINK
  logic [WAYS-1:0]  write_way;
  fcrx_entry_t      new_entry;
  logic             link_fire;
  fcrx_link_t       link_next;
  logic             accept;
  logic [1:0]       result_way;
  logic [WAYS-1:0]  own_way;
  logic             written;
  logic             event_unknown;
  logic             event_miss;
  logic             event_set_full;
  logic             event_retire;
  logic             event_migrate;
  logic             event_splice;

  // An automatic retire applies only to the way that its frame allocated.
  assign own_way = s2.firmware ? '1 : WAYS'(1 << s2.way);

  always_comb begin
    write_way = '0;
    new_entry = hit_entry;
    link_fire = 1'b0;
    accept = 1'b0;
    result_way = hit_index;
    claim_valid = 1'b0;
    claim_kind = STATE_MIGRATING;
    claim_target = s2.target;
    lookup_fw_done = 1'b0;
    retire_finish = 1'b0;
    retire_block = 1'b0;
    splice_finish = 1'b0;
    allocated = 1'b0;
    event_unknown = 1'b0;
    event_miss = 1'b0;
    event_set_full = 1'b0;
    event_retire = 1'b0;
    event_migrate = 1'b0;
    event_splice = 1'b0;

    link_next = '0;
    link_next.op = LINK_FRAME;
    link_next.port = s2.port;
    link_next.slot = s2.frame_slot;
    link_next.list = LIST_EXCEPTION;
    link_next.queue = QUEUE_EXCEPTION;
    link_next.reason = REASON_NONE;
    link_next.entry = {s2.set, hit_index};
    link_next.key = s2.key;
    link_next.mslot = hit_entry.mslot;
    link_next.head_words = s2.head_words;
    link_next.complete = s2.complete;
    link_next.crc_ok = s2.crc_ok;

    if (s2_valid) begin
      unique case (s2.op)
        OP_FRAME: begin
          link_fire = 1'b1;
          event_unknown = s2.unknown;
          if (hit) begin
            write_way = hit_way & ~active_way;
            link_next.reason = s2.unknown ? REASON_UNKNOWN : REASON_NONE;
            if (hit_active) begin
              link_next.list = {1'b0, hit_entry.owner};
              link_next.queue = s2.unknown ? QUEUE_EXCEPTION : hit_entry.owner;
            end else begin
              new_entry.pending = hit_bumped;
              link_next.list = LIST_PARK0 + 5'(hit_entry.mslot);
              link_next.queue = s2.unknown ? QUEUE_EXCEPTION : hit_entry.target;
            end
          end else if (s2.allocate && !set_full) begin
            write_way = free_pick;
            new_entry = '0;
            new_entry.tag = s2.key;
            new_entry.valid = 1'b1;
            new_entry.state = STATE_ACTIVE;
            new_entry.owner = least_queue;
            allocated = 1'b1;
            link_next.list = {1'b0, least_queue};
            link_next.queue = least_queue;
            link_next.alloc = 1'b1;
            link_next.entry = {s2.set, free_index};
          end else if (s2.allocate) begin
            event_set_full = 1'b1;
            link_next.reason = REASON_FULL;
          end else begin
            event_miss = 1'b1;
            link_next.reason = s2.miss_reason;
          end
        end

        FW_INSTALL: begin
          lookup_fw_done = 1'b1;
          accept = !hit && !set_full && free_valid;
          result_way = accept ? free_index : hit_index;
          write_way = free_pick & {WAYS{!hit && free_valid}};
          new_entry = '0;
          new_entry.tag = s2.key;
          new_entry.valid = 1'b1;
          new_entry.state = STATE_INSTALLING;
          new_entry.owner = QUEUE_EXCEPTION;
          new_entry.target = s2.target;
          new_entry.mslot = free_slot;
          link_fire = accept;
          link_next.op = LINK_MARKER;
          link_next.list = LIST_EXCEPTION;
          link_next.mslot = free_slot;
          link_next.internal = 1'b1;
          link_next.entry = {s2.set, free_index};
          claim_valid = accept;
          claim_kind = STATE_INSTALLING;
        end

        FW_MIGRATE: begin
          lookup_fw_done = 1'b1;
          accept = hit && hit_active && free_valid;
          write_way = hit_way & active_way & {WAYS{free_valid}};
          new_entry.state = STATE_MIGRATING;
          new_entry.target = s2.target;
          new_entry.mslot = free_slot;
          new_entry.pending = '0;
          link_fire = accept;
          link_next.op = LINK_MARKER;
          link_next.list = {1'b0, hit_entry.owner};
          link_next.mslot = free_slot;
          claim_valid = accept;
          event_migrate = accept;
        end

        FW_RETIRE: begin
          accept = (hit_way & own_way) != '0 && hit_active && free_valid;
          write_way = hit_way & own_way & active_way & {WAYS{free_valid}};
          new_entry.state = STATE_RETIRING;
          new_entry.target = QUEUE_EXCEPTION;
          new_entry.mslot = free_slot;
          new_entry.pending = '0;
          link_fire = accept;
          link_next.op = LINK_MARKER;
          link_next.list = {1'b0, hit_entry.owner};
          link_next.mslot = free_slot;
          link_next.internal = 1'b1;
          claim_valid = accept;
          claim_kind = STATE_RETIRING;
          claim_target = QUEUE_EXCEPTION;
          event_retire = accept;
          lookup_fw_done = s2.firmware;
          retire_finish = !s2.firmware && (accept || (hit_way & own_way) == '0);
          retire_block = !s2.firmware && !accept && (hit_way & own_way) != '0;
        end

        FW_READ: begin
          lookup_fw_done = 1'b1;
          accept = 1'b1;
        end

        // OP_SPLICE, the only code left
        default: begin
          lookup_fw_done = s2.firmware;
          accept = 1'b1;
          write_way = hit_way;
          if (s2.retire) begin
            new_entry = '0;
          end else begin
            new_entry.state = STATE_ACTIVE;
            new_entry.owner = s2.target;
            new_entry.pending = '0;
          end
          link_fire = 1'b1;
          link_next.op = LINK_SPLICE;
          link_next.list = {1'b0, s2.target};
          link_next.source = LIST_PARK0 + 5'(s2.mslot);
          link_next.queue = s2.target;
          link_next.reason = s2.retire ? REASON_RETIRED : REASON_NONE;
          link_next.mslot = s2.mslot;
          splice_finish = 1'b1;
          event_splice = 1'b1;
        end
      endcase
    end
  end

  // Firmware sees the entry as it was written, or as it was found when refused.
  assign written = write_way != '0;

  always_comb begin
    lookup_fw_rsp = '0;
    lookup_fw_rsp.error = !accept;
    lookup_fw_rsp.result[0] = hit;
    lookup_fw_rsp.result[1] = !accept;
    lookup_fw_rsp.result[3:2] = result_way;
    lookup_fw_rsp.result[5:4] = written ? new_entry.mslot : hit_entry.mslot;
    lookup_fw_rsp.result[7:6] = written ? new_entry.state : hit_entry.state;
    lookup_fw_rsp.result[11:8] = written ? new_entry.owner : hit_entry.owner;
    lookup_fw_rsp.result[15:12] = written ? new_entry.target : hit_entry.target;
    lookup_fw_rsp.result[25:16] = written ? new_entry.pending : hit_entry.pending;
  end

  // WRITE-BACK AND FORWARDING REGISTERS
  logic same_set;

  assign same_set = s1_valid && s1.set == s2.set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_entry <= '0;
      forward_select <= '0;
      link_valid <= 1'b0;
    end else begin
      forward_entry <= new_entry;
      forward_select <= write_way & {WAYS{same_set}};
      link_valid <= link_fire;
    end
  end

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link <= '0;
    end else begin
      link <= link_next;
    end
  end

  // OWNER TABLE PORT
  // The sweep writes all four ways of one set per cycle. Otherwise a cycle carries
  // either the write of the lookup in compare or the read of a new one.
  for (genvar way = 0; way < WAYS; way++) begin : g_port
    always_comb begin
      owner_write_mask[way] = '1;
      owner_write_data[way] = sweep_busy ? '0 : 64'(new_entry);
      if (sweep_busy) begin
        owner_enable[way] = 1'b1;
        owner_write[way] = 1'b1;
        owner_address[way] = sweep_set;
      end else if (s2_valid) begin
        owner_enable[way] = write_way[way];
        owner_write[way] = write_way[way];
        owner_address[way] = s2.set;
      end else begin
        owner_enable[way] = issue;
        owner_write[way] = 1'b0;
        owner_address[way] = issue_lookup.set;
      end
    end
  end

  // EVENTS
  logic [7:0] event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {ack_refused, event_splice, event_migrate, event_retire,
                  allocated, event_set_full, event_miss, event_unknown};
    end
  end

  always_comb begin
    events = '0;
    events[EV_UNKNOWN] = event_q[0];
    events[EV_MISS] = event_q[1];
    events[EV_SET_FULL] = event_q[2];
    events[EV_ALLOCATE] = event_q[3];
    events[EV_RETIRE] = event_q[4];
    events[EV_MIGRATE] = event_q[5];
    events[EV_SPLICE] = event_q[6];
    events[EV_ACK_REFUSED] = event_q[7];
  end

  // LOOP CHECKS
  one_way_per_key : assert property (
    @(posedge clk) disable iff (!rst_n)
    !s2_valid || (hit_way & (hit_way - 4'd1)) == 4'd0
  );

  splice_finds_entry : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(s2_valid && s2.op == OP_SPLICE) || (hit && !hit_active)
  );

  no_lookup_in_sweep : assert property (
    @(posedge clk) disable iff (!rst_n)
    !sweep_busy || (!issue && !s1_valid && !s2_valid)
  );

  no_read_under_write : assert property (
    @(posedge clk) disable iff (!rst_n)
    !s2_valid || !issue
  );

endmodule
