// ============================================================================
// scenarios.svh : test sequences of the capture and event testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Register addresses
// ----------------------------------------------------------------------------
localparam logic [15:0] POST_TRIGGER_ADDRESS   = 16'h1400;
localparam logic [15:0] CAPTURE_STATUS_ADDRESS = 16'h1404;
localparam logic [15:0] ERROR_INJECT_ADDRESS   = 16'h1408;
localparam logic [15:0] CHANNEL_ERRORS_ADDRESS = 16'h1440;
localparam logic [15:0] READOUT_ADDRESS        = 16'h1500;
localparam logic [15:0] EVENTS_ADDRESS         = 16'h1504;
localparam logic [15:0] DATAGRAMS_ADDRESS      = 16'h1508;
localparam logic [15:0] CORRECTIONS_ADDRESS    = 16'h150C;
localparam logic [15:0] FRAME_DOUBLES_ADDRESS  = 16'h1510;
localparam logic [15:0] FRAME_INJECT_ADDRESS   = 16'h1514;
localparam logic [15:0] BUILDER_STATUS_ADDRESS = 16'h1518;

// ----------------------------------------------------------------------------
// Helpers
// ----------------------------------------------------------------------------
task automatic trigger_once();
  events_wanted  = accepted.size() + 1;
  next_candidate = cycle + 1;
  triggers_on    = 1'b1;
  while (accepted.size() < events_wanted) @(posedge sample_clk);
  triggers_on    = 1'b0;
endtask

task automatic trigger_at(input longint when);
  events_wanted  = accepted.size() + 1;
  next_candidate = when;
  triggers_on    = 1'b1;
  while (accepted.size() < events_wanted) @(posedge sample_clk);
  triggers_on    = 1'b0;
  if (accepted[accepted.size() - 1].trigger_cycle != when)
    fail($sformatf("trigger at %0d, wanted %0d", accepted[accepted.size() - 1].trigger_cycle, when));
endtask

task automatic wait_armed();
  longint limit;
  limit = cycle + 20000;
  while (!armed[0] && cycle < limit) @(posedge sample_clk);
  if (!armed[0]) fail("capture never armed");
endtask

