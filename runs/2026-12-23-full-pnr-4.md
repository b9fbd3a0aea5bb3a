# Full place and route after the receiver and crossing mends, 2026-12-23

Every run used nextpnr-ecp5 0.11 (`--85k --package CABGA756 --speed 8`,
`constraints/blm_top.lpf`, no allow-fail option) on the netlist of commit
24773eb, whose RTL is unchanged up to this record. The RTL changes since the
last record (netlist of commit fb910c3) are small: the timing receiver
computes its CRC remainder from the whole window at every byte, the
synchronizer flops have start values, the echo reply checksum is 0xFFFF
where the update gives 0x0000, `phy_reset_n` is tied high, and the network
queue flags, the ADC status and the control status synchronizers are fed
from flops. The netlist grew by 19 LUT4 sites and 86 flops.

| Item | fb910c3 | 24773eb |
|---|---|---|
| LUT4 | 50,823 | 50,842 |
| CCU2C | 5,953 | 5,953 |
| LUT4 sites (CCU2C as 2) | 62,729 (75.0%) | 62,748 (75.0%) |
| Flops | 44,801 | 44,887 |
| Protected flops | 19,836 | 19,854 |

The runs are listed in the following table. Each is one `make pnr` target.

| Run | Command | Placement | Route |
|---|---|---|---|
| seed 1 to 4 without regions | `make pnr SEED=n REGIONS=off ROUTE_OPTIONS="--router router1 --timing-driven"` | static, 8 to 10 min | router1, timing driven |
| seed 1 to 4 with regions | `make pnr SEED=n PNR_TIMEOUT=5400` | static with the three bands, 12 to 16 min, then the repair | router1, congestion driven, stopped at 90 min |

## 1 Routes without regions

Seeds 1 and 4 routed completely, seed 1 in 22 minutes and seed 4 in 19 minutes
of router1 (`Info: Routing complete.`), with the other runs of this record
beside them on the machine. Seed 2 finished after 70 minutes of router1. Seed 3 had 110,159 arcs left after 72 minutes, 95,408 after 100
minutes and 94,180 after 113 minutes, when it was stopped, so it has no
timing figures.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seeds 1, 2, 4 of the last record |
|---|---|---|---|---|---|---|
| `sample_clk` | 80 | 84.4 | 80.2 | - | 79.5 | 78.6, 75.3, 77.5 |
| `adc_a_sclk` | 140 | 111.8 | 133.0 | - | 112.4 | 98.3, 103.7, 114.0 |
| `adc_b_sclk` | 140 | 160.1 | 154.6 | - | 166.0 | 160.8, 162.2, 157.7 |
| `eth_tx_clk` | 125 | 112.9 | 95.9 | - | 103.6 | 103.2, 105.8, 105.5 |
| `eth_rx_clk` | 125 | 164.4 | 151.6 | - | 167.0 | 175.8, 180.8, 164.6 |
| `ctrl_clk` | 50 | 64.2 | 69.6 | - | 62.0 | 63.5, 64.5, 64.9 |
| `sdram_clk` | 100 | 260.2 | 236.0 | - | 215.2 | met |
| `sample_clk_q` | 80 | 433.3 | 451.7 | - | 373.1 | met |
| global lines | | 14 of 14 | 14 of 14 | - | 14 of 14 | 14 of 14 |
| crossing check | | pass | pass | - | fails | pass, pass, fails |

Seeds 1 and 2 are the first routes of the image that meet `sample_clk`, and
seed 2 gives the best `adc_a_sclk` so far (133.0 MHz). The worst `sample_clk`
path of seed 1 is inside channel 3, from the sample register to a copy of the
baseline accumulator (3.86 ns logic, 7.99 ns routing, one hop of 2.43 ns from
row 75 to row 44), and that of seed 2 is the same kind of path in channel 14
(4.14 ns logic, 8.32 ns routing). On seed 4 it is the register bus into the
timing unit's setting bank (2.38 ns logic, 10.21 ns routing, one hop of 3.91
ns from column 73 to column 7), a write strobe that passes eight LUT levels.
These paths differ from seed to seed, and none of them runs through the logic
changed since the last record.

