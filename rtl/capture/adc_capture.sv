// ============================================================================
// adc_capture.sv : LVDS capture, deskew and fixed-latency crossing
// ============================================================================

module adc_capture
  import blm_pkg::*;
  import adc_capture_pkg::*;
#(
  parameter logic [15:0] WINDOW = 16'h4000
) (
  // pads
  input  logic                dco,
  input  logic                fco,
  input  logic [15:0]         data,

  // ADC serial port
  output logic                spi_sck,
  output logic                spi_csn,
  output logic                spi_sdio_out,
  output logic                spi_sdio_oe,
  input  logic                spi_sdio_in,
  output logic                adc_reset,

  // clocks and resets
  input  logic                sample_clk,
  input  logic                sample_clk_q,
  input  logic [2:0]          sample_reset,
  output logic                sclk,
  input  logic [2:0]          sclk_reset,

  // register bus, sclk domain
  input  logic                reg_valid,
  input  bus_request_t        reg_request,
  output logic                reg_ready,
  output bus_response_t       reg_response,

  // samples, sample_clk domain
  output logic [13:0]         sample_data [ADC_CHANNELS],
  output logic [1:0]          sample_residue [ADC_CHANNELS],
  output logic                sample_valid,

  // status
  output logic                aligned,        // sclk domain
  output logic [2:0]          aligned_status, // sclk domain, one flop per copy
  output logic                alarm           // sample_clk domain
);

  // --------------------------------------------------------------------------
  // Edge clock and divided clock
  // --------------------------------------------------------------------------
  logic eclk;
  logic eclk_stop;
  logic divider_reset;

  ECLKSYNCB eclk_sync (.ECLKI(dco), .STOP(eclk_stop), .ECLKO(eclk));

  logic divided;

  CLKDIVF #(.DIV("2.0")) sclk_divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(divided));

  // The buffer is placed here rather than left to nextpnr so that it sorts
  // after the clocks that reach block RAM when global lines are handed out
  // (Clock Generation document, section 5).
  DCCA sclk_buffer (.CLKI(divided), .CE(1'b1), .CLKO(sclk));

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0]      pad;
  logic [LANES-1:0]      delayed;
  logic [LANES-1:0]      delay_load_n;
  logic [LANES-1:0]      delay_move;
  logic [LANES-1:0]      delay_limit;
  logic [LANES-1:0][3:0] iddr_word;

  assign pad = {fco, data};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) lane_delay (
      .A(pad[lane]), .LOADN(delay_load_n[lane]), .MOVE(delay_move[lane]), .DIRECTION(1'b0),
      .Z(delayed[lane]), .CFLAG(delay_limit[lane]));

    IDDRX2F lane_iddr (
      .D(delayed[lane]), .SCLK(sclk), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(1'b0),
      .Q0(iddr_word[lane][0]), .Q1(iddr_word[lane][1]), .Q2(iddr_word[lane][2]), .Q3(iddr_word[lane][3]));
  end

  // --------------------------------------------------------------------------
  // sclk domain
  // --------------------------------------------------------------------------
  logic [7:0]               dwell [3];
  phase_control_t           phase_control [3];
  logic                     command_align;
  logic                     command_relock;
  logic                     host_spi_start;
  logic [SPI_WORD_BITS-1:0] spi_word;
  logic [7:0]               spi_read_data;
  logic [2:0]               toggle [3];
  logic [31:0]              sample_status;
  logic [31:0]              sample_status_voted;
  logic [2:0]               fetch_request;
  logic                     fetch_done;
  logic                     fetch_used;
  logic                     lane_read;
  logic [4:0]               lane_read_word;
  logic [LANE_WIDTH-1:0]    lane_read_data;

  align_state_t               align [3];
  frame_state_t               frame [3];
  spi_state_t                 spi [3];
  logic [2:0]                 calibrated;
  logic                       calibrated_voted;
  logic [DATA_LANES-1:0][2:0] position;

  capture_regs #(.WINDOW(WINDOW)) regs (
    .clk(sclk), .reset(sclk_reset),
    .reg_valid, .reg_request, .reg_ready, .reg_response,
    .dwell, .phase_control, .adc_reset,
    .command_align, .command_relock, .host_spi_start, .spi_word, .toggle,
    .fetch_request, .fetch_done, .fetch_used, .lane_read, .lane_read_word, .lane_read_data,
    .align, .frame, .spi, .spi_read_data, .calibrated(calibrated_voted), .delay_limit, .sample_status);

  // serial port
  logic [2:0] align_spi_start;
  logic [2:0] spi_start;
  logic [2:0] spi_done;

  for (genvar copy = 0; copy < 3; copy++) begin : g_spi_view
    spi_state_t spi_copy;
    assign spi_copy        = spi[copy];
    assign spi_done[copy]  = spi_copy.done;
    assign spi_start[copy] = align_spi_start[copy] || host_spi_start;
  end

  capture_spi serial_port (
    .clk(sclk), .reset(sclk_reset), .start(spi_start), .word(spi_word), .sdio_pin(spi_sdio_in),
    .state(spi), .read_data(spi_read_data), .spi_sck, .spi_csn, .spi_sdio_out, .spi_sdio_oe);

  // alignment and frame
  logic [3:0] frame_word;
  logic       frame_last;
  logic       changed;
  logic       match;
  logic       match_strobe;
  logic [2:0] frame_locked;
  logic [2:0] frame_restart;
  logic [2:0] write_aligned;
  logic [2:0] marker;
  logic [4:0] scan_lane [3];

  for (genvar copy = 0; copy < 3; copy++) begin : g_align_copy
    align_state_t align_copy;
    frame_state_t frame_copy;

    assign align_copy          = align[copy];
    assign frame_copy          = frame[copy];
    assign frame_locked[copy]  = frame_copy.locked;
    assign write_aligned[copy] = frame_copy.locked && calibrated[copy] && align_copy.step[STEP_IDLE];
    assign marker[copy]        = frame_copy.marker;
    assign scan_lane[copy]     = align_copy.lane;
  end

  capture_align aligner (
    .clk(sclk), .reset(sclk_reset), .command_align, .dwell, .frame_locked, .spi_done,
    .fetch_done, .fetch_used, .changed, .match, .match_strobe, .lane_read, .lane_read_word,
    .state(align), .fetch_request, .spi_start(align_spi_start), .frame_restart, .calibrated,
    .calibrated_voted, .position, .lane_read_data, .delay_load_n, .delay_move);

  capture_frame frame_tracker (
    .clk(sclk), .reset(sclk_reset), .frame_word, .frame_last, .relock(command_relock),
    .restart(frame_restart), .calibrated, .state(frame));

  tmr_vote #(.WIDTH(1)) aligned_vote (
    .a(write_aligned[0]), .b(write_aligned[1]), .c(write_aligned[2]), .q(aligned));

  // Status crossing to ctrl_clk, from flops because each decode can glitch.
  // Each flop clears with its copy's reset, so the flag drops in a reset
  // even while the bit clock is stopped.
  for (genvar copy = 0; copy < 3; copy++) begin : g_aligned_flag
    logic flag = 1'b0;

    always_ff @(posedge sclk or posedge sclk_reset[copy])
      if (sclk_reset[copy]) flag <= 1'b0;
      else                  flag <= write_aligned[copy];

    assign aligned_status[copy] = flag;
  end

  // gearbox and buffer write
  logic [ADC_CHANNELS-1:0][BUFFER_ENTRIES-1:0][15:0] xfer_entry;
  logic [BUFFER_ENTRIES-1:0]                         xfer_valid;

  capture_gearbox gearbox (
    .clk(sclk), .iddr_word, .frame, .position, .aligned(write_aligned), .scan_lane,
    .frame_word, .frame_last, .changed, .match, .match_strobe, .xfer_entry, .xfer_valid);

  // sclk activity for the start sequencer
  logic [1:0] alive_count = '0;

  always_ff @(posedge sclk) alive_count <= alive_count + 2'd1;

  // --------------------------------------------------------------------------
  // sample_clk domain
  // --------------------------------------------------------------------------
  logic [1:0] read_toggle [3];
  logic [2:0] restart_toggle;
  logic [2:0] started;
  logic [2:0] started_write;

  for (genvar copy = 0; copy < 3; copy++) begin : g_toggle
    assign read_toggle[copy]    = toggle[copy][1:0];
    assign restart_toggle[copy] = toggle[copy][2];
  end

  capture_read reader (
    .sample_clk, .sample_clk_q, .reset(sample_reset), .marker,
    .control_sclk(phase_control), .toggle_sclk(read_toggle), .xfer_entry, .xfer_valid,
    .started_write, .started,
    .sample_data, .sample_residue, .sample_valid, .alarm, .status(sample_status_voted));

  localparam int KEPT_BITS = $bits(phase_kept_t);

  // The status crosses to sclk from flops, because its fields are votes.
  // All but the kept result clear in the sample domain reset, as their
  // sources do, also while sample_clk is stopped.
  logic [31:KEPT_BITS]  status_running = '0;
  logic [KEPT_BITS-1:0] status_kept    = '0;

  always_ff @(posedge sample_clk or posedge sample_reset[0])
    if (sample_reset[0]) status_running <= '0;
    else                 status_running <= sample_status_voted[31:KEPT_BITS];

  always_ff @(posedge sample_clk)
    status_kept <= sample_status_voted[KEPT_BITS-1:0];

  assign sample_status = {status_running, status_kept};

  capture_start clock_start (
    .clk(sample_clk), .reset(sample_reset), .started, .alive_sclk(alive_count[1]),
    .restart_sclk(restart_toggle), .started_write, .eclk_stop, .divider_reset);

endmodule
