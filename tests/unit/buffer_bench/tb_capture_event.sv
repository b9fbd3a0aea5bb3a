// ============================================================================
// tb_capture_event.sv : capture buffers and event builder testbench
// ============================================================================

`timescale 1ns/1ps

module tb_capture_event;

  import blm_pkg::*;
  import capture_pkg::*;
  import event_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  string  scenario;
  int     post_trigger   = 1024;
  int     events_wanted  = 3;
  int     seed           = 1;
  int     min_gap        = 1;
  int     max_gap        = 6000;
  int     byte_stall     = 0;      // percent of cycles without a byte read
  int     drift          = 0;
  int     unsync_period  = 0;
  int     plant          = 0;      // corrupt one expected value
  int     verbose        = 0;
  int     eager          = 0;      // a trigger candidate in every cycle
  longint timeout_cycles = 2000000;

  // The seconds field of every trigger record is this plus the trigger index.
  localparam logic [31:0] SECONDS_BASE = 32'h5EC0_0000;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "smoke";
    void'($value$plusargs("post_trigger=%d", post_trigger));
    void'($value$plusargs("events=%d", events_wanted));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("min_gap=%d", min_gap));
    void'($value$plusargs("max_gap=%d", max_gap));
    void'($value$plusargs("byte_stall=%d", byte_stall));
    void'($value$plusargs("drift=%d", drift));
    void'($value$plusargs("unsync_period=%d", unsync_period));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("eager=%d", eager));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic sample_clk = 1'b0;
  logic eth_clk    = 1'b0;
  real  eth_half   = 4.0;
  real  drift_step = 0.0004;

  always #6.25 sample_clk = !sample_clk;

  // The transmit clock wanders between 7.4 and 8.6 ns against the fixed
  // sample clock when drift is on.
  always begin
    #(eth_half) eth_clk = !eth_clk;
    if (drift != 0 && eth_clk) begin
      eth_half = eth_half + drift_step;
      if (eth_half > 4.3 || eth_half < 3.7) drift_step = -drift_step;
    end
  end

  logic       sample_reset_request = 1'b1;
  logic       eth_reset_request    = 1'b1;
  logic [2:0] sample_reset;
  logic [2:0] eth_reset;

  tmr_reset_sync sample_reset_sync (.clk(sample_clk), .reset_in({3{sample_reset_request}}), .reset_out(sample_reset));
  tmr_reset_sync eth_reset_sync    (.clk(eth_clk),    .reset_in({3{eth_reset_request}}),    .reset_out(eth_reset));

  // ==========================================================================
  // Samples
  // ==========================================================================
  longint cycle = 0;

  always @(posedge sample_clk) cycle <= cycle + 1;

  function automatic logic [SAMPLE_BITS-1:0] sample_value(input int channel, input longint t);
    logic [31:0] x;
    x = t[31:0] * 32'h9E3779B1 ^ (32'(channel) * 32'h85EBCA6B);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    return x[SAMPLE_BITS+7:8];
  endfunction

  function automatic logic unsync_at(input longint t);
    if (unsync_period == 0) return 1'b0;
    return ((t / unsync_period) % 2) == 1;
  endfunction

  logic [SAMPLE_BITS-1:0] sample [CHANNELS];
  logic                   unsync;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_sample
    assign sample[c] = sample_value(c, cycle);
  end
  assign unsync = unsync_at(cycle);

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [2:0]                   trigger;
  logic [2:0]                   armed;
  builder_request_t             request [3];
  logic [2:0]                   grant;
  capture_event_t               event_slot [3];
  logic [CAPTURE_DATA_BITS-1:0] result_data [CHANNELS];
  logic [CHANNELS-1:0]          result_uncorrectable;

  logic                         trigger_info_valid;
  logic [100:0]                 trigger_info;
  logic                         trigger_info_pop;

  logic [2:0]                   tx_frame_ready_copies;
  logic                         tx_frame_ready;
  logic                         tx_byte_read = 1'b0;
  logic [7:0]                   tx_byte;
  logic                         tx_frame_done = 1'b0;

  // the network model votes the three ready copies and drives every copy
  assign tx_frame_ready = (tx_frame_ready_copies[0] & tx_frame_ready_copies[1])
                          | (tx_frame_ready_copies[0] & tx_frame_ready_copies[2])
                          | (tx_frame_ready_copies[1] & tx_frame_ready_copies[2]);

  logic                         reg_valid = 1'b0;
  bus_request_t                 reg_request = '0;
  logic                         capture_ready;
  logic                         builder_ready;
  bus_response_t                capture_response;
  bus_response_t                builder_response;

  capture_buffers capture (
    .clk(sample_clk), .reset(sample_reset), .sample, .unsync, .trigger, .armed,
    .request, .grant, .event_slot, .result_data, .result_uncorrectable,
    .reg_valid, .reg_request, .reg_ready(capture_ready), .reg_response(capture_response));

  event_builder builder (
    .clk(sample_clk), .reset(sample_reset), .request, .grant, .event_slot, .result_data,
    .result_uncorrectable, .trigger_info_valid, .trigger_info, .trigger_info_pop,
    .eth_clk, .eth_reset, .tx_frame_ready(tx_frame_ready_copies), .tx_byte_read({3{tx_byte_read}}), .tx_byte,
    .tx_frame_done({3{tx_frame_done}}),
    .reg_valid, .reg_request, .reg_ready(builder_ready), .reg_response(builder_response));

  // ==========================================================================
  // Results
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s", $time, message);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  logic [31:0] read_value;
  logic [7:0]  read_status;

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge sample_clk);
    reg_valid   <= 1'b1;
    reg_request <= '{write: write, address: address, data: data, master: 3'd0};
    @(posedge sample_clk);
    reg_valid   <= 1'b0;
    for (int i = 0; i < 32; i++) begin
      @(posedge sample_clk);
      if (capture_ready || builder_ready) begin
        read_value  = capture_response.data | builder_response.data;
        read_status = capture_response.status | builder_response.status;
        return;
      end
    end
    fail($sformatf("no register response at %h", address));
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    register_access(1'b1, address, data);
    if (read_status != OP_OK) fail($sformatf("write %h status %0d", address, read_status));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0);
    if (read_status != OP_OK) fail($sformatf("read %h status %0d", address, read_status));
    data = read_value;
  endtask

  // ==========================================================================
  // Phase log
  // ==========================================================================
  // The reference needs the pairing of samples into words, which follows the
  // controller's sample phase.
  bit phase_log [longint];

  always @(posedge sample_clk)
    if (sample_reset == 3'b000) phase_log[cycle] = capture.ctrl.copy_a.state.phase;

  // ==========================================================================
  // Timing unit model
  // ==========================================================================
  typedef struct {
    longint      trigger_cycle;
    int          post;
    logic [100:0] record;
  } accepted_t;

  accepted_t    accepted [$];
  logic [100:0] fifo [$];
  logic         candidate = 1'b0;
  longint       next_candidate = 0;
  bit           triggers_on = 1'b0;
  int           lost_since = 0;
  int           lost_gap = 0;
  int           lost_full = 0;
  int           candidates = 0;

  bit           pop_pending  = 1'b0;
  bit           push_pending = 1'b0;
  logic [100:0] push_record;

  assign trigger            = {3{candidate && armed[0]}};
  assign trigger_info_valid = fifo.size() != 0;
  assign trigger_info       = fifo.size() != 0 ? fifo[0] : '0;

  always @(posedge sample_clk) begin
    if (armed[0] != armed[1] || armed[0] != armed[2]) fail("armed copies differ");

    if (trigger_info_pop) pop_pending = 1'b1;

    if (candidate) begin
      candidates++;
      if (armed[0]) begin
        accepted_t entry;
        logic [15:0] pattern;
        logic [3:0]  source;
        pattern = 16'($urandom);
        source  = 4'($urandom);
        entry.trigger_cycle = cycle;
        entry.post          = int'(capture.ctrl.copy_a.state.post_trigger);
        if (fill_start > setting_written && entry.post != post_trigger)
          fail($sformatf("fill started after the setting uses post-trigger %0d", entry.post));
        entry.record        = {SECONDS_BASE + 32'(accepted.size()), cycle[31:0], pattern, source,
                               16'(lost_since), unsync_at(cycle)};
        accepted.push_back(entry);
        push_pending = 1'b1;
        push_record  = entry.record;
        lost_since = 0;
      end else begin
        if (lost_since < 65535) lost_since++;
        if (capture.ctrl.copy_a.state.filling && (capture.ctrl.copy_a.state.remaining != '0
                                                  || capture.ctrl.copy_a.state.skip
                                                  || capture.ctrl.copy_a.state.post))
          lost_gap++;
        else
          lost_full++;
      end
    end

    candidate <= 1'b0;
    if (triggers_on && accepted.size() < events_wanted && eager != 0) begin
      candidate <= 1'b1;
    end else if (triggers_on && accepted.size() < events_wanted && cycle + 1 >= next_candidate) begin
      candidate      <= 1'b1;
      next_candidate <= cycle + 1 + longint'(min_gap) + longint'($urandom_range(max_gap - min_gap));
    end
  end

  // The FIFO changes between clock edges, so the design samples a stable
  // record on the edge that pops it.
  always @(negedge sample_clk) begin
    if (pop_pending) begin
      if (fifo.size() == 0) fail("pop of an empty trigger FIFO");
      else void'(fifo.pop_front());
    end
    if (push_pending) fifo.push_back(push_record);
    pop_pending  = 1'b0;
    push_pending = 1'b0;
  end

  // ==========================================================================
  // Arming check
  // ==========================================================================
  // A newly filling slot must arm exactly when it holds 2,048 minus the
  // post-trigger samples it latched when it started, or later only while no
  // other slot is free.
  longint fill_start = -1;
  longint setting_written = 0;
  logic   filling_before = 1'b0;
  logic   free_before    = 1'b0;
  logic   fill_takeover  = 1'b0;
  int     armed_late     = 0;
  logic [1:0] fill_slot_before = '0;
  logic   armed_before   = 1'b0;

  always @(posedge sample_clk)
    if (sample_reset == 3'b000) begin
      // A fill after a reset starts with the sample of its first cycle, and a
      // fill that takes over from a closing slot with the sample after the
      // window, one cycle before the new slot shows.
      if (capture.ctrl.copy_a.state.filling && !filling_before) begin
        fill_start    = cycle;
        fill_takeover = 1'b0;
      end else if (capture.ctrl.copy_a.state.filling && capture.ctrl.copy_a.state.fill_slot != fill_slot_before) begin
        fill_start    = cycle - 1;
        fill_takeover = 1'b1;
      end
      filling_before   = capture.ctrl.copy_a.state.filling;
      fill_slot_before = capture.ctrl.copy_a.state.fill_slot;
      if (armed[0] && !armed_before && fill_start >= 0) begin
        longint needed;
        needed = longint'(EVENT_SAMPLES - int'(capture.ctrl.copy_a.state.post_trigger));
        // armed is registered, so a takeover slot cannot arm on its first sample
        if (fill_takeover && needed == 0) needed = 1;
        if (cycle - fill_start < needed || (cycle - fill_start > needed && free_before))
          fail($sformatf("armed %0d samples after the fill started, expected %0d", cycle - fill_start, needed));
        armed_late = armed_late + (cycle - fill_start > needed ? 1 : 0);
      end
      armed_before   = armed[0];
      free_before    = capture.ctrl.copy_a.free != '0;
    end

  // ==========================================================================
  // Injected capture errors
  // ==========================================================================
  typedef struct {
    int     channel;
    longint first;
    bit     double_error;
    int     slot;          // where the word was written, from the write cycle
    int     word;
  } injection_t;

  injection_t injections [$];

  // The injected word is the fill word written in the cycle after a load
  // with the injection armed. Its earlier sample came two cycles before.
  always @(posedge sample_clk)
    if (capture.ctrl.inject_loaded && capture.control.write_enable != '0 && !capture.control.write_one) begin
      injection_t entry;
      entry.channel      = int'(capture.ctrl.inject_channel);
      entry.first        = cycle - 2;
      entry.double_error = capture.ctrl.inject_two;
      entry.slot         = -1;
      entry.word         = int'(capture.control.write_address);
      for (int s = 0; s < SLOTS; s++)
        if (capture.control.write_enable[s]) entry.slot = s;
      injections.push_back(entry);
    end

  // stored word of channel 5, for the scrub race
  function automatic logic [WORD_BITS-1:0] stored_word(input int slot, input int word);
    case (slot)
      0:       return {capture.g_channel[5].buffer.g_ram[0].ram.high[word],
                       capture.g_channel[5].buffer.g_ram[0].ram.low[word]};
      1:       return {capture.g_channel[5].buffer.g_ram[1].ram.high[word],
                       capture.g_channel[5].buffer.g_ram[1].ram.low[word]};
      default: return {capture.g_channel[5].buffer.g_ram[2].ram.high[word],
                       capture.g_channel[5].buffer.g_ram[2].ram.low[word]};
    endcase
  endfunction



  // ==========================================================================
  // Scrub write monitor
  // ==========================================================================
  // Every scrub write must land in a slot that is frozen in the write cycle
  // and was frozen in every cycle since the scrubber read the word alone.
  bit     frozen_since [SLOTS];

  always @(posedge sample_clk)
    if (sample_reset == 3'b000) begin
      capture_control_t control;
      int               held;
      control = capture.control;
      held = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (capture.ctrl.copy_a.current_slot[s] != SLOT_FROZEN) frozen_since[s] = 1'b0;
        if (capture.ctrl.copy_a.current_slot[s] > SLOT_FILLING) held++;
      end
      if (held > 2) fail("three slots hold events, none is left to fill");
      if (control.read_own && !control.read_all && !capture.ctrl.copy_a.state.merging)
        frozen_since[control.read_slot] = capture.ctrl.copy_a.current_slot[control.read_slot] == SLOT_FROZEN;
      if (control.write_scrub && control.write_enable != '0) begin
        int s;
        s = 0;
        for (int r = 0; r < SLOTS; r++) if (control.write_enable[r]) s = r;
        if (capture.ctrl.copy_a.current_slot[s] != SLOT_FROZEN || !frozen_since[s])
          fail($sformatf("scrub write into slot %0d, which left FROZEN since the read", s));
      end
    end

  // ==========================================================================
  // Read port monitor
  // ==========================================================================
  // The event builder has the read port whenever it reads (CS-4).
  int takeover_windows = 0;

  always @(posedge sample_clk)
    if (sample_reset == 3'b000)
      for (int i = 0; i < 3; i++)
        if (request[i].read && !grant[i]) fail($sformatf("read request of copy %0d not granted", i));

  // ==========================================================================
  // Release monitor
  // ==========================================================================
  // A slot is freed only after the last datagram of its event has left
  // (CS-3). Without resets, every release needs 64 more done strobes.
  int  datagrams_done = 0;
  int  releases       = 0;
  bit  counting       = 1'b1;     // cleared by the first reset in traffic

  always @(posedge eth_clk)
    if (tx_frame_done && tx_frame_ready) datagrams_done++;

  always @(posedge sample_clk)
    if (sample_reset == 3'b000 && counting)
      for (int s = 0; s < SLOTS; s++)
        if (capture.ctrl.copy_a.current_slot[s] == SLOT_READING && capture.ctrl.copy_a.slot[s] == SLOT_FREE) begin
          releases++;
          if (datagrams_done < DATAGRAMS * releases)
            fail($sformatf("slot %0d freed after %0d datagrams for %0d events", s, datagrams_done, releases));
        end

  // ==========================================================================
  // Frame buffer skid monitor
  // ==========================================================================
  int skid_holds = 0;

  always @(posedge sample_clk)
    if (builder.frames.write_voted.hold) skid_holds++;

  // ==========================================================================
  // Network model
  // ==========================================================================
  logic [7:0] datagram [DATAGRAM_BYTES];
  int         bytes_requested = 0;
  int         bytes_received  = 0;
  logic [2:0] read_history    = '0;
  int         received        = 0;
  bit         network_on      = 1'b1;
  int         done_delay      = 0;

  typedef enum {NET_IDLE, NET_READ, NET_GAP} network_state_t;
  network_state_t network_state = NET_IDLE;

  always @(posedge eth_clk) begin
    if (read_history[2]) begin
      if (bytes_received < DATAGRAM_BYTES) datagram[bytes_received] = tx_byte;
      bytes_received++;
    end
    read_history  <= {read_history[1:0], tx_byte_read};
    tx_frame_done <= 1'b0;
    tx_byte_read  <= 1'b0;

    case (network_state)
      NET_IDLE:
        if (tx_frame_ready && network_on) begin
          network_state   = NET_READ;
          bytes_requested = 0;
          bytes_received  = 0;
        end
      NET_READ:
        if (!tx_frame_ready) begin
          network_state = NET_IDLE;      // dropped by a reset
        end else if (bytes_requested < DATAGRAM_BYTES) begin
          if ($urandom_range(99) >= byte_stall) begin
            tx_byte_read <= 1'b1;
            bytes_requested++;
          end
        end else if (bytes_received == DATAGRAM_BYTES && read_history == '0) begin
          network_state = NET_GAP;
          done_delay    = 4 + $urandom_range(20);
          check_datagram();
        end
      NET_GAP:
        if (!tx_frame_ready) begin
          network_state = NET_IDLE;
        end else if (done_delay == 0) begin
          tx_frame_done <= 1'b1;
          network_state = NET_IDLE;
        end else begin
          done_delay--;
        end
      default: ;
    endcase
  end

  // ==========================================================================
  // Reference check of one datagram
  // ==========================================================================
  // A datagram names its own trigger through the seconds field. Without a
  // reset the events must arrive in trigger order with consecutive numbers.
  // After a reset the next event opens a new run of consecutive numbers.

  int      expected_event    = 0;     // index into accepted
  int      expected_datagram = 0;
  longint  expected_sequence = 0;
  int      number_offset     = 0;     // trigger index minus event number
  bit      resync            = 1'b0;
  bit      restart_numbers   = 1'b0;  // numbers restart after a sample domain reset
  int      last_number       = -1;
  int      events_done       = 0;
  int      odd_windows       = 0;
  int      flagged_samples   = 0;     // samples expected with bit 15
  int      unsync_samples    = 0;     // samples expected with bit 14
  int      flagged_datagrams = 0;     // headers with the datagram flag
  int      flagged_events    = 0;     // headers with the event flag
  int      unsync_headers    = 0;
  int      lost_headers      = 0;
  bit      frame_double_expected = 1'b0;  // one sent word holds an injected double error
  bit      frame_double_seen     = 1'b0;
  bit      datagram_flagged [DATAGRAMS];
  int      event_doubles;

  function automatic longint partner_of(input longint t, input longint first, input longint last);
    if (t == last  && phase_log[last]  == 1'b0) return first;
    if (t == first && phase_log[first] == 1'b1) return last;
    return (phase_log[t] == 1'b0) ? t + 1 : t - 1;
  endfunction

  // An odd window merges its last sample into the word that holds its first
  // one, so that word is uncorrectable when the old pair it came from was,
  // or when the merge of its channel was upset.
  int     upset_channel = -1;
  longint upset_first   = -1;

  function automatic bit word_double(input int channel, input longint t, input longint first, input longint last);
    longint partner;
    bit     merged;
    partner = partner_of(t, first, last);
    merged  = phase_log[last] == 1'b0 && (t == first || t == last);
    if (merged && channel == upset_channel && first == upset_first) return 1'b1;
    foreach (injections[i])
      if (injections[i].double_error && injections[i].channel == channel) begin
        if (merged) begin
          if (injections[i].first + 1 == first) return 1'b1;
        end else if ((injections[i].first == t || injections[i].first + 1 == t)
                     && (injections[i].first == partner || injections[i].first + 1 == partner)) begin
          return 1'b1;
        end
      end
    return 1'b0;
  endfunction

  function automatic logic [15:0] halfword_at(input int offset);
    return {datagram[offset], datagram[offset + 1]};
  endfunction

  function automatic logic [31:0] word_at(input int offset);
    return {datagram[offset], datagram[offset + 1], datagram[offset + 2], datagram[offset + 3]};
  endfunction

  task automatic check_datagram();
    accepted_t    entry;
    int           index;
    int           f;
    int           channel;
    int           quarter;
    longint       first;
    longint       last;
    logic [7:0]   expected_flags;
    logic [100:0] record;
    int           mismatches;

    received++;
    f     = datagram[3];
    if (verbose != 0) begin
      string line;
      line = "";
      for (int i = 0; i < 40; i++) line = {line, $sformatf("%02h ", datagram[i])};
      $display("%0t datagram %s", $time, line);
    end
    index = int'(word_at(8) - SECONDS_BASE);
    if (index < 0 || index >= accepted.size()) begin
      fail($sformatf("datagram names trigger %0d, which was never accepted", index));
      return;
    end

    if (resync) begin
      if (f != 0) fail($sformatf("first datagram after a reset has index %0d", f));
      if (restart_numbers && (word_at(4) != 0 || word_at(24) != 0))
        fail($sformatf("numbers after a sample domain reset: event %0d, sequence %0d", word_at(4), word_at(24)));
      if (int'(word_at(4)) <= last_number && !restart_numbers)
        fail($sformatf("event number %0d after %0d", word_at(4), last_number));
      if (index < expected_event) fail($sformatf("trigger %0d delivered after trigger %0d", index, expected_event));
      expected_event    = index;
      expected_datagram = 0;
      expected_sequence = word_at(24);
      number_offset     = index - int'(word_at(4));
      resync            = 1'b0;
      restart_numbers   = 1'b0;
    end

    if (index != expected_event) begin
      fail($sformatf("datagram of trigger %0d, expected trigger %0d", index, expected_event));
      return;
    end

    entry   = accepted[index];
    record  = entry.record;
    channel = f / 4;
    quarter = f % 4;
    first   = entry.trigger_cycle - longint'(EVENT_SAMPLES - entry.post);
    last    = first + EVENT_SAMPLES - 1;

    // uncorrectable words of the event, for the flags
    if (f == 0) begin
      event_doubles = 0;
      for (int d = 0; d < DATAGRAMS; d++) datagram_flagged[d] = 1'b0;
      for (longint t = first; t <= last; t++)
        for (int c = 0; c < CHANNELS; c++)
          if (word_double(c, t, first, last)) begin
            datagram_flagged[4 * c + int'((t - first) / DATAGRAM_SAMPLES)] = 1'b1;
            if (partner_of(t, first, last) > t) event_doubles++;
          end
    end

    if (halfword_at(0) != EVENT_MAGIC) fail($sformatf("magic %h", halfword_at(0)));
    if (datagram[2] != FORMAT_VERSION) fail($sformatf("version %0d", datagram[2]));
    if (f != expected_datagram)
      fail($sformatf("datagram index %0d, expected %0d", f, expected_datagram));
    if (word_at(4) != 32'(index - number_offset + plant))
      fail($sformatf("event number %0d, expected %0d", word_at(4), index - number_offset));
    if (word_at(12) != record[68:37]) fail($sformatf("sample count %h, expected %h", word_at(12), record[68:37]));
    if (halfword_at(16) != record[36:21]) fail("channel pattern");
    if (datagram[18] != {4'd0, record[20:17]}) fail("trigger source");
    expected_flags = {5'd0, event_doubles != 0, datagram_flagged[f], record[0]};
    if (datagram[19] != expected_flags)
      fail($sformatf("flags %b, expected %b in datagram %0d", datagram[19], expected_flags, f));
    if (halfword_at(20) != record[16:1]) fail($sformatf("lost %0d, expected %0d", halfword_at(20), record[16:1]));
    if (expected_flags[0]) unsync_headers++;
    if (expected_flags[1]) flagged_datagrams++;
    if (expected_flags[2]) flagged_events++;
    if (record[16:1] != 0) lost_headers++;
    if (halfword_at(22) != 16'(event_doubles))
      fail($sformatf("uncorrectable count %0d, expected %0d", halfword_at(22), event_doubles));
    if (word_at(24) != 32'(expected_sequence))
      fail($sformatf("sequence %0d, expected %0d", word_at(24), expected_sequence));
    if (halfword_at(28) != 16'(channel)) fail("channel");
    if (halfword_at(30) != 16'(DATAGRAM_SAMPLES * quarter)) fail("first sample index");

    mismatches = 0;
    for (int i = 0; i < DATAGRAM_SAMPLES; i++) begin
      longint      t;
      longint      partner;
      bit          merged;
      logic [15:0] expected;
      logic [15:0] actual;
      t        = first + longint'(DATAGRAM_SAMPLES * quarter + i);
      partner  = partner_of(t, first, last);
      // The merged word of an odd window carries the flags of both words it
      // was made of, so those of the samples just outside the window too.
      merged   = phase_log[last] == 1'b0 && (t == first || t == last);
      expected = {word_double(channel, t, first, last),
                  unsync_at(t) | unsync_at(partner) | (merged && (unsync_at(first - 1) | unsync_at(last + 1))),
                  sample_value(channel, t)};
      actual   = halfword_at(32 + 2 * i);
      // Frame word 100 starts with the high byte of sample 134. A double
      // error injected there flips its bits 0 and 1 and cannot be corrected.
      if (frame_double_expected && i == 134 && actual == (expected ^ 16'h0300)) begin
        actual                = expected;
        frame_double_expected = 1'b0;
        frame_double_seen     = 1'b1;
      end
      // a sample of an uncorrectable word carries whatever the word holds
      if (expected[15]) actual[SAMPLE_BITS-1:0] = expected[SAMPLE_BITS-1:0];
      if (expected[15]) flagged_samples++;
      if (expected[14]) unsync_samples++;
      if (actual != expected) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("trigger %0d datagram %0d sample %0d: %h, expected %h",
                         index, f, DATAGRAM_SAMPLES * quarter + i, actual, expected));
      end
    end

    last_number = int'(word_at(4));
    expected_sequence++;
    if (expected_datagram == DATAGRAMS - 1) begin
      if (index > 0 && accepted[index - 1].trigger_cycle + longint'(accepted[index - 1].post) == first)
        takeover_windows++;
      expected_datagram = 0;
      expected_event++;
      events_done++;
      if (phase_log[last] == 1'b0) odd_windows++;
    end else begin
      expected_datagram++;
    end
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge sample_clk);
  endtask

  // wait until every accepted trigger up to count has been delivered
  task automatic wait_events(input int count);
    longint limit;
    limit = cycle + timeout_cycles;
    while (expected_event < count && cycle < limit) @(posedge sample_clk);
    if (expected_event < count)
      fail($sformatf("events delivered up to trigger %0d of %0d", expected_event, count));
  endtask

  task automatic release_resets();
    wait_cycles(5);
    sample_reset_request = 1'b0;
    eth_reset_request    = 1'b0;
    wait_cycles(10);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  `include "scenarios.svh"

  initial begin
    logic [31:0] value;
    #1;
    release_resets();
    if (post_trigger != 1024) register_write(16'h1400, 32'(post_trigger));
    setting_written = cycle;
    register_read(16'h1400, value);
    if (value != 32'(post_trigger)) fail($sformatf("post-trigger reads %0d", value));

    run_scenario();

    $display("%0d events checked, %0d with a window starting on a later half, %0d arms delayed for a free slot",
             events_done, odd_windows, armed_late);
    $display("%0d windows start with the sample after the previous window", takeover_windows);
    $display("expected flags: %0d samples uncorrectable, %0d unsynchronized; headers: %0d datagram flags, %0d event flags, %0d unsynchronized, %0d with lost triggers",
             flagged_samples, unsync_samples, flagged_datagrams, flagged_events, unsync_headers, lost_headers);
    if (errors == 0) $display("PASS %s", scenario);
    else             $display("FAIL %s (%0d errors)", scenario, errors);
    $finish;
  end

endmodule
