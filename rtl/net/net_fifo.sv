// ============================================================================
// net_fifo.sv : dual-clock packet queue in SECDED block RAM
// ============================================================================

// ----------------------------------------------------------------------------
// Write side copy
// ----------------------------------------------------------------------------
// The queue is four slots of 256 words, one packet a slot, or two for a
// long echo. The slot pointers are the only packet boundaries, so no
// datapath fault can put a queue out of step.
(* keep_hierarchy *)
module net_fifo_write_copy
  import net_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  fifo_write_state_t            other_1,
  input  fifo_write_state_t            other_2,
  input  logic                         start,
  input  logic                         commit,
  input  logic                         abort,
  input  logic                         long_packet,
  input  logic [SLOT_POINTER_BITS-1:0] read_gray,
  input  logic                         reader_alive,
  input  logic                         reader_ready,
  output fifo_write_state_t            state = '0
);

  fifo_write_state_t            voted;
  fifo_write_state_t            next;
  logic [SLOT_POINTER_BITS-1:0] used;
  logic                         growing;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  always_comb begin
    next = voted;

    if (!voted.run || !reader_alive) begin
      // cleared until the reader is cleared too
      next.packet = 1'b0;
      next.second = 1'b0;
      next.slot   = '0;
      if (voted.run) begin
        next.run  = 1'b0;
        next.hold = '0;
      end else if (voted.hold != '1) begin
        next.hold = voted.hold + 1'b1;
      end else if (reader_ready) begin
        next.run = 1'b1;
      end
    end else begin
      if (start && voted.open) next.packet = 1'b1;

      // a long echo moves the pointer one slot a cycle, as the Gray code needs
      if (voted.second) begin
        next.slot   = voted.slot + 1'b1;
        next.second = 1'b0;
      end else if (commit && voted.packet) begin
        next.slot   = voted.slot + 1'b1;
        next.second = long_packet;
        next.packet = 1'b0;
      end else if (abort && voted.packet) begin
        next.packet = 1'b0;
      end
    end

    next.slot_gray = to_gray(next.slot);

    // Free slots after this cycle, against the reader's slot as last seen.
    // The compares take the present slot, and a slot taken in this cycle
    // only selects between them.
    used           = voted.slot - from_gray(read_gray);
    growing        = voted.second || (commit && voted.packet);
    next.open      = voted.run && reader_alive && !next.packet && !next.second
                     && (growing ? used <= SLOT_POINTER_BITS'(2) : used <= SLOT_POINTER_BITS'(3));
    next.open_long = next.open && (growing ? used <= SLOT_POINTER_BITS'(1) : used <= SLOT_POINTER_BITS'(2));
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

endmodule

// ----------------------------------------------------------------------------
// Read side copy
// ----------------------------------------------------------------------------
// A packet's five header words are fetched before it is offered. Word 0 is
// checked in the datapath; a slot whose word 0 is uncorrectable, of the
// wrong kind or a continuation mark is skipped without being offered.
(* keep_hierarchy *)
module net_fifo_read_copy
  import net_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  fifo_read_state_t             other_1,
  input  fifo_read_state_t             other_2,
  input  logic [SLOT_POINTER_BITS-1:0] write_gray,
  input  logic                         writer_run,
  input  logic                         take,
  input  logic                         done,
  input  logic                         header_good,
  output fifo_read_state_t             state = '0,
  output logic                         ready,
  output logic                         alive = 1'b0,
  output logic                         cleared = 1'b0
);

  fifo_read_state_t voted;
  fifo_read_state_t next;
  logic             available;

  assign voted     = (state & other_1) | (state & other_2) | (other_1 & other_2);
  assign available = voted.slot != from_gray(write_gray);
  assign ready     = (voted.mode == READ_RUN) && (voted.packet == PACKET_WAIT);

  always_comb begin
    next = voted;

    // clear handshake
    // A reader that loses its writer finishes the packet it has begun. A
    // take decided in the last cycle of an offer arrives one cycle later,
    // which the first finish cycle waits for.
    case (voted.mode)
      READ_CLEAR:  if (!writer_run) next.mode = READ_READY;
      READ_READY:  if (writer_run)  next.mode = READ_RUN;
      READ_RUN:    if (!writer_run) next.mode = READ_FINISH;
      READ_FINISH: next.mode = READ_DRAIN;
      READ_DRAIN:  if (voted.packet != PACKET_BUSY) next.mode = READ_CLEAR;
      default:     next.mode = READ_CLEAR;
    endcase

    case (voted.packet)
      PACKET_IDLE:
        if (voted.mode == READ_RUN && available) begin
          next.packet = PACKET_FETCH;
          next.step   = '0;
        end

      // reads at steps 0 to 4, word 0 checked at step 4 and the flag used at 7
      PACKET_FETCH: begin
        next.step = voted.step + 3'd1;
        if (voted.step == 3'd7) begin
          if (voted.mode != READ_RUN) begin
            next.packet = PACKET_IDLE;
          end else if (header_good) begin
            next.packet = PACKET_WAIT;
          end else begin
            next.packet = PACKET_IDLE;
            next.slot   = voted.slot + 1'b1;
          end
        end
      end

      PACKET_WAIT: if (take) next.packet = PACKET_BUSY;

      default:
        if (done) begin
          next.packet = PACKET_IDLE;
          next.slot   = voted.slot + 1'b1;
        end
    endcase

    if (voted.mode == READ_CLEAR || voted.mode == READ_READY) begin
      next.packet = PACKET_IDLE;
      next.slot   = '0;
    end

    next.slot_gray = to_gray(next.slot);
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

  // The flags cross to the writer, so they are decoded from the next mode
  // and registered. A decode of the mode itself could glitch, as READY to
  // RUN and FINISH to DRAIN change more than one bit.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      alive   <= 1'b0;
      cleared <= 1'b0;
    end else begin
      alive   <= next.mode != READ_CLEAR;
      cleared <= next.mode == READ_READY;
    end

endmodule

// ----------------------------------------------------------------------------
// Scrubber copy
// ----------------------------------------------------------------------------
// The port carries the queue write registered in the cycle before. Such a
// write takes the port first, and the scrubber asks again in the next cycle.
(* keep_hierarchy *)
module net_fifo_scrub_copy
  import net_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  fifo_scrub_state_t            other_1,
  input  fifo_scrub_state_t            other_2,
  input  logic                         last_write,
  input  logic [FIFO_ADDRESS_BITS-1:0] last_address,
  input  logic                         corrected,
  output fifo_scrub_state_t            state
);

  fifo_scrub_state_t voted;
  fifo_scrub_state_t next;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  always_comb begin
    next = voted;

    // a queue write to the word under check cancels its write-back
    if (last_write && last_address == voted.address) next.dirty = 1'b1;

    case (voted.step)
      SCRUB_READ:
        if (!last_write) begin
          next.dirty = 1'b0;
          next.step  = SCRUB_WAIT;
        end
      SCRUB_WAIT:  next.step = SCRUB_CHECK;
      SCRUB_CHECK: next.step = SCRUB_DECIDE;
      SCRUB_DECIDE:
        if (corrected) begin
          next.step = SCRUB_WRITE;
        end else begin
          next.step    = SCRUB_READ;
          next.address = voted.address + 1'b1;
        end
      SCRUB_WRITE:
        if (voted.dirty || !last_write) begin
          next.step    = SCRUB_READ;
          next.address = voted.address + 1'b1;
        end
      default: next.step = SCRUB_READ;
    endcase
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

