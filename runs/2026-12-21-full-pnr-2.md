# Full place and route, second day of runs, 2026-12-21

Every run used nextpnr-ecp5 0.11 (`--85k --package CABGA756 --speed 8`,
`constraints/blm_top.lpf`, `--placer static`, `--router router2`, no
allow-fail option) on a netlist linked by `flow/synth_units.py`. Runs A to C
used the RTL of commit 5950cae with the clock buffer change of commit
ff99b87, and runs B and C the region scripts of commit b7155b2. Runs D and E
used commit 175cdd8. Placement figures are nextpnr's estimates after
placement, before any routing, because no run finished routing.

| Run | Netlist | Regions | Seed |
|---|---|---|---|
| A | 5950cae with ff99b87's clock buffers | none | 1 |
| B | the same | bands, repair | 1 |
| C | the same | bands, repair | 2 |
| D | 175cdd8 | bands, repair, multiplier windows | 1 |
| E | 175cdd8 | none | 1 |

## Global clock lines

The first full run (commit d2657a5) promoted every clock to a global net, but
nextpnr routed only 11 of the 14 on global lines. It gives only lines 0 to 7
to a clock that also reaches a block RAM or DCSC pin, it hands lines out in
reverse order of buffer creation, and each clock takes the lowest free line.
The four DCSC inputs took lines 0 to 3, and the next four clocks took 4 to 7
whether they needed them or not. `sample_clk`, `eth_tx_clk` and `ctrl_clk`,
which reach block RAM, then found no line and were left to the general
routing. `scripts/check_globals.py` reads the log and netlist of a run and
fails on this:

```
sample_clk     clocks.sample_select   28787  yes    -  FAIL not on a global line
eth_tx_clk     clocks.eth_tx_buffer    2867  yes    -  FAIL not on a global line
ctrl_clk       clocks.ctrl_buffer      3589  yes    -  FAIL not on a global line
check_globals: 11 of 14 clock buffers on their global lines
```

The buffers of the block RAM clocks were renamed so that they sort last and
are served first, and the ADC divided clocks got their own buffers (commit
ff99b87, Clock Generation document, section 5). Every later run gave:

```
routing clock net $glbnet$clocks.machine_os using global 0
...
routing clock net $glbnet$rgmii_rxc$TRELLIS_IO_IN using global 4
routing clock net sample_clk using global 5
routing clock net eth_tx_clk using global 6
routing clock net ctrl_clk using global 7
routing clock net sdram_capture_clk using global 8
...
routing clock net adc_a_sclk using global 13
```

## Regions

With the two-stripe regions of the first run, the refinement of both placers
stalled in its first iteration. A profile of the stalled process showed it
looping in the random site search of the refinement, testing the region of
each drawn site. The search is limited to a small window around the cell,
clamped to the bounding box of its region, and a cell that the legaliser had
left in the rows of another region between its own two stripes never draws a
legal site. Each unit now keeps its three copies in one band of three
stripes, so every region is one rectangle, and the refinement finishes.

nextpnr still leaves copy cells outside their stripe, because a refinement
swap does not test the region of the cell it displaces. `scripts/
region_repair.py` moves them back before routing:

| Run | Copy cells outside their stripe | Moved back |
|---|---|---|
| B | 910 | 910 |
| C | 835 | 835 |
| D | 986 | 986 |

`runs/2026-12-21-placement-bands.png` shows the placement of run D before
the repair: copy A red, B green, C blue and datapath grey, in
two bands of three stripes.

## Estimates after placement

The estimates of every clock after placement are listed below in MHz, for
runs with the global lines fixed. Without regions the estimates are a little
better, but none of the runs meets `sample_clk`, `eth_tx_clk`,
`eth_rx_clk` or the ADC divided clocks.

| Run | Regions | `sample_clk` | `ctrl_clk` | `eth_tx_clk` | `eth_rx_clk` | `adc_a_sclk` | `adc_b_sclk` | `sdram_clk` |
|---|---|---|---|---|---|---|---|---|
| target | | 80 | 50 | 125 | 125 | 140 | 140 | 100 |
| A | none | 59.2 | 62.3 | 74.7 | 105.5 | 65.6 | 131.2 | 165.8 |
| B | bands | 58.3 | 31.3 | 55.7 | 78.3 | 90.2 | 55.4 | 108.9 |
| C | bands | 55.3 | 46.5 | 54.6 | 80.7 | 102.8 | 65.9 | 145.1 |
| D | bands, windows | 56.5 | 53.4 | 79.1 | 102.3 | 66.7 | 106.9 | 100.7 |
| E | none | 54.0 | 48.5 | 105.7 | 84.5 | 77.6 | 129.1 | 133.1 |

