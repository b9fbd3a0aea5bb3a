// ============================================================================
// frame_buffer.sv : SECDED datagram FIFO from sample_clk to eth_tx_clk
// ============================================================================

// One copy of the write side pointers and correction check.
(* keep_hierarchy *)
module frame_write_copy
  import event_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  input  frame_write_state_t           other_1,
  input  frame_write_state_t           other_2,
  output frame_write_state_t           state = '0,

  // own copies of the protected inputs
  input  logic                         write,
  input  logic                         request,
  input  logic [2:0]                   request_datagram,
  input  logic [FRAME_OFFSET_BITS-1:0] request_offset,

  output logic [2:0]                   committed_gray = '0,
  output logic                         acknowledge,
  output frame_write_control_t         control
);

  frame_write_state_t   voted;
  frame_write_state_t   next_state;
  frame_write_control_t control_next;
  logic [2:0]           distance;
  logic                 take;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  always_comb begin
    next_state   = voted;
    control_next = '0;

    // A correction that has arrived takes the next write cycle (FB-2). A
    // builder word of that cycle waits one cycle in the skid register, and
    // words go through it until the builder leaves a cycle idle.
    distance        = voted.committed - request_datagram;
    take            = request != voted.acknowledge && !voted.held;
    next_state.held = 1'b0;

    if (write) begin
      if (voted.offset == FRAME_OFFSET_BITS'(DATAGRAM_WORDS - 1)) begin
        next_state.offset    = '0;
        next_state.committed = voted.committed + 3'd1;
      end else begin
        next_state.offset    = voted.offset + 1'b1;
      end
    end

    if (take) begin
      // The word may be overwritten only by the datagram four later in the
      // same slot, and only from its own offset on, so this is checked here
      // against the writer's position in the very cycle of the write (FB-1).
      // The datagram read is always committed, so a distance of 0 is stale.
      if ((distance != '0 && distance < 3'(FRAME_SLOTS))
          || (distance == 3'(FRAME_SLOTS) && request_offset >= voted.offset)) begin
        control_next.write   = 1'b1;
        control_next.source  = WRITE_CORRECTION;
        control_next.address = {request_datagram[1:0], request_offset};
      end else begin
        control_next.discard = 1'b1;
      end
      next_state.acknowledge = request;
    end else if (voted.held) begin
      control_next.write   = 1'b1;
      control_next.source  = WRITE_HELD;
      control_next.address = voted.held_address;
    end else if (write) begin
      control_next.write   = 1'b1;
      control_next.source  = WRITE_BUILDER;
      control_next.address = {voted.committed[1:0], voted.offset};
    end

    if (write && (take || voted.held)) begin
      control_next.hold       = 1'b1;
      next_state.held         = 1'b1;
      next_state.held_address = {voted.committed[1:0], voted.offset};
    end
  end

  // The committed count follows the state by a cycle, so it changes in the
  // cycle the last word of a datagram is written.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state          <= '0;
      control        <= '0;
      committed_gray <= '0;
    end else begin
      state          <= next_state;
      control        <= control_next;
      committed_gray <= gray3(voted.committed);
    end

  assign acknowledge = state.acknowledge;

endmodule

// Three write side copies.
module frame_write_side
  import event_pkg::*;
(
  input  logic                         clk,
  input  logic [2:0]                   reset,
  input  logic [2:0]                   write,
  input  logic [0:0]                   request [3],
  input  logic [2:0]                   request_datagram [3],
  input  logic [FRAME_OFFSET_BITS-1:0] request_offset [3],
  output logic [2:0]                   committed_gray [3],
  output logic [0:0]                   acknowledge [3],
  output frame_write_control_t         control [3]
);

  frame_write_state_t state [3];

  frame_write_copy copy_a (
    .clk, .reset(reset[0]), .other_1(state[1]), .other_2(state[2]), .state(state[0]),
    .write(write[0]), .request(request[0][0]), .request_datagram(request_datagram[0]),
    .request_offset(request_offset[0]), .committed_gray(committed_gray[0]),
    .acknowledge(acknowledge[0][0]), .control(control[0]));
  frame_write_copy copy_b (
    .clk, .reset(reset[1]), .other_1(state[0]), .other_2(state[2]), .state(state[1]),
    .write(write[1]), .request(request[1][0]), .request_datagram(request_datagram[1]),
    .request_offset(request_offset[1]), .committed_gray(committed_gray[1]),
    .acknowledge(acknowledge[1][0]), .control(control[1]));
  frame_write_copy copy_c (
    .clk, .reset(reset[2]), .other_1(state[0]), .other_2(state[1]), .state(state[2]),
    .write(write[2]), .request(request[2][0]), .request_datagram(request_datagram[2]),
    .request_offset(request_offset[2]), .committed_gray(committed_gray[2]),
    .acknowledge(acknowledge[2][0]), .control(control[2]));

endmodule

// Majority of the three read side state copies. It is a block of its own
// inside each copy, or synthesis repeats the vote inside the next-state
// logic.
(* keep_hierarchy *)
module frame_read_vote
  import event_pkg::*;
(
  input  frame_read_state_t own,
  input  frame_read_state_t other_1,
  input  frame_read_state_t other_2,
  output frame_read_state_t voted
);

  assign voted = (own & other_1) | (own & other_2) | (other_1 & other_2);

endmodule

// One copy of the read side pointers, transmit queue control and scrubber.
(* keep_hierarchy *)
module frame_read_copy
  import event_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  input  frame_read_state_t            other_1,
  input  frame_read_state_t            other_2,
  output frame_read_state_t            state = '0,

  // own copies of the protected inputs
  input  logic [2:0]                   committed_gray,
  input  logic                         acknowledge,
  input  logic                         tx_byte_read,
  input  logic                         tx_frame_done,

  // datapath flag from the decoder
  input  logic                         scrub_found,

  output logic [2:0]                   freed_gray = '0,
  output logic                         request,
  output logic [2:0]                   request_datagram,
  output logic [FRAME_OFFSET_BITS-1:0] request_offset,
  output frame_queue_t                 queue,
  output frame_read_control_t          control
);

  frame_read_state_t   voted;
  frame_read_state_t   next_state;
  frame_read_control_t control_next;

  // Indexed fields are read and written as plain variables, and stored
  // back whole, because Icarus cannot index into structure members.
  logic [FRAME_READ_LATENCY-1:0][1:0] current_tag;
  logic [FRAME_READ_LATENCY-1:0][1:0] tag;
  logic                               scrub_live;
  logic                               fetch;

  frame_read_vote vote (.own(state), .other_1, .other_2, .voted);

  assign current_tag = voted.tag;

  always_comb begin
    next_state   = voted;
    control_next = '0;

    scrub_live = 3'(voted.scrub_slot - voted.freed[1:0]) < voted.live;

    tag = {current_tag[FRAME_READ_LATENCY-2:0], READ_NONE};

    // decoded words arrive in the queue
    if (current_tag[FRAME_READ_LATENCY-1] == READ_FETCH) next_state.stored = next_state.stored + 3'd1;

    // transmit bytes
    // The network strobe is registered on arrival and used a cycle later,
    // so the long route from the network unit ends in a flop.
    next_state.byte_read = tx_byte_read;
    if (voted.byte_read && voted.stored != '0) begin
      if (voted.lane == 2'd2) begin
        next_state.lane         = '0;
        next_state.read_pointer = voted.read_pointer + 2'd1;
        next_state.stored       = next_state.stored - 3'd1;
        next_state.queued       = voted.queued - 3'd1;
      end else begin
        next_state.lane = voted.lane + 2'd1;
      end
    end

    // read port: transmit fetch first, then the scrubber
    fetch = voted.live != '0 && voted.fetch_offset != FRAME_OFFSET_BITS'(DATAGRAM_WORDS)
            && voted.queued != 3'(QUEUE_WORDS);
    if (fetch) begin
      control_next.address    = {voted.freed[1:0], voted.fetch_offset};
      tag[0]                  = READ_FETCH;
      next_state.fetch_offset = voted.fetch_offset + 1'b1;
      next_state.queued       = next_state.queued + 3'd1;
    end else if (voted.scrub_state == FRAME_SCRUB_READ && scrub_live) begin
      control_next.address      = {voted.scrub_slot, voted.scrub_offset};
      tag[0]                    = READ_SCRUB;
      next_state.scrub_state    = FRAME_SCRUB_WAIT;
      next_state.scrub_datagram = voted.freed + 3'(2'(voted.scrub_slot - voted.freed[1:0]));
    end

    // a datagram is offered once the queue ahead of the byte port is full
    if (voted.live != '0 && voted.stored == 3'(QUEUE_WORDS)) next_state.ready = 1'b1;

    if (tx_frame_done && voted.ready) begin
      next_state.freed         = voted.freed + 3'd1;
      next_state.fetch_offset  = '0;
      next_state.queued        = '0;
      next_state.stored        = '0;
      next_state.read_pointer  = '0;
      next_state.lane          = '0;
      next_state.ready         = 1'b0;
      for (int k = 0; k < FRAME_READ_LATENCY; k++)
        if (tag[k] == READ_FETCH) tag[k] = READ_NONE;
    end

    // scrubber over the datagrams in the buffer, slot by slot
    case (voted.scrub_state)
      FRAME_SCRUB_SELECT:
        if (scrub_live) begin
          next_state.scrub_state = FRAME_SCRUB_READ;
        end else begin
          next_state.scrub_slot   = voted.freed[1:0];
          next_state.scrub_offset = '0;
        end
      FRAME_SCRUB_READ:
        if (!scrub_live) next_state.scrub_state = FRAME_SCRUB_SELECT;
      FRAME_SCRUB_WAIT:
        if (current_tag[FRAME_READ_LATENCY-1] == READ_SCRUB) next_state.scrub_state = FRAME_SCRUB_CHECK;
      FRAME_SCRUB_CHECK:
        if (scrub_found) begin
          next_state.request     = !voted.request;
          next_state.scrub_state = FRAME_SCRUB_ACK;
        end else begin
          next_state.scrub_state = FRAME_SCRUB_NEXT;
        end
      FRAME_SCRUB_ACK:
        if (acknowledge == voted.request) next_state.scrub_state = FRAME_SCRUB_NEXT;
      FRAME_SCRUB_NEXT:
        if (voted.scrub_offset == FRAME_OFFSET_BITS'(DATAGRAM_WORDS - 1)) begin
          next_state.scrub_slot   = voted.scrub_slot + 2'd1;
          next_state.scrub_offset = '0;
          next_state.scrub_state  = FRAME_SCRUB_SELECT;
        end else begin
          next_state.scrub_offset = voted.scrub_offset + 1'b1;
          next_state.scrub_state  = FRAME_SCRUB_READ;
        end
      default:
        next_state.scrub_state = FRAME_SCRUB_SELECT;
    endcase

    // datagrams in the buffer, worked out ahead from the synchronized
    // committed count so that no subtraction lies in the read port choice
    next_state.live = binary3(committed_gray) - next_state.freed;

    next_state.tag             = tag;
    control_next.push          = tag[FRAME_READ_LATENCY-1] == READ_FETCH;
    control_next.scrub_capture = tag[FRAME_READ_LATENCY-1] == READ_SCRUB;
  end

  // The freed count follows the state by a cycle, after the last fetch of
  // the datagram has left the read port.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state      <= '0;
      control    <= '0;
      freed_gray <= '0;
    end else begin
      state      <= next_state;
      control    <= control_next;
      freed_gray <= gray3(voted.freed);
    end

  assign request          = state.request;
  assign request_datagram = state.scrub_datagram;
  assign request_offset   = state.scrub_offset;
  assign queue            = {state.stored[1:0], state.read_pointer, state.lane, state.ready};

endmodule

// Three read side copies.
module frame_read_side
  import event_pkg::*;
(
  input  logic                         clk,
  input  logic [2:0]                   reset,
  input  logic [2:0]                   committed_gray [3],
  input  logic [0:0]                   acknowledge [3],
  input  logic [2:0]                   tx_byte_read,
  input  logic [2:0]                   tx_frame_done,
  input  logic                         scrub_found,
  output logic [2:0]                   freed_gray [3],
  output logic [0:0]                   request [3],
  output logic [2:0]                   request_datagram [3],
  output logic [FRAME_OFFSET_BITS-1:0] request_offset [3],
  output frame_queue_t                 queue [3],
  output frame_read_control_t          control [3]
);

  frame_read_state_t state [3];

  frame_read_copy copy_a (
    .clk, .reset(reset[0]), .other_1(state[1]), .other_2(state[2]), .state(state[0]),
    .committed_gray(committed_gray[0]), .acknowledge(acknowledge[0][0]),
    .tx_byte_read(tx_byte_read[0]), .tx_frame_done(tx_frame_done[0]),
    .scrub_found, .freed_gray(freed_gray[0]), .request(request[0][0]),
    .request_datagram(request_datagram[0]), .request_offset(request_offset[0]), .queue(queue[0]),
    .control(control[0]));
  frame_read_copy copy_b (
    .clk, .reset(reset[1]), .other_1(state[0]), .other_2(state[2]), .state(state[1]),
    .committed_gray(committed_gray[1]), .acknowledge(acknowledge[1][0]),
    .tx_byte_read(tx_byte_read[1]), .tx_frame_done(tx_frame_done[1]),
    .scrub_found, .freed_gray(freed_gray[1]), .request(request[1][0]),
    .request_datagram(request_datagram[1]), .request_offset(request_offset[1]), .queue(queue[1]),
    .control(control[1]));
  frame_read_copy copy_c (
    .clk, .reset(reset[2]), .other_1(state[0]), .other_2(state[1]), .state(state[2]),
    .committed_gray(committed_gray[2]), .acknowledge(acknowledge[2][0]),
    .tx_byte_read(tx_byte_read[2]), .tx_frame_done(tx_frame_done[2]),
    .scrub_found, .freed_gray(freed_gray[2]), .request(request[2][0]),
    .request_datagram(request_datagram[2]), .request_offset(request_offset[2]), .queue(queue[2]),
    .control(control[2]));

endmodule

module frame_buffer
  import blm_pkg::*;
  import event_pkg::*;
(
  // write side, sample_clk
  input  logic                         write_clk,
  input  logic [2:0]                   write_reset,
  input  logic [2:0]                   write,
  input  logic [FRAME_DATA_BITS-1:0]   write_data,
  output logic [2:0]                   freed [3],
  output logic [2:0]                   frame_reset,
  input  logic                         inject_write,
  input  logic                         inject_two,
  input  logic [FRAME_OFFSET_BITS-1:0] inject_offset,
  output frame_status_t                status,

  // read side, eth_tx_clk
  input  logic                         read_clk,
  input  logic [2:0]                   read_reset,
  output logic [2:0]                   tx_frame_ready,
  input  logic [2:0]                   tx_byte_read,
  output logic [7:0]                   tx_byte,
  input  logic [2:0]                   tx_frame_done
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Either domain reset clears both sides, and each side leaves reset on its
  // own clock once both requests are gone.
  logic [2:0] reset_request;
  logic [2:0] read_frame_reset;

  assign reset_request = write_reset | read_reset;

  tmr_reset_sync write_reset_sync (.clk(write_clk), .reset_in(reset_request), .reset_out(frame_reset));
  tmr_reset_sync read_reset_sync  (.clk(read_clk),  .reset_in(reset_request), .reset_out(read_frame_reset));

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  logic [2:0]                   committed_gray [3];
  logic [2:0]                   committed_gray_read [3];
  logic [2:0]                   freed_gray [3];
  logic [2:0]                   freed_gray_write [3];
  logic [0:0]                   request [3];
  logic [0:0]                   request_write [3];
  logic [0:0]                   acknowledge [3];
  logic [0:0]                   acknowledge_read [3];
  logic [2:0]                   request_datagram [3];
  logic [FRAME_OFFSET_BITS-1:0] request_offset [3];

  tmr_sync #(.WIDTH(3)) committed_sync   (.clk(read_clk),  .reset(read_frame_reset), .d(committed_gray), .q(committed_gray_read));
  tmr_sync #(.WIDTH(1)) acknowledge_sync (.clk(read_clk),  .reset(read_frame_reset), .d(acknowledge),    .q(acknowledge_read));
  tmr_sync #(.WIDTH(3)) freed_sync       (.clk(write_clk), .reset(frame_reset),      .d(freed_gray),     .q(freed_gray_write));
  tmr_sync #(.WIDTH(1)) request_sync     (.clk(write_clk), .reset(frame_reset),      .d(request),        .q(request_write));

  for (genvar i = 0; i < 3; i++) begin : g_freed
    assign freed[i] = binary3(freed_gray_write[i]);
  end

  // --------------------------------------------------------------------------
  // Write side copies
  // --------------------------------------------------------------------------
  frame_write_control_t write_control [3];

  frame_write_side write_side (
    .clk(write_clk), .reset(frame_reset), .write, .request(request_write), .request_datagram,
    .request_offset, .committed_gray, .acknowledge, .control(write_control));

  // --------------------------------------------------------------------------
  // Write datapath
  // --------------------------------------------------------------------------
  frame_write_control_t       write_voted;
  logic [FRAME_WORD_BITS-1:0] code_word;
  logic [FRAME_WORD_BITS-1:0] held_word;
  logic [FRAME_WORD_BITS-1:0] correction_word;
  logic [FRAME_WORD_BITS-1:0] source_word;
  logic [FRAME_WORD_BITS-1:0] ram_write_data;
  logic                       inject_armed;
  logic                       inject_double;
  logic [FRAME_OFFSET_BITS-1:0] inject_at;
  logic                       inject_hit;

  tmr_vote #(.WIDTH($bits(frame_write_control_t))) write_vote (
    .a(write_control[0]), .b(write_control[1]), .c(write_control[2]), .q(write_voted));

  always_ff @(posedge write_clk) begin
    code_word <= frame_encode(write_data);
    if (write_voted.hold) held_word <= code_word;
  end

  // The correction word is held on the read side until acknowledged.
  always_comb
    case (write_voted.source)
      WRITE_HELD:       source_word = held_word;
      WRITE_CORRECTION: source_word = correction_word;
      default:          source_word = code_word;
    endcase

  // Injection is a test function, so its registers are single. The next
  // builder word written at the offset is stored with one or two bits
  // inverted.
  assign inject_hit = inject_armed && write_voted.write && write_voted.source != WRITE_CORRECTION
                      && write_voted.address[FRAME_OFFSET_BITS-1:0] == inject_at;

  always_ff @(posedge write_clk or posedge frame_reset[0])
    if (frame_reset[0]) begin
      inject_armed  <= 1'b0;
      inject_double <= 1'b0;
      inject_at     <= '0;
    end else if (inject_write) begin
      inject_armed  <= 1'b1;
      inject_double <= inject_two;
      inject_at     <= inject_offset;
    end else if (inject_hit) begin
      inject_armed  <= 1'b0;
    end

  assign ram_write_data = source_word ^ FRAME_WORD_BITS'({inject_hit && inject_double, inject_hit});

  // --------------------------------------------------------------------------
  // RAM
  // --------------------------------------------------------------------------
  frame_read_control_t        read_control [3];
  frame_read_control_t        read_voted;
  logic [FRAME_WORD_BITS-1:0] read_data;

  tmr_vote #(.WIDTH($bits(frame_read_control_t))) read_vote (
    .a(read_control[0]), .b(read_control[1]), .c(read_control[2]), .q(read_voted));

  frame_ram ram (
    .write_clk, .write_enable(write_voted.write), .write_address(write_voted.address),
    .write_data(ram_write_data),
    .read_clk, .read_address(read_voted.address), .read_data);

  // --------------------------------------------------------------------------
  // Read side copies
  // --------------------------------------------------------------------------
  frame_queue_t queue_copy [3];
  logic         scrub_found;

  frame_read_side read_side (
    .clk(read_clk), .reset(read_frame_reset), .committed_gray(committed_gray_read),
    .acknowledge(acknowledge_read), .tx_byte_read, .tx_frame_done, .scrub_found,
    .freed_gray, .request, .request_datagram, .request_offset, .queue(queue_copy),
    .control(read_control));

  // --------------------------------------------------------------------------
  // Read datapath
  // --------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  frame_queue_t                  queue_voted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FRAME_WORD_BITS-1:0]    raw_word;
  logic [FRAME_WORD_BITS-1:0]    checked_word;
  capture_pkg::secded_syndrome_t check;
  logic [FRAME_WORD_BITS-1:0]    corrected_word;
  // a packed array, so the four words stay flops and never become LUT RAM
  logic [QUEUE_WORDS-1:0][FRAME_DATA_BITS-1:0] queue;
  logic [FRAME_DATA_BITS-1:0]    head;
  logic [7:0]                    lane_byte;

  tmr_vote #(.WIDTH($bits(frame_queue_t))) queue_vote (
    .a(queue_copy[0]), .b(queue_copy[1]), .c(queue_copy[2]), .q(queue_voted));

  assign corrected_word = checked_word
                          ^ FRAME_WORD_BITS'(capture_pkg::secded_flip(check, FRAME_POSITIONS, FRAME_DATA_BITS, FRAME_HAMMING));

  always_ff @(posedge read_clk) begin
    raw_word     <= read_data;
    checked_word <= raw_word;
    check        <= capture_pkg::secded_syndrome(64'(raw_word), FRAME_MASKS, FRAME_DATA_BITS, FRAME_HAMMING);

    if (read_voted.push) queue[queue_voted.read_pointer + queue_voted.stored] <= corrected_word[FRAME_DATA_BITS-1:0];
    if (read_voted.scrub_capture && capture_pkg::secded_corrected(check, FRAME_DATA_BITS, FRAME_HAMMING))
      correction_word <= corrected_word;
  end

  always_ff @(posedge read_clk or posedge read_frame_reset[0])
    if (read_frame_reset[0]) scrub_found <= 1'b0;
    else                     scrub_found <= read_voted.scrub_capture
                                            && capture_pkg::secded_corrected(check, FRAME_DATA_BITS, FRAME_HAMMING);

  // Transmit bytes, three cycles after the read request: the copies
  // register the request, then the lane is selected, then tx_byte.
  assign head = queue[queue_voted.read_pointer];

  always_ff @(posedge read_clk or posedge read_frame_reset[0])
    if (read_frame_reset[0]) begin
      lane_byte <= '0;
      tx_byte   <= '0;
    end else begin
      lane_byte <= head[8*queue_voted.lane +: 8];
      tx_byte   <= lane_byte;
    end

  // one ready bit per copy, straight from its register
  for (genvar i = 0; i < 3; i++) begin : g_ready
    /* verilator lint_off UNUSEDSIGNAL */
    frame_queue_t copy_queue;
    /* verilator lint_on UNUSEDSIGNAL */
    assign copy_queue        = queue_copy[i];
    assign tx_frame_ready[i] = copy_queue.ready;
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  // The counters are single and saturating, and a frame buffer reset clears
  // them. An uncorrectable word is counted when the transmit fetch or the
  // scrubber reads it, once, unless it is the word counted last, so a word
  // that waits through several sweeps and is then sent counts once. The
  // read side counts them modulo 16, and the count crosses as a Gray code.
  logic [FRAME_ADDRESS_BITS-1:0] read_address [3];
  logic [FRAME_ADDRESS_BITS-1:0] double_address;
  logic                          double_found;
  logic [3:0]                    doubles_read;
  logic [3:0]                    doubles_gray = '0;
  (* async_reg = "true" *) logic [3:0] doubles_meta = '0;
  (* async_reg = "true" *) logic [3:0] doubles_synced = '0;
  logic [3:0]                    doubles_seen;
  logic [FRAME_COUNT_BITS-1:0]   applied;
  logic [FRAME_COUNT_BITS-1:0]   discarded;
  logic [FRAME_COUNT_BITS-1:0]   doubles;

  assign double_found = (read_voted.push || read_voted.scrub_capture)
                        && capture_pkg::secded_uncorrectable(check, FRAME_DATA_BITS, FRAME_HAMMING)
                        && read_address[2] != double_address;

  always_ff @(posedge read_clk) begin
    read_address[0] <= read_voted.address;
    read_address[1] <= read_address[0];
    read_address[2] <= read_address[1];
  end

  always_ff @(posedge read_clk or posedge read_frame_reset[0])
    if (read_frame_reset[0]) begin
      double_address <= '1;
      doubles_read   <= '0;
      doubles_gray   <= '0;
    end else begin
      if (double_found) begin
        double_address <= read_address[2];
        doubles_read   <= doubles_read + 4'd1;
      end
      doubles_gray <= gray4(doubles_read);
    end


  // The write side follows the read side's count one step per cycle, far
  // faster than uncorrectable words can be read.
  always_ff @(posedge write_clk or posedge frame_reset[0])
    if (frame_reset[0]) begin
      doubles_meta   <= '0;
      doubles_synced <= '0;
      doubles_seen   <= '0;
      applied        <= '0;
      discarded      <= '0;
      doubles        <= '0;
    end else begin
      doubles_meta   <= doubles_gray;
      doubles_synced <= doubles_meta;
      if (doubles_seen != binary4(doubles_synced)) begin
        doubles_seen <= doubles_seen + 4'd1;
        if (doubles != '1) doubles <= doubles + 1'b1;
      end
      if (write_voted.write && write_voted.source == WRITE_CORRECTION && applied != '1) applied <= applied + 1'b1;
      if (write_voted.discard && discarded != '1) discarded <= discarded + 1'b1;
    end

  assign status = {applied, discarded, doubles, inject_armed, inject_double, inject_at};

endmodule
