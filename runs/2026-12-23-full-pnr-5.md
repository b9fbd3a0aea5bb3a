# Full place and route after the crossing status mends, 2026-12-23

Every run used nextpnr-ecp5 0.11 (`--85k --package CABGA756 --speed 8`,
`constraints/blm_top.lpf`, no allow-fail option) on the netlist of commit
d89af2a, whose RTL is unchanged up to this record. The RTL change since the
last record (netlist of commit 24773eb) is small: the per-copy ADC aligned
flags clear with their copy's `sclk_reset`, the per-copy timing unsync flags
are set with their copy's sample reset, the ADC sample status flop clears
with the sample domain reset except for the kept phase result, and every flop
that launches a synchronizer crossing has a start value. Before, STATUS kept
an ADC aligned while its domain was reset with the bit clock stopped, and
read it unknown in four-state simulation when the clock had never run.

| Item | 24773eb | d89af2a |
|---|---|---|
| LUT4 | 50,842 | 50,815 |
| CCU2C | 5,953 | 5,953 |
| LUT4 sites (CCU2C as 2) | 62,748 (75.0%) | 62,721 (75.0%) |
| TRELLIS_COMB after packing | 65,552 | 65,525 |
| Flops | 44,887 | 44,890 |
| Protected flops | 19,854 | 19,857 |

The runs are listed in the following table. Each is one `make pnr` target,
and the eight ran side by side.

| Run | Command | Placement | Route |
|---|---|---|---|
| seed 1 to 4 without regions | `make pnr SEED=n REGIONS=off PNR_TIMEOUT=6000 ROUTE_OPTIONS="--router router1 --timing-driven"` | static, 11 to 12 min | router1, timing driven |
| seed 2 without regions, route again | the same with `PNR_TIMEOUT=12000`, alone on the machine | kept | router1, timing driven |
| seed 1 to 4 with regions | `make pnr SEED=n PNR_TIMEOUT=2700` | static with the three bands, 13 to 19 min, then the repair | router1, congestion driven, stopped at 45 min |

## 1 Routes without regions

Seeds 3, 4 and 1 routed completely (`Info: Routing complete.`), in 20, 37
and 53 minutes of router1. Seed 3 had not finished in 113 minutes on the last
netlist. Seed 2, which routed in 70 minutes on the last netlist, was stopped
by the 100-minute limit with 2,209 of about 278,700 arcs left, at 10 to 60 s
for each further 1,000. Its route was run again from the same placement with
a 200-minute limit and finished in 108 minutes (`Router1 time 6466.00s`), so
all four seeds of this netlist have routed figures.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seeds 1, 2, 4 of the last record |
|---|---|---|---|---|---|---|
| `sample_clk` | 80 | 77.0 | 73.8 | 77.5 | 75.9 | 84.4, 80.2, 79.5 |
| `adc_a_sclk` | 140 | 106.2 | 124.3 | 138.2 | 118.1 | 111.8, 133.0, 112.4 |
| `adc_b_sclk` | 140 | 155.4 | 164.3 | 165.0 | 143.8 | 160.1, 154.6, 166.0 |
| `eth_tx_clk` | 125 | 110.5 | 122.7 | 112.1 | 116.9 | 112.9, 95.9, 103.6 |
| `eth_rx_clk` | 125 | 169.4 | 156.2 | 148.6 | 169.3 | 164.4, 151.6, 167.0 |
| `ctrl_clk` | 50 | 71.4 | 63.1 | 62.8 | 66.8 | 64.2, 69.6, 62.0 |
| `sdram_clk` | 100 | 226.6 | 240.1 | 204.3 | 194.1 | met |
| `sample_clk_q` | 80 | 413.6 | 346.0 | 424.4 | 365.2 | met |
| global lines | | 14 of 14 | 14 of 14 | 14 of 14 | 14 of 14 | 14 of 14 |
| crossing check | | fails | fails | fails | pass | pass, pass, fails |

`sample_clk` misses its target on all four seeds, by 2.5 to 6.2 MHz, after
two of three seeds met it on the last netlist. The worst path differs from
seed to seed, as before: on seeds 3 and 4 it runs inside one channel from the
sample register to a copy of the baseline accumulator (37 to 39 LUT levels,
3.5 to 3.8 ns logic, 8.8 to 9.3 ns routing), on seed 1 from a capture buffer
controller copy into a block RAM of channel 4 (0.90 ns logic, 11.50 ns
routing, one hop of 5.76 ns), and on seed 2 from a copy of channel 4's setting
bank into its multiplier product register (3.25 ns logic, 9.90 ns routing,
one hop of 4.75 ns). None of these paths runs through the flops changed
since the last record, so the figures move with the placement, and the
design meets 80 MHz only on some placements.

