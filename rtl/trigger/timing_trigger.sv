// ============================================================================
// timing_trigger.sv : timing receiver, timestamp and coincidence trigger
// ============================================================================

// SECOND_SAMPLES is shortened only in simulation, to reach a second quickly.
// It must stay a multiple of 80.
module timing_trigger
  import blm_pkg::*;
  import timing_trigger_pkg::*;
#(
  parameter int unsigned SECOND_SAMPLES = SAMPLES_PER_SECOND
) (
  input  logic                     sample_clk,
  input  logic                     sample_clk_q,
  input  logic [2:0]               reset,
  input  logic                     timing,
  input  logic [2:0]               machine_selected,
  input  logic                     trigger_in,
  input  logic [CHANNELS-1:0][1:0] over,
  input  logic [2:0]               armed,
  output logic [2:0]               trigger,
  output logic                     trigger_out,
  output logic [63:0]              timestamp,
  output logic                     unsync,
  output logic [2:0]               unsync_status,
  output logic                     decim_strobe,
  output logic                     beam_dump,
  output logic                     trigger_info_valid,
  output logic [RECORD_BITS-1:0]   trigger_info,
  input  logic                     trigger_info_pop,
  input  logic                     reg_valid,
  input  bus_request_t             reg_request,
  output logic                     reg_ready,
  output bus_response_t            reg_response
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic       selected_synced [3];
  logic       external_synced [3];
  logic [2:0] selected_copies, external_copies;

  tmr_sync #(.WIDTH(1)) selected_sync (
    .clk(sample_clk), .reset,
    .d('{machine_selected[0], machine_selected[1], machine_selected[2]}), .q(selected_synced));
  tmr_sync #(.WIDTH(1)) external_sync (
    .clk(sample_clk), .reset, .d('{trigger_in, trigger_in, trigger_in}), .q(external_synced));

  assign selected_copies = {selected_synced[2], selected_synced[1], selected_synced[0]};
  assign external_copies = {external_synced[2], external_synced[1], external_synced[0]};

  // ==========================================================================
  // Register decode
  // ==========================================================================
  logic        access, write, read, refused, known;
  logic [15:0] address;
  logic [31:0] data;

  // the master field is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  master;
  /* verilator lint_on UNUSEDSIGNAL */

  assign master = reg_request.master;
  logic        setting_address, setting_write, setting_read;
  logic        channels_ok, window_ok, multiplicity_ok, holdoff_ok, sources_ok;
  logic        host_trigger, restart;

  // The offset in the window alone tells the registers apart.
  logic [6:0] offset;

  assign address = reg_request.address;
  assign offset = address[6:0];
  assign data = reg_request.data;
  assign access = reg_valid && address[15:7] == WINDOW_BASE[15:7];
  assign write = access && reg_request.write;
  assign read = access && !reg_request.write;

  // settings take only values in their range
  assign channels_ok     = data[31:16] == '0;
  assign window_ok       = data[31:8] == '0 && data[7:0] != '0;
  assign multiplicity_ok = data[31:5] == '0 && (data[4] ? data[3:0] == '0 : data[3:0] != '0);
  assign holdoff_ok      = data[31:24] == '0;
  assign sources_ok      = data[31:4] == '0;
  assign host_trigger    = write && offset == REG_HOST_TRIGGER[6:0];
  assign restart         = write && offset == REG_TIMING_CONTROL[6:0] && data[0];

  always_comb begin
    known = 1'b1;
    refused = 1'b0;
    setting_address = 1'b0;
    case (offset)
      REG_TIMING_CONTROL[6:0], REG_HOST_TRIGGER[6:0]: ;
      REG_TIMING_STATUS[6:0], REG_TIMING_ERRORS[6:0], REG_TIMESTAMP_SECONDS[6:0], REG_TIMESTAMP_SAMPLES[6:0],
      REG_TRIGGER_LOST[6:0], REG_TRIGGER_SUPPRESSED[6:0], REG_FIFO_STATUS[6:0], REG_FIFO_ERRORS[6:0]:
        refused = reg_request.write;
      REG_TRIGGER_CHANNELS[6:0]:     {setting_address, refused} = {1'b1, reg_request.write && !channels_ok};
      REG_TRIGGER_WINDOW[6:0]:       {setting_address, refused} = {1'b1, reg_request.write && !window_ok};
      REG_TRIGGER_MULTIPLICITY[6:0]: {setting_address, refused} = {1'b1, reg_request.write && !multiplicity_ok};
      REG_TRIGGER_HOLDOFF[6:0]:      {setting_address, refused} = {1'b1, reg_request.write && !holdoff_ok};
      REG_TRIGGER_SOURCES[6:0]:      {setting_address, refused} = {1'b1, reg_request.write && !sources_ok};
      default:                       known = 1'b0;
    endcase
  end

  assign setting_write = write && setting_address && !refused;
  assign setting_read = read && setting_address;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Every copy takes its own copy of a setting. The datapath votes them once
  // for the multiplicity, the record and the bank's own scrub and read-back.
  logic [SETTING_WORDS*SETTING_WIDTH-1:0] settings [3];
  logic [SETTING_WIDTH-1:0]               setting_data [3];
  logic [SETTING_WIDTH-1:0]               setting_voted [SETTING_WORDS];
  logic [SETTING_WIDTH-1:0]               setting_read_data;
  logic [7:0]                             window [3];
  logic [23:0]                            holdoff [3];
  logic [3:0]                             sources [3];

  assign setting_data = '{data[23:0], data[23:0], data[23:0]};

  tmr_setting_bank #(
    .WORDS(SETTING_WORDS), .WIDTH(SETTING_WIDTH), .RESET_VALUE(SETTING_RESET), .USED(SETTING_USED)
  ) setting_bank (
    .clk(sample_clk), .reset, .write({3{setting_write}}), .write_word(address[4:2]), .write_data(setting_data),
    .voted(setting_voted), .read(setting_read), .read_word(address[4:2]), .read_data(setting_read_data),
    .q(settings));

  for (genvar w = 0; w < SETTING_WORDS; w++) begin : g_setting_vote
    tmr_vote #(.WIDTH(SETTING_WIDTH)) setting_vote (
      .a(settings[0][w*SETTING_WIDTH +: SETTING_WIDTH]), .b(settings[1][w*SETTING_WIDTH +: SETTING_WIDTH]),
      .c(settings[2][w*SETTING_WIDTH +: SETTING_WIDTH]), .q(setting_voted[w]));
  end

  for (genvar k = 0; k < 3; k++) begin : g_setting_copy
    assign window[k]  = settings[k][SETTING_WINDOW*SETTING_WIDTH +: 8];
    assign holdoff[k] = settings[k][SETTING_HOLDOFF*SETTING_WIDTH +: 24];
    assign sources[k] = settings[k][SETTING_SOURCES*SETTING_WIDTH +: 4];
  end

  // ==========================================================================
  // Timing receiver
  // ==========================================================================
  logic [3:0]      phases;
  receiver_state_t receiver_state [3];
  /* verilator lint_off UNUSEDSIGNAL */
  receiver_state_t receiver;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]     crc_errors, framing_errors;
  logic            marginal;

  timing_capture capture (.sample_clk, .sample_clk_q, .timing, .phases);

  timing_receiver #(.SECOND_SAMPLES(SECOND_SAMPLES)) receiver_unit (
    .clk(sample_clk), .reset, .phases, .machine_selected(selected_copies), .restart,
    .state(receiver_state), .voted(receiver), .marginal, .crc_errors, .framing_errors);

  // protected outputs, voted per bit
  logic [2:0] unsync_copies, dump_copies, timing_events;

  for (genvar k = 0; k < 3; k++) begin : g_receiver_copy
    /* verilator lint_off UNUSEDSIGNAL */
    receiver_state_t copy_state;
    /* verilator lint_on UNUSEDSIGNAL */
    assign copy_state       = receiver_state[k];
    assign unsync_copies[k] = !(copy_state.locked && copy_state.select_previous);
    assign dump_copies[k]   = copy_state.beam_dump;
    assign timing_events[k] = copy_state.trigger_event;
  end

  tmr_vote #(.WIDTH(1)) unsync_vote (.a(unsync_copies[0]), .b(unsync_copies[1]), .c(unsync_copies[2]), .q(unsync));

  // The status crossing to ctrl_clk takes one flop per copy, because the
  // decode of each copy can glitch. Each flop is set by its copy's reset,
  // as the decode is, also while sample_clk is stopped.
  for (genvar k = 0; k < 3; k++) begin : g_unsync_flag
    logic flag = 1'b1;

    always_ff @(posedge sample_clk or posedge reset[k])
      if (reset[k]) flag <= 1'b1;
      else          flag <= unsync_copies[k];

    assign unsync_status[k] = flag;
  end
  tmr_vote #(.WIDTH(1)) dump_vote (.a(dump_copies[0]), .b(dump_copies[1]), .c(dump_copies[2]), .q(beam_dump));

  // count modulo 80 from the count modulo 16 and the kept count modulo 5
  assign decim_strobe = receiver.samples[3:0] == 4'd0 && receiver.fifth == 3'd0;
  assign timestamp = {receiver.seconds, 32'(receiver.samples)};

  // ==========================================================================
  // Coincidence trigger
  // ==========================================================================
  coincidence_state_t coincidence_state [3];
  /* verilator lint_off UNUSEDSIGNAL */
  coincidence_state_t coincidence;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  fifo_ready, pulses;
  logic [15:0] record_pattern, record_lost;
  logic [3:0]  record_source;
  logic [31:0] lost_total, suppressed_total;

  trigger_coincidence coincidence_unit (
    .clk(sample_clk), .reset, .over,
    .channels(setting_voted[SETTING_CHANNELS][15:0]), .multiplicity(setting_voted[SETTING_MULTIPLICITY][4:0]),
    .sources(setting_voted[SETTING_SOURCES][3:0]), .window, .holdoff, .sources_copies(sources),
    .armed, .fifo_ready, .timing_event(timing_events), .external(external_copies), .host(host_trigger),
    .state(coincidence_state), .voted(coincidence), .record_pattern, .record_source, .record_lost,
    .lost_total, .suppressed_total);

  for (genvar k = 0; k < 3; k++) begin : g_coincidence_copy
    /* verilator lint_off UNUSEDSIGNAL */
    coincidence_state_t copy_state;
    /* verilator lint_on UNUSEDSIGNAL */
    assign copy_state = coincidence_state[k];
    assign trigger[k] = copy_state.trigger;
    assign pulses[k]  = copy_state.pulse;
  end

  // The pad is driven by the vote of the three pulse registers, with no
  // register after the vote, so no single upset reaches the pin.
  tmr_vote #(.WIDTH(1)) pulse_vote (.a(pulses[0]), .b(pulses[1]), .c(pulses[2]), .q(trigger_out));

  // ==========================================================================
  // Trigger records
  // ==========================================================================
  trigger_record_t record_in, record_out;
  /* verilator lint_off UNUSEDSIGNAL */
  fifo_state_t     fifo;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]     repaired, uncorrectable;

  // The record takes the timestamp of the cycle in which trigger is high,
  // which the capture buffers treat as the trigger sample.
  assign record_in = {timestamp, record_pattern, record_source, record_lost, unsync};

  trigger_fifo fifo_unit (
    .clk(sample_clk), .reset, .accept(trigger), .record(record_in), .pop(trigger_info_pop),
    .ready(fifo_ready), .valid(trigger_info_valid), .record_out, .voted(fifo), .repaired, .uncorrectable);

  assign trigger_info = record_out;

  // ==========================================================================
  // Register read and response
  // ==========================================================================
  // Setting reads come from the bank's own registered multiplexer, which
  // answers in the same cycle as the response register.
  logic [31:0] read_value;
  logic [31:0] response_data;
  logic [7:0]  response_status;
  logic        response_setting;

  // One-hot selects, the read strobe included, AND-OR combined. An address
  // with bits [1:0] set is unknown and reads 0.
  logic [4:0] index;
  logic       register_read;

  assign index = offset[6:2];
  assign register_read = read && offset[1:0] == 2'd0;

  function automatic logic [31:0] pick(input logic selected, input logic [31:0] value);
    return {32{selected}} & value;
  endfunction

  assign read_value = pick(register_read && index == REG_TIMING_STATUS[6:2],
                           {23'd0, receiver.pending_valid, marginal, receiver.edge_phase,
                            receiver.frame_synced, unsync, receiver.select_previous, receiver.locked})
                    | pick(register_read && index == REG_TIMING_ERRORS[6:2], {framing_errors, crc_errors})
                    | pick(register_read && index == REG_TIMESTAMP_SECONDS[6:2], timestamp[63:32])
                    | pick(register_read && index == REG_TIMESTAMP_SAMPLES[6:2], timestamp[31:0])
                    | pick(register_read && index == REG_TRIGGER_LOST[6:2], lost_total)
                    | pick(register_read && index == REG_TRIGGER_SUPPRESSED[6:2], suppressed_total)
                    | pick(register_read && index == REG_FIFO_STATUS[6:2],
                           {23'd0, fifo.output_valid, fifo.write_record - fifo.read_record})
                    | pick(register_read && index == REG_FIFO_ERRORS[6:2], {uncorrectable, repaired});

  // The response registers are transient bus data, like a sample in flight.
  always_ff @(posedge sample_clk or posedge reset[0])
    if (reset[0]) begin
      reg_ready        <= 1'b0;
      response_status  <= '0;
      response_data    <= '0;
      response_setting <= 1'b0;
    end else begin
      reg_ready        <= access;
      response_status  <= !access ? OP_OK : !known ? OP_NO_REGISTER : refused ? OP_REFUSED : OP_OK;
      response_data    <= read_value;
      response_setting <= setting_read;
    end

  assign reg_response.status = response_status;
  assign reg_response.data   = response_data | (response_setting ? {8'd0, setting_read_data} : 32'd0);

endmodule
