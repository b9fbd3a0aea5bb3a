// ============================================================================
// capture_spi.sv : triplicated three-wire serial port master
// ============================================================================

(* keep_hierarchy *)
module capture_spi_copy
  import adc_capture_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  spi_state_t other_1,
  input  spi_state_t other_2,
  input  logic       start,
  input  logic       read,
  output spi_state_t state
);

  spi_state_t voted;
  spi_state_t next;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  // A word is 24 bits, first bit most significant, SCK idle low, data
  // changed after a falling edge. Half period 0 selects the chip, odd steps
  // 1 to 47 raise SCK, even steps 2 to 48 lower it and shift, 49 deselects,
  // and 50 and 51 are the gap. When bit 23 is set the ADC drives the last
  // eight bits, so SDIO is released after the sixteenth.
  always_comb begin
    next        = voted;
    next.done   = 1'b0;
    next.shift  = 1'b0;
    next.sample = 1'b0;

    if (!voted.busy) begin
      next.sck     = 1'b0;
      next.csn     = 1'b1;
      next.sdio_oe = 1'b0;
      if (start) begin
        next.busy    = 1'b1;
        next.step    = '0;
        next.divider = '0;
        next.read    = read;
        next.csn     = 1'b0;
        next.sdio_oe = 1'b1;
      end
    end else if (voted.divider != 3'(SPI_HALF - 1)) begin
      next.divider = voted.divider + 3'd1;
    end else begin
      // decided on the step before it advances, to keep the adder out of it
      next.divider = '0;
      next.step    = voted.step + 6'd1;
      if (voted.step <= 6'd46) begin
        if (!voted.step[0]) begin
          next.sck    = 1'b1;
          next.sample = voted.read && voted.step >= 6'd32;
        end else begin
          next.sck   = 1'b0;
          next.shift = 1'b1;
          if (voted.read && voted.step == 6'd31) next.sdio_oe = 1'b0;
        end
      end else if (voted.step == 6'd47) begin
        next.sck = 1'b0;
      end else if (voted.step == 6'd48) begin
        next.csn     = 1'b1;
        next.sdio_oe = 1'b0;
      end else if (voted.step == 6'd51) begin
        next.busy = 1'b0;
        next.done = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state     <= '0;
      state.csn <= 1'b1;
    end else state <= next;

endmodule

module capture_spi
  import adc_capture_pkg::*;
(
  input  logic                     clk,
  input  logic [2:0]               reset,
  input  logic [2:0]               start,
  input  logic [SPI_WORD_BITS-1:0] word,
  input  logic                     sdio_pin,

  output spi_state_t               state [3],
  output logic [7:0]               read_data,
  output logic                     spi_sck,
  output logic                     spi_csn,
  output logic                     spi_sdio_out,
  output logic                     spi_sdio_oe
);

  // --------------------------------------------------------------------------
  // Control copies
  // --------------------------------------------------------------------------
  logic read;

  assign read = word[SPI_WORD_BITS-1];

  capture_spi_copy copy_a (
    .clk, .reset(reset[0]), .other_1(state[1]), .other_2(state[2]),
    .start(start[0]), .read, .state(state[0]));
  capture_spi_copy copy_b (
    .clk, .reset(reset[1]), .other_1(state[0]), .other_2(state[2]),
    .start(start[1]), .read, .state(state[1]));
  capture_spi_copy copy_c (
    .clk, .reset(reset[2]), .other_1(state[0]), .other_2(state[1]),
    .start(start[2]), .read, .state(state[2]));

  logic [2:0][5:0] controls;

  for (genvar copy = 0; copy < 3; copy++) begin : g_view
    spi_state_t state_copy;
    assign state_copy     = state[copy];
    assign controls[copy] = {state_copy.busy, state_copy.sck, state_copy.csn, state_copy.sdio_oe,
                             state_copy.shift, state_copy.sample};
  end

  logic busy;
  logic shift;
  logic sample;

  // pads driven by the vote, without a flop after it
  tmr_vote #(.WIDTH(6)) control_vote (
    .a(controls[0]), .b(controls[1]), .c(controls[2]),
    .q({busy, spi_sck, spi_csn, spi_sdio_oe, shift, sample}));

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------
  // The shift register and the read byte are datapath, moved by the voted
  // shift and sample pulses.
  logic                     start_voted;
  logic                     load;
  logic [SPI_WORD_BITS-1:0] shifter;

  tmr_vote #(.WIDTH(1)) start_vote (.a(start[0]), .b(start[1]), .c(start[2]), .q(start_voted));

  assign load = start_voted && !busy;

  // SDIO from the pad is asynchronous
  (* async_reg = "true" *) logic sdio_meta = 1'b0;
  (* async_reg = "true" *) logic sdio_in   = 1'b0;

  always_ff @(posedge clk) begin
    sdio_meta <= sdio_pin;
    sdio_in   <= sdio_meta;
  end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      shifter   <= '0;
      read_data <= '0;
    end else begin
      if (load)        shifter <= word;
      else if (shift)  shifter <= {shifter[SPI_WORD_BITS-2:0], 1'b0};
      if (load)        read_data <= '0;
      else if (sample) read_data <= {read_data[6:0], sdio_in};
    end

  assign spi_sdio_out = shifter[SPI_WORD_BITS-1];

endmodule