task automatic wait_frozen();
  longint limit;
  limit = cycle + 20000;
  while ((capture.ctrl.copy_a.frozen | capture.ctrl.copy_a.reading) == '0 && cycle < limit) @(posedge sample_clk);
  if ((capture.ctrl.copy_a.frozen | capture.ctrl.copy_a.reading) == '0) fail("no slot froze");
endtask

task automatic channel_errors(input int channel, output int corrections, output int doubles);
  logic [31:0] value;
  register_read(CHANNEL_ERRORS_ADDRESS + 16'(4 * channel), value);
  corrections = int'(value[7:0]);
  doubles     = int'(value[15:8]);
endtask

task automatic expect_channel_errors(input int channel, input int corrections, input int doubles);
  int found_corrections;
  int found_doubles;
  channel_errors(channel, found_corrections, found_doubles);
  if (found_corrections != corrections || found_doubles != doubles)
    fail($sformatf("channel %0d counts %0d corrections and %0d doubles, expected %0d and %0d",
                   channel, found_corrections, found_doubles, corrections, doubles));
endtask

task automatic inject_capture(input int channel, input bit double_error);
  logic [31:0] value;
  int          injected;
  injected = injections.size();
  register_write(ERROR_INJECT_ADDRESS, (32'(channel) << 16) | (double_error ? 32'd2 : 32'd0));
  do register_read(ERROR_INJECT_ADDRESS, value); while (value[31]);
  if (injections.size() != injected + 1) fail("injection not seen at the write port");
endtask

// ----------------------------------------------------------------------------
// Normal operation
// ----------------------------------------------------------------------------
task automatic scenario_smoke();
  logic [31:0] value;
  min_gap = 20000;
  max_gap = 30000;
  triggers_on = 1'b1;
  wait_events(events_wanted);
  register_read(EVENTS_ADDRESS, value);
  if (value != 32'(events_wanted)) fail($sformatf("event counter %0d", value));
  register_read(DATAGRAMS_ADDRESS, value);
  if (value != 32'(DATAGRAMS * events_wanted)) fail($sformatf("datagram counter %0d", value));
endtask

// ----------------------------------------------------------------------------
// Back-to-back triggers
// ----------------------------------------------------------------------------
// Candidates come faster than slots free up, so some fall in the pre-trigger
// gap of a new slot and some find no free slot.
task automatic scenario_back_to_back();
  triggers_on = 1'b1;
  wait_events(events_wanted);
  $display("%0d candidates, %0d accepted, %0d lost in the pre-trigger gap, %0d lost with no free slot",
           candidates, accepted.size(), lost_gap, lost_full);
  if (lost_gap == 0)  fail("no trigger fell in the pre-trigger gap");
  if (lost_full == 0) fail("no trigger found every slot busy");
  if (eager != 0 && takeover_windows == 0) fail("no window starts right after the previous one");
endtask

// ----------------------------------------------------------------------------
// Takeover at the close
// ----------------------------------------------------------------------------
// A trigger is placed so that the first sample after its window is a later
// half, and then an earlier half. The slot that takes over is triggered the
// moment it arms, so its window starts with exactly that sample (CS-2).
task automatic scenario_takeover();
  longint limit;
  longint when;
  int     post;
  for (int k = 0; k < 2; k++) begin
    limit = cycle + timeout_cycles;
    while ((capture.ctrl.copy_a.frozen | capture.ctrl.copy_a.reading) != '0 && cycle < limit) @(posedge sample_clk);
    wait_armed();
    post = int'(capture.ctrl.copy_a.state.post_trigger);
    when = cycle + 20;
    // phase of the sample after the window, 1 for a later half
    if ((capture.ctrl.copy_a.state.phase ^ 1'((when + longint'(post) - cycle) & 1)) != (k == 0))
      when++;
    trigger_at(when);
    eager       = 1;
    events_wanted = accepted.size() + 1;
    triggers_on = 1'b1;
    while (accepted.size() < events_wanted) @(posedge sample_clk);
    triggers_on = 1'b0;
    eager       = 0;
    wait_events(accepted.size());
  end
  if (takeover_windows != 2)
    fail($sformatf("%0d windows start right after the previous one, expected 2", takeover_windows));
endtask

// ----------------------------------------------------------------------------
// Header fields
// ----------------------------------------------------------------------------
task automatic scenario_header();
  min_gap = 3000;
  max_gap = 9000;
  triggers_on = 1'b1;
  wait_events(events_wanted);
  if (lost_headers == 0)   fail("no header reported lost triggers");
  if (unsync_samples == 0) fail("no unsynchronized sample");
  if (unsync_headers == 0) fail("no event with an unsynchronized timestamp");
endtask

// ----------------------------------------------------------------------------
// Single and double errors in frozen slots
// ----------------------------------------------------------------------------
task automatic scenario_ecc();
  int corrections;
  int doubles;
  longint limit;

  // corrupted words in a frozen slot, held back from readout
  register_write(READOUT_ADDRESS, 32'd0);
  wait_armed();
  inject_capture(3, 1'b0);
  inject_capture(7, 1'b1);
  trigger_once();
  wait_frozen();

  limit = cycle + 40000;
  do begin
    wait_cycles(500);
    channel_errors(3, corrections, doubles);
  end while (corrections == 0 && cycle < limit);
  if (corrections != 1) fail($sformatf("scrubber made %0d corrections in channel 3", corrections));

  // one more sweep: the word was written back, so nothing more is found
  wait_cycles(2 * 6 * 1024);
  expect_channel_errors(3, 1, 0);
  expect_channel_errors(7, 0, 0);

  register_write(READOUT_ADDRESS, 32'd1);
  wait_events(accepted.size());
  expect_channel_errors(3, 1, 0);
  expect_channel_errors(7, 0, 1);
  if (flagged_samples != 2)      fail($sformatf("%0d samples flagged, expected 2", flagged_samples));
  if (flagged_datagrams != 1)    fail($sformatf("%0d datagrams flagged, expected 1", flagged_datagrams));
  if (flagged_events != DATAGRAMS) fail($sformatf("%0d headers with the event flag", flagged_events));

  // a single error read out before the scrubber reaches it
  wait_armed();
  inject_capture(9, 1'b0);
  trigger_once();
  wait_events(accepted.size());

  // A double error in the pair whose later half opens an odd window. The
  // merged closing word must stay uncorrectable, so both of its samples and
  // both datagrams are flagged.
  wait_armed();
  flagged_samples   = 0;
  flagged_datagrams = 0;
  inject_capture(11, 1'b1);
  trigger_at(injections[injections.size() - 1].first + 1
             + longint'(EVENT_SAMPLES) - longint'(capture.ctrl.copy_a.state.post_trigger));
  wait_events(accepted.size());
  if (phase_log[accepted[accepted.size() - 1].trigger_cycle + longint'(accepted[accepted.size() - 1].post) - 1] != 1'b0)
    fail("window does not start on a later half");
  if (flagged_samples != 2)   fail($sformatf("%0d merged samples flagged, expected 2", flagged_samples));
  if (flagged_datagrams != 2) fail($sformatf("%0d datagrams flagged for the merged word, expected 2", flagged_datagrams));
  expect_channel_errors(11, 0, 1);
endtask

// ----------------------------------------------------------------------------
// Upset of the held later half during a merge
// ----------------------------------------------------------------------------
// The old later half waits in the shared path for the merge of its channel.
// One of its bits is flipped there, and the merged word must then be
// written uncorrectable: both of its samples and both of its datagrams are
// flagged and the prepass counts it.
task automatic scenario_merge_upset();
  longint               when;
  longint               limit;
  int                   post;
  logic [SAMPLE_BITS:0] held;

  wait_armed();
  post = int'(capture.ctrl.copy_a.state.post_trigger);
  when = cycle + 20;
  if (phase_log[when - longint'(EVENT_SAMPLES) + longint'(post)] != 1'b1) when++;
  upset_channel = 6;
  upset_first   = when - longint'(EVENT_SAMPLES) + longint'(post);
  flagged_samples   = 0;
  flagged_datagrams = 0;
  trigger_at(when);

  // The held half is forced to the old word's later half with one bit
  // flipped from the cycle it is loaded until the merge has used it.
  limit = cycle + 40000;
  while (!(capture.ctrl.copy_a.state.merging && capture.ctrl.copy_a.state.channel == 4'd6
           && capture.control.result == RESULT_MERGE_OLD) && cycle < limit)
    @(negedge sample_clk);
  if (cycle >= limit) fail("the merge of channel 6 never read its old word");
  held = {capture.result_word[CAPTURE_DATA_BITS-1], capture.result_word[2*SAMPLE_BITS-1:SAMPLE_BITS]}
         ^ (SAMPLE_BITS + 1)'(1);
  force capture.old_later = held;
  while (capture.ctrl.copy_a.state.channel == 4'd6 && cycle < limit) @(negedge sample_clk);
  release capture.old_later;

  wait_events(accepted.size());
  if (flagged_samples != 2)   fail($sformatf("%0d samples flagged after the upset, expected 2", flagged_samples));
  if (flagged_datagrams != 2) fail($sformatf("%0d datagrams flagged after the upset, expected 2", flagged_datagrams));
  expect_channel_errors(6, 0, 1);
endtask

// ----------------------------------------------------------------------------
// Scrub write-back racing a slot change
// ----------------------------------------------------------------------------
// The slot is taken for readout between the scrub read of a corrupted word
// and its write-back, so the write-back must be dropped.
task automatic scenario_scrub_stale();
  int               slot;
  int               word;
  secded_syndrome_t check;
  longint           limit;

  register_write(READOUT_ADDRESS, 32'd0);
  wait_armed();
  inject_capture(5, 1'b0);
  wait_cycles(2);
  slot  = injections[injections.size() - 1].slot;
  word  = injections[injections.size() - 1].word;
  check = secded_syndrome(64'(stored_word(slot, word)), CAPTURE_MASKS, CAPTURE_DATA_BITS, CAPTURE_HAMMING);
  if (slot < 0 || check == '0) fail($sformatf("no error stored at slot %0d word %0d", slot, word));
  trigger_once();
  wait_frozen();

  limit = cycle + 40000;
  while (!(capture.ctrl.copy_a.voted.work_state == WORK_FIX_WAIT
           && capture.ctrl.copy_a.voted.channel == 4'd5
           && int'(capture.ctrl.copy_a.voted.work_slot) == slot
           && int'(capture.ctrl.copy_a.voted.work_word) == word) && cycle < limit)
    @(posedge sample_clk);
  if (cycle >= limit) fail("scrubber never read the corrupted word");

  // The slot is taken about four cycles from here, and the write-back would
  // come seven or eight cycles from here.
  register_write(READOUT_ADDRESS, 32'd1);
  wait_cycles(50);
  check = secded_syndrome(64'(stored_word(slot, word)), CAPTURE_MASKS, CAPTURE_DATA_BITS, CAPTURE_HAMMING);
  if (check == '0) fail("the corrupted word was written back");
  wait_events(accepted.size());
  expect_channel_errors(5, 0, 0);
endtask

// ----------------------------------------------------------------------------
// Late frame buffer correction
// ----------------------------------------------------------------------------
// The correction of word 1 of datagram 0 is held back until datagram 4 has
// rewritten that word. Word 1 carries the datagram index, so an applied
// stale correction shows in the header of datagram 4.
task automatic scenario_frame_stale();
  logic [31:0] value;
  longint      limit;

  network_on = 1'b0;
  register_write(READOUT_ADDRESS, 32'd0);
  register_write(FRAME_INJECT_ADDRESS, 32'd1 << 16);
  force builder.frames.request_write[0] = 1'b0;
  force builder.frames.request_write[1] = 1'b0;
  force builder.frames.request_write[2] = 1'b0;
  wait_armed();
  trigger_once();
  wait_frozen();
  register_write(READOUT_ADDRESS, 32'd1);

  limit = cycle + 60000;
  while (!builder.frames.read_side.copy_a.state.request && cycle < limit) @(posedge sample_clk);
  if (!builder.frames.read_side.copy_a.state.request) fail("frame scrubber found no error");

  network_on = 1'b1;
  limit = cycle + 60000;
  while (builder.frames.write_side.copy_a.state.committed < 8'd5 && cycle < limit) @(posedge sample_clk);
  if (builder.frames.write_side.copy_a.state.committed < 8'd5) fail("datagram 4 was not written");
  release builder.frames.request_write[0];
  release builder.frames.request_write[1];
  release builder.frames.request_write[2];

  wait_events(accepted.size());
  register_read(CORRECTIONS_ADDRESS, value);
  if (value != 32'h0001_0000) fail($sformatf("corrections %0d applied and %0d discarded, expected 0 and 1",
                                             value[15:0], value[31:16]));

  // an ordinary correction while the network waits
  network_on = 1'b0;
  register_write(FRAME_INJECT_ADDRESS, 32'd7 << 16);
  wait_armed();
  trigger_once();
  limit = cycle + 60000;
  do begin
    wait_cycles(200);
    register_read(CORRECTIONS_ADDRESS, value);
  end while (value[15:0] == 16'd0 && cycle < limit);
  if (value != 32'h0001_0001) fail($sformatf("corrections %0d applied and %0d discarded, expected 1 and 1",
                                             value[15:0], value[31:16]));
  network_on = 1'b1;
  wait_events(accepted.size());

  // Corrections while the builder writes: each takes the next write cycle
  // and the builder word of that cycle goes through the skid register.
  begin
    logic [31:0] earlier_count;
    register_read(CORRECTIONS_ADDRESS, earlier_count);
    wait_armed();
    trigger_once();
    for (int k = 0; k < 6; k++) begin
      register_write(FRAME_INJECT_ADDRESS, 32'(40 + 50 * k) << 16);
      do register_read(FRAME_INJECT_ADDRESS, value); while (value[31]);
    end
    wait_events(accepted.size());
    register_read(CORRECTIONS_ADDRESS, value);
    // a corrupted word sent before the scrubber reaches it is corrected on
    // its way out, so not all six need a write-back
    $display("%0d corrections applied while the builder wrote, %0d discarded, %0d builder words held",
             value[15:0] - earlier_count[15:0], value[31:16] - earlier_count[31:16], skid_holds);
    if (value[15:0] == earlier_count[15:0]) fail("no correction was applied");
    if (value[31:16] != earlier_count[31:16]) fail("a correction was found stale");
    if (skid_holds == 0) fail("no correction met a builder write");
  end

  // A double error is counted when the scrubber finds it while the network
  // waits, and not again when the word is sent.
  frame_double_expected = 1'b1;
  network_on = 1'b0;
  register_write(FRAME_INJECT_ADDRESS, (32'd100 << 16) | 32'd2);
  wait_armed();
  trigger_once();
  limit = cycle + 60000;
  do begin
    wait_cycles(200);
    register_read(FRAME_DOUBLES_ADDRESS, value);
  end while (value == 32'd0 && cycle < limit);
  if (value != 32'd1) fail($sformatf("%0d uncorrectable frame words found by the scrubber, expected 1", value));
  network_on = 1'b1;
  wait_events(accepted.size());
  if (!frame_double_seen) fail("injected double error not seen in the datagram");
  register_read(FRAME_DOUBLES_ADDRESS, value);
  if (value != 32'd1) fail($sformatf("%0d uncorrectable frame words counted after sending, expected 1", value));
endtask

// ----------------------------------------------------------------------------
// Domain resets in traffic
// ----------------------------------------------------------------------------
task automatic scenario_reset(input bit sample_domain);
  logic [31:0] value;
  int          target;
  longint      limit;

  min_gap = 8000;
  max_gap = 20000;
  events_wanted = 1000;
  triggers_on = 1'b1;

  // reset in the middle of the second event
  limit = cycle + timeout_cycles;
  while (!(events_done >= 1 && expected_datagram == 20) && cycle < limit) @(posedge sample_clk);
  counting = 1'b0;
  if (sample_domain) sample_reset_request = 1'b1;
  else               eth_reset_request    = 1'b1;
  wait_cycles(3);
  if (tx_frame_ready_copies != '0) fail("datagram offered while the frame buffer is in reset");
  wait_cycles(20);
  resync          = 1'b1;
  restart_numbers = sample_domain;
  if (sample_domain) begin
    fifo.delete();
    lost_since = 0;
    sample_reset_request = 1'b0;
    while (sample_reset != 3'b000) @(posedge sample_clk);
    register_read(POST_TRIGGER_ADDRESS, value);
    if (value != 32'(post_trigger)) fail("setting lost in the sample domain reset");
    register_read(EVENTS_ADDRESS, value);
    if (value != 0) fail($sformatf("event counter %0d after the reset", value));
  end else begin
    eth_reset_request = 1'b0;
    @(negedge eth_reset[0]);
    @(posedge eth_clk);
    tx_frame_done <= 1'b1;
    @(posedge eth_clk);
    tx_frame_done <= 1'b0;
    if (builder.frames.read_side.copy_a.state.freed != 0) fail("done strobe accepted on an empty buffer");
  end

  // two more events after the reset
  target = accepted.size() + 2;
  events_wanted = target;
  wait_events(target);
  triggers_on = 1'b0;
  register_read(BUILDER_STATUS_ADDRESS, value);
endtask

// ----------------------------------------------------------------------------
// Dispatch
// ----------------------------------------------------------------------------
task automatic run_scenario();
  case (scenario)
    "smoke":        scenario_smoke();
    "backtoback":   scenario_back_to_back();
    "takeover":     scenario_takeover();
    "drift":        scenario_back_to_back();
    "header":       scenario_header();
    "ecc":          scenario_ecc();
    "mergeupset":   scenario_merge_upset();
    "scrubstale":   scenario_scrub_stale();
    "framestale":   scenario_frame_stale();
    "reset_sample": scenario_reset(1'b1);
    "reset_eth":    scenario_reset(1'b0);
    default:        fail($sformatf("unknown scenario %s", scenario));
  endcase
endtask