endmodule

// ----------------------------------------------------------------------------
// Three copies of each side
// ----------------------------------------------------------------------------
module net_fifo_write
  import net_pkg::*;
(
  input  logic                         clk_write,
  input  logic [2:0]                   reset_write,
  input  logic [2:0]                   write_start,
  input  logic [2:0]                   write_commit,
  input  logic [2:0]                   write_abort,
  input  logic [2:0]                   write_long,
  input  logic [SLOT_POINTER_BITS+1:0] at_write [3],
  output fifo_write_state_t            write_state [3]
);

  localparam int S = SLOT_POINTER_BITS;

  net_fifo_write_copy copy_a (
    .clk(clk_write), .reset(reset_write[0]), .other_1(write_state[1]), .other_2(write_state[2]),
    .start(write_start[0]), .commit(write_commit[0]), .abort(write_abort[0]), .long_packet(write_long[0]),
    .read_gray(at_write[0][S-1:0]), .reader_alive(at_write[0][S+1]), .reader_ready(at_write[0][S]),
    .state(write_state[0]));
  net_fifo_write_copy copy_b (
    .clk(clk_write), .reset(reset_write[1]), .other_1(write_state[0]), .other_2(write_state[2]),
    .start(write_start[1]), .commit(write_commit[1]), .abort(write_abort[1]), .long_packet(write_long[1]),
    .read_gray(at_write[1][S-1:0]), .reader_alive(at_write[1][S+1]), .reader_ready(at_write[1][S]),
    .state(write_state[1]));
  net_fifo_write_copy copy_c (
    .clk(clk_write), .reset(reset_write[2]), .other_1(write_state[0]), .other_2(write_state[1]),
    .start(write_start[2]), .commit(write_commit[2]), .abort(write_abort[2]), .long_packet(write_long[2]),
    .read_gray(at_write[2][S-1:0]), .reader_alive(at_write[2][S+1]), .reader_ready(at_write[2][S]),
    .state(write_state[2]));

