// ============================================================================
// tb.sv : control unit from configuration, reset count and known outputs
// ============================================================================

`timescale 1ps / 1ps

module tb;

  import blm_pkg::*;
  import control_pkg::*;

  // ==========================================================================
  // Clocks and locks
  // ==========================================================================
  // ADC B has no clock, so its domain stays in reset.
  logic ctrl_clk = 0, sample_clk = 0, sample_clk_q = 0, eth_tx_clk = 0, eth_rx_clk = 0;
  logic sdram_clk = 0, adc_a_sclk = 0, adc_b_sclk = 0;

  always #10000 ctrl_clk = ~ctrl_clk;
  initial begin #1111; forever #6250 sample_clk = ~sample_clk; end
  initial begin #4236; forever #6250 sample_clk_q = ~sample_clk_q; end
  initial begin #777;  forever #4000 eth_tx_clk = ~eth_tx_clk; end
  initial begin #2345; forever #4000 eth_rx_clk = ~eth_rx_clk; end
  initial begin #333;  forever #5000 sdram_clk = ~sdram_clk; end
  initial begin #1500; forever #3571 adc_a_sclk = ~adc_a_sclk; end

  logic local_locked = 1'b0;
  logic sys_locked = 1'b0;

  initial begin
    #2_300_000 local_locked = 1'b1;
    #1_800_000 sys_locked = 1'b1;
  end

  // ==========================================================================
  // Control unit
  // ==========================================================================
  logic [2:0]    ctrl_reset, sample_reset, eth_tx_reset, eth_rx_reset, sdram_reset, adc_a_reset, adc_b_reset;
  logic          machine_select;
  logic [2:0]    sample_machine_selected;
  logic          rx_packet_valid = 1'b0;
  logic [7:0]    rx_packet_byte = '0;
  logic          rx_packet_last = 1'b0;
  logic          rx_packet_ready;
  logic [95:0]   rx_source = 96'h0200_0000_0001_0A00_0001_C350;
  logic          tx_packet_valid;
  logic [7:0]    tx_packet_byte;
  logic          tx_packet_last;
  logic          tx_packet_ready = 1'b1;
  logic [95:0]   tx_dest;
  logic          ctrl_reg_valid, sample_reg_valid, eth_reg_valid, sdram_reg_valid, adc_a_reg_valid, adc_b_reg_valid;
  bus_request_t  ctrl_reg_request, sample_reg_request, eth_reg_request, sdram_reg_request;
  bus_request_t  adc_a_reg_request, adc_b_reg_request;

  control_top #(.VERSION(32'h0000_0102)) dut (
    .ctrl_clk, .sample_clk, .sample_clk_q, .eth_tx_clk, .eth_rx_clk, .sdram_clk, .adc_a_sclk, .adc_b_sclk,
    .sys_locked, .local_locked, .machine_locked(1'b0),
    .ctrl_reset, .sample_reset, .eth_tx_reset, .eth_rx_reset, .sdram_reset, .adc_a_reset, .adc_b_reset,
    .machine_select, .sample_machine_selected,
    .rx_packet_valid, .rx_packet_byte, .rx_packet_last, .rx_packet_ready, .rx_source,
    .tx_packet_valid, .tx_packet_byte, .tx_packet_last, .tx_packet_ready, .tx_dest,
    .ctrl_reg_valid, .ctrl_reg_request, .ctrl_reg_ready(1'b0), .ctrl_reg_response('0),
    .sample_reg_valid, .sample_reg_request, .sample_reg_ready(1'b0), .sample_reg_response('0),
    .eth_reg_valid, .eth_reg_request, .eth_reg_ready(1'b0), .eth_reg_response('0),
    .sdram_reg_valid, .sdram_reg_request, .sdram_reg_ready(1'b0), .sdram_reg_response('0),
    .adc_a_reg_valid, .adc_a_reg_request, .adc_a_reg_ready(1'b0), .adc_a_reg_response('0),
    .adc_b_reg_valid, .adc_b_reg_request, .adc_b_reg_ready(1'b0), .adc_b_reg_response('0),
    .clock_ok(3'b111), .adc_a_aligned(1'b0), .adc_b_aligned(1'b0), .timing_unsync(1'b1), .boot_count(16'h0));

  // A flop whose asynchronous reset is asserted from configuration holds its
  // reset value in the device. Verilator raises no edge on a reset that starts
  // high, so such a flop keeps its random start value until its first clock
  // edge. The host reset request and the REFERENCE write strobe are held at
  // their reset values until then, because the sequencer and the reference
  // setting, which have no reset, take them on that same edge.
`ifdef VERILATOR
  initial begin
    force dut.registers.host_reset = 1'b0;
    force dut.registers.reference_write = 1'b0;
    @(posedge ctrl_clk);
    #1;
    release dut.registers.host_reset;
    release dut.registers.reference_write;
  end
