// ============================================================================
// timing_trigger_pkg.sv : state types and constants of the trigger unit
// ============================================================================

package timing_trigger_pkg;

  import blm_pkg::*;

  // --------------------------------------------------------------------------
  // Timing stream
  // --------------------------------------------------------------------------
  localparam int unsigned SAMPLES_PER_SECOND = 80_000_000;
  localparam int          SAMPLE_COUNT_BITS  = 27;     // 0 to 79,999,999
  localparam int          MEASURE_EDGES      = 64;
  localparam int          MISSES_TO_UNLOCK   = 4;

  // Cycles from the stream edge that follows the last stop bit of a frame
  // to the cycle in which the frame takes effect. The count restarts at this
  // value, so sample count 0 falls on the cycle of that edge.
  localparam int EVENT_LATENCY = 7;

  localparam logic [7:0] FRAME_TIME  = 8'h01;
  localparam logic [7:0] FRAME_EVENT = 8'h02;
  localparam int CODE_MARKER  = 0;
  localparam int CODE_DUMP    = 4;
  localparam int CODE_TRIGGER = 5;

  localparam logic [1:0] UART_IDLE = 2'd0;
  localparam logic [1:0] UART_DATA = 2'd1;
  localparam logic [1:0] UART_STOP = 2'd2;

  // Protected receiver state: the lock, the frame sync and the timestamp.
  // The sample count modulo 5 is kept beside the count. With the count
  // modulo 16 in its low bits it gives the decimation strobe every 80
  // samples without a divider.
  typedef struct packed {
    logic                         locked;
    logic                         pair_phase;
    logic [2:0]                   edge_phase;
    logic [1:0]                   miss_count;
    logic                         select_previous;
    logic                         frame_synced;
    logic [2:0]                   frame_count;
    logic                         pending_valid;
    logic [31:0]                  seconds;
    logic [SAMPLE_COUNT_BITS-1:0] samples;
    logic                         last_sample;
    logic [2:0]                   fifth;
    logic                         beam_dump;
    logic                         trigger_event;
  } receiver_state_t;

  // --------------------------------------------------------------------------
  // Coincidence trigger
  // --------------------------------------------------------------------------
  localparam int PULSE_CYCLES = 8;    // 100 ns at 80 MHz

  // The channel tags are kept beside this state, and active holds the
  // activity of the previous sample. A candidate is decided two cycles
  // after its sample.
  typedef struct packed {
    logic [CHANNELS-1:0]      active;
    logic [7:0]               now;
    logic [7:0]               expiry_previous;
    logic                     coincident_stage;
    logic [2:0]               events_stage_1;
    logic [2:0]               events_stage_2;
    logic [1:0]               armed_stage;
    logic                     coincident_previous;
    logic                     external_previous;
    logic [23:0]              holdoff;
    logic [2:0]               pulse_count;
    logic                     pulse;
    logic                     trigger;
    logic                     lost;
    logic                     suppressed;
  } coincidence_state_t;

  // trigger sources, as in the event header
  localparam int SOURCE_COINCIDENCE = 0;
  localparam int SOURCE_TIMING      = 1;
  localparam int SOURCE_HOST        = 2;
  localparam int SOURCE_EXTERNAL    = 3;

  // --------------------------------------------------------------------------
  // Trigger record FIFO
  // --------------------------------------------------------------------------
  // A record is {seconds, samples, pattern, source, lost, unsync}, 101 bits,
  // kept as four 29-bit words with 7 check bits each.
  localparam int RECORD_BITS  = 101;
  localparam int FIFO_RECORDS = 128;

  typedef struct packed {
    logic [31:0] seconds;
    logic [31:0] samples;
    logic [15:0] pattern;
    logic [3:0]  source;
    logic [15:0] lost;
    logic        unsync;
  } trigger_record_t;

  typedef struct packed {
    logic [7:0] write_record;
    logic       write_busy;
    logic [1:0] write_word;
    logic [7:0] read_record;
    logic [2:0] read_step;
    logic       output_valid;
    logic [8:0] scrub_address;
    logic [2:0] scrub_step;
    logic       scrub_dirty;
  } fifo_state_t;

  // RAM reads take three cycles: the block RAM, its output register and the
  // registered SECDED decode
  localparam logic [2:0] SCRUB_IDLE  = 3'd0;
  localparam logic [2:0] SCRUB_READ  = 3'd1;
  localparam logic [2:0] SCRUB_WAIT  = 3'd2;
  localparam logic [2:0] SCRUB_CHECK = 3'd3;
  localparam logic [2:0] SCRUB_WRITE = 3'd4;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_TIMING_CONTROL       = 16'h1080;
  localparam logic [15:0] REG_TIMING_STATUS        = 16'h1084;
  localparam logic [15:0] REG_TIMING_ERRORS        = 16'h1088;
  localparam logic [15:0] REG_TIMESTAMP_SECONDS    = 16'h108C;
  localparam logic [15:0] REG_TIMESTAMP_SAMPLES    = 16'h1090;
  localparam logic [15:0] REG_TRIGGER_CHANNELS     = 16'h10A0;
  localparam logic [15:0] REG_TRIGGER_WINDOW       = 16'h10A4;
  localparam logic [15:0] REG_TRIGGER_MULTIPLICITY = 16'h10A8;
  localparam logic [15:0] REG_TRIGGER_HOLDOFF      = 16'h10AC;
  localparam logic [15:0] REG_TRIGGER_SOURCES      = 16'h10B0;
  localparam logic [15:0] REG_HOST_TRIGGER         = 16'h10B4;
  localparam logic [15:0] REG_TRIGGER_LOST         = 16'h10B8;
  localparam logic [15:0] REG_TRIGGER_SUPPRESSED   = 16'h10BC;
  localparam logic [15:0] REG_FIFO_STATUS          = 16'h10C0;
  localparam logic [15:0] REG_FIFO_ERRORS          = 16'h10C4;

  // register window 0x1080-0x10FF, one 128-byte block
  localparam logic [15:0] WINDOW_BASE = 16'h1080;

  // setting bank words, indexed by address bits [4:2] from 0x10A0
  localparam int SETTING_WORDS        = 5;
  localparam int SETTING_WIDTH        = 24;
  localparam int SETTING_CHANNELS     = 0;
  localparam int SETTING_WINDOW       = 1;
  localparam int SETTING_MULTIPLICITY = 2;
  localparam int SETTING_HOLDOFF      = 3;
  localparam int SETTING_SOURCES      = 4;

  localparam logic [SETTING_WORDS*SETTING_WIDTH-1:0] SETTING_RESET =
    {24'd0, 24'd0, 24'd1, 24'd1, 24'd0};
  localparam logic [SETTING_WORDS*SETTING_WIDTH-1:0] SETTING_USED =
    {24'h00_000F, 24'hFF_FFFF, 24'h00_001F, 24'h00_00FF, 24'h00_FFFF};

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // CRC-16 arithmetic modulo P(x) = x^16 + x^12 + x^5 + 1 (0x1021)
  function automatic logic [15:0] crc_times_x(input logic [15:0] value);
    return {value[14:0], 1'b0} ^ (value[15] ? 16'h1021 : 16'h0000);
  endfunction

  // The frame window w(x) of eight bytes, first bit highest, holds a frame
  // with a correct CRC (initial value 0xFFFF) when w(x) mod P equals
  // 0xFFFF x^48 mod P.
  function automatic logic [15:0] crc_frame_remainder();
    logic [15:0] value;
    value = 16'hFFFF;
    for (int i = 0; i < 48; i++) value = crc_times_x(value);
    return value;
  endfunction

  function automatic logic [15:0] crc_window_remainder(input logic [63:0] window);
    logic [15:0] value;
    value = '0;
    for (int i = 63; i >= 0; i--) value = crc_times_x(value) ^ {15'd0, window[i]};
    return value;
  endfunction

  // SECDED of the 29-bit RAM words: data bits of each check bit, and the
  // codeword position of each data bit, flattened because Icarus takes no
  // packed array parameters
  function automatic logic [WORD29_HAMMING*WORD29_DATA_BITS-1:0] word29_masks();
    logic [WORD29_HAMMING*WORD29_DATA_BITS-1:0] masks;
    masks = '0;
    for (int j = 0; j < WORD29_HAMMING; j++)
      for (int i = 0; i < WORD29_DATA_BITS; i++)
        masks[WORD29_DATA_BITS * j + i] = ((secded_position(i) >> j) & 1) != 0;
    return masks;
  endfunction

  function automatic logic [6*WORD29_DATA_BITS-1:0] word29_positions();
    logic [6*WORD29_DATA_BITS-1:0] positions;
    positions = '0;
    for (int i = 0; i < WORD29_DATA_BITS; i++) positions[6 * i +: 6] = 6'(secded_position(i));
    return positions;
  endfunction

endpackage