endmodule

module net_fifo_read
  import net_pkg::*;
(
  input  logic                       clk_read,
  input  logic [2:0]                 reset_read,
  input  logic [2:0]                 read_take,
  input  logic [2:0]                 read_done,
  input  logic                       header_good,
  input  logic [SLOT_POINTER_BITS:0] at_read [3],
  output fifo_read_state_t           read_state [3],
  output logic [2:0]                 read_ready,
  output logic [2:0]                 reader_alive,
  output logic [2:0]                 reader_cleared
);

  localparam int S = SLOT_POINTER_BITS;

  net_fifo_read_copy copy_a (
    .clk(clk_read), .reset(reset_read[0]), .other_1(read_state[1]), .other_2(read_state[2]),
    .write_gray(at_read[0][S-1:0]), .writer_run(at_read[0][S]), .take(read_take[0]), .done(read_done[0]),
    .header_good, .state(read_state[0]), .ready(read_ready[0]), .alive(reader_alive[0]),
    .cleared(reader_cleared[0]));
  net_fifo_read_copy copy_b (
    .clk(clk_read), .reset(reset_read[1]), .other_1(read_state[0]), .other_2(read_state[2]),
    .write_gray(at_read[1][S-1:0]), .writer_run(at_read[1][S]), .take(read_take[1]), .done(read_done[1]),
    .header_good, .state(read_state[1]), .ready(read_ready[1]), .alive(reader_alive[1]),
    .cleared(reader_cleared[1]));
  net_fifo_read_copy copy_c (
    .clk(clk_read), .reset(reset_read[2]), .other_1(read_state[0]), .other_2(read_state[1]),
    .write_gray(at_read[2][S-1:0]), .writer_run(at_read[2][S]), .take(read_take[2]), .done(read_done[2]),
    .header_good, .state(read_state[2]), .ready(read_ready[2]), .alive(reader_alive[2]),
    .cleared(reader_cleared[2]));

endmodule

module net_fifo_scrub
  import net_pkg::*;
(
  input  logic                         clk_write,
  input  logic [2:0]                   reset_write,
  input  logic                         port_write,
  input  logic [FIFO_ADDRESS_BITS-1:0] port_address,
  input  logic                         scrub_corrected_flag,
  output fifo_scrub_state_t            scrub_state [3]
);

  net_fifo_scrub_copy copy_a (
    .clk(clk_write), .reset(reset_write[0]), .other_1(scrub_state[1]), .other_2(scrub_state[2]),
    .last_write(port_write), .last_address(port_address), .corrected(scrub_corrected_flag),
    .state(scrub_state[0]));
  net_fifo_scrub_copy copy_b (
    .clk(clk_write), .reset(reset_write[1]), .other_1(scrub_state[0]), .other_2(scrub_state[2]),
    .last_write(port_write), .last_address(port_address), .corrected(scrub_corrected_flag),
    .state(scrub_state[1]));
  net_fifo_scrub_copy copy_c (
    .clk(clk_write), .reset(reset_write[2]), .other_1(scrub_state[0]), .other_2(scrub_state[1]),
    .last_write(port_write), .last_address(port_address), .corrected(scrub_corrected_flag),
    .state(scrub_state[2]));

endmodule

// ----------------------------------------------------------------------------
// Queue
// ----------------------------------------------------------------------------
module net_fifo
  import net_pkg::*;