`endif

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  int plant = 0;

  task automatic fail(input string what);
    if (errors < 20) $display("FAIL %s at %0.3f us", what, $realtime / 1.0e6);
    errors++;
  endtask

  // Domains by DOMAIN_RESET bit, copy 0 of each reset.
  localparam int DOMAIN_COUNT = 6;

  function automatic string domain_name(input int domain);
    case (domain)
      0:       return "ctrl";
      1:       return "sample";
      2:       return "eth";
      3:       return "sdram";
      4:       return "adc_a";
      default: return "adc_b";
    endcase
  endfunction

  logic [DOMAIN_COUNT-1:0] in_reset;

  assign in_reset = {adc_b_reset[0], adc_a_reset[0], sdram_reset[0], eth_tx_reset[0] | eth_rx_reset[0],
                     sample_reset[0], ctrl_reset[0]};

  logic        released [DOMAIN_COUNT];
  logic        was_in_reset [DOMAIN_COUNT];

  initial
    for (int d = 0; d < DOMAIN_COUNT; d++) begin
      released[d]     = 1'b0;
      was_in_reset[d] = 1'b1;
    end

  // The sequencer has no domain reset, so its count and its view of the
  // locks must be known from configuration on.
  logic [7:0] count_seen = 8'h00;

  always @(posedge ctrl_clk) begin
    if (dut.sequencer.reset_count !== count_seen) begin
      count_seen = dut.sequencer.reset_count;
      if (count_seen !== 8'h00) fail($sformatf("reset count steps to %h", count_seen));
    end
    if ($isunknown(dut.sequencer.locks)) fail($sformatf("sequencer sees PLL locks %b", dut.sequencer.locks));

    // released once, never reset again without a request or a lock loss
    for (int d = 0; d < DOMAIN_COUNT; d++) begin
      if ($isunknown(in_reset[d])) begin
        if (released[0]) fail({domain_name(d), " reset unknown"});
      end else begin
        if (was_in_reset[d] && !in_reset[d]) released[d] = 1'b1;
        if (!was_in_reset[d] && in_reset[d]) fail({domain_name(d), " reset asserted again"});
        was_in_reset[d] = in_reset[d];
      end
    end

    // every control output known once its domain runs
    if (released[0]) begin
      if ($isunknown({ctrl_reset, sample_reset, eth_tx_reset, eth_rx_reset, sdram_reset, adc_a_reset, adc_b_reset}))
        fail("a domain reset is unknown");
      if ($isunknown(machine_select)) fail("machine_select unknown");
      if ($isunknown({rx_packet_ready, tx_packet_valid, ctrl_reg_valid})) fail("ctrl_clk handshake unknown");
    end
    if (released[1] && $isunknown({sample_machine_selected, sample_reg_valid})) fail("sample outputs unknown");
    if (released[2] && $isunknown(eth_reg_valid)) fail("eth_reg_valid unknown");
    if (released[3] && $isunknown(sdram_reg_valid)) fail("sdram_reg_valid unknown");
    if (released[4] && $isunknown(adc_a_reg_valid)) fail("adc_a_reg_valid unknown");
  end

  // ==========================================================================
  // Network stand-in
  // ==========================================================================
  logic [7:0] request [64];
  int         request_length;
  logic [7:0] response [64];
  int         response_length = 0;
  logic       answered = 1'b0;

  always @(posedge ctrl_clk)
    if (tx_packet_valid && tx_packet_ready) begin
      if (response_length < 64) response[response_length] = tx_packet_byte;
      response_length++;
      if (tx_packet_last) answered = 1'b1;
    end

  task automatic put_header(input logic [7:0] command, input logic [31:0] session, input logic [31:0] number,
                            input logic [15:0] count);
    request[0] = 8'hB1; request[1] = 8'h0C; request[2] = command; request[3] = 8'h00;
    {request[4], request[5], request[6], request[7]}   = session;
    {request[8], request[9], request[10], request[11]} = number;
    {request[12], request[13]} = count;
    request[14] = 8'h00; request[15] = 8'h00;
    request_length = 16;
  endtask

  task automatic exchange(input string what, output logic got);
    @(negedge ctrl_clk);
    answered        = 1'b0;
    response_length = 0;
    for (int i = 0; i < request_length; i++) begin
      rx_packet_valid = 1'b1;
      rx_packet_byte  = request[i];
      rx_packet_last  = i == request_length - 1;
      @(posedge ctrl_clk);
      while (rx_packet_ready !== 1'b1) @(posedge ctrl_clk);
      @(negedge ctrl_clk);
    end
    rx_packet_valid = 1'b0;
    rx_packet_last  = 1'b0;
    for (int i = 0; i < 2000 && !answered; i++) @(posedge ctrl_clk);
    got = answered;
    if (!got) fail({what, " not answered"});
  endtask

  logic [31:0] session;

  task automatic open_session;
    logic got;
    put_header(CMD_OPEN, 32'h0, 32'h0B5E_0001, 16'd0);
    exchange("open", got);
    session = {response[4], response[5], response[6], response[7]};
    if (got && (response[3] !== ST_OK || response_length != 16)) fail("open refused");
  endtask

  task automatic expect_reset_count(input string when, input logic [31:0] number);
    logic        got;
    logic [31:0] value;
    logic [7:0]  want;
    put_header(CMD_EXEC, session, number, 16'd1);
    {request[16], request[17], request[18], request[19]} = {8'h00, 8'h00, REG_RESET_COUNT};
    {request[20], request[21], request[22], request[23]} = 32'h0;
    request_length = 24;
    exchange("RESET_COUNT read", got);
    value = {response[20], response[21], response[22], response[23]};
    want  = plant != 0 ? 8'h01 : 8'h00;
    if (got && (response[3] !== ST_OK || response[17] !== OP_OK || value !== {24'h0, want}))
      fail($sformatf("RESET_COUNT %h %s (status %h, operation status %h)", value, when, response[3], response[17]));
    else if (got)
      $display("RESET_COUNT %0d %s", value, when);
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================
  // The session is opened in the first ctrl_clk cycle after the eth domain
  // leaves reset, when the card would first answer ARP.
  initial begin
    if ($value$plusargs("plant=%d", plant)) $display("planted fault %0d", plant);

    wait (released[2] && released[0]);
    $display("ctrl and eth released at %0.3f us", $realtime / 1.0e6);
    open_session;
    if (session[15:8] !== 8'h00) fail($sformatf("reset count field %h in session %h", session[15:8], session));
    else $display("session %h opened", session);
    expect_reset_count("after the eth release", 32'd1);

    wait (released[1]);
    $display("sample released at %0.3f us", $realtime / 1.0e6);
    wait (released[4]);
    $display("adc_a released at %0.3f us", $realtime / 1.0e6);
    repeat (20) @(posedge ctrl_clk);
    expect_reset_count("after every release", 32'd2);

    for (int d = 0; d < DOMAIN_COUNT - 1; d++)
      if (!released[d]) fail({domain_name(d), " never released"});
    if (adc_b_reset[0] !== 1'b1) fail("adc_b released without its clock");

    if (errors == 0) $display("control unit starts clean from configuration");
    else $display("%0d errors", errors);
    $finish;
  end

  initial begin
    #3_000_000_000;
    $display("FAIL time-out of the testbench at 3 ms");
    $finish;
  end

endmodule
