// ============================================================================
// timing_trigger_tb.sv : self-checking testbench of the trigger unit
// ============================================================================

`timescale 1ns / 1ps

module timing_trigger_tb;

  import blm_pkg::*;
  import timing_trigger_pkg::*;

  localparam int unsigned SECOND = 8000;

  // ==========================================================================
  // Clocks, DUT
  // ==========================================================================
  logic sample_clk = 1'b0;
  logic sample_clk_q = 1'b0;

  always #6.25 sample_clk = ~sample_clk;
  initial begin
    #3.125;
    forever #6.25 sample_clk_q = ~sample_clk_q;
  end

  logic [2:0]               reset = 3'b111;
  logic                     timing = 1'b0;
  logic [2:0]               machine_selected = 3'b111;
  logic                     trigger_in = 1'b0;
  logic [2*CHANNELS-1:0]    over = '0;
  logic [2:0]               armed = 3'b111;
  logic [2:0]               trigger;
  logic                     trigger_out, unsync, decim_strobe, beam_dump;
  logic [63:0]              timestamp;
  logic                     trigger_info_valid, trigger_info_pop = 1'b0;
  logic [RECORD_BITS-1:0]   trigger_info;
  logic                     reg_valid = 1'b0, reg_ready;
  bus_request_t             reg_request = '0;
  bus_response_t            reg_response;

  timing_trigger #(.SECOND_SAMPLES(SECOND)) dut (
    .sample_clk, .sample_clk_q, .reset, .timing, .machine_selected, .trigger_in, .over, .armed,
    .trigger, .trigger_out, .timestamp, .unsync, .decim_strobe, .beam_dump, .trigger_info_valid,
    .trigger_info, .trigger_info_pop, .reg_valid, .reg_request, .reg_ready, .reg_response);

  int errors = 0;
  int planted = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  logic host_driving = 1'b0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] data, output logic [7:0] status, output logic answered);
    @(negedge sample_clk);
    wait (!host_driving);
    reg_valid = 1'b1;
    reg_request = {write, address, value, 3'd0};
    @(negedge sample_clk);
    reg_valid = 1'b0;
    answered = 1'b0;
    data = '0;
    status = '0;
    for (int n = 0; n < 32 && !answered; n++) begin
      if (reg_ready) begin
        answered = 1'b1;
        data = reg_response.data;
        status = reg_response.status;
      end else
        @(negedge sample_clk);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value,
                                input logic [7:0] expected_status);
    logic [31:0] data;
    logic [7:0]  status;
    logic        answered;
    access(1'b1, address, value, data, status, answered);
    if (!answered) fail($sformatf("write %h: no answer", address));
    else if (status != expected_status)
      fail($sformatf("write %h = %h: status %0d, expected %0d", address, value, status, expected_status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    logic       answered;
    access(1'b0, address, 32'd0, data, status, answered);
    if (!answered) fail($sformatf("read %h: no answer", address));
    else if (status != OP_OK) fail($sformatf("read %h: status %0d", address, status));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) fail($sformatf("read %h = %h, expected %h", address, data, expected));
  endtask

  // ==========================================================================
  // Timing stream
  // ==========================================================================
  real stream_shift = 0.0;
  real jitter = 0.0;
  bit  stream_enable = 1'b1;
  bit  stream_bits [$];
  bit  stream_last [$];
  bit  stream_held [$];
  real effect_edges [$];
  bit  effect_pending = 1'b0;

  function automatic real jitter_sample();
    return (real'($urandom_range(0, 2000)) / 1000.0 - 1.0) * jitter;
  endfunction

  // 25 ns periods that start with a rising edge, high for 6.25 ns (0) or
  // 18.75 ns (1); the line idles at 1
  initial begin : generator
    real next_edge;
    bit  value, last, held;
    @(posedge sample_clk);
    next_edge = $realtime + 25.0;
    forever begin
      next_edge = next_edge + stream_shift;
      stream_shift = 0.0;
      #(next_edge + jitter_sample() - $realtime);
      value = 1'b1;
      last = 1'b0;
      held = 1'b0;
      if (stream_bits.size() > 0) begin
        value = stream_bits.pop_front();
        last = stream_last.pop_front();
        held = stream_held.pop_front();
      end
      if (stream_enable) timing = 1'b1;
      if (effect_pending && !held) begin
        effect_edges.push_back($realtime);
        effect_pending = 1'b0;
      end
      #(next_edge + (value ? 18.75 : 6.25) + jitter_sample() - $realtime);

      // A held period has no rising edge, so the line stays high from the
      // period before it.
      if (stream_held.size() == 0 || !stream_held[0]) timing = 1'b0;
      if (last && stream_enable) effect_pending = 1'b1;
      next_edge = next_edge + 25.0;
    end
  end

  task automatic push_bit(input bit value, input bit last = 1'b0, input bit held = 1'b0);
    stream_bits.push_back(value);
    stream_last.push_back(last);
    stream_held.push_back(held);
  endtask

  task automatic send_byte(input logic [7:0] value, input bit last = 1'b0);
    push_bit(1'b0);
    for (int k = 7; k >= 0; k--) push_bit(value[k]);
    push_bit(1'b1, last);
  endtask

  // CRC-16 of the interface, written byte-wise so that it does not mirror
  // the RTL
  function automatic logic [15:0] reference_crc(input logic [47:0] bytes);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int b = 0; b < 6; b++) begin
      crc = crc ^ {bytes[47 - 8 * b -: 8], 8'h00};
      for (int k = 0; k < 8; k++)
        crc = crc[15] ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  task automatic send_frame(input logic [47:0] bytes, input bit corrupt, input int idle = 3);
    logic [63:0] all;
    logic [15:0] crc;
    crc = reference_crc(bytes);
    if (corrupt) crc = crc ^ 16'h0100;
    all = {bytes, crc};
    for (int b = 0; b < 8; b++) send_byte(all[63 - 8 * b -: 8], b == 7);
    repeat (idle) push_bit(1'b1);
  endtask

  task automatic send_time(input logic [31:0] seconds, input bit corrupt, input int idle = 3);
    send_frame({FRAME_TIME, seconds, 8'h00}, corrupt, idle);
  endtask

  task automatic send_event(input logic [7:0] code, input bit corrupt = 1'b0, input int idle = 3);
    send_frame({FRAME_EVENT, 32'd0, code}, corrupt, idle);
  endtask

  task automatic wait_stream_sent();
    while (stream_bits.size() != 0) @(posedge sample_clk);
    repeat (24) @(posedge sample_clk);
  endtask

  // ==========================================================================
  // Continuous checks
  // ==========================================================================
  int  dump_pulses = 0;
  bit  check_decimation = 1'b1;

  always @(negedge sample_clk) begin
    if (beam_dump) dump_pulses++;
    if (reset == 3'b000 && check_decimation && decim_strobe !== (timestamp[31:0] % DECIM_FACTOR == 0))
      fail($sformatf("decim_strobe %b at sample count %0d", decim_strobe, timestamp[31:0]));
    if (trigger[0] !== trigger[1] || trigger[0] !== trigger[2])
      fail($sformatf("trigger copies disagree: %b", trigger));
  end

  // ==========================================================================
  // Coincidence reference model
  // ==========================================================================
  // Runs on the posedge from inputs applied at the negedge before, and with
  // the timestamp and unsync seen during that cycle.
  bit          model_enable = 1'b0;
  logic [15:0] model_channels = '0;
  int          model_window = 1, model_multiplicity = 1;
  int          model_holdoff = 0;
  logic [3:0]  model_sources = '0;
  int          model_w [CHANNELS];
  logic [CHANNELS-1:0] model_active = '0;
  int          windows_checked = 0;
  bit          model_coincident_previous, model_external_previous;
  bit          model_sync_1, model_sync_2;
  int          model_hold;
  longint      model_lost, model_suppressed;
  int          model_lost_since;
  int          model_pulse_count;
  bit          model_pulse, model_trigger;
  longint      cycle = 0, blocked_until = -1;
  logic [RECORD_BITS-1:0] expected_records [$];
  int          fifo_count = 0;
  logic [63:0] cycle_timestamp;
  logic        cycle_unsync;
  logic        cycle_timing_event = 1'b0;

  // The DUT decides a sample two cycles after it, so the model outputs are
  // compared two cycles late.
  localparam int DECISION_DELAY = 2;
  bit model_trigger_delayed [DECISION_DELAY + 1];
  bit model_pulse_delayed [DECISION_DELAY + 1];

  task automatic model_reset();
    for (int c = 0; c < CHANNELS; c++) model_w[c] = 0;
    model_active = '0;
    model_coincident_previous = 1'b0;
    model_external_previous = 1'b0;
    model_sync_1 = 1'b0;
    model_sync_2 = 1'b0;
    model_hold = 0;
    model_lost = 0;
    model_suppressed = 0;
    model_lost_since = 0;
    model_pulse_count = 0;
    model_pulse = 1'b0;
    model_trigger = 1'b0;
    blocked_until = -1;
    for (int d = 0; d <= DECISION_DELAY; d++) begin
      model_trigger_delayed[d] = 1'b0;
      model_pulse_delayed[d] = 1'b0;
    end
    expected_records.delete();
    fifo_count = 0;
  endtask

  logic [RECORD_BITS-1:0] patched;

  always @(negedge sample_clk) begin
    cycle_timestamp = timestamp;
    cycle_unsync = unsync;
    // the record holds the timestamp of the cycle in which trigger is high
    if (reset == 3'b000 && model_trigger_delayed[DECISION_DELAY] && expected_records.size() > 0) begin
      patched = expected_records.pop_back();
      patched = {timestamp, patched[36:1], unsync};
      expected_records.push_back(patched);
    end
    if (model_enable && reset == 3'b000) begin
      if (trigger[0] !== model_trigger_delayed[DECISION_DELAY])
        fail($sformatf("trigger %b, model %b", trigger[0], model_trigger_delayed[DECISION_DELAY]));
      if (trigger_out !== model_pulse_delayed[DECISION_DELAY])
        fail($sformatf("trigger_out %b, model %b", trigger_out, model_pulse_delayed[DECISION_DELAY]));
      // channel activity against the window counts of the model
      if (dut.coincidence_unit.voted.active !== model_active)
        fail($sformatf("channel activity %h, model %h", dut.coincidence_unit.voted.active, model_active));
      windows_checked++;
    end
  end

  always @(posedge sample_clk) begin : model
    logic [CHANNELS-1:0] over_both, active;
    int   count;
    bit   coincident, host, external, external_rise, blocked;
    logic [3:0] fired;
    int   hold_before;
    cycle++;
    if (reset != 3'b000) model_reset();
    else begin
      for (int c = 0; c < CHANNELS; c++) begin
        over_both[c] = over[2 * c] && over[2 * c + 1];
        active[c] = over_both[c] || model_w[c] > 0;
      end
      count = 0;
      for (int c = 0; c < CHANNELS; c++) count += (active[c] && model_channels[c]) ? 1 : 0;
      coincident = count >= model_multiplicity + planted;
      host = reg_valid && reg_request.write && reg_request.address == REG_HOST_TRIGGER;
      external = model_sync_2;
      external_rise = external && !model_external_previous;
      fired[SOURCE_COINCIDENCE] = coincident && !model_coincident_previous && model_sources[SOURCE_COINCIDENCE];
      fired[SOURCE_TIMING]      = cycle_timing_event && model_sources[SOURCE_TIMING];
      fired[SOURCE_HOST]        = host && model_sources[SOURCE_HOST];
      fired[SOURCE_EXTERNAL]    = external_rise && model_sources[SOURCE_EXTERNAL];

      model_active = active;
      for (int c = 0; c < CHANNELS; c++)
        model_w[c] = over_both[c] ? model_window : (model_w[c] > 0 ? model_w[c] - 1 : 0);
      // a window write applies from the sample after its bus cycle
      if (reg_valid && reg_request.write && reg_request.address == REG_TRIGGER_WINDOW &&
          reg_request.data >= 1 && reg_request.data <= 255)
        model_window = int'(reg_request.data);
      model_coincident_previous = coincident;
      model_external_previous = external;
      model_sync_2 = model_sync_1;
      model_sync_1 = trigger_in;

      if (model_pulse_count > 0) model_pulse_count--;
      else model_pulse = 1'b0;
      hold_before = model_hold;
      if (model_hold > 0) model_hold--;
      blocked = cycle <= blocked_until || fifo_count >= FIFO_RECORDS;
      model_trigger = 1'b0;
      if (fired != 4'b0000) begin
        if (hold_before > 0) model_suppressed++;
        else if (!armed[0] || blocked) begin
          model_lost++;
          if (model_lost_since < 65535) model_lost_since++;
        end else begin
          model_trigger = 1'b1;
          model_hold = model_holdoff;
          expected_records.push_back({cycle_timestamp, active & model_channels, fired,
                                      16'(model_lost_since), cycle_unsync});
          fifo_count++;
          model_lost_since = 0;
          model_pulse = 1'b1;
          model_pulse_count = PULSE_CYCLES - 1;
          blocked_until = cycle + 5;
        end
      end
    end
    for (int d = DECISION_DELAY; d > 0; d--) begin
      model_trigger_delayed[d] = model_trigger_delayed[d - 1];
      model_pulse_delayed[d] = model_pulse_delayed[d - 1];
    end
    model_trigger_delayed[0] = model_trigger;
    model_pulse_delayed[0] = model_pulse;
  end

  // record reader with random delays
  bit reader_enable = 1'b0;
  int records_checked = 0;

  always @(negedge sample_clk) begin : reader
    logic [RECORD_BITS-1:0] expected;
    if (reader_enable) trigger_info_pop = 1'b0;
    if (reader_enable && trigger_info_valid && reset == 3'b000 && $urandom_range(0, 3) == 0) begin
      if (expected_records.size() == 0) fail("record without a trigger");
      else begin
        expected = expected_records.pop_front();
        if (trigger_info !== expected)
          fail($sformatf("record %h, expected %h", trigger_info, expected));
        records_checked++;
      end
      fifo_count--;
      trigger_info_pop = 1'b1;
    end
  end

  task automatic configure(input logic [15:0] channels, input int window, input int multiplicity,
                           input int holdoff, input logic [3:0] sources);
    write_register(REG_TRIGGER_CHANNELS, {16'd0, channels}, OP_OK);
    write_register(REG_TRIGGER_WINDOW, window, OP_OK);
    write_register(REG_TRIGGER_MULTIPLICITY, multiplicity, OP_OK);
    write_register(REG_TRIGGER_HOLDOFF, holdoff, OP_OK);
    write_register(REG_TRIGGER_SOURCES, {28'd0, sources}, OP_OK);
    model_channels = channels;
    model_multiplicity = multiplicity;
    model_holdoff = holdoff;
    model_sources = sources;
  endtask

  // random stimulus: over flags, external input, host triggers, armed
  bit stimulus_enable = 1'b0;
  int over_rate = 20;

  always @(negedge sample_clk) begin : stimulus
    if (stimulus_enable) begin
      for (int c = 0; c < CHANNELS; c++)
        over[2 * c +: 2] = ($urandom_range(0, 999) < over_rate) ? 2'b11 : 2'(($urandom_range(0, 99) < 5) ? 1 : 0);
      if ($urandom_range(0, 199) == 0) trigger_in = ~trigger_in;
      if ($urandom_range(0, 299) == 0) armed = ~armed;
      if (!reg_valid && $urandom_range(0, 499) == 0) begin
        host_driving = 1'b1;
        reg_valid = 1'b1;
        reg_request = {1'b1, REG_HOST_TRIGGER, 32'd1, 3'd0};
      end else if (host_driving) begin
        reg_valid = 1'b0;
        host_driving = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic release_reset();
    @(negedge sample_clk);
    reset = 3'b000;
  endtask

  task automatic wait_lock(output bit locked);
    logic [31:0] status;
    locked = 1'b0;
    for (int n = 0; n < 40 && !locked; n++) begin
      repeat (20) @(posedge sample_clk);
      read_register(REG_TIMING_STATUS, status);
      locked = status[0];
    end
  endtask

  // stream at 16 phases: lock, time and marker, dump, trigger event
  task automatic test_receiver();
    logic [31:0] errors_before, errors_after, status, seconds;
    real         cycle_zero, edge_time, offset;
    bit          locked;
    int          dumps, lock_failures;
    configure(16'h0000, 1, 1, 0, 4'b0010);
    jitter = 0.3;
    reader_enable = 1'b0;
    lock_failures = 0;
    for (int phase = 0; phase < 16; phase++) begin
      stream_shift = 25.0 / 16.0 + (phase == 0 ? 0.05 : 0.0);
      write_register(REG_TIMING_CONTROL, 32'd1, OP_OK);
      wait_lock(locked);
      if (!locked) begin
        fail($sformatf("phase %0d: no lock", phase));
        lock_failures++;
        continue;
      end
      read_register(REG_TIMING_STATUS, status);
      read_register(REG_TIMING_ERRORS, errors_before);

      // time, then the second marker
      effect_edges.delete();
      send_time(1000 + phase, 1'b0);
      send_event(8'h01);
      wait_stream_sent();
      @(negedge sample_clk);
      seconds = timestamp[63:32];
      cycle_zero = $realtime - 6.25 - 12.5 * real'(timestamp[31:0]);
      if (seconds != 1000 + phase + planted) fail($sformatf("phase %0d: seconds %0d", phase, seconds));
      if (effect_edges.size() != 2) fail($sformatf("phase %0d: %0d frames sent", phase, effect_edges.size()));
      else begin
        edge_time = effect_edges[1];
        offset = cycle_zero - edge_time;
        if (offset < -9.375 - 0.5 || offset > 3.125 + 0.5)
          fail($sformatf("phase %0d: count 0 starts %.2f ns from the edge", phase, offset));
      end

      // beam dump
      dumps = dump_pulses;
      send_event(8'h10);
      wait_stream_sent();
      if (dump_pulses != dumps + 1) fail($sformatf("phase %0d: %0d dump pulses", phase, dump_pulses - dumps));

      // trigger event, read back as a record with source bit 1
      send_event(8'h20);
      wait_stream_sent();
      if (!trigger_info_valid) fail($sformatf("phase %0d: no record for the timing trigger", phase));
      else begin
        if (trigger_info[20:17] != 4'b0010) fail($sformatf("phase %0d: source %b", phase, trigger_info[20:17]));
        if (trigger_info[100:69] != 1000 + phase) fail($sformatf("phase %0d: record seconds %0d", phase, trigger_info[100:69]));
        if (trigger_info[0] !== 1'b0) fail($sformatf("phase %0d: record unsynchronized", phase));
        @(negedge sample_clk);
        trigger_info_pop = 1'b1;
        @(negedge sample_clk);
        trigger_info_pop = 1'b0;
      end

      read_register(REG_TIMING_ERRORS, errors_after);
      if (errors_after != errors_before) fail($sformatf("phase %0d: errors %h errors_before, %h errors_after", phase, errors_before, errors_after));
      if (unsync !== 1'b0) fail($sformatf("phase %0d: unsync set while locked", phase));
      $display("phase %2d: edge phase %0d%s, seconds %0d, count 0 at %.2f ns from the edge",
               phase, status[6:4], status[7] ? " (marginal)" : "", seconds, offset);
    end

    // a CRC error is counted and drops frame sync, the next frame resyncs
    read_register(REG_TIMING_ERRORS, errors_before);
    send_time(7, 1'b1);
    send_time(8, 1'b0);
    send_event(8'h01);
    wait_stream_sent();
    read_register(REG_TIMING_ERRORS, errors_after);
    if (errors_after[15:0] != errors_before[15:0] + 1) fail($sformatf("CRC errors %0d, expected %0d", errors_after[15:0], errors_before[15:0] + 1));
    if (timestamp[63:32] != 8) fail($sformatf("seconds %0d errors_after the resync, expected 8", timestamp[63:32]));

    // An upset in the CRC remainder out of frame sync must not hide the
    // frames after it for good, so the last of three time frames is found.
    send_time(20, 1'b1);
    wait_stream_sent();
    dut.receiver_unit.remainder[3] = ~dut.receiver_unit.remainder[3];
    send_time(21, 1'b0);
    send_time(22, 1'b0);
    send_time(23, 1'b0);
    send_event(8'h01);
    wait_stream_sent();
    if (timestamp[63:32] != 23) fail($sformatf("seconds %0d after a remainder upset, expected 23", timestamp[63:32]));

    // the free-running second and the unsync flag without the machine clock
    machine_selected = 3'b000;
    repeat (8) @(posedge sample_clk);
    if (unsync !== 1'b1) fail("unsync clear without the machine clock");
    machine_selected = 3'b111;
    wait_lock(locked);
    if (!locked) fail("no lock errors_after the machine clock returned");
    seconds = timestamp[63:32];
    while (timestamp[31:0] != SECOND - 1) @(negedge sample_clk);
    @(negedge sample_clk);
    if (timestamp != {seconds + 32'd1, 32'd0}) fail($sformatf("no wrap at the second: %h", timestamp));

    // stream lost: the lock drops, the timestamp runs on
    stream_enable = 1'b0;
    repeat (40) @(posedge sample_clk);
    read_register(REG_TIMING_STATUS, status);
    if (status[0] || !unsync) fail("still locked without a stream");
    stream_enable = 1'b1;
    wait_lock(locked);
    if (!locked) fail("no lock errors_after the stream returned");
    $display("receiver: %0d phases checked", 16 - lock_failures);
  endtask

  // ==========================================================================
  // Frame search after a CRC error, a restart and a short dropout
  // ==========================================================================
  // The marker ends the queued stream. It must set the seconds and put count
  // 0 on the edge after its last stop bit.
  task automatic check_marker(input logic [31:0] expected, input string label);
    logic [31:0] seconds;
    real         cycle_zero, offset;
    wait_stream_sent();
    @(negedge sample_clk);
    seconds = timestamp[63:32];
    cycle_zero = $realtime - 6.25 - 12.5 * real'(timestamp[31:0]);
    offset = cycle_zero - effect_edges[$];
    if (seconds != expected + planted || offset < -9.375 - 0.5 || offset > 3.125 + 0.5)
      fail($sformatf("%s: seconds %0d, expected %0d, count 0 at %.2f ns from the edge",
                     label, seconds, expected + planted, offset));
    else
      $display("%s: seconds %0d, count 0 at %.2f ns from the edge", label, seconds, offset);
  endtask

  task automatic expect_frame_sync(input string label);
    logic [31:0] status;
    read_register(REG_TIMING_STATUS, status);
    if (status[0] !== 1'b1 || status[3] !== 1'b1)
      fail($sformatf("%s: locked %b, frame sync %b", label, status[0], status[3]));
  endtask

  // A damaged frame right after the lock, then a time frame and a marker.
  task automatic damaged_first_frame(input logic [31:0] seconds, input string label);
    send_event(8'h01, 1'b1);
    send_time(seconds, 1'b0);
    send_event(8'h01);
    check_marker(seconds, label);
    expect_frame_sync(label);
  endtask

  task automatic test_search();
    logic [31:0] errors_before, errors_after;
    bit          locked;
    jitter = 0.3;
    wait_lock(locked);
    if (!locked) begin
      fail("search: no lock");
      return;
    end
    damaged_first_frame(5000, "first lock");

    // In frame sync, a CRC error clears the search. The second damaged frame
    // is bytes 1 to 8 after the clear, the time frame bytes 9 to 16 and the
    // marker bytes 17 to 24. Run with 3 idle bits between frames and with
    // none.
    for (int idle = 3; idle >= 0; idle -= 3) begin
      read_register(REG_TIMING_ERRORS, errors_before);
      send_event(8'h01, 1'b1, idle);
      send_event(8'h01, 1'b1, idle);
      send_time(6000 + idle, 1'b0, idle);
      send_event(8'h01, 1'b0, idle);
      check_marker(6000 + idle, $sformatf("two damaged frames, %0d idle bits", idle));
      read_register(REG_TIMING_ERRORS, errors_after);
      if (errors_after[15:0] != errors_before[15:0] + 1)
        fail($sformatf("%0d idle bits: %0d CRC errors counted, expected 1", idle,
                       errors_after[15:0] - errors_before[15:0]));
      expect_frame_sync($sformatf("two damaged frames, %0d idle bits", idle));
    end

    // restart of the lock in frame sync, straight after the marker that set
    // it and after one more frame
    for (int frames = 0; frames < 2; frames++) begin
      if (frames > 0) begin
        send_event(8'h00);
        wait_stream_sent();
      end
      write_register(REG_TIMING_CONTROL, 32'd1, OP_OK);
      wait_lock(locked);
      if (!locked) begin
        fail("search: no lock after the restart");
        return;
      end
      damaged_first_frame(7000 + 500 * frames,
                          frames == 0 ? "restart after the marker" : "restart after one more frame");
    end
  endtask

  // Markers until the status shows frame sync. A marker that straddles the
  // clear after 16 bytes out of frame sync can be missed, so up to three are
  // sent.
  task automatic send_markers_to_sync(output int markers, output bit synced);
    logic [31:0] status;
    synced = 1'b0;
    for (markers = 1; markers <= 3 && !synced; markers++) begin
      send_event(8'h01);
      wait_stream_sent();
      read_register(REG_TIMING_STATUS, status);
      synced = status[3];
    end
    markers--;
  endtask

  // One bit period without an edge keeps the lock, so the next marker must be
  // decoded whatever the search had counted before the dropout.
  task automatic test_dropout();
    logic [31:0] status, errors_before, errors_after, seconds;
    bit          locked, synced, unsync_seen;
    int          markers;
    jitter = 0.3;
    wait_lock(locked);
    if (!locked) begin
      fail("dropout: no lock");
      return;
    end
    for (int stray = 0; stray < 16; stray++) begin
      string label;
      label = $sformatf("dropout after %0d stray bytes", stray);

      // CRC error in frame sync, stray bytes, then a marker
      send_markers_to_sync(markers, synced);
      if (!synced) fail($sformatf("%s: no frame sync before the CRC error", label));
      send_event(8'h01, 1'b1);
      repeat (stray) send_byte(8'h55);
      send_markers_to_sync(markers, synced);
      if (!synced) begin
        fail($sformatf("%s: no frame sync after %0d markers", label, markers));
        continue;
      end
      seconds = timestamp[63:32];
      read_register(REG_TIMING_ERRORS, errors_before);

      // The held period follows two idle bits, so that the generator sees it
      // queued when the bit before it falls.
      repeat (2) push_bit(1'b1);
      push_bit(1'b1, 1'b0, 1'b1);
      repeat (40) push_bit(1'b1);
      send_event(8'h01);
      // status read 20 idle bits before the marker
      unsync_seen = 1'b0;
      while (stream_bits.size() > 20 + 83) begin
        @(negedge sample_clk);
        if (unsync) unsync_seen = 1'b1;
      end
      read_register(REG_TIMING_STATUS, status);
      if (status[0] !== 1'b1 || unsync_seen)
        fail($sformatf("%s: lock lost on one missing edge", label));

      check_marker(seconds + 1, $sformatf("%s, synced by marker %0d", label, markers));
      expect_frame_sync(label);
      read_register(REG_TIMING_ERRORS, errors_after);
      if (errors_after[15:0] != errors_before[15:0])
        fail($sformatf("%s: %0d CRC errors", label, errors_after[15:0] - errors_before[15:0]));
    end
  endtask

  // registers: reset values, range checks, read-only, unknown, outside
  task automatic test_registers();
    logic [31:0] data;
    logic [7:0]  status;
    logic        answered;
    expect_register(REG_TRIGGER_CHANNELS, 32'h0);
    expect_register(REG_TRIGGER_WINDOW, 32'd1);
    expect_register(REG_TRIGGER_MULTIPLICITY, 32'd1);
    expect_register(REG_TRIGGER_HOLDOFF, 32'd0);
    expect_register(REG_TRIGGER_SOURCES, 32'd0);
    expect_register(REG_TRIGGER_LOST, 32'd0);
    expect_register(REG_TRIGGER_SUPPRESSED, 32'd0);
    expect_register(REG_FIFO_STATUS, 32'd0);
    write_register(REG_TRIGGER_WINDOW, 32'd0, OP_REFUSED);
    write_register(REG_TRIGGER_WINDOW, 32'd256, OP_REFUSED);
    write_register(REG_TRIGGER_MULTIPLICITY, 32'd0, OP_REFUSED);
    write_register(REG_TRIGGER_MULTIPLICITY, 32'd17, OP_REFUSED);
    write_register(REG_TRIGGER_HOLDOFF, 32'h0100_0000, OP_REFUSED);
    write_register(REG_TRIGGER_SOURCES, 32'h10, OP_REFUSED);
    write_register(REG_TRIGGER_CHANNELS, 32'h1_0000, OP_REFUSED);
    expect_register(REG_TRIGGER_WINDOW, 32'd1);
    expect_register(REG_TRIGGER_MULTIPLICITY, 32'd1);
    write_register(REG_TRIGGER_WINDOW, 32'd255, OP_OK);
    write_register(REG_TRIGGER_MULTIPLICITY, 32'd16, OP_OK);
    write_register(REG_TRIGGER_HOLDOFF, 32'hFF_FFFF, OP_OK);
    expect_register(REG_TRIGGER_WINDOW, 32'd255);
    expect_register(REG_TRIGGER_MULTIPLICITY, 32'd16);
    expect_register(REG_TRIGGER_HOLDOFF, 32'hFF_FFFF);
    write_register(REG_TIMING_STATUS, 32'd0, OP_REFUSED);
    write_register(REG_TRIGGER_LOST, 32'd0, OP_REFUSED);
    access(1'b0, 16'h10F0, 32'd0, data, status, answered);
    if (!answered || status != OP_NO_REGISTER) fail($sformatf("unknown register: answered %b status %0d", answered, status));
    access(1'b0, 16'h1100, 32'd0, data, status, answered);
    if (answered) fail("answered an address outside the window");
    access(1'b0, 16'h107C, 32'd0, data, status, answered);
    if (answered) fail("answered an address below the window");
  endtask

  // random coincidence traffic against the model, with a reset in the middle
  task automatic test_coincidence();
    logic [31:0] value;
    reader_enable = 1'b1;
    stream_enable = 1'b0;
    for (int round = 0; round < 5; round++) begin
      stimulus_enable = 1'b0;
      over = '0;
      repeat (300) @(negedge sample_clk);
      case (round)
        0: configure(16'hFFFF, 3, 2, 0, 4'b1111);
        1: configure(16'h0F0F, 10, 3, 40, 4'b0101);
        2: configure(16'hFFFF, 1, 1, 5, 4'b1101);
        3: configure(16'h8001, 255, 2, 1000, 4'b1111);
        default: configure(16'hFFFF, 40, 9, 0, 4'b0001);
      endcase
      model_enable = 1'b1;
      stimulus_enable = 1'b1;
      over_rate = (round == 3) ? 2 : 20;

      // the last round changes the window while windows are open
      if (round == 4) begin
        repeat (24) begin
          repeat (120) @(negedge sample_clk);
          write_register(REG_TRIGGER_WINDOW, $urandom_range(1, 60), OP_OK);
        end
      end else
        repeat (3000) @(negedge sample_clk);

      // reset of the sample domain in mid-traffic, then a read in the first
      // cycle errors_after it ends
      if (round == 1) begin
        #2.0;
        reset = 3'b111;
        repeat (4) @(negedge sample_clk);
        if (trigger_info_valid || trigger != 3'b000 || trigger_out) fail("outputs active in reset");
        reset = 3'b000;
        reg_valid = 1'b1;
        reg_request = {1'b0, REG_TRIGGER_WINDOW, 32'd0, 3'd0};
        @(negedge sample_clk);
        reg_valid = 1'b0;
        if (!reg_ready || reg_response.data != 32'd10 || reg_response.status != OP_OK)
          fail($sformatf("first access errors_after reset: ready %b data %0d", reg_ready, reg_response.data));
        if (!unsync) fail("unsync clear errors_after reset");
        repeat (3000) @(negedge sample_clk);
      end
    end
    stimulus_enable = 1'b0;
    over = '0;
    repeat (200) @(negedge sample_clk);
    while (expected_records.size() != 0 || trigger_info_valid) @(negedge sample_clk);
    repeat (20) @(negedge sample_clk);
    read_register(REG_TRIGGER_LOST, value);
    if (value != model_lost) fail($sformatf("lost %0d, model %0d", value, model_lost));
    read_register(REG_TRIGGER_SUPPRESSED, value);
    if (value != model_suppressed) fail($sformatf("suppressed %0d, model %0d", value, model_suppressed));
    $display("coincidence: %0d records checked, %0d lost, %0d suppressed, windows compared in %0d cycles",
             records_checked, model_lost, model_suppressed, windows_checked);
    if (records_checked < 50) fail("too few records");
    model_enable = 1'b0;
    reader_enable = 1'b0;
  endtask

  // FIFO: fill to capacity, one lost when full, single error repaired by the
  // scrubber, double error counted at the read port
  task automatic test_fifo();
    logic [31:0] value;
    logic [8:0]  address;
    logic [35:0] original;
    logic [RECORD_BITS-1:0] expected;
    int          first_record;
    longint      lost_before;
    reader_enable = 1'b0;
    configure(16'h0000, 1, 1, 0, 4'b0100);
    armed = 3'b111;
    model_enable = 1'b1;
    // let the hold-off of the last test run out
    repeat (1100) @(negedge sample_clk);
    read_register(REG_FIFO_STATUS, value);
    first_record = dut.fifo_unit.voted.read_record;
    lost_before = model_lost;
    for (int n = 0; n < FIFO_RECORDS + 1; n++) begin
      write_register(REG_HOST_TRIGGER, 32'd1, OP_OK);
      repeat (4) @(negedge sample_clk);
    end
    read_register(REG_FIFO_STATUS, value);
    if (value[7:0] != 8'(FIFO_RECORDS) || !value[8]) fail($sformatf("FIFO status %h when full", value));
    if (model_lost != lost_before + 1) fail($sformatf("model lost %0d when full", model_lost - lost_before));
    expect_register(REG_TRIGGER_LOST, 32'(model_lost));

    // single error in the second record: the scrubber writes it back
    address = {7'(first_record + 1), 2'd2};
    original = dut.fifo_unit.memory[address];
    dut.fifo_unit.memory[address] = original ^ 36'h0_0000_0020;
    repeat (2500) @(negedge sample_clk);
    if (dut.fifo_unit.memory[address] !== original) fail("scrubber did not repair the word");
    read_register(REG_FIFO_ERRORS, value);
    if (value[15:0] != 16'd1) fail($sformatf("repaired %0d, expected 1", value[15:0]));

    // double error in the third record, single error in the fourth
    address = {7'(first_record + 2), 2'd0};
    dut.fifo_unit.memory[address] = dut.fifo_unit.memory[address] ^ 36'h0_0000_0003;
    address = {7'(first_record + 3), 2'd1};
    dut.fifo_unit.memory[address] = dut.fifo_unit.memory[address] ^ 36'h0_0000_0400;
    for (int n = 0; n < FIFO_RECORDS; n++) begin
      wait (trigger_info_valid);
      @(negedge sample_clk);
      expected = expected_records.pop_front();
      if (n != 2 && trigger_info !== expected)
        fail($sformatf("record %0d: %h, expected %h", n, trigger_info, expected));
      if (n == 2 && trigger_info === expected) fail("double error not visible in the record");
      trigger_info_pop = 1'b1;
      @(negedge sample_clk);
      trigger_info_pop = 1'b0;
      fifo_count--;
    end
    read_register(REG_FIFO_ERRORS, value);
    if (value[31:16] != 16'd1) fail($sformatf("uncorrectable %0d, expected 1", value[31:16]));
    $display("fifo: filled, read back, repaired %0d, uncorrectable %0d", value[15:0], value[31:16]);
    model_enable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  string test;

  initial begin
    if ($test$plusargs("plant")) planted = 1;
    if (!$value$plusargs("test=%s", test)) test = "all";
    model_reset();
    repeat (5) @(negedge sample_clk);
    release_reset();
    repeat (5) @(negedge sample_clk);
    if (test == "receiver" || test == "all") test_receiver();
    if (test == "search" || test == "all") test_search();
    if (test == "dropout" || test == "all") test_dropout();
    if (test == "trigger" || test == "all") begin
      test_registers();
      test_coincidence();
      test_fifo();
    end
    if (errors == 0) $display("timing_trigger_tb: no errors");
    else $display("timing_trigger_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("timing_trigger_tb: time-out");
    $finish;
  end

endmodule
