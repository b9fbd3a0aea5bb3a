// ============================================================================
// net_pkg.sv : network unit sizes, frame constants and helpers
// ============================================================================

package net_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int FIFO_ADDRESS_BITS = 10;                 // 1,024 words of 3 bytes
  localparam int QUEUE_SLOT_BITS   = 2;                  // four packet slots
  localparam int SLOT_OFFSET_BITS  = FIFO_ADDRESS_BITS - QUEUE_SLOT_BITS;
  localparam int SLOT_WORDS        = 1 << SLOT_OFFSET_BITS;
  localparam int SLOT_POINTER_BITS = QUEUE_SLOT_BITS + 1;
  localparam int FIFO_HEADER_WORDS = 5;
  localparam int REG_PAYLOAD_MAX   = 528;                // 16 + 64 * 8
  localparam int UDP_PAYLOAD_MAX   = 1472;               // in a 1,518-byte frame

  // A request longer than REG_PAYLOAD_MAX is cut to this many bytes. No
  // operation count gives 16 + 8 count = 17, so the engine answers the cut
  // request with status 3 and executes none of it.
  localparam int REG_CUT_BYTES     = 17;
  localparam int ICMP_DATA_MAX     = 1472;
  localparam int ICMP_COPY_MAX     = ICMP_DATA_MAX + 4;  // identifier and sequence ride along
  localparam int EVENT_PAYLOAD     = 1056;
  localparam int FRAME_MIN         = 64;                 // with FCS
  localparam int FRAME_MAX         = 1518;
  localparam int LENGTH_BITS       = 11;

  // An echo copy longer than this takes a second slot. Its data skips the
  // second slot's first word, which holds a continuation mark.
  localparam int SHORT_COPY_MAX    = 3 * (SLOT_WORDS - FIFO_HEADER_WORDS);    // 753 bytes

  // --------------------------------------------------------------------------
  // Frame constants
  // --------------------------------------------------------------------------
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [7:0]  PROTOCOL_ICMP  = 8'd1;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam logic [7:0]  PREAMBLE_BYTE  = 8'h55;
  localparam logic [7:0]  SFD_BYTE       = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB20E3;
  localparam logic [7:0]  IP_TTL         = 8'd64;

  // byte positions in a received frame, counted from the first byte after SFD
  localparam int HEADER_BYTES      = 42;
  localparam int ICMP_COPY_START   = 38;
  localparam int UDP_PAYLOAD_START = 42;

  // kind of a packet in a queue, header word 0 bits [23:21]
  localparam logic [2:0] KIND_PLAIN     = 3'd0;   // request and response queues
  localparam logic [2:0] REPLY_ARP      = 3'd1;
  localparam logic [2:0] REPLY_ICMP     = 3'd2;
  localparam logic [2:0] KIND_CONTINUED = 3'd7;   // second slot of a long echo

  // --------------------------------------------------------------------------
  // Receive verdicts
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    VERDICT_BAD      = 3'd0,   // FCS or receive error
    VERDICT_IGNORED  = 3'd1,   // good frame, not for the card
    VERDICT_LENGTH   = 3'd2,
    VERDICT_HEADER   = 3'd3,
    VERDICT_PROTOCOL = 3'd4,
    VERDICT_PORT     = 3'd5,
    VERDICT_ACCEPT   = 3'd6,
    VERDICT_ARP      = 3'd7
  } verdict_t;

  // frame event code, sent with every frame to the register window
  localparam logic [2:0] COUNT_NONE     = 3'd0;   // good frame, no drop
  localparam logic [2:0] COUNT_LENGTH   = 3'd1;
  localparam logic [2:0] COUNT_HEADER   = 3'd2;
  localparam logic [2:0] COUNT_PROTOCOL = 3'd3;
  localparam logic [2:0] COUNT_PORT     = 3'd4;
  localparam logic [2:0] COUNT_FULL     = 3'd5;
  localparam logic [2:0] COUNT_FCS      = 3'd7;   // bad FCS, not a received frame

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // Ethernet CRC-32, reflected, one byte, least significant bit first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  // one's complement sum with end-around carry
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'b0, sum[16]};
  endfunction

  // SECDED of a 24-bit queue word, in the code of the byte-wide FIFO word.
  // The overall check is taken over every received bit, so a single error in
  // a data bit whose position has an odd weight is still corrected.
  typedef struct packed {
    logic [23:0] data;
    logic        corrected;
    logic        uncorrectable;
  } word24_result_t;

  // data bits that each check bit covers, and the codeword position of each
  // data bit, worked out once from the shared code definition
  function automatic logic [23:0] word24_mask(input int check_bit);
    logic [23:0] mask;
    for (int i = 0; i < 24; i++) mask[i] = ((blm_pkg::secded_position(i) >> check_bit) & 1) != 0;
    return mask;
  endfunction

  // data bits whose position has an even weight; the overall check bit is
  // their parity, which saves chaining it behind the other check bits
  function automatic logic [23:0] word24_overall_mask();
    logic [23:0] mask;
    for (int i = 0; i < 24; i++) mask[i] = ($countones(blm_pkg::secded_position(i)) % 2) == 0;
    return mask;
  endfunction

  function automatic logic [119:0] word24_positions();
    logic [119:0] table_bits;
    for (int i = 0; i < 24; i++) table_bits[5*i +: 5] = 5'(blm_pkg::secded_position(i));
    return table_bits;
  endfunction

  localparam logic [23:0]  WORD24_MASK_0    = word24_mask(0);
  localparam logic [23:0]  WORD24_MASK_1    = word24_mask(1);
  localparam logic [23:0]  WORD24_MASK_2    = word24_mask(2);
  localparam logic [23:0]  WORD24_MASK_3    = word24_mask(3);
  localparam logic [23:0]  WORD24_MASK_4    = word24_mask(4);
  localparam logic [23:0]  WORD24_MASK_ALL  = word24_overall_mask();
  localparam logic [119:0] WORD24_POSITIONS = word24_positions();

  function automatic logic [4:0] word24_hamming(input logic [23:0] data);
    return {^(data & WORD24_MASK_4), ^(data & WORD24_MASK_3), ^(data & WORD24_MASK_2),
            ^(data & WORD24_MASK_1), ^(data & WORD24_MASK_0)};
  endfunction

  function automatic logic [29:0] word24_encode(input logic [23:0] data);
    logic [4:0] check;
    check = word24_hamming(data);
    return {^(data & WORD24_MASK_ALL), check, data};
  endfunction

  function automatic word24_result_t word24_decode(input logic [29:0] word);
    word24_result_t result;
    logic [4:0]     syndrome;
    logic [23:0]    data;
    syndrome = word24_hamming(word[23:0]) ^ word[28:24];
    data     = word[23:0];
    result.corrected     = 1'b0;
    result.uncorrectable = 1'b0;
    if (^word) begin
      result.corrected = 1'b1;
      for (int i = 0; i < 24; i++)
        if (WORD24_POSITIONS[5*i +: 5] == syndrome) data[i] = ~data[i];
    end else if (syndrome != '0) begin
      result.uncorrectable = 1'b1;
    end
    result.data = data;
    return result;
  endfunction

  function automatic logic [SLOT_POINTER_BITS-1:0] to_gray(input logic [SLOT_POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [SLOT_POINTER_BITS-1:0] from_gray(input logic [SLOT_POINTER_BITS-1:0] value);
    logic [SLOT_POINTER_BITS-1:0] result;
    result[SLOT_POINTER_BITS-1] = value[SLOT_POINTER_BITS-1];
    for (int i = SLOT_POINTER_BITS - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Queue control state, one copy each
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                         run;
    logic [4:0]                   hold;
    logic [SLOT_POINTER_BITS-1:0] slot;
    logic [SLOT_POINTER_BITS-1:0] slot_gray;
    logic                         packet;
    logic                         second;
    logic                         open;
    logic                         open_long;
  } fifo_write_state_t;

  typedef enum logic [2:0] {
    READ_CLEAR  = 3'd0,
    READ_READY  = 3'd1,
    READ_RUN    = 3'd2,
    READ_FINISH = 3'd3,
    READ_DRAIN  = 3'd4
  } read_mode_t;

  typedef enum logic [1:0] {
    PACKET_IDLE  = 2'd0,
    PACKET_FETCH = 2'd1,
    PACKET_WAIT  = 2'd2,
    PACKET_BUSY  = 2'd3
  } packet_mode_t;

  typedef struct packed {
    read_mode_t                   mode;
    packet_mode_t                 packet;
    logic [2:0]                   step;
    logic [SLOT_POINTER_BITS-1:0] slot;
    logic [SLOT_POINTER_BITS-1:0] slot_gray;
  } fifo_read_state_t;

  typedef enum logic [2:0] {
    SCRUB_READ   = 3'd0,
    SCRUB_WAIT   = 3'd1,
    SCRUB_CHECK  = 3'd2,
    SCRUB_DECIDE = 3'd3,
    SCRUB_WRITE  = 3'd4
  } scrub_step_t;

  typedef struct packed {
    scrub_step_t                  step;
    logic [FIFO_ADDRESS_BITS-1:0] address;
    logic                         dirty;
  } fifo_scrub_state_t;

  // --------------------------------------------------------------------------
  // Receive control state, one copy
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    RX_WAIT_IDLE = 3'd0,
    RX_IDLE      = 3'd1,
    RX_PREAMBLE  = 3'd2,
    RX_BODY      = 3'd3,
    RX_FINISH    = 3'd4
  } rx_mac_t;

  typedef enum logic [1:0] {
    TARGET_NONE  = 2'd0,
    TARGET_REG   = 2'd1,
    TARGET_REPLY = 2'd2
  } rx_target_t;

  typedef struct packed {
    rx_mac_t    mac;
    logic       body;
    rx_target_t target;
    logic       arp;
    logic       writing;
    logic       full;
    logic       long_copy;
    logic [3:0] step;
    logic       start;
    logic       header;
    logic       commit;
    logic       cancel;
  } rx_state_t;

  // --------------------------------------------------------------------------
  // Control clock side state, one copy
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    QUEUE_IDLE   = 2'd0,
    QUEUE_DATA   = 2'd1,
    QUEUE_FINISH = 2'd2
  } queue_mode_t;

  typedef struct packed {
    logic        sending;
    logic        take;
    logic        done;
    queue_mode_t queue_mode;
    logic [2:0]  queue_step;
    logic        queue_start;
    logic        queue_header;
    logic        queue_commit;
    logic        queue_abort;
  } ctrl_state_t;

  // --------------------------------------------------------------------------
  // Transmit control state, one copy
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    FRAME_EVENT    = 2'd0,
    FRAME_RESPONSE = 2'd1,
    FRAME_ICMP     = 2'd2,
    FRAME_ARP      = 2'd3
  } frame_kind_t;

  typedef struct packed {
    logic        starting;
    logic        busy;
    frame_kind_t kind;
    logic        event_last;
    logic        event_lost;
    logic        done_sent;
    logic        done;
    logic        byte_read;
    logic        response_take;
    logic        reply_take;
    logic        response_done;
    logic        reply_done;
  } tx_state_t;

  // transmit frame positions, counted from the first preamble byte
  localparam int TX_HEADER_START  = 8;
  localparam int TX_PAYLOAD_START = TX_HEADER_START + HEADER_BYTES;        // 50
  localparam int TX_ICMP_START    = TX_HEADER_START + 38;                  // 46
  localparam int TX_DATA_MIN_END  = TX_HEADER_START + FRAME_MIN - 4;       // 68
  localparam int TX_FETCH_LEAD    = 5;                                     // registered strobe, queue read in 4
  localparam int TX_EVENT_FIRST   = TX_PAYLOAD_START - 2;                  // event port read latency 3, less 1
  localparam int TX_GAP_END       = 4 + 10;                                // FCS and 10 gap slots
  localparam int TX_DONE_DELAY    = 7;                                     // done strobe registered once more

  // byte select, registered one cycle ahead of the byte
  typedef enum logic [2:0] {
    REGION_IDLE     = 3'd0,
    REGION_PREAMBLE = 3'd1,
    REGION_SFD      = 3'd2,
    REGION_HEADER   = 3'd3,
    REGION_PAYLOAD  = 3'd4,
    REGION_PAD      = 3'd5,
    REGION_FCS      = 3'd6
  } region_t;

endpackage