`adc_a_sclk` and `eth_tx_clk` keep the causes of the last record on every
seed. The reset synchronizer `control.sequencer.adc_a_sync` sits in the
control unit and drives the ADC A bridge and capture registers across the
device (0.86 ns logic, 6.66 to 8.08 ns routing, one hop of 4.0 to 4.9 ns),
and the `eth_tx_clk` path runs from the register bridge into the network
unit's setting banks (1.84 to 2.02 ns logic, 7.02 to 8.60 ns routing).

```
ERROR: Max frequency for clock                      'adc_a_sclk': 111.82 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                      'eth_tx_clk': 112.94 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                      'sample_clk': 84.40 MHz (PASS at 80.00 MHz)
```

The route stage exits with an error whenever a clock fails, so `make pnr`
stops before `check_globals.py` and `check_crossings.py`. Both were run by hand on each finished route with the arguments of the
Makefile, and a later commit of this landing makes `make pnr` run them in
that case too.
`scripts/check_crossings.py` passes seeds 1 and 2 and fails seed 4 on the timing
stream row, whose four capturing flops are reached with a spread of 0.94 ns
against the 0.50 ns of Specification section 2.4:

```
  timing                          25  spread over 4 capturing flops                 0.94      0.50  OVER
  sample_clk -> eth_tx_clk        21  frame buffer reset requests                  7.41*  8.00 rec  ok
23 crossings, 0 unlisted, 1 bounds exceeded
```

The new crossing lines (the per-copy ADC aligned flags, the queue flags)
reach their first flops in 1.4 to 1.7 ns. The seed 4 configuration packs
with `ecppack --compress` into 1,576,403 bytes (not committed).
`runs/2026-12-23-placement-seed1-noregions.png` shows the placement of
seed 1: copy A red, B green, C blue and datapath grey, mixed over the whole
device because no region script was given.

## 2 Placement with the regions

All four seeds legalised with the three bands, seed 2 among them, which had
not finished in 51 minutes in the last record. The repair moved 1,465, 1,549,
1,506 and 1,575 stray copy cells back into their stripes, and
`check_regions.py` on the repaired placement (`route_input.json` with
`placement.tsv`, the check that `make pnr` now runs after the route stage)
passes on every seed:

```
check_regions: region A: 14405 cells, rows 2 to 73
check_regions: region B: 14404 cells, rows 13 to 83
check_regions: region C: 14404 cells, rows 23 to 93
check_regions: 1068 carry cells without a copy name counted with their chain's copy
check_regions: 0 copy cells outside their region
check_regions: nearest tiles of two copies in one column are 2 rows apart
```

The routes did not finish. After about 20 minutes router1 had routed 61,000
to 75,000 of the 278,590 arcs, at 10 to 26 s for each further 1,000, about the
rate of the last record, and when `timeout` stopped them at 90 minutes they
had routed 76,258 to 95,110 arcs (27% to 34%). `make pnr` then ran the
region check on the repaired placement, which passed on all four seeds as
above, and failed the target with the timeout's status 124.

## 3 Other sign-off checks on this netlist

| Check | Result |
|---|---|
| `make copies` | 145 protected blocks, 19,854 protected flops, netlist rules hold |
| `make faultinj` (`--jobs 6`, 375 s) | all 19,854 protected flops flipped once and masked, both planted flips caught, three control flips masked |
| `make model`, `make -C model model-bugs` | the four passing runs pass with the state counts of runs/model.md, and all 12 planted-bug variants fail |
| `make test` on a clean clone of commit ec63fcc, empty home | 75 passed, 1 failed (the known miss `top/protocol_reload`), 11 min 49 s |
| `timing_trigger` out of context, 107 MHz | `sample_clk` 111.3 MHz, seed 1 |
| `net_core` out of context, 167 MHz | `eth_rx_clk` 179.4, `eth_tx_clk` 166.3, `ctrl_clk` 151.0 MHz, seed 1 |
| `control_top` out of context | `ctrl_clk` 76.3 MHz against 67, every far clock met, seed 1 |
| `adc_capture` harness, 187 MHz `sclk` | `sclk` 165.4 MHz, seed 1, the same lane bank paths as before |

## 4 Not run or not met

Hold is not reported by nextpnr 0.11 and is not checked. `adc_a_sclk` and
`eth_tx_clk` miss their targets on every seed, and `sample_clk` misses on
seed 4. No route with the regions exists. The permit row is read at the I/O
cell input, not at the pad.
