# ooc_adc_capture.md : ADC capture timing alone, sclk and sample_clk

## Command

`nextpnr-ecp5 --out-of-context` refuses the unit, because DELAYF and IDDRX2F
must connect to a pin-constrained PIO ("DELAYF 'dl' must be connected directly
to top level input or output"). The unit was therefore placed in context, inside
`rtl/capture/timing/adc_capture_harness.sv`, which puts the ADC pads on bank 6
pins as LVDS, keeps the serial port as pins, shifts the register bus in from one
pin and folds samples and responses into registered parity pins. The bit clock
is constrained at 374 MHz, so nextpnr derives 187 MHz for `sclk` through
ECLKSYNCB and CLKDIVF. `sample_clk` and `sample_clk_q` are pins at 107 MHz.

```
rtl/capture/timing/run_timing.sh      # SEED=1 by default
  yosys: read_slang -v cells_bb.v --best-effort-hierarchy --top adc_capture_harness <sources>
         synth_ecp5 -nowidelut -top adc_capture_harness
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed 1
         --lpf rtl/capture/timing/adc_capture_harness.lpf --report report.json --detailed-timing-report
  python3 rtl/capture/timing/check_crossings.py report.json
```

## Result

| Item | Value |
|---|---|
| LUT4 of the unit alone (yosys) | 8,681 and 315 CCU2C |
| Flops of the unit alone | 3,974 |
| LUT4 placed, unit and harness (nextpnr, with carry halves) | 9,305 |
| Flops placed, unit and harness | 4,060 |
| EBR, MULT18X18D, LUT RAM | 0, 0, 0 |
| IOLOGIC | 17 DELAYF with 17 IDDRX2F, 1 ECLKSYNCB, 1 CLKDIVF |
| `sample_clk` | 122.34 MHz, target 107, met |
| `sample_clk_q` | 533.62 MHz, target 107, met |
| `sclk` | 141.58 MHz, target 187, missed (operating clock 140) |

The three copies of the alignment sequencer take about 1,860 LUT-equivalents,
those of the read side 1,660, the settings 1,700 and the datapath about 3,300.

The routed crossings, from `check_crossings.py`:

```
ok   posedge sclk -> posedge sample_clk     2.90 ns, bound 12.50 ns (buffer and synchronizer inputs)
     unit.gearbox.xfer_entry_TRELLIS_FF_Q_286 -> unit.reader.xfer_read_TRELLIS_FF_Q_16
ok   posedge sclk -> negedge sample_clk     1.11 ns, bound  3.12 ns (marker into the falling sampler)
ok   posedge sclk -> posedge sample_clk_q   0.97 ns, bound  3.12 ns (marker into the quarter sampler)
ok   posedge sclk -> negedge sample_clk_q   1.13 ns, bound  3.12 ns (marker into the quarter sampler)
```

## Causes and fixes

The first run gave 90 MHz on `sclk` and 92 MHz on `sample_clk`. Each run
showed one worst path per clock, and each was fixed in turn:

| Run | `sclk` MHz | `sample_clk` MHz | Worst path | Fix |
|---|---|---|---|---|
| 1 | 90.2 | 92.3 | residue as a carry-chain sum and modulo, 11.4 ns; arg-max of the four quarter counts every cycle | mod-3 tree of bit pairs; arg-max one quarter per cycle after the run |
| 2 | 112.5 | 124.7 | register decode from the bus inputs into the sequencer copies | request registered once at the input |
| 3 | 115.5 | 118.9 | voted epoch and position into the 10:1 lane multiplexer and pattern compare | select registered one word ahead, compare after the sample register |
| 4 | 118.3 | 126.4 | eye center arithmetic of the sequencer | center in two steps of one adder |
| 5 | 123.5 | 123.0 | `tmr_scrub_timer` strobe, a decode of its voted count, fanned out to every setting | strobe registered per copy in the unit |
| 6 | 124.8 | 124.7 | voted lane index into the 17:1 scan multiplexer | lane select registered |
| 8 | 126.6 | 120.9 | register read multiplexer | lane readback formed beside the others |
| 9 | 114.2 | 125.5 | command refusal into the sequencer copies (placement) | accepted commands registered |
| 10 | 132.6 | 124.0 | OR of the sequence words into the sequencer | flags registered per copy |
| 11 | 136.5 | 120.4 | scan record: increment, then compare of the run length | compare the run length before the increment |
| 12 | 142.4 | 120.5 | lane match flags reduced in the sequencer's next state | offsets evaluated in a state of their own |
| 13 | 141.6 | 122.3 | sequencer phase decode behind the vote | open |

Run 7 was stopped before placement. The last path, from report.json, has
1.66 ns of logic and 5.40 ns of routing:

```
clk-to-q  0.40   0.40 unit.aligner.copy_a.state_TRELLIS_FF_Q_18
logic     0.18   1.23 unit.aligner.copy_a.next_LUT4_Z_83_B_LUT4_Z      (vote)
logic     0.18   2.96 unit.aligner.copy_a.next_LUT4_Z_104_B_LUT4_D_Z_LUT4_Z_1
logic     0.18   4.92 unit.aligner.copy_a.next_LUT4_Z_35_D_LUT4_Z_D_LUT4_Z
logic     0.18   6.94 unit.aligner.copy_a.next_LUT4_Z_115
setup     0.00   7.06 unit.aligner.copy_a.state_TRELLIS_FF_Q_39
```

## Open

`sclk` misses its 187 MHz target by 24% and clears the 140 MHz operating clock
by 1%, so the unit is not closed. The remaining paths are inside the alignment
sequencer copies: the vote of a 118-bit state followed by six levels of
next-state logic, mostly routing. Closing them needs the sequencer split into
smaller machines (scan tracker, timers and phase) with registered conditions,
which was not done. Only
seed 1 was run. The harness has no placement regions, so the copies were not
placed in their stripes, and `sample_clk` and `sample_clk_q` are unrelated pins
here, so the quarter sampler retiming paths (`sample_clk_q` to `sample_clk`,
1.57 ns in run 1) were reported but not constrained. Hold was not checked.

## 2026-12-21: area reduction and the 187 MHz harness

The unit took 8,681 LUT4, 315 CCU2C (9,311 LUT4 equivalents, a carry cell
counted as two) and 3,974 flops per instance, against a target of 3,500
equivalents each. Most of it was in three places. The 135 `tmr_setting`
copies cost 621 LUT4 a copy, about 7 per setting bit. The sequencer and read
copies held their full arithmetic three times (633 and 533 equivalents a
copy). In the datapath the lane window was a 10:1 multiplexer per sample bit
(about 1,200 LUT4), the buffer read a binary 8:1 multiplexer of 129 bits (774)
and every sequencer copy carried its own 6:1 multiplexer of the serial words.

```
TMPDIR=/tmp yosys -p "read_slang --best-effort-hierarchy --top adc_capture $(yosys-config --datdir)/ecp5/cells_bb.v \
  rtl/common/blm_pkg.sv rtl/tmr/*.sv <rtl/capture/sources.f>; hierarchy -check -top adc_capture; \
  synth_ecp5 -nowidelut -top adc_capture; stat -top adc_capture; write_json adc_capture.json"
python3 scripts/check_copies.py adc_capture.json --top adc_capture
OUT=build/capture_area/timing rtl/capture/timing/run_timing.sh     # seeds 1, 2 and 3 side by side
```

The fixes, in the order they paid:

- Settings sit in three `tmr_setting_bank` instances: the host words (9 x
  16), the lanes (18 x 10, `{position, tap}` per lane, the frame tap and the
  calibrated flag) and the kept result with the started flag (1 x 8). The
  scrub timers are gone. The sequencer reads its serial words through the
  host bank's read port, so the per-copy word multiplexers went too.
- The frame lane is scanned first, and each data lane searches its position
  right after its own scan, so a lane's tap and position are written as one
  bank word. The result is the same first clean position per lane.
- Relocks, alarms and the phase count are single status registers.
- Each lane takes its sample through a four-stage shifter on a start
  registered one word ahead (36 LUT4 a lane), and the buffer read is an
  AND-OR on a one-hot pointer (5 LUT4 a bit).
- The quarter counts circulate through four slots past one incrementer, and
  the decision compares slots 0 and 1 for three cycles, so neither a count
  multiplexer nor a winner register is left. The kept result is written in
  the cycle of the decision, which removed eight flops a copy and their
  guards.

The following table compares the synthesis. Each copy module is counted
once, the unit has three of each.

| Block | Before LUT4 | Before CCU2C | Before LUT4 eq. | Before flops | After LUT4 | After CCU2C | After LUT4 eq. | After flops |
|---|---|---|---|---|---|---|---|---|
| `capture_align_copy` | 563 | 35 | 633 | 118 | 346 | 29 | 404 | 118 |
| `capture_read_copy` | 443 | 45 | 533 | 117 | 240 | 20 | 280 | 92 |
| `capture_frame_copy` | 62 | 4 | 70 | 18 | 50 | 0 | 50 | 14 |
| `capture_spi_copy` | 50 | 3 | 56 | 17 | 49 | 5 | 59 | 17 |
| `capture_start_copy` | 50 | 3 | 56 | 18 | 29 | 3 | 35 | 12 |
| `capture_toggle_copy` | 3 | 0 | 3 | 3 | 3 | 0 | 3 | 3 |
| `tmr_setting_copy`, all of one copy | 621 | 0 | 621 | 288 | | | | |
| `tmr_scrub_timer_copy`, both of one copy | 36 | 12 | 60 | 24 | | | | |
| `tmr_setting_bank_copy`, host, lane and kept | | | | | 181 | 3 | 187 | 310 |
| `tmr_sync_copy` and marker samplers, all of one copy | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 34 |
| datapath | 3,197 | 9 | 3,215 | 2,063 | 2,402 | 13 | 2,428 | 2,116 |
| unit | 8,681 | 315 | 9,311 | 3,974 | 5,096 | 193 | 5,482 | 3,916 |

The datapath after holds the gearbox (848 with its buffer), the buffer read
(776), the register window with the host bank multiplexer and voters (418),
the lane bank multiplexer, its voters and the DELAYF votes (337) and the bank
decoders. The copy check finds 13 protected blocks with equal copies and
1,800 protected flops. Both instances take 10,964 LUT4 equivalents against
the 7,000 of the target, so the area target is missed by 3,964.

The floor of this design explains most of the miss. The buffer read of 129
bits from 8 entries takes 653 LUT4 and the 16 lane shifters 576, whatever
protection is used. The 288 setting bits cost about 3.5 LUT4 each in the
banks, because the lane and host words are narrow and each word costs a
clock-enable decode in every copy, and the 278 dynamic bits of a copy cost
about 3 LUT4 a copy each with their votes. The measurement alone needs 65
count bits for an exact most frequent quarter of 4,096 transitions.

### Timing

The harness run now places three seeds side by side. `sample_clk` and
`sample_clk_q` meet 107 MHz and the crossings stay within their bounds, but
`sclk` misses 187 MHz on every seed:

| Seed | `sclk` MHz | `sample_clk` MHz | `sample_clk_q` MHz | Worst `sclk` path |
|---|---|---|---|---|
| 1 | 132.08 | 119.33 | 409.17 | lane bank scrub state to `selected`, 7.57 ns |
| 2 | 138.87 | 119.80 | 434.40 | the same, 7.20 ns |
| 3 | 140.10 | 130.23 | 424.45 | the same, 7.14 ns |

```
ERROR: Max frequency for clock '$glbnet$sclk': 132.08 MHz (FAIL at 187.06 MHz)
clk-to-q  0.40  0.40 unit.aligner.lane_bank.copy_b.state_TRELLIS_FF_Q_8
setup     0.00  7.57 unit.aligner.lane_bank.selected_TRELLIS_FF_Q_7
1.84 ns logic, 5.74 ns routing, 8 logic cells
ok   posedge sclk -> posedge sample_clk   3.04 ns, bound 12.50 ns (buffer and synchronizer inputs)
ok   posedge sclk -> negedge sample_clk   1.27 ns, bound  3.12 ns (marker into the falling sampler)
```

The worst path of every seed is inside `tmr_setting_bank`: the vote of the
scrub word, the read select, the word decode and an AND-OR over 18 words into
the registered read word. The host bank (9 words) has the same path at about
129 MHz. Seed 1 is below the 140 MHz operating clock, where the previous
design reached 141.6 MHz on the same seed. The bank needs its decode
registered, one cycle ahead of the read and scrub select, before any unit can
run it at 187 MHz.

The unit's own paths behind the bank were found with a copy of the bank whose
decode output was registered, for timing only and not simulated. Thirteen runs
of one to three seeds removed, in turn, the lane register decode in front of
the bank read (the answer now comes one cycle later), a combinational fetch
request into the bank read port, the sequencer's bank write, the DELAYF
control decode into the IO logic (now a vote of registered one-hot lanes per
pin), the frame restart, the serial port start, the run comparisons in the tap
record, the frame pattern behind the vote, the gearbox base, the lane
increment behind the position decision and the timer load behind the
decrement. With that bank copy the last run gave 183.9, 180.0 and 180.6 MHz.
Two of its worst paths are the bank's write-enable decode of the voted lane
word (5.56 ns), the third runs from a sequencer vote through the step logic
into the timer (5.44 ns).

Placed with the harness, the unit takes 5,728 TRELLIS_COMB and 4,002 flops,
17 DELAYF with IDDRX2F, one ECLKSYNCB and one CLKDIVF, and no EBR, multiplier
or distributed RAM.

### Not met or not checked

The area target and the 187 MHz `sclk` target are not met. Hold time was not
checked. The harness has no placement regions, so the copies were not placed
in their stripes, and the votes of other copies' state, already 0.7 to 1.4 ns
of routing here, will grow. The register window now answers four cycles after
`reg_valid` instead of three. `capture_fourstate` takes 73 to 97 s on this
machine under load, against 88 s for the previous design, because the
alignment runs about 10% longer in simulated time. It runs with `SCAN_DWELL`
at 2, so a scan can miss the one edge of a lane. The previous sequence timing
passed seeds 1 to 7, the first version of the new one failed seeds 5 and 7,
and the final one, whose dwell step matches the previous cycle count, passes
seeds 1 to 7.

## 2026-12-21: setting bank word select from flops

The worst `sclk` path of every seed ran through `tmr_setting_bank`: the vote
of the binary scrub word, the read or scrub select, the word decode and the
AND-OR into `selected`. The scrub sequencer of each bank copy now also holds
its word as a one-hot select, which rotates when the index steps and is
reloaded from the vote every cycle with the rest of the sequencer. The word
enables of the copies and the scrub select of the multiplexer are a vote of
these flops. A register read still decodes `read_word` in the cycle of
`read`, so the bank's ports keep their timing.

With only that change the three seeds gave 149.7, 150.4 and 143.1 MHz. Abc
mapped the AND-OR inside the unit with the select entering at the fourth
level, balanced for the word votes in front of it rather than for the select.
The AND-OR is therefore a kept module of its own (`tmr_setting_bank_mux`),
which takes the select through at most three levels and costs 68 LUT4 in
this unit. The
previous bank was run from a copy of the tree with the same commands
(synthesis as above, `run_timing.sh` with seeds 1 to 3).

The following table compares the unit before and after the change.

| Item | Before | After |
|---|---|---|
| LUT4 of the unit alone (yosys) | 5,083 and 193 CCU2C | 5,236 and 193 CCU2C |
| Flops of the unit alone | 3,916 | 3,997 |
| TRELLIS_COMB placed with the harness, seed 1 | 5,725 | 5,862 |
| `sclk`, seeds 1, 2, 3 (MHz) | 140.43, 139.06, 137.82 | 169.72, 166.42, 174.58 |
| `sample_clk`, seeds 1, 2, 3 (MHz) | 119.12, 117.86, 118.44 | 120.11, 114.56, 124.77 |

The 81 flops are the one-hot words of the lane bank (18) and the host bank
(9) in each copy. The kept bank has one word, and its select is a constant.

```
ERROR: Max frequency for clock 'sclk': 166.42 MHz (FAIL at 187.06 MHz)
clk-to-q  0.40  0.40 unit.regs.stage_word_TRELLIS_FF_Q
logic     0.18  1.50 unit.regs.host_bank.read_word_LUT4_Z_3
logic     0.18  3.74 unit.regs.host_bank.decode.one_hot_LUT4_Z
logic     0.18  5.89 unit.regs.host_bank.mux.choice_LUT4_Z_7
setup     0.00  6.01 unit.regs.host_bank.selected_TRELLIS_FF_Q_7
1.48 ns logic, 4.53 ns routing, 6 logic cells
```

The worst path of every seed is now a register read of the host bank: the
registered request of the window, its read and word select
(`stage_host_read || fetch_read` and `stage_host_read ? stage_word :
fetch_word`), the read decode and the AND-OR, five or six LUT levels with 4.4
to 4.6 ns of routing. The bank cannot register that decode without answering
a cycle later, so the next step is a read word that the window registers
itself. That was not done here. The 187 MHz target is still missed, hold was
not checked and the harness has no placement regions. The crossings stay
within their bounds on all three seeds.
