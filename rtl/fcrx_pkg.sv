// Sizes, codes and unit-to-unit records of the receive frame classifier.
package fcrx_pkg;

  // FRAME STORE AND TABLES
  localparam int SLOTS = 512;                  // 32-byte slots, one row across the four banks
  localparam int RING_SLOTS = 256;             // per port: port 0 owns 0..255, port 1 owns 256..511
  localparam int SETS = 512;
  localparam int WAYS = 4;
  localparam int MSLOTS = 4;                   // migration slots
  localparam int MAX_QUEUES = 12;

  // RECEIVE PORTS
  localparam int HDR_ENTRIES = 4;              // header queue of each port

  // LIST NUMBERS
  // Core queue q is list q, the exception queue is list 15 and park list s is list 16 + s.
  localparam logic [4:0] LIST_EXCEPTION = 5'd15;
  localparam logic [4:0] LIST_PARK0 = 5'd16;
  localparam logic [3:0] QUEUE_EXCEPTION = 4'd15;

  // FABRIC ERROR CODES
  localparam logic [2:0] REASON_NONE = 3'd0;
  localparam logic [2:0] REASON_CRC = 3'd1;
  localparam logic [2:0] REASON_UNKNOWN = 3'd2;  // R_CTL/TYPE pair outside the steered list
  localparam logic [2:0] REASON_MISS = 3'd3;     // no entry and not an FCP_CMND
  localparam logic [2:0] REASON_FULL = 3'd4;     // FCP_CMND found its set full
  localparam logic [2:0] REASON_RETIRED = 3'd5;  // parked when its entry was retired

  // STEERED R_CTL AND TYPE
  localparam logic [7:0] TYPE_FCP = 8'h08;
  localparam logic [7:0] RCTL_FCP_DATA = 8'h01;
  localparam logic [7:0] RCTL_FCP_XFER_RDY = 8'h05;
  localparam logic [7:0] RCTL_FCP_CMND = 8'h06;
  localparam logic [7:0] RCTL_FCP_RSP = 8'h07;

  // MAC DELIMITER CODES
  // Any nonzero macN_sof starts a frame and any nonzero macN_eof ends it. The codes
  // themselves are kept for the statistics only.
  localparam logic [2:0] SOF_NONE = 3'd0;
  localparam logic [2:0] EOF_NONE = 3'd0;

  // FIRMWARE OPERATIONS
  localparam logic [2:0] FW_NONE = 3'd0;
  localparam logic [2:0] FW_INSTALL = 3'd1;
  localparam logic [2:0] FW_MIGRATE = 3'd2;
  localparam logic [2:0] FW_RETIRE = 3'd3;
  localparam logic [2:0] FW_READ = 3'd4;
  localparam logic [2:0] FW_DRAIN_ACK = 3'd5;

  // LINK OPERATIONS
  localparam logic [1:0] LINK_FRAME = 2'd0;    // append a frame to a list
  localparam logic [1:0] LINK_MARKER = 2'd1;   // set a slot bit in a list's tail marker mask
  localparam logic [1:0] LINK_SPLICE = 2'd2;   // append a park list behind a list

  // STATISTICS EVENTS
  // One pulse per event and cycle from the core units; the counters sit in fcrx_regs.
  localparam int EV_RX_FRAME0 = 0;             // admitted at SOF, port 0
  localparam int EV_RX_FRAME1 = 1;
  localparam int EV_DROP_SOF0 = 2;             // dropped at SOF, no ring slot or header entry
  localparam int EV_DROP_SOF1 = 3;
  localparam int EV_ABORT_RING0 = 4;           // aborted after admission, ring full
  localparam int EV_ABORT_RING1 = 5;
  localparam int EV_ABORT_OPEN0 = 6;           // aborted open: SOF before EOF, reset or idle time-out
  localparam int EV_ABORT_OPEN1 = 7;
  localparam int EV_CRC_ERROR0 = 8;
  localparam int EV_CRC_ERROR1 = 9;
  localparam int EV_PARK_DROP0 = 10;           // dropped at SOF while a park list holds the ring
  localparam int EV_PARK_DROP1 = 11;
  localparam int EV_UNKNOWN = 12;
  localparam int EV_MISS = 13;
  localparam int EV_SET_FULL = 14;
  localparam int EV_ALLOCATE = 15;
  localparam int EV_RETIRE = 16;
  localparam int EV_TX_FRAME = 17;
  localparam int EV_TX_EXCEPTION = 18;
  localparam int EV_TX_MARKER = 19;
  localparam int EV_TX_ABORTED = 20;           // aborted frame popped without a beat
  localparam int EV_ACK_REFUSED = 21;
  localparam int EV_MIGRATE = 22;
  localparam int EV_SPLICE = 23;
  localparam int EVENTS = 24;

  // MAC WORD IN THE CDC FIFO
  typedef struct packed {
    logic         idle_abort;                  // written by the idle time-out, not by the MAC
    logic         crc_ok;
    logic [2:0]   eof;
    logic [2:0]   sof;
    logic [7:0]   keep;
    logic [63:0]  data;
  } fcrx_mac_word_t;

  // HEADER RECORD
  // Written by the port's parser at the last header beat, read by the lookup.
  typedef struct packed {
    logic         port;
    logic [8:0]   slot;                        // first slot of the frame in the frame store
    logic [7:0]   r_ctl;
    logic [23:0]  d_id;
    logic [23:0]  s_id;
    logic [7:0]   fc_type;
    logic [23:0]  f_ctl;
    logic [7:0]   seq_id;
    logic [15:0]  ox_id;
    logic [15:0]  rx_id;
    logic [2:0]   reason;                      // REASON_NONE or REASON_UNKNOWN
    logic         fcp_cmnd;
    logic         complete;                    // EOF seen with the last header beat
    logic         crc_ok;                      // valid when complete
    logic [127:0] head_words;                  // words 0 and 1, the first fabric beat
  } fcrx_hdr_t;

  // FRAME WRITER BEAT
  // A port's admitted words, in order, one per core cycle at most.
  typedef struct packed {
    logic         first;                       // SOF word, starts a new slot
    logic         last;                        // EOF word, or the abort beat
    logic         abort;                       // with last: the open frame is aborted
    logic         crc_ok;                      // valid with last
    logic [7:0]   keep;                        // keep[7] flags data[63:56], byte 0 of the word
    logic [63:0]  data;
  } fcrx_beat_t;

  // LINK REQUEST
  // From the lookup loop to the reorder buffer, in lookup order.
  typedef struct packed {
    logic [1:0]   op;
    logic         port;
    logic [8:0]   slot;                        // LINK_FRAME: the frame's first slot
    logic [4:0]   list;                        // destination list
    logic [4:0]   source;                      // LINK_SPLICE: the park list
    logic [3:0]   queue;                       // fab_queue tag
    logic [2:0]   reason;                      // exception reason known at lookup
    logic         alloc;                       // this frame allocated its entry
    logic [10:0]  entry;                       // set and way
    logic [39:0]  key;                         // S_ID and OX_ID
    logic [1:0]   mslot;                       // LINK_MARKER and LINK_SPLICE
    logic         internal;                    // LINK_MARKER: no fabric beat, splice at the head
    logic [127:0] head_words;
    logic         complete;
    logic         crc_ok;
  } fcrx_link_t;

  // FIRMWARE REQUEST AND RESPONSE
  typedef struct packed {
    logic [2:0]   op;
    logic [23:0]  s_id;
    logic [15:0]  ox_id;
    logic [3:0]   owner;                       // install, migrate: the owner or target; drain ack: the slot
  } fcrx_fw_req_t;

  typedef struct packed {
    logic         error;
    logic [31:0]  result;
  } fcrx_fw_rsp_t;

  // OWNER TABLE ENTRY
  // One 64-bit word per way. The high bits sit next to the column centre in the floorplan.
  typedef struct packed {
    logic [39:0]  tag;                         // S_ID and OX_ID
    logic         valid;
    logic [1:0]   state;
    logic [3:0]   owner;
    logic [3:0]   target;
    logic [1:0]   mslot;
    logic [9:0]   pending;
  } fcrx_entry_t;

  localparam logic [1:0] STATE_ACTIVE = 2'd0;
  localparam logic [1:0] STATE_MIGRATING = 2'd1;
  localparam logic [1:0] STATE_INSTALLING = 2'd2;
  localparam logic [1:0] STATE_RETIRING = 2'd3;

  // DESCRIPTOR WORD
  typedef struct packed {
    logic [3:0]   spare;
    logic [11:0]  length;                      // bytes
    logic [2:0]   reason;
    logic [8:0]   next;
    logic [3:0]   markers;                     // drain markers that follow this frame
  } fcrx_desc_t;

endpackage
