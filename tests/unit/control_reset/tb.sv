// ============================================================================
// tb.sv : reset sequencer, host resets, frequency monitors, registers
// ============================================================================

`timescale 1ps / 1ps

module tb;

  import blm_pkg::*;
  import control_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Half periods in ps. ADC B runs 7 % fast, so its domain must stay in reset.
  logic ctrl_clk = 0, sample_clk = 0, sample_clk_q = 0, eth_tx_clk = 0, eth_rx_clk = 0;
  logic sdram_clk = 0, adc_a_sclk = 0, adc_b_sclk = 0;

  always #10000 ctrl_clk = ~ctrl_clk;
  initial begin #1111; forever #6250 sample_clk = ~sample_clk; end
  initial begin #4236; forever #6250 sample_clk_q = ~sample_clk_q; end
  initial begin #777;  forever #4000 eth_tx_clk = ~eth_tx_clk; end
  initial begin #2345; forever #4001 eth_rx_clk = ~eth_rx_clk; end
  initial begin #333;  forever #5000 sdram_clk = ~sdram_clk; end
  initial begin #1500; forever #3571 adc_a_sclk = ~adc_a_sclk; end
  initial begin #2900; forever #3337 adc_b_sclk = ~adc_b_sclk; end

  logic sys_locked = 0, local_locked = 0, machine_locked = 0;
  logic [2:0] engine_idle = '1;

  // ==========================================================================
  // Units
  // ==========================================================================
  logic [2:0]           ctrl_reset, sample_reset, eth_tx_reset, eth_rx_reset, sdram_reset;
  logic [2:0]           adc_a_reset, adc_b_reset;
  logic [2:0]           machine_select;
  logic [MONITORS-1:0]  frequency_ok [3];
  logic [EDGE_BITS-1:0] reading [MONITORS];
  logic [2:0]           locks;
  logic [DOMAINS-1:0]   hold;
  logic [7:0]           reset_count;
  logic [2:0]           sessions_clear;
  logic                 host_reset;
  logic [DOMAINS-1:0]   host_mask;

  control_frequency frequency (
    .ctrl_clk,
    .clocks({adc_b_sclk, adc_a_sclk, sdram_clk, eth_rx_clk, eth_tx_clk, sample_clk_q, sample_clk}),
    .ok(frequency_ok), .reading);

  control_sequencer sequencer (
    .ctrl_clk, .sample_clk, .eth_tx_clk, .eth_rx_clk, .sdram_clk, .adc_a_sclk, .adc_b_sclk,
    .sys_locked, .local_locked, .machine_locked, .machine_select, .frequency_ok, .engine_idle,
    .host_reset, .host_mask, .ctrl_reset, .sample_reset, .eth_tx_reset, .eth_rx_reset, .sdram_reset,
    .adc_a_reset, .adc_b_reset, .sessions_clear, .locks, .hold, .reset_count);

  logic          bus_valid = 0;
  bus_request_t  bus_request = '0;
  logic          bus_ready;
  bus_response_t bus_response;
  logic          local_valid;
  bus_request_t  local_request;
  logic          local_ready;
  bus_response_t local_response;
  logic [5:1]    bridge_access;
  bus_request_t  bridge_request;
  bus_response_t bridge_response [5:1];

  assign bridge_response = '{'0, '0, '0, '0, '0};

  control_bus bus (
    .clk(ctrl_clk), .reset(ctrl_reset), .bus_valid, .bus_request, .bus_ready, .bus_response,
    .local_valid, .local_request, .local_ready, .local_response,
    .bridge_access, .bridge_request, .bridge_answer(5'b0), .bridge_response);

  control_regs #(.VERSION(32'h0001_0203)) registers (
    .clk(ctrl_clk), .reset(ctrl_reset), .reg_valid(local_valid), .reg_request(local_request),
    .reg_ready(local_ready), .reg_response(local_response),
    .boot_count(16'h1234), .reset_count, .locks, .hold, .clock_ok(3'b111), .frequency_ok, .reading,
    .store_errors(16'h0201),
    .adc_a_aligned({3{1'b1}}), .adc_b_aligned({3{1'b0}}), .timing_unsync({3{1'b1}}),
    .host_reset, .host_mask, .machine_select);

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  int plant = 0;

  task automatic check(input string what, input logic ok);
    if (!ok) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [7:0] status);
    int waited;
    @(negedge ctrl_clk);
    bus_valid   = 1'b1;
    bus_request = {write, address, data, 3'd0};
    @(negedge ctrl_clk);
    bus_valid   = 1'b0;
    waited = 0;
    while (!bus_ready && waited < 40) begin
      @(negedge ctrl_clk);
      waited++;
    end
    read_data = bus_response.data;
    status    = bus_ready ? bus_response.status : 8'hFF;
  endtask

  task automatic expect_read(input string what, input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    logic [7:0]  status;
    access(1'b0, address, 0, data, status);
    if (plant != 0) want = want ^ 32'h1;
    if (status !== OP_OK || data !== want) begin
      $display("FAIL %s: status %0d data %h, want %h", what, status, data, want);
      errors++;
    end
  endtask

  // copy 0 of a domain reset, by index: ctrl, sample, eth_tx, eth_rx, sdram, adc_a, adc_b
  function automatic logic in_reset(input int domain);
    logic [6:0] lines;
    lines = {adc_b_reset[0], adc_a_reset[0], sdram_reset[0], eth_rx_reset[0], eth_tx_reset[0],
             sample_reset[0], ctrl_reset[0]};
    return lines[domain];
  endfunction

  task automatic wait_release(input string what, input int domain, input int limit_us);
    realtime start;
    start = $realtime;
    while (in_reset(domain) && $realtime - start < limit_us * 1.0e6) @(posedge ctrl_clk);
    check({what, " released"}, !in_reset(domain));
  endtask

  function automatic int khz(input logic [31:0] word);
    return int'(word[17:0]);
  endfunction

  logic [31:0] data;
  logic [7:0]  status;
  realtime     released [7];

  always @(negedge ctrl_reset[0])   released[0] = $realtime;
  always @(negedge eth_tx_reset[0]) released[1] = $realtime;
  always @(negedge eth_rx_reset[0]) released[2] = $realtime;
  always @(negedge sdram_reset[0])  released[3] = $realtime;
  always @(negedge sample_reset[0]) released[4] = $realtime;
  always @(negedge adc_a_reset[0])  released[5] = $realtime;

  realtime sample_asserted;
  int      clear_pulses = 0;

  always @(posedge ctrl_clk)
    if (sessions_clear == 3'b111) clear_pulses++;
    else if (sessions_clear != 3'b000) begin
      $display("FAIL session clear copies disagree: %b", sessions_clear);
      errors++;
    end
  always @(posedge sample_reset[0]) sample_asserted = $realtime;

  initial begin
    if ($value$plusargs("plant=%d", plant)) $display("planted fault %0d", plant);
    for (int i = 0; i < 7; i++) released[i] = 0;

    // ------------------------------------------------------------------------
    // start-up order
    // ------------------------------------------------------------------------
    repeat (20) @(posedge ctrl_clk);
    check("all domains in reset before any lock",
          ctrl_reset[0] && sample_reset[0] && eth_tx_reset[0] && sdram_reset[0] && adc_a_reset[0]);
    local_locked = 1;
    wait_release("ctrl", 0, 1);
    repeat (20) @(posedge ctrl_clk);
    check("eth, sdram and sample wait for PLL_SYS", eth_tx_reset[0] && sdram_reset[0] && sample_reset[0]);
    sys_locked = 1;
    wait_release("eth_tx", 2, 1);
    wait_release("eth_rx", 3, 1);
    wait_release("sdram", 4, 1);
    wait_release("sample", 1, 1);
    check("sample after eth and sdram", released[4] > released[1] && released[4] > released[3]);
    check("ADC domains wait for their clock check", adc_a_reset[0] && adc_b_reset[0]);
    wait_release("adc_a", 5, 2500);
    $display("adc_a released %0.1f us after configuration", released[5] / 1.0e6);
    check("adc_b stays in reset with its clock 7 % fast", adc_b_reset[0]);
    $display("release order: ctrl %0.2f us, eth %0.2f us, sdram %0.2f us, sample %0.2f us, adc_a %0.1f us",
             released[0] / 1.0e6, released[1] / 1.0e6, released[3] / 1.0e6, released[4] / 1.0e6,
             released[5] / 1.0e6);

    // ------------------------------------------------------------------------
    // registers
    // ------------------------------------------------------------------------
    expect_read("identity", REG_IDENTITY, 32'h424C_4D31);
    expect_read("version", REG_VERSION, 32'h0001_0203);
    expect_read("boot count", REG_BOOT_COUNT, 32'h1234);
    expect_read("reset count at start", REG_RESET_COUNT, 0);
    expect_read("store errors", REG_STORE_ERRORS, 32'h0201);
    // PLL_SYS, PLL_L, monitor flag, ADC A aligned, in band: all but ADC B
    expect_read("status", REG_STATUS, {10'h0, 6'b100000, 1'b0, 7'b0111111, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 3'b011});
    access(1'b0, REG_FREQUENCY + 16'(4 * MONITOR_SAMPLE), 0, data, status);
    check("sample_clk reads 80 MHz", status == OP_OK && khz(data) >= 79_984 && khz(data) <= 80_016 && data[31]);
    $display("frequency readings (kHz):");
    for (int m = 0; m < MONITORS; m++) begin
      access(1'b0, REG_FREQUENCY + 16'(4 * m), 0, data, status);
      $display("  monitor %0d: %0d kHz, in band %0d", m, khz(data), data[31]);
    end
    access(1'b0, REG_FREQUENCY + 16'(4 * MONITOR_ADC_B), 0, data, status);
    check("adc_b_sclk out of band", khz(data) > 148_000 && !data[31]);
    access(1'b1, REG_IDENTITY, 32'h1, data, status);
    check("write to identity refused", status == OP_NO_REGISTER);
    access(1'b0, 16'h00F0, 0, data, status);
    check("unused word in the window", status == OP_NO_REGISTER);
    access(1'b0, 16'h0100, 0, data, status);
    check("flash window not built, no answer", status == OP_NO_REGISTER);
    access(1'b0, 16'h7000, 0, data, status);
    check("unknown domain", status == OP_NO_REGISTER);

    // ------------------------------------------------------------------------
    // host reset of the sample domain, held back by the engine
    // ------------------------------------------------------------------------
    engine_idle = '0;
    access(1'b1, REG_DOMAIN_RESET, 32'h2, data, status);
    check("domain reset write answered", status == OP_OK);
    repeat (10) @(posedge ctrl_clk);
    check("sample reset waits for the engine", !sample_reset[0]);
    engine_idle = '1;
    repeat (2040) @(posedge ctrl_clk);
    check("sample reset waits 2,048 cycles after the engine is idle", !sample_reset[0]);
    repeat (12) @(posedge ctrl_clk);
    check("sample reset asserted", sample_reset[0]);
    wait_release("sample after host reset", 1, 2);
    check("held at least 16 cycles", released[4] - sample_asserted >= 16 * 20000.0);
    $display("sample domain host reset lasted %0.1f ctrl_clk cycles", (released[4] - sample_asserted) / 20000.0);
    check("other domains untouched", !eth_tx_reset[0] && !sdram_reset[0] && !adc_a_reset[0]);
    expect_read("reset count after a sample reset", REG_RESET_COUNT, 1);
    check("sessions freed once for the sample reset", clear_pulses == 1);

    // ------------------------------------------------------------------------
    // host reset of eth, and of ctrl
    // ------------------------------------------------------------------------
    access(1'b1, REG_DOMAIN_RESET, 32'h4, data, status);
    repeat (2052) @(posedge ctrl_clk);
    check("eth reset asserted", eth_tx_reset[0] && eth_rx_reset[0]);
    wait_release("eth after host reset", 2, 2);
    expect_read("reset count after an eth reset", REG_RESET_COUNT, 2);
    check("sessions freed once for the eth reset", clear_pulses == 2);
    access(1'b1, REG_DOMAIN_RESET, 32'h1, data, status);
    check("ctrl reset write answered", status == OP_OK);
    repeat (2052) @(posedge ctrl_clk);
    check("ctrl reset asserted", ctrl_reset[0]);
    wait_release("ctrl after host reset", 0, 2);
    repeat (4) @(posedge ctrl_clk);
    expect_read("reset count after a ctrl reset", REG_RESET_COUNT, 3);

    // ------------------------------------------------------------------------
    // PLL_SYS lock loss
    // ------------------------------------------------------------------------
    sys_locked = 0;
    repeat (5) @(posedge ctrl_clk);
    check("eth and sdram held while PLL_SYS is unlocked", eth_tx_reset[0] && sdram_reset[0]);
    check("sample keeps running", !sample_reset[0]);
    repeat (40) @(posedge ctrl_clk);
    check("still held", eth_tx_reset[0] && sdram_reset[0]);
    sys_locked = 1;
    wait_release("eth after relock", 2, 2);
    wait_release("sdram after relock", 4, 2);
    expect_read("reset count after lock loss", REG_RESET_COUNT, 4);

    // ------------------------------------------------------------------------
    // reference setting: PLL_M selected but unlocked holds a sample reset
    // ------------------------------------------------------------------------
    access(1'b1, REG_REFERENCE, 32'h1, data, status);
    expect_read("reference reads back", REG_REFERENCE, 1);
    check("machine_select on every copy", machine_select == 3'b111);
    access(1'b1, REG_DOMAIN_RESET, 32'h2, data, status);
    repeat (2200) @(posedge ctrl_clk);
    check("sample waits for PLL_M", sample_reset[0]);
    machine_locked = 1;
    wait_release("sample on PLL_M", 1, 2);
    machine_locked = 0;
    repeat (20) @(posedge ctrl_clk);
    check("PLL_M unlock resets nothing", !sample_reset[0]);

    // the reference setting survives a ctrl reset
    access(1'b1, REG_DOMAIN_RESET, 32'h1, data, status);
    repeat (2052) @(posedge ctrl_clk);
    check("ctrl reset asserted again", ctrl_reset[0]);
    wait_release("ctrl", 0, 2);
    repeat (4) @(posedge ctrl_clk);
    expect_read("reference kept through a ctrl reset", REG_REFERENCE, 1);
    expect_read("reset count kept through a ctrl reset", REG_RESET_COUNT, 6);

    // PLL_L loss resets ctrl at once
    local_locked = 0;
    #1000;
    check("ctrl reset asserted at once on PLL_L loss", ctrl_reset[0]);
    local_locked = 1;
    wait_release("ctrl after PLL_L relock", 0, 2);

    if (errors == 0) $display("reset sequencer and registers as specified");
    else $display("%0d errors", errors);
    $finish;
  end

  initial begin
    #6_000_000_000;
    $display("FAIL time-out of the testbench");
    $finish;
  end

endmodule