#(
  parameter bit         LONG_PACKETS = 1'b0,
  parameter logic [2:0] KIND_FIRST   = KIND_PLAIN,
  parameter logic [2:0] KIND_LAST    = KIND_PLAIN,
  parameter int         BYTES_MAX    = REG_PAYLOAD_MAX
) (
  // write side
  input  logic                         clk_write,
  input  logic [2:0]                   reset_write,
  input  logic [2:0]                   write_start,
  input  logic [2:0]                   write_commit,
  input  logic [2:0]                   write_abort,
  input  logic [2:0]                   write_long,
  input  logic [2:0]                   write_header,
  input  logic                         write_word,
  input  logic [23:0]                  write_data,
  output logic [2:0]                   write_open,
  output logic [2:0]                   write_open_long,
  output logic                         scrub_corrected,
  output logic                         scrub_uncorrectable,

  // read side
  input  logic                         clk_read,
  input  logic [2:0]                   reset_read,
  input  logic [2:0]                   read_take,
  input  logic [2:0]                   read_done,
  input  logic                         read_next,
  output logic [2:0]                   read_ready,
  output logic [23:0]                  read_data,
  output logic                         read_uncorrectable,
  output logic [2:0]                   read_kind,
  output logic [LENGTH_BITS-1:0]       read_length,
  output logic [95:0]                  read_peer
);

  localparam int A = FIFO_ADDRESS_BITS;
  localparam int S = SLOT_POINTER_BITS;
  localparam int O = SLOT_OFFSET_BITS;

  // ==========================================================================
  // Control copies
  // ==========================================================================
  fifo_write_state_t write_state [3];
  fifo_read_state_t  read_state [3];
  fifo_scrub_state_t scrub_state [3];

  logic [2:0]   reader_alive;
  logic [2:0]   reader_cleared;
  logic         header_good;
  logic         scrub_corrected_flag;
  logic         port_write;
  logic [A-1:0] port_address;

  // crossings: reader alive, reader cleared and read slot to the writer,
  // writer running and write slot to the reader
  logic [S+1:0] to_write [3];
  logic [S+1:0] at_write [3];
  logic [S:0]   to_read [3];
  logic [S:0]   at_read [3];

  for (genvar i = 0; i < 3; i++) begin : g_cross
    // copies of array elements, which Icarus cannot select members from
    /* verilator lint_off UNUSEDSIGNAL */
    fifo_read_state_t  read_copy;
    fifo_write_state_t write_copy;
    /* verilator lint_on UNUSEDSIGNAL */
    assign read_copy          = read_state[i];
    assign write_copy         = write_state[i];
    assign to_write[i]        = {reader_alive[i], reader_cleared[i], read_copy.slot_gray};
    assign to_read[i]         = {write_copy.run, write_copy.slot_gray};
    assign write_open[i]      = write_copy.open;
    assign write_open_long[i] = write_copy.open_long;
  end

  tmr_sync #(.WIDTH(S + 2)) sync_to_write (.clk(clk_write), .reset(reset_write), .d(to_write), .q(at_write));
  tmr_sync #(.WIDTH(S + 1)) sync_to_read  (.clk(clk_read),  .reset(reset_read),  .d(to_read),  .q(at_read));

  net_fifo_write write_side (
    .clk_write, .reset_write, .write_start, .write_commit, .write_abort, .write_long, .at_write, .write_state);

  net_fifo_read read_side (
    .clk_read, .reset_read, .read_take, .read_done, .header_good, .at_read, .read_state, .read_ready,
    .reader_alive, .reader_cleared);

  net_fifo_scrub scrubber (
    .clk_write, .reset_write, .port_write, .port_address, .scrub_corrected_flag, .scrub_state);

  // ==========================================================================
  // Voted control for the ports
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  fifo_write_state_t write_voted;
  fifo_read_state_t  read_voted;
  /* verilator lint_on UNUSEDSIGNAL */
  fifo_scrub_state_t scrub_voted;
  logic              start_voted;
  logic              header_voted;
  logic              long_voted;

  assign write_voted = (write_state[0] & write_state[1]) | (write_state[0] & write_state[2])
                       | (write_state[1] & write_state[2]);
  assign read_voted  = (read_state[0] & read_state[1]) | (read_state[0] & read_state[2])
                       | (read_state[1] & read_state[2]);
  assign scrub_voted = (scrub_state[0] & scrub_state[1]) | (scrub_state[0] & scrub_state[2])
                       | (scrub_state[1] & scrub_state[2]);

  tmr_vote #(.WIDTH(1)) vote_start  (.a(write_start[0]), .b(write_start[1]), .c(write_start[2]), .q(start_voted));
  tmr_vote #(.WIDTH(1)) vote_header (.a(write_header[0]), .b(write_header[1]), .c(write_header[2]), .q(header_voted));
  tmr_vote #(.WIDTH(1)) vote_long   (.a(write_long[0]), .b(write_long[1]), .c(write_long[2]), .q(long_voted));

  // ==========================================================================
  // Write port
  // ==========================================================================
  // Word offsets within the slot are datapath: an upset in them can only
  // misplace a word of the packet being written, because only a long echo,
  // flagged by the writer's copies, reaches into the second slot. The header
  // index 5 is the continuation mark at the start of that slot.
  logic [O:0]   write_offset;
  logic [2:0]   header_index;
  logic         word_write;
  logic         header_write;
  logic [1:0]   write_slot;
  logic [A-1:0] word_address;
  logic [A-1:0] header_address;
  logic [29:0]  port_data;

  assign word_write   = write_word && (write_voted.packet || start_voted);
  assign header_write = header_voted && write_voted.packet;
  assign write_slot   = write_voted.slot[1:0];

  if (LONG_PACKETS) begin : g_long_write
    logic [1:0] word_slot;
    assign word_slot      = write_slot + 2'(write_offset[O] && long_voted);
    assign word_address   = {word_slot, write_offset[O-1:0]};
    assign header_address = (header_index == 3'd5 && long_voted) ? {write_slot + 2'd1, O'(0)}
                                                                  : {write_slot, O'(header_index)};
  end else begin : g_short_write
    assign word_address   = {write_slot, write_offset[O-1:0]};
    assign header_address = {write_slot, O'(header_index)};
    logic unused_long;
    assign unused_long = long_voted;
  end

  // Both wait at their first value while no packet is open, so a word in
  // the cycle of the start command needs no reset on its path.
  always_ff @(posedge clk_write) begin
    if (word_write) begin
      if (LONG_PACKETS && write_offset == (O + 1)'(SLOT_WORDS - 1)) write_offset <= write_offset + (O + 1)'(2);
      else                                                          write_offset <= write_offset + 1'b1;
    end else if (!write_voted.packet) begin
      write_offset <= (O + 1)'(FIFO_HEADER_WORDS);
    end
    if (!write_voted.packet) header_index <= '0;
    else if (header_write)   header_index <= header_index + 1'b1;
  end

  // The write leaves for the port from registers, with its check bits.
  always_ff @(posedge clk_write or posedge reset_write[0])
    if (reset_write[0]) port_write <= 1'b0;
    else                port_write <= word_write || header_write;

  always_ff @(posedge clk_write) begin
    port_address <= header_write ? header_address : word_address;
    port_data    <= word24_encode(write_data);
  end

  // ==========================================================================
  // Memory
  // ==========================================================================
  logic [29:0]  memory [1 << A];
  logic [29:0]  port_a_q;
  logic [29:0]  port_b_q;
  logic         port_a_enable;
  logic         port_a_write;
  logic         scrub_read;
  logic         scrub_write;
  logic [A-1:0] port_a_address;
  logic [29:0]  port_a_data;
  logic [29:0]  scrub_fixed;
  logic         ram_read;
  logic [A-1:0] ram_read_address;
  logic         port_b_read;
  logic [A-1:0] port_b_address;

  assign scrub_read     = (scrub_voted.step == SCRUB_READ);
  assign scrub_write    = (scrub_voted.step == SCRUB_WRITE) && !scrub_voted.dirty;
  assign port_a_enable  = port_write || scrub_read || scrub_write;
  assign port_a_write   = port_write || scrub_write;
  assign port_a_address = port_write ? port_address : scrub_voted.address;
  assign port_a_data    = port_write ? port_data : scrub_fixed;

  always_ff @(posedge clk_write)
    if (port_a_enable) begin
      if (port_a_write) memory[port_a_address] <= port_a_data;
      port_a_q <= memory[port_a_address];
    end

  always_ff @(posedge clk_read)
    if (port_b_read) port_b_q <= memory[port_b_address];

  // ==========================================================================
  // Scrub check
  // ==========================================================================
  // decode in the check step, encode again in the decide step
  logic [29:0]    scrub_raw;
  word24_result_t scrub_result;
  logic [23:0]    scrub_data;
  logic           scrub_uncorrectable_flag;

  assign scrub_result = word24_decode(scrub_raw);

  always_ff @(posedge clk_write) begin
    if (scrub_voted.step == SCRUB_WAIT) scrub_raw <= port_a_q;
    if (scrub_voted.step == SCRUB_CHECK) begin
      scrub_data               <= scrub_result.data;
      scrub_corrected_flag     <= scrub_result.corrected;
      scrub_uncorrectable_flag <= scrub_result.uncorrectable;
    end
    if (scrub_voted.step == SCRUB_DECIDE) scrub_fixed <= word24_encode(scrub_data);
  end

  // status events, counted once
  assign scrub_uncorrectable = (scrub_voted.step == SCRUB_DECIDE) && scrub_uncorrectable_flag;
  assign scrub_corrected     = (scrub_voted.step == SCRUB_WRITE) && !scrub_voted.dirty && !port_write;

  // ==========================================================================
  // Read port
  // ==========================================================================
  // Header words are read at the offsets of the fetch steps, data words
  // from offset 5 on at each read_next while a packet is offered or taken.
  // The read leaves for the port from registers, so a word is on read_data
  // four cycles after its read.
  logic [O:0] read_offset;
  logic       header_read;
  logic       data_read;
  logic [1:0] read_slot;

  assign read_slot   = read_voted.slot[1:0];
  assign header_read = (read_voted.packet == PACKET_FETCH) && (read_voted.step < 3'd5);
  assign data_read   = read_next && (read_voted.packet == PACKET_WAIT || read_voted.packet == PACKET_BUSY);
  assign ram_read    = header_read || data_read;

  if (LONG_PACKETS) begin : g_long_read
    logic [1:0] data_slot;
    assign data_slot        = read_slot + 2'(read_offset[O]);
    assign ram_read_address = header_read ? {read_slot, O'(read_voted.step)} : {data_slot, read_offset[O-1:0]};
  end else begin : g_short_read
    assign ram_read_address = header_read ? {read_slot, O'(read_voted.step)} : {read_slot, read_offset[O-1:0]};
  end

  always_ff @(posedge clk_read or posedge reset_read[0])
    if (reset_read[0]) port_b_read <= 1'b0;
    else               port_b_read <= ram_read;

  always_ff @(posedge clk_read)
    port_b_address <= ram_read_address;

  always_ff @(posedge clk_read)
    if (read_voted.packet == PACKET_FETCH)
      read_offset <= (O + 1)'(FIFO_HEADER_WORDS);
    else if (data_read)
      read_offset <= (LONG_PACKETS && read_offset == (O + 1)'(SLOT_WORDS - 1)) ? read_offset + (O + 1)'(2)
                                                                               : read_offset + 1'b1;

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [29:0]    read_raw;
  /* verilator lint_off UNUSEDSIGNAL */
  word24_result_t read_result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]     read_pipe;

  assign read_result = word24_decode(read_raw);

  always_ff @(posedge clk_read) begin
    read_raw           <= port_b_q;
    read_data          <= read_result.data;
    read_uncorrectable <= read_result.uncorrectable && read_pipe[1];
  end

  always_ff @(posedge clk_read or posedge reset_read[0])
    if (reset_read[0]) read_pipe <= '0;
    else               read_pipe <= {read_pipe[0], port_b_read};

  // ==========================================================================
  // Header capture
  // ==========================================================================
  // Header word k is on read_data at fetch step k + 4. Word 0 is checked as
  // it arrives, and the flag is held for the decision at step 7. Word 4
  // arrives in the first cycle of the offer, before any consumer can use it.
  logic [4:0]  capture;
  logic [23:0] peer_words [4];

  always_ff @(posedge clk_read) begin
    for (int k = 0; k < 5; k++)
      capture[k] <= (read_voted.packet == PACKET_FETCH) && (read_voted.step == 3'(k + 3));
    if (capture[0]) begin
      read_kind   <= read_data[23:21];
      read_length <= read_data[LENGTH_BITS-1:0];
      header_good <= !read_uncorrectable && 3'(read_data[23:21] - KIND_FIRST) <= 3'(KIND_LAST - KIND_FIRST)
                     && read_data[LENGTH_BITS-1:0] <= LENGTH_BITS'(BYTES_MAX);
    end
    for (int k = 0; k < 4; k++)
      if (capture[k + 1]) peer_words[k] <= read_data;
  end

  assign read_peer = {peer_words[0], peer_words[1], peer_words[2], peer_words[3]};

endmodule