`adc_a_sclk` and `eth_tx_clk` keep the causes of the last two records. On
seeds 1, 3 and 4 the reset synchronizer `control.sequencer.adc_a_sync` sits
in the control unit and drives the ADC A bridge and capture copies across the
device (0.18 ns logic, 6.4 to 8.6 ns routing, one hop of 3.8 to 5.3 ns), and
on seed 2 the ADC A register window's limit logic is the worst (0.72 ns
logic, 6.93 ns routing, one hop of 3.36 ns). On every seed the `eth_tx_clk`
path runs from the register bridge into the network unit's setting banks (1.4
to 1.9 ns logic, 6.1 to 7.2 ns routing). Seed 3's `adc_a_sclk` of 138.2 MHz
and seed 2's `eth_tx_clk` of 122.7 MHz are the best of any route so far.

```
ERROR: Max frequency for clock                      'adc_a_sclk': 138.22 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                      'eth_tx_clk': 112.07 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                      'sample_clk': 77.47 MHz (FAIL at 80.00 MHz)
```

`scripts/check_crossings.py` passes seed 4 and fails seeds 1 and 3 on the
timing stream row, whose four capturing flops are reached with a spread of
0.59 and 0.62 ns against 0.50 ns (0.49 ns on seed 2), and seeds 2 and 3 on
the frame buffer's reset request into `eth_tx_clk` (8.38 and 8.01 ns against
8.00 ns, a recovery bound). Seed 3:

```
  sample_clk -> eth_tx_clk        21  frame buffer reset requests                  8.01*  8.00 rec  OVER
  timing                          25  spread over 4 capturing flops                 0.62      0.50  OVER
23 crossings, 0 unlisted, 2 bounds exceeded
```

The seed 3 configuration packs with `ecppack --compress` into 1,572,111
bytes (not committed). `runs/2026-12-23-placement-seed3-noregions.png` shows
the placement of seed 3: copy A red, B green, C blue and datapath grey, mixed
over the whole device because no region script was given.

The changed crossing lines reach their first flops in 1.3 to 1.8 ns (ADC
aligned flags, row 19). The permit pin is reached from its launching flops
in 9.38, 5.31, 8.28 and 7.64 ns at the I/O cell input (seeds 1 to 4).
On seed 4 that is 0.40 ns clock-to-Q from a clock monitor flag, two LUT
levels of 0.18 ns and 6.88 ns of routing, of which the last route from the
vote at column 69 to the pad at column 0 takes 3.73 ns.

## 2 Placement with the regions

All four seeds legalised with the three bands. The repair moved 1,350, 1,529,
1,364 and 1,452 stray copy cells back into their stripes, and
`check_regions.py` on the repaired placement passes on every seed:

```
check_regions: region A: 14406 cells, rows 2 to 73
check_regions: region B: 14405 cells, rows 13 to 83
check_regions: region C: 14405 cells, rows 23 to 93
check_regions: 1068 carry cells without a copy name counted with their chain's copy
check_regions: 0 copy cells outside their region
check_regions: nearest tiles of two copies in one column are 2 rows apart
```

The routes were stopped by `timeout` at 45 minutes, having routed 62,428,
68,936, 74,567 and 89,384 of about 278,700 arcs (22% to 32%), the rate of the
last record, where 90 minutes gave 27% to 34%. No route with the regions
exists.

## 3 Other sign-off checks on this netlist

| Check | Result |
|---|---|
| `make copies` | 145 protected blocks, 19,857 protected flops, netlist rules hold |
| `make faultinj` (`--jobs 6`, 376 s) | all 19,857 protected flops flipped once and masked, both planted flips caught, three control flips masked |
| `make model`, `make -C model model-bugs` | the four passing runs pass with the state counts of runs/model.md, and all 12 planted-bug variants fail |
| `.ci/run` on a clean clone of commit c4dd5a4, empty home | 78 passed, 1 failed (the known miss `top/protocol_reload`), 10 min 14 s |
| `timing_trigger` out of context, 107 MHz | `sample_clk` 116.8 MHz, seed 1 |
| `net_core` out of context, 167 MHz | `eth_rx_clk` 175.0, `eth_tx_clk` 178.0, `ctrl_clk` 159.1 MHz, seed 1 |
| `control_top` out of context | `ctrl_clk` 76.3 MHz against 67, every far clock met, seed 1 |
| `adc_capture` harness, 187 MHz `sclk` | `sclk` 168.5 MHz, seed 1, worst path from the register window into the host setting bank's word select (6 LUT levels) |

## 4 Not run or not met

Hold is not reported by nextpnr 0.11 and is not checked. `adc_a_sclk`,
`eth_tx_clk` and `sample_clk` miss their targets on every seed. No route
with the regions exists. The permit row is read at the I/O cell input, not at
the pad, and the output buffer delay was not read.
