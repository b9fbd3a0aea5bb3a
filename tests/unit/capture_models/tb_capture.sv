// ============================================================================
// tb_capture.sv : adc_capture testbench, scenarios chosen by plusargs
// ============================================================================

`timescale 1ps/1fs

module tb_capture;
  import blm_pkg::*;
  import adc_capture_pkg::*;

  localparam real PERIOD = 12500.0;
  localparam real UI     = PERIOD / 7.0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic sample_clk   = 1'b0;
  logic sample_clk_q = 1'b0;

  initial begin
    forever begin
      sample_clk = 1'b1; #(PERIOD / 2.0);
      sample_clk = 1'b0; #(PERIOD / 2.0);
    end
  end

  initial begin
    #(PERIOD / 4.0);
    forever begin
      sample_clk_q = 1'b1; #(PERIOD / 2.0);
      sample_clk_q = 1'b0; #(PERIOD / 2.0);
    end
  end

  logic       sample_request = 1'b1;
  logic       sclk_request   = 1'b1;
  logic [2:0] sample_reset;
  logic [2:0] sclk_reset;
  logic       sclk;

  tmr_reset_sync sample_reset_sync (.clk(sample_clk), .reset_in({3{sample_request}}), .reset_out(sample_reset));
  tmr_reset_sync sclk_reset_sync (.clk(sclk), .reset_in({3{sclk_request}}), .reset_out(sclk_reset));

  // --------------------------------------------------------------------------
  // Unit and ADC
  // --------------------------------------------------------------------------
  logic          dco;
  logic          fco;
  logic [15:0]   data;
  logic          spi_sck;
  logic          spi_csn;
  logic          spi_sdio_out;
  logic          spi_sdio_oe;
  logic          sdio_line;
  logic          model_drive;
  logic          model_value;
  logic          adc_reset;
  logic          reg_valid = 1'b0;
  bus_request_t  reg_request = '0;
  logic          reg_ready;
  bus_response_t reg_response;
  logic [13:0]   sample_data [ADC_CHANNELS];
  logic [1:0]    sample_residue [ADC_CHANNELS];
  logic          sample_valid;
  logic          aligned;
  logic          alarm;

  assign sdio_line = spi_sdio_oe ? spi_sdio_out : model_drive ? model_value : 1'b1;

  adc_capture #(.WINDOW(16'h4000)) dut (
    .dco, .fco, .data,
    .spi_sck, .spi_csn, .spi_sdio_out, .spi_sdio_oe, .spi_sdio_in(sdio_line), .adc_reset,
    .sample_clk, .sample_clk_q, .sample_reset, .sclk, .sclk_reset,
    .reg_valid, .reg_request, .reg_ready, .reg_response,
    .sample_data, .sample_residue, .sample_valid, .aligned, .alarm);

  adc_model adc (
    .adc_reset, .spi_sck, .spi_csn, .sdio_line, .sdio_drive(model_drive), .sdio_value(model_value),
    .dco, .fco, .data);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  string  scenario = "latency";
  integer errors   = 0;
  integer plant    = 0;
  integer dwell    = 16;
  integer seed     = 1;
  real    skew_peak = 300.0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Plusargs: scenario (window, align, latency, pinned, drift), phase_ps,
  // jitter_ps, dco_jitter_ps, dco_offset_ps, skew_ps, seed, dwell,
  // pin_choice, pin_offset and plant. The model reads them from 1 ps on.
  initial begin
    real value;
    integer number;
    #0.5;
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("dwell=%d", dwell));
    if ($value$plusargs("seed=%d", number)) seed = number;
    if ($value$plusargs("phase_ps=%f", value)) adc.phase = value;
    if ($value$plusargs("jitter_ps=%f", value)) adc.jitter = value;
    if ($value$plusargs("dco_jitter_ps=%f", value)) adc.dco_jitter = value;
    if ($value$plusargs("dco_offset_ps=%f", value)) adc.dco_offset = value;
    if ($value$plusargs("skew_ps=%f", value)) skew_peak = value;
    number = $urandom(seed);
    for (int lane = 0; lane < 16; lane++)
      adc.skew[lane] = skew_peak * (2.0 * real'($urandom % 1001) / 1000.0 - 1.0);
  end

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------
  localparam logic [15:0] BASE = 16'h4000;

  task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                     output logic [31:0] read_data, output logic [7:0] status);
    int waited;
    @(posedge sclk);
    #1;
    reg_valid           = 1'b1;
    reg_request.write   = write;
    reg_request.address = address;
    reg_request.data    = write_data;
    reg_request.master  = 3'd1;
    @(posedge sclk);
    #1;
    reg_valid = 1'b0;
    waited    = 0;
    while (!reg_ready && waited < 40) begin
      @(posedge sclk);
      #1;
      waited++;
    end
    read_data = reg_response.data;
    status    = reg_response.status;
    if (!reg_ready) begin
      status = 8'hFF;
    end
  endtask

  task automatic write_register(input logic [7:0] offset, input logic [31:0] value);
    logic [31:0] ignored;
    logic [7:0]  status;
    bus(1'b1, BASE | 16'(offset), value, ignored, status);
    if (status != OP_OK) fail($sformatf("write 0x%02h status %0d", offset, status));
  endtask

  task automatic read_register(input logic [7:0] offset, output logic [31:0] value);
    logic [7:0] status;
    bus(1'b0, BASE | 16'(offset), 32'd0, value, status);
    if (status != OP_OK) fail($sformatf("read 0x%02h status %0d", offset, status));
  endtask

  // --------------------------------------------------------------------------
  // Output checker
  // --------------------------------------------------------------------------
  logic    checking = 1'b0;
  real     marker_delay = 0.0;      // frame edge at the pin to marker transition
  longint  edge_count = 0;
  longint  previous_n = -1;
  integer  launch_latency = -1;
  integer  rule_latency_seen [2];
  integer  plain_latency_seen [2];
  integer  checked = 0;
  logic    allow_rule_change = 1'b0;

  initial begin
    rule_latency_seen  = '{-1, -1};
    plain_latency_seen = '{-1, -1};
  end

  function automatic logic [1:0] residue_of(input logic [13:0] value);
    integer signed_value;
    integer result;
    signed_value = $signed(value);
    result = signed_value % 3;
    if (result < 0) result = result + 3;
    return 2'(result);
  endfunction

  function automatic longint floor_period(input real t);
    return longint'($floor(t / PERIOD));
  endfunction

  always @(posedge sample_clk) edge_count = longint'($realtime / PERIOD);

  // outputs of rising edge k are checked at the falling edge after it
  always @(negedge sample_clk) begin
    if (checking && sample_valid) begin
      longint k;
      longint n;
      longint guess;
      longint difference;
      integer launch;
      integer plain;
      integer rule;
      logic [13:0] expected;

      k     = edge_count;
      guess = k - ALIGN_LATENCY;
      difference = (longint'(sample_data[0]) - guess) % 16384;
      if (difference > 8191) difference = difference - 16384;
      if (difference < -8192) difference = difference + 16384;
      n = guess + difference;

      if (previous_n >= 0 && n != previous_n + 1)
        fail($sformatf("sample %0d follows %0d", n, previous_n));
      previous_n = n;

      for (int channel = 0; channel < ADC_CHANNELS; channel++) begin
        expected = adc.normal_value(n, channel);
        if (plant == 1 && channel == 3) expected = expected ^ 14'h0004;
        if (sample_data[channel] != expected)
          fail($sformatf("channel %0d sample %0d is %h, expected %h", channel, n, sample_data[channel], expected));
        if (sample_residue[channel] != residue_of(sample_data[channel]))
          fail($sformatf("channel %0d residue %0d for %h", channel, sample_residue[channel], sample_data[channel]));
      end

      launch = int'(k - n);
      plain  = int'(k - floor_period(adc.frame_time(n)));
      rule   = int'(k - floor_period(adc.frame_time(n) + marker_delay - 4.0 * PERIOD));
      if (plant == 2) rule = rule + 1;

      if (launch_latency < 0) launch_latency = launch;
      else if (launch != launch_latency)
        fail($sformatf("latency from the sampling edge moved from %0d to %0d at sample %0d", launch_latency, launch, n));

      if (!allow_rule_change && rule != ALIGN_LATENCY)
        fail($sformatf("latency from the reference edge is %0d, expected %0d", rule, ALIGN_LATENCY));

      if (rule_latency_seen[0] < 0) rule_latency_seen[0] = rule;
      else if (rule != rule_latency_seen[0]) rule_latency_seen[1] = rule;
      if (plain_latency_seen[0] < 0) plain_latency_seen[0] = plain;
      else if (plain != plain_latency_seen[0]) plain_latency_seen[1] = plain;
      checked++;
    end else begin
      previous_n = -1;
    end
  end

  // marker transitions and read pointer establishment, with +debug
  integer debug = 0;
  integer debug_lines = 0;
  initial void'($value$plusargs("debug=%d", debug));
  always @(dut.marker[0])
    if (debug != 0 && debug_lines < 6) begin
      debug_lines++;
      $display("DEBUG marker %b at %0.3f ns, phase %0.3f ns", dut.marker[0], $realtime / 1000.0,
               ($realtime - PERIOD * $floor($realtime / PERIOD)) / 1000.0);
    end
  always @(posedge alarm)
    if (debug != 0) $display("DEBUG alarm at %0.3f ns", $realtime / 1000.0);
  always @(negedge dut.reader.established)
    if (debug != 0) $display("DEBUG established dropped at %0.3f ns", $realtime / 1000.0);
  always @(dut.reader.kept_q[0])
    if (debug != 0) $display("DEBUG kept %h at %0.3f ns", dut.reader.kept_q[0], $realtime / 1000.0);
  always @(posedge dut.reader.established)
    if (debug != 0) $display("DEBUG established at %0.3f ns edge %0d", $realtime / 1000.0, edge_count);

  // control outputs are never unknown once the domains are out of reset
  always @(negedge sample_clk)
    if (!sample_reset[0] && (^{sample_valid, alarm, sclk, adc_reset}) === 1'bx)
      fail($sformatf("unknown sample side or clock output %b", {sample_valid, alarm, sclk, adc_reset}));
  always @(negedge sclk)
    if (!sclk_reset[0] && (^{aligned, reg_ready, spi_sck, spi_csn, spi_sdio_oe, spi_sdio_out}) === 1'bx)
      fail($sformatf("unknown sclk side output %b", {aligned, reg_ready, spi_sck, spi_csn, spi_sdio_oe, spi_sdio_out}));
  always @(negedge sample_clk)
    if (sample_valid && (^{sample_data[0], sample_data[7], sample_residue[0], sample_residue[7]}) === 1'bx)
      fail("unknown sample while valid");

  // no sample leaves while the sample domain is in reset
  always @(negedge sample_clk)
    if (sample_reset[0] && sample_valid) fail("sample_valid during the sample domain reset");

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  task automatic wait_ns(input real ns);
    #(ns * 1000.0);
  endtask

  task automatic wait_valid(input real timeout_us, input string what);
    real limit;
    limit = $realtime + timeout_us * 1.0e6;
    while (!(sample_valid && dut.reader.read_established) && $realtime < limit) @(posedge sample_clk);
    if (!sample_valid) fail($sformatf("no valid samples %0.0f us after %s", timeout_us, what));
  endtask

  task automatic check_for(input real us);
    checking = 1'b1;
    wait_ns(us * 1000.0);
    checking = 1'b0;
  endtask

  task automatic program_adc_words();
    write_register(REG_TEST_WORD + 8'h0, 32'h00_1970);
    write_register(REG_TEST_WORD + 8'h4, 32'h00_1A38);
    write_register(REG_TEST_WORD + 8'h8, 32'h00_0D08);
    write_register(REG_NORMAL_WORD,      32'h00_0D00);
    write_register(REG_SCAN_DWELL, 32'(dwell));
  endtask

  task automatic align_unit();
    logic [31:0] status;
    real         limit;
    write_register(REG_COMMAND, 32'h1 << COMMAND_ALIGN);
    limit = $realtime + 4.0e9;
    do begin
      wait_ns(5000.0);
      read_register(REG_STATUS, status);
    end while (!status[0] && !status[3] && $realtime < limit);
    if (!status[0]) fail($sformatf("alignment did not complete, status %h", status));
    $display("aligned at %0.1f us, status %h", $realtime / 1.0e6, status);
  endtask

  // marker delay from the frame lane tap: the sampling ECLK edge is the
  // first one after the delayed frame edge, and the marker toggles 26 UI later
  // The sampling ECLK edge is the first one after the delayed bit starts,
  // so the marker toggles 26 UI after that edge. Every data lane must be
  // sampled near the middle of its bit, and its position must equal its
  // delay against the frame lane in whole bits.
  task automatic read_lanes();
    logic [31:0] lane_value;
    real         lane_delay [LANES];
    real         edge_offset;
    integer      lane_position [LANES];
    integer      bits_late;
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(REG_LANE + 8'(4 * lane), lane_value);
      lane_delay[lane]    = 25.0 * real'(lane_value[6:0]) + ((lane < 16) ? adc.skew[lane] : 0.0);
      lane_position[lane] = lane_value[10:8];
      edge_offset = UI / 2.0 + adc.dco_offset - lane_delay[lane];
      while (edge_offset <= 0.0) edge_offset = edge_offset + UI;
      while (edge_offset > UI) edge_offset = edge_offset - UI;
      lane_delay[lane] = lane_delay[lane] + edge_offset;
      $display("lane %2d tap %3d position %0d skew %7.1f ps, sampled %5.1f ps into the bit", lane,
               lane_value[6:0], lane_value[10:8], (lane < 16) ? adc.skew[lane] : 0.0, edge_offset);
      if (edge_offset < UI / 2.0 - 300.0 || edge_offset > UI / 2.0 + 300.0)
        fail($sformatf("lane %0d sampled %0.1f ps into the bit", lane, edge_offset));
      if (lane == FRAME_LANE) marker_delay = lane_delay[lane] + 26.0 * UI;
    end
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      bits_late = int'((lane_delay[lane] - lane_delay[FRAME_LANE]) / UI);
      if (plant == 3 && lane == 5) bits_late = bits_late + 1;
      if (lane_position[lane] != 3 + bits_late)
        fail($sformatf("lane %0d position %0d, expected %0d", lane, lane_position[lane], 3 + bits_late));
    end
    $display("marker delay %0.3f ns, step at frame phase %0.3f ns", marker_delay / 1000.0,
             ((4.0 * PERIOD - marker_delay) - PERIOD * $floor((4.0 * PERIOD - marker_delay) / PERIOD)) / 1000.0);
  endtask

  task automatic wait_measured();
    logic [31:0] phase_status;
    real         limit;
    limit = $realtime + 1.0e9;
    do begin
      wait_ns(5000.0);
      read_register(REG_PHASE_STATUS, phase_status);
    end while (!(phase_status[0] && phase_status[9]) && $realtime < limit);
    if (!phase_status[0]) fail("phase measurement did not complete");
    $display("phase status %h: quarter %0d choice %0d offset %0d", phase_status,
             phase_status[6:5], phase_status[1], phase_status[4:2]);
  endtask

  task automatic release_resets();
    wait_ns(500.0);
    sample_request = 1'b0;
    wait_ns(1000.0);
    sclk_request = 1'b0;
    wait_ns(3000.0);
  endtask

  // The reset starts two periods after a rising marker, once both
  // synchronizers have seen it, so a marker cleared by the reset would be a
  // falling mark two cycles early. A register access follows in the first
  // sclk cycle after the reset ends.
  task automatic sclk_reset_pulse();
    logic [31:0] value;
    logic [7:0]  status;
    @(posedge dut.marker[0]);
    wait_ns(25.0);
    sclk_request = 1'b1;
    wait_ns(300.0);
    sclk_request = 1'b0;
    @(negedge sclk_reset[0]);
    bus(1'b0, BASE | 16'(REG_SCAN_DWELL), 32'd0, value, status);
    if (status != OP_OK || value != 32'(dwell))
      fail($sformatf("first access after sclk reset: status %0d value %0d", status, value));
  endtask

  task automatic sample_reset_pulse();
    sample_request = 1'b1;
    wait_ns(300.0);
    sample_request = 1'b0;
  endtask

  // a reset, restart or relock reuses the kept phase and raises no alarm
  logic alarm_free = 1'b0;

  task automatic check_no_alarm(input string name);
    logic [31:0] value;
    read_register(REG_PHASE_STATUS, value);
    if (value[7] || value[23:16] != 0)
      fail($sformatf("phase alarm after the %s, PHASE_STATUS %h", name, value));
  endtask

  localparam int EVENT_SAMPLE_RESET = 0;
  localparam int EVENT_SCLK_RESET   = 1;
  localparam int EVENT_BOTH_RESETS  = 2;
  localparam int EVENT_RESTART      = 3;
  localparam int EVENT_RELOCK       = 4;

  task automatic event_and_check(input int code);
    string name;
    case (code)
      EVENT_SAMPLE_RESET: name = "sample reset";
      EVENT_SCLK_RESET:   name = "sclk reset";
      EVENT_BOTH_RESETS:  name = "both resets";
      EVENT_RESTART:      name = "restart";
      default:            name = "relock";
    endcase
    $display("event: %s at %0.1f us", name, $realtime / 1.0e6);
    case (code)
      EVENT_SAMPLE_RESET: sample_reset_pulse();
      EVENT_SCLK_RESET:   sclk_reset_pulse();
      EVENT_BOTH_RESETS: begin
        sclk_request   = 1'b1;
        sample_request = 1'b1;
        wait_ns(300.0);
        sample_request = 1'b0;
        sclk_request   = 1'b0;
        wait_ns(500.0);
      end
      EVENT_RESTART:      write_register(REG_COMMAND, 32'h1 << COMMAND_RESTART);
      default:            write_register(REG_COMMAND, 32'h1 << COMMAND_RELOCK);
    endcase
    wait_ns(2000.0);
    wait_valid(200.0, name);
    check_for(3.0);
    if (alarm_free) check_no_alarm(name);
  endtask

  // --------------------------------------------------------------------------
  // Register window behaviour
  // --------------------------------------------------------------------------
  task automatic check_window();
    logic [31:0] value;
    logic [7:0]  status;
    bus(1'b0, 16'h5000, 32'd0, value, status);
    if (status != 8'hFF) fail("unit answered an address of the other ADC window");
    bus(1'b1, 16'h1040, 32'd1, value, status);
    if (status != 8'hFF) fail("unit answered a sample domain address");
    bus(1'b0, BASE | 16'h00F0, 32'd0, value, status);
    if (status != OP_NO_REGISTER) fail($sformatf("unmapped register status %0d", status));
    bus(1'b1, BASE | 16'(REG_STATUS), 32'd1, value, status);
    if (status != OP_REFUSED) fail($sformatf("write to STATUS status %0d", status));
    write_register(REG_TEST_WORD + 8'hC, 32'h00_1234);
    read_register(REG_TEST_WORD + 8'hC, value);
    if (value != 32'h00_1234) fail($sformatf("TEST_WORD3 reads %h", value));
    write_register(REG_TEST_WORD + 8'hC, 32'h0);
  endtask

  task automatic check_spi_read();
    logic [31:0] value;
    real         limit;
    write_register(REG_SPI_ACCESS, 32'h80_1900);
    limit = $realtime + 20.0e6;
    do begin
      wait_ns(1000.0);
      read_register(REG_SPI_ACCESS, value);
    end while (value[8] && $realtime < limit);
    if (value[7:0] != 8'h70) fail($sformatf("serial port read of 0x19 gives %h", value[7:0]));
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    logic [7:0]  status;
    integer      pin_choice;
    integer      pin_offset;

    release_resets();

    if (scenario == "window" || scenario == "align") begin
        check_window();
        program_adc_words();
        write_register(REG_COMMAND, 32'h1 << COMMAND_ALIGN);
        bus(1'b1, BASE | 16'(REG_COMMAND), 32'h1 << COMMAND_ALIGN, value, status);
        if (status != OP_REFUSED) fail($sformatf("second align command status %0d", status));
        do begin
          wait_ns(5000.0);
          read_register(REG_STATUS, value);
        end while (!value[0] && !value[3] && $realtime < 4.0e9);
        if (!value[0]) fail($sformatf("alignment did not complete, status %h", value));
        if (value[30:28] != 3'd1) fail($sformatf("STATUS names master %0d for the last command", value[30:28]));
        check_spi_read();
        read_lanes();
        if (scenario == "align") begin
          alarm_free = 1'b1;
          wait_measured();
          wait_valid(100.0, "measurement");
          check_for(20.0);
          event_and_check(EVENT_SAMPLE_RESET);
          event_and_check(EVENT_SCLK_RESET);
        end else begin
          // no measurement in this short run, so only the alignment counts
          checked = 100;
        end
      end

      else if (scenario == "latency") begin
        alarm_free = 1'b1;
        program_adc_words();
        align_unit();
        read_lanes();
        wait_measured();
        wait_valid(100.0, "measurement");
        check_for(5.0);
        event_and_check(EVENT_SAMPLE_RESET);
        event_and_check(EVENT_SCLK_RESET);
        event_and_check(EVENT_BOTH_RESETS);
        event_and_check(EVENT_RESTART);
        event_and_check(EVENT_RELOCK);
        event_and_check(EVENT_RESTART);
        event_and_check(EVENT_SAMPLE_RESET);
      end

      else if (scenario == "pinned") begin
        program_adc_words();
        if ($value$plusargs("pin_choice=%d", pin_choice) && $value$plusargs("pin_offset=%d", pin_offset))
          write_register(REG_PHASE_CONTROL, 32'(1 + 2 * pin_choice + 4 * pin_offset));
        allow_rule_change = 1'b1;
        align_unit();
        read_lanes();
        wait_measured();
        wait_valid(100.0, "measurement");
        check_for(5.0);
        event_and_check(EVENT_BOTH_RESETS);
        event_and_check(EVENT_RESTART);
      end

      else if (scenario == "drift") begin
        program_adc_words();
        allow_rule_change = 1'b1;
        align_unit();
        read_lanes();
        wait_measured();
        wait_valid(100.0, "measurement");
        check_for(5.0);
        read_register(REG_PHASE_STATUS, value);
        $display("before drift: phase status %h", value);
        // the ADC output delay grows by 6.5 ns over 650 us
        adc.drift_start = $realtime;
        adc.drift_end   = $realtime + 650.0e6;
        adc.drift_rate  = 1.0e-5;
        checking = 1'b1;
        wait_ns(650000.0);
        do begin
          wait_ns(10000.0);
          read_register(REG_PHASE_STATUS, value);
        end while (value[8] && $realtime < adc.drift_end + 400.0e6);
        wait_ns(20000.0);
        checking = 1'b0;
        read_register(REG_PHASE_STATUS, value);
        $display("after drift: phase status %h", value);
        if (!value[7]) fail("no alarm while the transition crossed the kept synchronizer");
        if (value[23:16] == 0) fail("alarm count is zero");
      end

      else fail({"unknown scenario ", scenario});

    read_register(REG_PHASE_STATUS, value);
    $display("RESULT scenario=%s phase_ps=%0.1f edge=%0d launch=%0d rule=%0d/%0d plain=%0d/%0d quarter=%0d choice=%0d offset=%0d checked=%0d errors=%0d",
             scenario, adc.phase, dut.sclk_divider.start_edge, launch_latency,
             rule_latency_seen[0], rule_latency_seen[1], plain_latency_seen[0], plain_latency_seen[1],
             value[6:5], value[1], value[4:2], checked, errors);
    if (checked < 100) fail($sformatf("only %0d samples checked", checked));
    if (errors == 0) $display("TB PASS");
    else             $display("TB FAIL");
    $finish;
  end

endmodule
