// ============================================================================
// event_pkg.sv : event builder and frame buffer types
// ============================================================================

package event_pkg;

  import blm_pkg::*;

  // --------------------------------------------------------------------------
  // Datagrams
  // --------------------------------------------------------------------------
  localparam int DATAGRAMS         = 64;      // per event
  localparam int HEADER_HALFWORDS  = 16;
  localparam int DATAGRAM_SAMPLES  = 512;
  localparam int DATAGRAM_BYTES    = 1056;
  localparam int DATAGRAM_WORDS    = 352;     // three bytes per frame buffer word
  localparam int FRAME_SLOTS       = 4;       // datagrams in the frame buffer
  localparam int FRAME_OFFSET_BITS = 9;       // a slot of 512 words holds one datagram
  localparam int FRAME_ADDRESS_BITS = 11;
  localparam int FRAME_DATA_BITS   = WORD24_DATA_BITS;
  localparam int FRAME_HAMMING     = WORD24_HAMMING;
  localparam int FRAME_CHECK_BITS  = FRAME_HAMMING + 1;
  localparam int FRAME_WORD_BITS   = 36;
  localparam int QUEUE_WORDS       = 4;       // decoded words ahead of the transmit byte
  localparam int FRAME_COUNT_BITS  = 16;

  localparam logic [7:0] FORMAT_VERSION = 8'd1;

  // --------------------------------------------------------------------------
  // Builder to datapath, one per copy
  // --------------------------------------------------------------------------
  localparam logic [1:0] SOURCE_HEADER  = 2'd0;
  localparam logic [1:0] SOURCE_EARLIER = 2'd1;
  localparam logic [1:0] SOURCE_LATER   = 2'd2;

  typedef struct packed {
    logic       emit;            // a halfword enters the packer this cycle
    logic [1:0] source;
    logic [3:0] header_index;
    logic [5:0] datagram;
    logic [1:0] pack;            // position of the halfword in its group of three
    logic       result_load;     // capture the read result
    logic       prepass;         // the result registers hold a prepass word
    logic       odd;
    logic       take;            // latch the trigger record and event number
    logic       datagram_start;  // latch the datagram sequence number
  } builder_control_t;

  // --------------------------------------------------------------------------
  // Builder state, one per copy
  // --------------------------------------------------------------------------
  localparam logic [2:0] MODE_IDLE    = 3'd0;
  localparam logic [2:0] MODE_PREPASS = 3'd1;
  localparam logic [2:0] MODE_SPACE   = 3'd2;
  localparam logic [2:0] MODE_HEADER  = 3'd3;
  localparam logic [2:0] MODE_SAMPLES = 3'd4;

  localparam int BUILD_LATENCY = 6;   // grant to the result in the shared result registers

  typedef struct packed {
    logic [2:0]                     mode;
    logic [1:0]                     slot;
    logic [10:0]                    window;
    logic [5:0]                     datagram;
    logic [3:0]                     header_index;
    logic [10:0]                    reads_left;
    logic [9:0]                     read_word;
    logic                           pace;
    logic [BUILD_LATENCY-1:0]       in_flight;     // reads issued and not yet in the result registers
    logic                           first_result;  // no sample result of this datagram yet
    logic                           later_pending;
    logic                           write_pending;
    logic [1:0]                     pack;
    logic [31:0]                    event_number;
    logic [31:0]                    datagram_sequence;
    logic [2:0]                     started;       // datagrams begun since the frame buffer reset, modulo 8
    logic [5:0]                     freed_seen;    // datagrams freed, modulo 64
  } builder_state_t;

  // builder fields shown in registers and latched into headers
  typedef struct packed {
    logic [2:0]  mode;
    logic [2:0]  started;
    logic [2:0]  freed_seen;
    logic [31:0] event_number;
    logic [31:0] datagram_sequence;
  } builder_view_t;

  // --------------------------------------------------------------------------
  // Frame buffer write side, one per copy
  // --------------------------------------------------------------------------
  // Datagram counts and numbers are kept modulo 8. At most four datagrams
  // are in the buffer, and a correction is taken within a few cycles of
  // its request, so no count ever moves by four or more between two looks.
  typedef struct packed {
    logic [2:0]                    committed;     // datagrams written whole
    logic [FRAME_OFFSET_BITS-1:0]  offset;        // next word of the datagram
    logic                          acknowledge;
    logic                          held;          // a builder word waits in the skid register
    logic [FRAME_ADDRESS_BITS-1:0] held_address;
  } frame_write_state_t;

  // write side statistics and injection, for the registers
  typedef struct packed {
    logic [FRAME_COUNT_BITS-1:0]  applied;       // corrections written back
    logic [FRAME_COUNT_BITS-1:0]  discarded;     // corrections found stale
    logic [FRAME_COUNT_BITS-1:0]  doubles;       // uncorrectable words read
    logic                         inject_armed;
    logic                         inject_two;
    logic [FRAME_OFFSET_BITS-1:0] inject_offset;
  } frame_status_t;

  localparam logic [1:0] WRITE_BUILDER    = 2'd0;   // the word encoded last cycle
  localparam logic [1:0] WRITE_HELD       = 2'd1;   // the word in the skid register
  localparam logic [1:0] WRITE_CORRECTION = 2'd2;   // the word held by the read side

  typedef struct packed {
    logic                          write;
    logic [1:0]                    source;
    logic [FRAME_ADDRESS_BITS-1:0] address;
    logic                          hold;         // keep the encoded builder word for later
    logic                          discard;      // a stale correction was dropped
  } frame_write_control_t;

  // --------------------------------------------------------------------------
  // Frame buffer read side, one per copy
  // --------------------------------------------------------------------------
  localparam logic [1:0] READ_NONE  = 2'd0;
  localparam logic [1:0] READ_FETCH = 2'd1;
  localparam logic [1:0] READ_SCRUB = 2'd2;

  localparam logic [2:0] FRAME_SCRUB_SELECT = 3'd0;
  localparam logic [2:0] FRAME_SCRUB_READ   = 3'd1;
  localparam logic [2:0] FRAME_SCRUB_WAIT   = 3'd2;
  localparam logic [2:0] FRAME_SCRUB_CHECK  = 3'd3;
  localparam logic [2:0] FRAME_SCRUB_ACK    = 3'd4;
  localparam logic [2:0] FRAME_SCRUB_NEXT   = 3'd5;

  localparam int FRAME_READ_LATENCY = 4;   // command to the copies seeing the flags

  // The scrub datagram and offset stay put from the correction request to
  // its acknowledgment, so they are the request's tag.
  typedef struct packed {
    logic [2:0]                   freed;
    logic [2:0]                   live;          // datagrams in the buffer, 0 to 4
    logic [FRAME_OFFSET_BITS-1:0] fetch_offset;
    logic [2:0]                   queued;        // fetched and not yet sent
    logic [2:0]                   stored;        // decoded and not yet sent
    logic [1:0]                   read_pointer;
    logic [1:0]                   lane;
    logic                         byte_read;     // network strobe, one cycle old
    logic                         ready;
    logic [FRAME_READ_LATENCY-1:0][1:0] tag;
    logic [2:0]                   scrub_state;
    logic [1:0]                   scrub_slot;
    logic [2:0]                   scrub_datagram;    // datagram in the slot at the scrub read
    logic [FRAME_OFFSET_BITS-1:0] scrub_offset;
    logic                         request;
  } frame_read_state_t;

  // read side fields used by the transmit datapath
  // the queue's write pointer is the read pointer plus the stored count
  typedef struct packed {
    logic [1:0] stored;
    logic [1:0] read_pointer;
    logic [1:0] lane;
    logic       ready;
  } frame_queue_t;

  typedef struct packed {
    logic [FRAME_ADDRESS_BITS-1:0] address;
    logic                          push;           // decoded word enters the queue
    logic                          scrub_capture;  // decoded word is a scrub result
  } frame_read_control_t;

  // --------------------------------------------------------------------------
  // Frame buffer word
  // --------------------------------------------------------------------------
  localparam capture_pkg::secded_masks_t FRAME_MASKS =
    capture_pkg::secded_masks(FRAME_DATA_BITS, FRAME_HAMMING);
  localparam capture_pkg::secded_positions_t FRAME_POSITIONS =
    capture_pkg::secded_positions(FRAME_DATA_BITS);

  function automatic logic [FRAME_WORD_BITS-1:0] frame_encode(input logic [FRAME_DATA_BITS-1:0] data);
    logic [FRAME_CHECK_BITS-1:0] check;
    check = FRAME_CHECK_BITS'(capture_pkg::secded_encode_check(64'(data), FRAME_MASKS, FRAME_DATA_BITS,
                                                               FRAME_HAMMING));
    return FRAME_WORD_BITS'({check, data});
  endfunction

  function automatic logic [2:0] gray3(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] binary3(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [3:0] gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] binary4(input logic [3:0] gray);
    return {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1], gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
  endfunction

endpackage