## Routing does not converge

router2 was used throughout, because router1 had stopped gaining on the first
run. On every run the count of overused wires falls for four or five
iterations and then stays level, so no run finished:

| Run | Iteration 1 | 3 | 5 | Last | Overused at the last |
|---|---|---|---|---|---|
| A | 99,932 | 48,390 | 33,858 | 9 | 33,449 |
| B | 122,137 | 73,617 | 65,512 | 6 | 66,589 |
| C | 123,215 | 77,912 | 71,376 | 6 | 73,832 |
| D | 125,290 | 77,247 | 69,007 | 5 | 69,007 |
| E | 101,547 | 46,336 | 31,244 | 8 | 28,850 |

The router's congestion map (`--router2-heatmap`) of run E puts the overuse mostly in one area, columns 8 to 63 and rows 8 to 40, which
is where the placer puts `sample_regs`. Summed by net group at iteration 5:

| Net group | Overused wire count | Share |
|---|---|---|
| channel processors, inside | 18,104 | 27% |
| `sample_regs` coefficient bank, inside | 11,632 | 17% |
| voted settings from the channels back to `sample_regs` | 11,466 | 17% |
| three copies of the settings to the channels | 3,071 | 5% |
| `sample_regs` threshold, staging and baseline banks | 3,453 | 5% |
| all others | 19,912 | 29% |

`sample_regs` holds the applied settings of all 16 channels, three copies of
148 bits each, in one block of about 13,000 cells. Each applied bit leaves
the block three times to its channel and comes back once, voted, for the
scrubber and the read-back, so about 9,500 long nets start or end in that
block. With the bands (run D), the overuse doubles, and the channel processors
become the largest group (40,855 of 175,900 at iteration 3), because their
baseline accumulator copies sit in the lower band's stripes, 15 rows apart.

## What changed between the runs

| Commit | Change |
|---|---|
| ff99b87 | clock buffers ordered so that the block RAM clocks get lines 0 to 7 |
| b7155b2 | one-stripe regions in two bands, repair of stray copy cells |
| b184085 | channel filter data flops off the sample reset (15,306 reset sinks, 12,272 of them in the channels) |
| b7dbfa5, 175cdd8 | multiplier windows of eight DSP sites per channel |
| fbfd337 | every signal between the network unit and the builder launched from a flop |

## Settings restructured, second series

The congestion map pointed at the channel settings, so `sample_regs` was
restructured twice and placed again. Commit b60b787 gives every channel its
own applied bank (runs F to H use commit d2c44f7, which also moves
`sample_regs` to the lower band). Commit 9ca1114 votes each bank in place and
sends one voted set to its channel, 2,368 settings nets instead of 9,472, and
commit ce1c3bd (runs I to K) drops the multiplier windows, which had made the
static placer fail to legalise the multipliers (22.9% multiplier overlap held
for over 3,000 iterations in run G, with windows of eight sites), and moves
the capture buffers and timing unit to the upper band. Runs I2 and J2 add an
experimental box per channel for its datapath and bank cells (not
committed).

| Run | Netlist | Regions | Seed | Overused wires by iteration (1, 2, 3, 4, 5, last) |
|---|---|---|---|---|
| F | d2c44f7 | none | 1 | 101,403, 67,567, 48,438, 37,963, 33,928, 33,730 at 8 |
| H | d2c44f7 | bands, repair | 1 | 138,476, 120,624, 111,410, 112,507 at 4 |
| I | ce1c3bd | none | 1 | 102,018, 67,588, 48,346, 39,269, 34,609, 39,205 at 11 |
| J | ce1c3bd | bands, repair | 1 | 135,781, 112,349, 100,593, 99,802 at 4 |
| K | ce1c3bd | bands, repair | 2 | 134,789, 112,915, 103,475 at 3 |
| I2 | ce1c3bd | channel boxes only | 1 | 102,446, 69,456, 50,338, 41,301, 36,807 at 5 |

