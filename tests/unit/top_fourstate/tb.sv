// ============================================================================
// tb.sv : whole design from configuration, four-state, register reads
// ============================================================================

`timescale 1ps / 1ps

module tb;

  // ==========================================================================
  // Clocks and idle inputs
  // ==========================================================================
  // One oscillator drives both PLL input pins, as on the board. The ADC bit
  // clocks, frame clocks and lanes never toggle, so both ADC domains stay in
  // reset, and the timing line idles high.
  logic oscillator = 1'b0;
  logic rgmii_rxc = 1'b0;

  always #20000 oscillator = ~oscillator;
  initial begin #1000; forever #4000 rgmii_rxc = ~rgmii_rxc; end

  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = 4'h0;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        adc_a_clk, adc_a_spi_sck, adc_a_spi_csn, adc_a_reset;
  logic        adc_b_clk, adc_b_spi_sck, adc_b_spi_csn, adc_b_reset;
  wire         adc_a_spi_sdio, adc_b_spi_sdio, phy_mdio;
  wire  [31:0] sdram_dq;
  logic        rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n;
  logic [3:0]  rgmii_txd;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic        flash_csn, flash_mosi, reload_n, permit, trigger_out;
  logic [3:0]  led;

  blm_top dut (
    .adc_a_data(16'h0), .adc_a_dco(1'b0), .adc_a_fco(1'b0), .adc_a_clk, .adc_a_spi_sck,
    .adc_a_spi_csn, .adc_a_spi_sdio, .adc_a_reset,
    .adc_b_data(16'h0), .adc_b_dco(1'b0), .adc_b_fco(1'b0), .adc_b_clk, .adc_b_spi_sck,
    .adc_b_spi_csn, .adc_b_spi_sdio, .adc_b_reset,
    .timing(1'b1), .osc_sys(oscillator), .osc_local(oscillator),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .flash_csn, .flash_mosi, .flash_miso(1'b0), .reload_n,
    .permit, .trigger_in(1'b0), .trigger_out, .led
  );

  int plant = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %0d ns: %s", $time / 1000, message);
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================
  // PLL_L divides the oscillator by 5 and the model locks after 16 PFD
  // periods within 1 %, at the 85th oscillator edge (3.38 us). The lock
  // synchronizer, the three release steps of the sequencer and the reset
  // synchronizers of the domain clocks take some 20 ctrl_clk cycles more, so
  // every domain whose clock runs has left reset by 4 us.
  localparam time RESET_OVER = 4_000_000;

  // Samples fall 63 ps after a multiple of 2 ns. Every PLL output and the
  // receive clock change on a 125 ps grid, so no sample meets an edge.
  localparam time CHECK_STEP = 2_000;

  bit checking = 1'b0;
  int samples = 0;

  function automatic bit known(input logic [63:0] value);
    return ^value !== 1'bx;
  endfunction

  // An inout pin may float (Z) where the documents release it: SDIO while the
  // ADC serial port is idle, the SDRAM data with no recorder, and MDIO, which
  // has a pull-up and is not used. reload_n is open drain. No pin may be X.
  function automatic bit floats_or_known(input logic [31:0] value);
    for (int i = 0; i < 32; i++)
      if (value[i] === 1'bx) return 1'b0;
    return 1'b1;
  endfunction

  // Each group reports its first unknown sample and is counted at the end.
  localparam int GROUPS = 11;

  int  unknown_samples [GROUPS];
  bit  group_failed [GROUPS];

  function automatic string group_name(input int group);
    case (group)
      0:       return "ADC A outputs";
      1:       return "ADC B outputs";
      2:       return "RGMII transmit";
      3:       return "RGMII transmit at TXC edges";
      4:       return "PHY management and reset";
      5:       return "SDRAM control";
      6:       return "flash";
      7:       return "permit, trigger_out, led";
      8:       return "SDIO, MDIO, reload_n";
      9:       return "sdram_dq";
      default: return "permit level";
    endcase
  endfunction

  task automatic bad_output(input int group, input string message);
    if (!group_failed[group]) begin
      group_failed[group] = 1'b1;
      fail(message);
    end
    unknown_samples[group]++;
  endtask

  task automatic check_outputs();
    if (!known({adc_a_clk, adc_a_spi_sck, adc_a_spi_csn, adc_a_reset}))
      bad_output(0, $sformatf("ADC A clk/sck/csn/reset = %b%b%b%b", adc_a_clk, adc_a_spi_sck,
                              adc_a_spi_csn, adc_a_reset));
    if (!known({adc_b_clk, adc_b_spi_sck, adc_b_spi_csn, adc_b_reset}))
      bad_output(1, $sformatf("ADC B clk/sck/csn/reset = %b%b%b%b", adc_b_clk, adc_b_spi_sck,
                              adc_b_spi_csn, adc_b_reset));
    if (!known({rgmii_txc, rgmii_tx_ctl, rgmii_txd}))
      bad_output(2, $sformatf("rgmii_txc = %b, rgmii_tx_ctl = %b, rgmii_txd = %b", rgmii_txc,
                              rgmii_tx_ctl, rgmii_txd));
    if (!known({phy_mdc, phy_reset_n}))
      bad_output(4, $sformatf("phy_mdc = %b, phy_reset_n = %b", phy_mdc, phy_reset_n));
    if (!known({sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                sdram_a, sdram_dqm}))
      bad_output(5, $sformatf("SDRAM clk/cke/cs/ras/cas/we = %b%b%b%b%b%b, ba = %b, a = %b, dqm = %b",
                              sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                              sdram_ba, sdram_a, sdram_dqm));
    if (!known({flash_csn, flash_mosi}))
      bad_output(6, $sformatf("flash_csn = %b, flash_mosi = %b", flash_csn, flash_mosi));
    if (!known({permit, trigger_out, led}))
      bad_output(7, $sformatf("permit = %b, trigger_out = %b, led = %b", permit, trigger_out, led));
    if (!floats_or_known({28'h0, adc_a_spi_sdio, adc_b_spi_sdio, phy_mdio, reload_n}))
      bad_output(8, $sformatf("adc_a_spi_sdio = %b, adc_b_spi_sdio = %b, phy_mdio = %b, reload_n = %b",
                              adc_a_spi_sdio, adc_b_spi_sdio, phy_mdio, reload_n));
    if (!floats_or_known(sdram_dq))
      bad_output(9, $sformatf("sdram_dq = %b", sdram_dq));

    // no re-arm is ever sent, so the permit must stay low
    if (permit !== 1'b0) bad_output(10, $sformatf("permit = %b, never armed", permit));
  endtask

  initial begin
    #(RESET_OVER + 63);
    checking = 1'b1;
    forever begin
      check_outputs();
      samples++;
      #(CHECK_STEP);
    end
  end

  // ==========================================================================
  // Frame helpers
  // ==========================================================================
  localparam logic [47:0] CARD_MAC  = 48'h02_00_00_00_00_01;
  localparam logic [31:0] CARD_IP   = 32'hC0_A8_01_0A;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_02;
  localparam logic [31:0] HOST_IP   = 32'hC0_A8_01_01;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [15:0] REG_PORT  = 16'd50000;

  localparam logic [15:0] ADDRESS_RESET_COUNT = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h0010;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  logic [7:0] payload [0:63];
  int         payload_length;
  logic [7:0] frame [0:127];
  int         frame_length;

  task automatic put_word(inout int index, input logic [31:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) begin
      frame[index] = value[8*i +: 8];
      index++;
    end
  endtask

  // Ethernet, IPv4 and UDP headers around the payload, padded to 60 bytes.
  // The UDP checksum is sent as 0.
  task automatic build_frame();
    int          index;
    logic [31:0] sum;
    index = 0;
    put_word(index, CARD_MAC[47:16], 4);
    put_word(index, CARD_MAC[15:0], 2);
    put_word(index, HOST_MAC[47:16], 4);
    put_word(index, HOST_MAC[15:0], 2);
    put_word(index, 16'h0800, 2);

    put_word(index, 16'h4500, 2);
    put_word(index, 20 + 8 + payload_length, 2);
    put_word(index, 32'h0000_4000, 4);
    put_word(index, 16'h4011, 2);
    put_word(index, 16'h0000, 2);
    put_word(index, HOST_IP, 4);
    put_word(index, CARD_IP, 4);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];

    put_word(index, HOST_PORT, 2);
    put_word(index, REG_PORT, 2);
    put_word(index, 8 + payload_length, 2);
    put_word(index, 16'h0000, 2);

    for (int i = 0; i < payload_length; i++) begin
      frame[index] = payload[i];
      index++;
    end
    while (index < 60) begin
      frame[index] = 8'h00;
      index++;
    end
    frame_length = index;
  endtask

  task automatic put_payload_word(input logic [31:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) begin
      payload[payload_length] = value[8*i +: 8];
      payload_length++;
    end
  endtask

  task automatic build_header(input logic [7:0] command, input logic [31:0] session,
                              input logic [31:0] sequence_number, input int count);
    payload_length = 0;
    put_payload_word(16'hB10C, 2);
    put_payload_word(command, 1);
    put_payload_word(8'h00, 1);
    put_payload_word(session, 4);
    put_payload_word(sequence_number, 4);
    put_payload_word(count, 2);
    put_payload_word(16'h0000, 2);
  endtask

  task automatic add_read(input logic [15:0] address);
    put_payload_word(8'h00, 1);
    put_payload_word(8'h00, 1);
    put_payload_word(address, 2);
    put_payload_word(32'h0, 4);
  endtask

  // ==========================================================================
  // RGMII receive side of the card
  // ==========================================================================
  // The PHY delays RXC by a quarter period, so each nibble changes 2 ns after
  // a clock edge. The low nibble is taken on the rising edge.
  task automatic put_byte(input logic [7:0] value, input logic valid);
    @(negedge rgmii_rxc);
    #2000;
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = valid;
    @(posedge rgmii_rxc);
    #2000;
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = valid;
  endtask

  task automatic send_frame();
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < 7; i++) put_byte(8'h55, 1'b1);
    put_byte(8'hD5, 1'b1);
    for (int i = 0; i < frame_length; i++) begin
      put_byte(frame[i], 1'b1);
      crc = crc_byte(crc, frame[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) put_byte(crc[8*i +: 8], 1'b1);
    for (int i = 0; i < 12; i++) put_byte(8'h00, 1'b0);
  endtask

  // ==========================================================================
  // RGMII transmit side of the card
  // ==========================================================================
  // TXC is the 90 degree copy, so it rises in the middle of the low nibble
  // and falls in the middle of the high nibble.
  localparam int MAX_WIRE = 1600;

  logic [7:0] wire_bytes [0:MAX_WIRE-1];
  int         wire_count = 0;
  bit         in_frame = 1'b0;
  bit         frame_unknown = 1'b0;
  logic [3:0] low_nibble;
  logic       low_control;
  event       frame_done;

  logic [7:0] answer [0:MAX_WIRE-1];
  int         answer_length;
  bit         answer_unknown;

  always @(posedge rgmii_txc) begin
    low_nibble  = rgmii_txd;
    low_control = rgmii_tx_ctl;
    if (checking && !known({rgmii_txd, rgmii_tx_ctl}))
      bad_output(3, $sformatf("rising TXC: rgmii_txd = %b, rgmii_tx_ctl = %b", rgmii_txd, rgmii_tx_ctl));
  end

  always @(negedge rgmii_txc) begin
    if (checking && !known({rgmii_txd, rgmii_tx_ctl}))
      bad_output(3, $sformatf("falling TXC: rgmii_txd = %b, rgmii_tx_ctl = %b", rgmii_txd, rgmii_tx_ctl));
    if (low_control !== 1'b0) begin
      if (!in_frame) begin
        in_frame      = 1'b1;
        wire_count    = 0;
        frame_unknown = 1'b0;
      end
      if (!known({rgmii_txd, low_nibble, low_control, rgmii_tx_ctl})) frame_unknown = 1'b1;
      if (wire_count < MAX_WIRE) wire_bytes[wire_count] = {rgmii_txd, low_nibble};
      wire_count++;
    end else if (in_frame) begin
      in_frame = 1'b0;
      for (int i = 0; i < wire_count && i < MAX_WIRE; i++) answer[i] = wire_bytes[i];
      answer_length  = wire_count;
      answer_unknown = frame_unknown;
      ->frame_done;
    end
  end

  // ==========================================================================
  // Answer decoding
  // ==========================================================================
  // answer[] holds the wire bytes from the preamble on. Offsets below are
  // from the destination MAC.
  function automatic logic [31:0] field(input int offset, input int bytes);
    logic [31:0] value;
    value = 0;
    for (int i = 0; i < bytes; i++) value = {value[23:0], answer[8 + offset + i]};
    return value;
  endfunction

  function automatic logic [31:0] reply_field(input int offset, input int bytes);
    return field(42 + offset, bytes);
  endfunction

  // Checks the frame around a response, usable when it is long enough to hold
  // the response header.
  task automatic check_frame(input string name, output bit usable);
    logic [31:0] crc;
    int          unknown_bytes, first_unknown;
    usable = 1'b0;
    if (answer_unknown) begin
      unknown_bytes = 0;
      first_unknown = -1;
      for (int i = 0; i < answer_length && i < MAX_WIRE; i++)
        if (!known(answer[i])) begin
          if (first_unknown < 0) first_unknown = i - 8;
          unknown_bytes++;
        end
      fail($sformatf("%s: unknown bits in %0d bytes, the first at frame byte %0d (payload byte %0d)",
                     name, unknown_bytes, first_unknown, first_unknown - 42));
    end
    if (answer_length < 8 + 64) begin
      fail($sformatf("%s: %0d bytes on the wire", name, answer_length));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (answer[i] !== 8'h55) fail($sformatf("%s: preamble byte %0d = %h", name, i, answer[i]));
    if (answer[7] !== 8'hD5) fail($sformatf("%s: SFD = %h", name, answer[7]));
    crc = '1;
    for (int i = 8; i < answer_length; i++) crc = crc_byte(crc, answer[i]);
    if (crc !== 32'hDEBB20E3) fail($sformatf("%s: FCS residue %h", name, crc));
    if (field(0, 4) !== HOST_MAC[47:16] || field(4, 2) !== HOST_MAC[15:0])
      fail($sformatf("%s: destination MAC %h%h", name, field(0, 4), field(4, 2)));
    if (field(6, 4) !== CARD_MAC[47:16] || field(10, 2) !== CARD_MAC[15:0])
      fail($sformatf("%s: source MAC %h%h", name, field(6, 4), field(10, 2)));
    if (field(12, 2) !== 32'h0800) fail($sformatf("%s: ethertype %h", name, field(12, 2)));
    if (field(23, 1) !== 32'd17) fail($sformatf("%s: IP protocol %h", name, field(23, 1)));
    if (field(26, 4) !== CARD_IP) fail($sformatf("%s: source IP %h", name, field(26, 4)));
    if (field(30, 4) !== HOST_IP) fail($sformatf("%s: destination IP %h", name, field(30, 4)));
    if (field(34, 2) !== REG_PORT) fail($sformatf("%s: source port %0d", name, field(34, 2)));
    if (field(36, 2) !== HOST_PORT) fail($sformatf("%s: destination port %0d", name, field(36, 2)));
    if (reply_field(0, 2) !== 32'hB10C) fail($sformatf("%s: magic %h", name, reply_field(0, 2)));
    usable = 1'b1;
  endtask

  task automatic wait_answer(input string name, output bit arrived);
    fork : wait_or_time_out
      begin
        @(frame_done);
        arrived = 1'b1;
      end
      begin
        #10_000_000;
        arrived = 1'b0;
      end
    join_any
    disable wait_or_time_out;
    if (!arrived) fail($sformatf("%s: no answer within 10 us", name));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  localparam logic [31:0] NONCE = 32'h5EED_0001;

  logic [31:0] session;
  logic [31:0] status_word, reset_count;
  logic [31:0] want;
  bit          arrived, usable;
  time         started;

  initial begin
    if ($value$plusargs("plant=%d", plant)) $display("planted fault %0d", plant);
    #(RESET_OVER);

    // Open
    build_header(8'h01, 32'h0, NONCE, 0);
    build_frame();
    started = $time;
    send_frame();
    wait_answer("open", arrived);
    if (!arrived) begin
      $display("TB FAIL after %0d errors", errors);
      $finish;
    end
    $display("open answered at %0d ns, %0d ns after the request began", $time / 1000,
             ($time - started) / 1000);
    check_frame("open", usable);
    if (!usable) begin
      $display("TB FAIL after %0d errors", errors);
      $finish;
    end
    if (reply_field(2, 1) !== 32'h81) fail($sformatf("open: command %h", reply_field(2, 1)));
    if (reply_field(3, 1) !== 32'h00) fail($sformatf("open: status %h", reply_field(3, 1)));
    if (reply_field(8, 4) !== NONCE) fail($sformatf("open: sequence %h", reply_field(8, 4)));
    if (reply_field(12, 2) !== 32'h0) fail($sformatf("open: count %h", reply_field(12, 2)));
    session = reply_field(4, 4);
    $display("session %h", session);

    // {boot count 0, reset count 0, open count, slot 0}
    if (session[31:8] !== 24'h0 || session[1:0] !== 2'b00 || !known(session))
      fail($sformatf("open: session number %h", session));

    // Execute, two reads
    if (!known(session)) session = 32'h0;
    build_header(8'h02, session, 32'd1, 2);
    add_read(ADDRESS_STATUS);
    add_read(ADDRESS_RESET_COUNT);
    build_frame();
    started = $time;
    send_frame();
    wait_answer("execute", arrived);
    if (!arrived) begin
      $display("TB FAIL after %0d errors", errors);
      $finish;
    end
    $display("execute answered at %0d ns, %0d ns after the request began", $time / 1000,
             ($time - started) / 1000);
    check_frame("execute", usable);
    if (!usable) begin
      $display("TB FAIL after %0d errors", errors);
      $finish;
    end
    if (reply_field(2, 1) !== 32'h82) fail($sformatf("execute: command %h", reply_field(2, 1)));
    if (reply_field(3, 1) !== 32'h00) fail($sformatf("execute: status %h", reply_field(3, 1)));
    if (reply_field(4, 4) !== session) fail($sformatf("execute: session %h", reply_field(4, 4)));
    if (reply_field(8, 4) !== 32'd1) fail($sformatf("execute: sequence %h", reply_field(8, 4)));
    if (reply_field(12, 2) !== 32'd2) fail($sformatf("execute: count %h", reply_field(12, 2)));
    if (reply_field(16, 2) !== 32'h0000) fail($sformatf("STATUS read: type and status %h", reply_field(16, 2)));
    if (reply_field(18, 2) !== ADDRESS_STATUS) fail($sformatf("STATUS read: address %h", reply_field(18, 2)));
    if (reply_field(24, 2) !== 32'h0000) fail($sformatf("RESET_COUNT read: type and status %h", reply_field(24, 2)));
    if (reply_field(26, 2) !== ADDRESS_RESET_COUNT)
      fail($sformatf("RESET_COUNT read: address %h", reply_field(26, 2)));
    status_word = reply_field(20, 4);
    reset_count = reply_field(28, 4);
    $display("STATUS %b", status_word);
    $display("RESET_COUNT %h", reset_count);
    if (!known(status_word)) fail($sformatf("STATUS has unknown bits: %b", status_word));
    if (!known(reset_count)) fail($sformatf("RESET_COUNT has unknown bits: %b", reset_count));

    // Both PLLs on the oscillator locked, PLL_M without a reference, REFERENCE
    // at PLL_L, no ADC aligned, no timing stream, the sample_clk monitor before
    // its first window ends, no band flag before two 1 ms windows, and both
    // ADC domains held in reset.
    want = 32'h0030_0003;
    if (plant == 1) want[6] = 1'b1;
    if ({status_word[21:16], status_word[14:7], status_word[4:0]} !==
        {want[21:16], want[14:7], want[4:0]})
      fail($sformatf("STATUS %b, expected %b in bits 21:16, 14:7 and 4:0", status_word, want));
    if (status_word[6:5] !== want[6:5])
      fail($sformatf("STATUS ADC B, A aligned = %b, expected %b", status_word[6:5], want[6:5]));
    if (reset_count[7:0] !== 8'h00) fail($sformatf("RESET_COUNT %h, expected 0", reset_count[7:0]));

    // the checks run through the gap after the last answer
    #1_000_000;
    $display("%0d output samples from %0d ns to %0d ns", samples, RESET_OVER / 1000, $time / 1000);
    for (int group = 0; group < GROUPS; group++)
      if (unknown_samples[group] != 0)
        $display("FAIL %s: %0d bad samples", group_name(group), unknown_samples[group]);
    if (errors == 0) $display("TB PASS: no unknown output, STATUS and RESET_COUNT as documented");
    else $display("TB FAIL with %0d errors", errors);
    $finish;
  end

endmodule
