// Migration slots with their drain markers and splice requests.
module fcrx_migrate
  import fcrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // SLOT CLAIM AND RELEASE FROM THE LOOKUP
  input  logic        claim_valid,
  input  logic [1:0]  claim_slot,
  input  logic [1:0]  claim_kind,          // STATE_MIGRATING, STATE_INSTALLING or STATE_RETIRING
  input  logic [39:0] claim_key,
  input  logic [8:0]  claim_set,
  input  logic [3:0]  claim_target,        // queue that receives the park list
  input  logic        release_valid,
  input  logic [1:0]  release_slot,
  output logic        free_valid,
  output logic [1:0]  free_slot,

  // DRAIN MARKERS AND ACKNOWLEDGES
  input  logic        marker_valid,
  input  logic [1:0]  marker_slot,
  input  logic        marker_internal,
  input  logic        ack_valid,
  input  logic [1:0]  ack_slot,
  output logic        ack_accept,

  // SPLICE REQUEST
  output logic        splice_valid,
  input  logic        splice_take,
  output logic [1:0]  splice_slot,
  output logic [39:0] splice_key,
  output logic [8:0]  splice_set,
  output logic [3:0]  splice_target,
  output logic        splice_retire,
  output logic        splice_firmware,     // a drain acknowledge waits for this splice

  // STATUS
  output logic [3:0]  slot_busy,
  output logic [3:0]  slot_ackable         // a drain acknowledge would be accepted
);

  // SLOT STATE
  logic [MSLOTS-1:0]        busy;
  logic [MSLOTS-1:0][1:0]   kind;
  logic [MSLOTS-1:0]        marker_left;
  logic [MSLOTS-1:0]        request;
  logic [MSLOTS-1:0]        firmware;
  logic [MSLOTS-1:0][39:0]  key;
  logic [MSLOTS-1:0][8:0]   set;
  logic [MSLOTS-1:0][3:0]   target;

  // FREE SLOT
  always_comb begin
    free_valid = 1'b0;
    free_slot = 2'd0;
    for (int slot = MSLOTS - 1; slot >= 0; slot--) begin
      if (!busy[slot]) begin
        free_valid = 1'b1;
        free_slot = 2'(slot);
      end
    end
  end

  // DRAIN ACKNOWLEDGE CHECK
  // Only a migration whose marker beat has left may be spliced. Install and retire
  // splice on their internal marker and take no acknowledge.
  assign ack_accept = ack_valid
                    && busy[ack_slot]
                    && kind[ack_slot] == STATE_MIGRATING
                    && marker_left[ack_slot]
                    && !request[ack_slot];

  // STATUS
  assign slot_busy = busy;

  for (genvar slot = 0; slot < MSLOTS; slot++) begin : g_ackable
    assign slot_ackable[slot] = busy[slot] && kind[slot] == STATE_MIGRATING && marker_left[slot] && !request[slot];
  end

  // SPLICE SELECT
  always_comb begin
    splice_valid = 1'b0;
    splice_slot = 2'd0;
    for (int slot = MSLOTS - 1; slot >= 0; slot--) begin
      if (request[slot]) begin
        splice_valid = 1'b1;
        splice_slot = 2'(slot);
      end
    end
  end

  assign splice_key = key[splice_slot];
  assign splice_set = set[splice_slot];
  assign splice_target = target[splice_slot];
  assign splice_retire = kind[splice_slot] == STATE_RETIRING;
  assign splice_firmware = firmware[splice_slot];

  // SLOT REGISTERS
  for (genvar slot = 0; slot < MSLOTS; slot++) begin : g_slot
    logic claim_here;
    logic release_here;
    logic marker_here;
    logic ack_here;
    logic take_here;

    assign claim_here = claim_valid && claim_slot == 2'(slot);
    assign release_here = release_valid && release_slot == 2'(slot);
    assign marker_here = marker_valid && marker_slot == 2'(slot);
    assign ack_here = ack_accept && ack_slot == 2'(slot);
    assign take_here = splice_take && splice_slot == 2'(slot);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[slot] <= 1'b0;
        kind[slot] <= STATE_ACTIVE;
        marker_left[slot] <= 1'b0;
        request[slot] <= 1'b0;
        firmware[slot] <= 1'b0;
        key[slot] <= '0;
        set[slot] <= '0;
        target[slot] <= '0;
      end else begin
        if (claim_here) begin
          busy[slot] <= 1'b1;
          kind[slot] <= claim_kind;
          marker_left[slot] <= 1'b0;
          firmware[slot] <= 1'b0;
          key[slot] <= claim_key;
          set[slot] <= claim_set;
          target[slot] <= claim_target;
        end else if (release_here) begin
          busy[slot] <= 1'b0;
          marker_left[slot] <= 1'b0;
        end

        if (marker_here && !marker_internal) begin
          marker_left[slot] <= 1'b1;
        end

        if (take_here) begin
          request[slot] <= 1'b0;
        end else if (ack_here || (marker_here && marker_internal)) begin
          request[slot] <= 1'b1;
          firmware[slot] <= ack_here;
        end
      end
    end

    // SLOT CHECKS
    marker_for_busy_slot : assert property (
      @(posedge clk) disable iff (!rst_n)
      !marker_here || (busy[slot] && marker_internal == (kind[slot] != STATE_MIGRATING))
    );

    claim_of_free_slot : assert property (
      @(posedge clk) disable iff (!rst_n)
      !claim_here || !busy[slot]
    );
  end

endmodule