Run I's overuse fell to 33,216 at iteration 7 and then grew for four
iterations. Its congestion map moved the overuse to the broadcast bus that
feeds the 16 banks (`registers.applied_bus`, 13,387 of 76,282 at iteration
5), the banks (9,570) and the voted settings to the channels (10,317), with
the channel processors' own nets first (22,899). The channel boxes of run I2
spread the channels over the device but left the total unchanged, with the
bus first (14,031 of 80,216). With the bands, repair moved 884 to 1,154 stray
copy cells back on these runs, and the overuse stayed near 100,000.
`check_regions.py` on the placements that runs J and K wrote before routing
found no copy cell outside its stripe and no two copies closer than 2 rows in
one column. `runs/2026-12-21-placement-run-j.png` shows run J's placement
after the repair, in the colours of the first picture.

Estimates after placement of runs I to K, in MHz:

| Run | `sample_clk` | `ctrl_clk` | `eth_tx_clk` | `eth_rx_clk` | `adc_a_sclk` | `adc_b_sclk` | `sdram_clk` |
|---|---|---|---|---|---|---|---|
| I | 60.2 | 71.1 | 82.9 | 123.2 | 73.0 | 112.1 | 178.9 |
| J | 52.9 | 55.2 | 76.2 | 117.8 | 81.5 | 79.9 | 127.8 |
| K | 49.4 | 61.6 | 80.4 | 108.3 | 70.2 | 86.3 | 149.1 |

## One voted bus, scrub in place

Commit fb910c3 feeds the 16 banks from one voted 148-bit bus and lets each
bank rewrite its copies from its own vote, so neither the three buses nor
the scrub loop cross the device any more (+1,800 LUT4). Run L places it
without regions, run L2 with the experimental channel boxes:

| Run | Overused wires at iterations 1, 3, 5, 10, 15 | Lowest | Last |
|---|---|---|---|
| L | 96,630, 39,242, 19,189, 8,941, 6,909 | 6,909 at 15 | 15,738 at 27 |
| L2 | 94,755, 38,038, 19,453, 8,578, 6,535 | 6,492 at 16 | 10,996 at 27 |

The overuse fell to a fifth of the earlier runs' level and then, from about
iteration 16, grew again on both runs, so neither finished. At the lowest
iteration of run L, the channel processors' own nets carry 4,848 of 13,986
congestion counts, the banks 1,737 and the voted settings to the channels
1,715; the capture unit of ADC B is next (gearbox 653, aligner 613). The
congestion sits in the middle of the lower half of the device, where the
placer gathers the channel processors. The boxes of run L2 spread the
channels and lower the channel share to 2,818 of 13,126 but leave the total
about the same.

Estimates after placement of run L, in MHz: `sample_clk` 62.2, `ctrl_clk`
54.3, `eth_tx_clk` 78.8, `eth_rx_clk` 140.4, `adc_a_sclk` 63.0, `adc_b_sclk`
134.5, `sdram_clk` 217.2.

## Router settings on the last netlist

Three more runs placed commit fb910c3 without regions to see whether the
router's settings decide the outcome. Run L4 (`--router2-alt-weights`) fell
more slowly and further than run L, then levelled out; run L3
(`--no-tmdriv`, which also changes the placement) and run L5 (router1) were
stopped while still far from a route.

| Run | Router | Overused wires at iterations 1, 5, 10, 20, 40, 60 | Lowest | Last |
|---|---|---|---|---|
| L4 | router2, alternate weights | 61,307, 28,400, 17,294, 11,917, 8,581, 7,389 | 6,700 at 69 | 6,999 at 86 |
| L3 | router2, not timing driven | 102,002, 25,614 at 5 | 24,648 at 6 | 24,648 at 6 |
| L5 | router1 | 166,547 arcs left after 505 s | | |

Runs M and N (seeds 1 and 2) and M2 (seed 3, alternate weights) placed the
same netlist with the bands. All three were still in the static placer's
strict legalisation after 10 to 50 minutes, where runs J and K of commit
ce1c3bd had spent a few minutes, so no routing figure exists for the bands on
this netlist. The cause was not looked into.

## Not checked

No run finished routing, so the routed clock figures, hold, the routed
crossing delays, the placement of a routed design and the bitstream are not
checked. The runs were stopped once their overuse had stayed level or grown
for three iterations. The estimates after placement come from nextpnr's
delay model before routing and are only a ranking of the clocks.
