# cittern-blm

FPGA image of a 16-channel, 80 MS/s beam-loss digitizer on the Lattice
LFE5U-85F (speed grade 8, CABGA756), built with the open flow: Yosys with
read_slang, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog. Two 8-channel
14-bit ADCs are deserialized, aligned at a fixed latency, baselined, shaped
and compared with thresholds. Over-threshold channels drop the beam permit and
feed a coincidence trigger, which freezes 2,048 samples of every channel for
readout over gigabit Ethernet. All control state is triplicated and voted, and
every RAM word carries SECDED and is scrubbed.

The design is specified in `doc/`: the specification (`specification.rst`),
the ports, registers and formats (`interface.rst`), the channel arithmetic,
the pin and bank plan, the interface timing budgets, the floorplan, the
protocol models, the reference model and one document per unit in
`doc/units/`. The review findings and the tests that cover them are in
`doc/design_review.rst`.

## Test command

```
make test
```

It runs the lint, every unit test in `tests/unit/`, the top-level testbench in
its short form (`tests/top/run --short`), the synthesis of the whole design,
the copy check of the protected blocks, the packing for the device and the
planted-fault check, and ends with a line `N passed, N failed`. Checks listed
in `tests/known_failures.txt` are known misses with their reasons: they are
run and counted as failed, and the command still exits 0 when they are the
only failures. `.ci/run` installs what the tests need and calls this command.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator `-Wall` and Yosys read_slang on `blm_top` |
| `make synth` | every unit synthesized alone in parallel, then linked (`flow/synth_units.py`) |
| `make copies` | three copies of every protected block in the netlist, protected flop list |
| `make pack` | nextpnr-ecp5 packing with the pin constraints |
| `make pnr SEED=n` | placement run with the region script, routing run with the repair (router1), then the region, global-line and crossing checks and a placement picture; `REGIONS=off` places without the region script |
| `make full` | synthesis, copy check, four seeds side by side and their summary |
| `make model` | the Murphi models of the register protocol and the capture slots |
| `make faults` | the planted-fault table `tests/faults/faults.csv` |

`build/` holds every output and is not committed.

## Status

This section is rewritten with every landing. Figures name the commit and run
they come from. `.ci/run`, which calls `make test` with an empty home, on a clean clone of
commit c4dd5a4 gave 78 passed and 1 failed in 10 minutes on this machine, the
failure being the known miss `top/protocol_reload` listed below. Later
commits of this landing change documents only.

### Met

| Item | Figure | Source |
|---|---|---|
| Full top level with every pin and I/O cell | 132 ports placed by nextpnr with the LPF, three PLLs, two DCSCs | `unit/pinplan_place`, `unit/pinplan_clocks` |
| Sample path end to end at full width | 16 channels, 14-bit samples, 80 MS/s, one event of 16 x 2,048 samples equal to the C++ model byte for byte | `top/smoke` |
| Pin-to-permit latency | 210.5 ns from the ADC pins with a unit tap (17 `sample_clk` cycles budgeted), against 800 ns, the same count across data phases and resets | `top/smoke`, `top/latency`, `unit/capture_latency` |
| Permit with `sample_clk` stopped | permit low within about 0.3 us | `top/clock_stop`, `unit/permit_clock` |
| Domain resets | each domain reset alone in traffic, an access in the first cycle after it, no phase alarm from an ADC reset, permit dropped and re-armed around a `ctrl_clk` reset | `top/domain_resets` |
| Register protocol | every Murphi counterexample replayed, a 65-operation request answered with status 3 | `top/protocol`, `unit/net_longrequest` |
| Channel apply | every sample meets one whole set of settings at any cycle offset of an apply | `unit/channel_applymix` |
| Three copies of every protected block survive synthesis | 145 protected blocks, 19,857 protected flops in the linked netlist | `make copies` at commit d89af2a |
| Every single upset in protected state masked | each of the 19,857 protected flops flipped once in traffic, every flip masked | `make faultinj` at commit d89af2a, runs/2026-12-23-full-pnr-5.md, section 3 |
| Synchronizer inputs | every synchronizer's first stage is fed by a flop of the launching clock or a port, and every launching flop has a start value and clears with its sources' reset, with listed exceptions | `unit/sync_inputs` |
| Reset count at configuration | 0 in four-state simulation and on 24 random start states | `unit/control_startstate` |
| ADC aligned flags at resets | an ADC's `STATUS` aligned bit drops when its domain is reset with the bit clock stopped, and reads 0 with no ADC clock from zero and four random start states | `top/adc_stop_reset`, `top/adc_absent` |
| Short four-state run of the whole design | Icarus from unknown start values with the ADC clocks absent: no unknown output from 4 us to 12.35 us, `STATUS` and `RESET_COUNT` read over RGMII with every bit known | `unit/top_fourstate` |
| Protocol models | both Murphi models pass; every planted-bug variant fails | `make model`, runs/model.md |
| Every clock on a global line | 14 clocks, the 8 that reach block RAM or a DCSC on lines 0 to 7, also after the routing run reloads the placement | `scripts/check_globals.py`, runs/2026-12-23-full-pnr-4.md |
| Complete route of the whole image, without the regions | netlist of commit d89af2a, static placer, router1 timing driven (`make pnr REGIONS=off`): seeds 1, 2, 3 and 4 routed in 53, 108, 20 and 37 minutes (seed 2 in a second run of its route with a longer limit), all 14 clocks on their global lines, the configuration of seed 3 packs with `ecppack` | runs/2026-12-23-full-pnr-5.md, section 1 |
| Routed clock crossings, without the regions | seed 4 of the netlist of commit d89af2a: the 27 rows of the crossing table (Specification, section 2.4) read, 23 crossing clock pairs checked, none unlisted and no bound exceeded; the permit row is met only to the I/O cell input (7.64 ns against 10 ns to the pad) | `scripts/check_crossings.py`, `unit/crossings_check`, runs/2026-12-23-full-pnr-5.md |
| Placement with the three regions | three bands of 9- and 10-row stripes, netlist of commit d89af2a, seeds 1 to 4: the repair moved 1,350, 1,529, 1,364 and 1,452 stray copy cells back, after which none is outside its stripe and no two copies are closer than 2 rows (the 1,068 carry cells that nextpnr inserts into copy chains included) | `check_regions.py` on the repaired placements, `unit/regions_place`, runs/2026-12-23-full-pnr-5.md, section 2 |

### Open

| Item | State |
|---|---|
| Place and route of the whole image with the regions | placed in three bands and repaired on seeds 1 to 4 (netlist of commit d89af2a); router1 had routed 62,428 to 89,384 of about 278,700 arcs when the runs were stopped at 45 minutes, the rate of the earlier 90-minute runs, so no route with the regions exists (see "Place and route" below) |
| Clock targets on the routed image | netlist of commit d89af2a, without regions, routed timing driven, seeds 1 to 4: `sample_clk` 77.0, 73.8, 77.5 and 75.9 MHz against 80, `adc_a_sclk` 106.2, 124.3, 138.2 and 118.1 against 140 and `eth_tx_clk` 110.5, 122.7, 112.1 and 116.9 against 125 missed on every seed; `adc_b_sclk`, `eth_rx_clk`, `ctrl_clk`, `sdram_clk` and `sample_clk_q` met. The timing stream reaches its four capture flops with a spread of 0.59 and 0.62 ns against 0.50 ns on seeds 1 and 3, and the frame buffer reset request into `eth_tx_clk` takes 8.38 and 8.01 ns against 8.00 on seeds 2 and 3, so the crossing check fails those three routes. Hold is not reported by nextpnr 0.11 and is not checked |
| LUT use | 62,721 LUT4 sites (50,815 LUT4 and 5,953 CCU2C), 75.0% of 83,640, at commit d89af2a; 65,525 TRELLIS_COMB after packing (78%); 44,890 flops, 109 DP16KD, 96 MULT18X18D. The requirements' unit table totals 50,000; 71,833 LUT4 (85.9%) projected with the recorder and boot control at commit fb910c3, against the 80% limit (Specification, section 4.5) |
| Post-mortem recorder and SDRAM controller | not built; pins held idle (`sdram_clk` and `sdram_cke` low, `sdram_cs_n` high, data tri-stated) |
| Flash, trial boot, golden fallback, reload, SEDGA | not built; `flash_csn` high, `reload_n` high, boot count tied to 0 |
| Automatic switch to the local oscillator on reference loss | not built; the host selects the reference |
| Full-length rate runs, 90% line coverage, netlist smoke test | not run |
| I/O timing budgets | written for the ADC lanes and clocks, RGMII, SDRAM, the timing stream and the permit (External Interface Timing), with routed figures of runs Q1 and Q2 (the permit of commit d89af2a) but every device figure assumed, because the ECP5 family data sheet was not available; RGMII receive cannot be computed from what nextpnr reports |

### Verification

The C++ reference model (`model/ref/`) and the top-level scenarios
(`tests/top/`) were written from the documents, apart from the RTL. The unit
tests in `tests/unit/` were written together with their units; each of them
was run once with a planted wrong expectation (`PLANT=1` or `+plant`) and
failed. The Murphi models (`make model`) were checked before the slot
controller and the protocol engine were written, and their counterexamples
are replayed from `tests/cases/`; `make model` and its planted-bug variants
were run again at commit d89af2a with the same results. The fault-injection
run (`make faultinj`, method in runs/fault_injection.md) flipped each of the
19,857 protected flops of the netlist of commit d89af2a once during traffic,
and every flip was masked (runs/2026-12-23-full-pnr-5.md, section 3); the
short form flips 300 of them in `make test`. The tests of the timing frame
search, the echo checksum, the reset count at configuration, the PHY reset
and the synchronizer inputs (`unit/trigger_search`, `unit/trigger_dropout`,
`unit/net_echo_sum`, `unit/control_startstate`, `top/phy_reset`,
`unit/sync_inputs`), and those of the ADC aligned flags and the launching
flops (`top/adc_stop_reset`, `top/adc_absent`, `unit/top_fourstate` and the
launching-flop rules of `unit/sync_inputs`) were written from the documents
apart from the RTL change, and each failed on the RTL before its change. The planted-fault
table `tests/faults/faults.csv` holds eight drawn faults: five are caught (two
in the permit RTL, one in the pin table, two in the synthesis flow), and three
are listed as equivalent with the reason in the table.

### Place and route

runs/2026-12-23-full-pnr-5.md records the runs of this landing, on the netlist
of commit d89af2a, and runs/2026-12-23-full-pnr-4.md those before it, on the
netlist of commit 24773eb. Placement and routing are two nextpnr runs, so the
routing run can use another router and other settings than the timing-driven
placement (`make pnr`, and `make pnr REGIONS=off` without the region script).
router2 brings the overused wires down to a few thousand and then oscillates
on every placement, so the routing run uses router1. Without regions, seeds 1,
3 and 4 of commit d89af2a routed timing driven in 53, 20 and 37 minutes, and
seed 2 was stopped at 100 minutes with 2,209 arcs left and routed in 108
minutes when its route was run again with a longer limit. No seed meets
`sample_clk` (73.8 to 77.5 MHz), where seeds 1 and 2 of commit 24773eb did
(84.4 and 80.2 MHz), and the worst paths differ from seed to seed and do not
pass through the logic changed between the two.

With the regions the route does not finish. The sample path had filled 96% of
the lower band of the first floorplan, and its 15-row stripes more than
doubled the vertical wire length of the placement (221,758 to 609,201 tiles),
mostly in the channel banks and the channel datapath. The copies now lie in
three bands of 9- and 10-row stripes, which cut the vertical length by a
quarter and legalise on all four seeds
(runs/2026-12-22-placement-three-bands.png shows seed 1). On them router1 had
routed 61,000 to 75,000 of 278,590 arcs after about 20 minutes on four seeds,
slowing all the time, and router2 levelled out above 70,000 overused wires.
Stripes of 6 or 7 rows could not be placed: the static placer did not finish
legalising, the heap placer stranded 259 copy cells, and copies bound
beforehand made nextpnr stop with an assertion in its refinement.

## Known issues

- The full design does not route with the regions. On three bands of 9- and
  10-row stripes router1 routes about a quarter of the arcs in 20 to 60
  minutes and keeps slowing, and router2 levelled out above 70,000 overused
  wires (runs/2026-12-22-full-pnr-3.md, runs/2026-12-23-full-pnr-4.md,
  runs/2026-12-23-full-pnr-5.md). The
  regions double the vertical wire length of the placement with three bands,
  and nearly triple it with two, and the design is about 25% over the LUT
  total of the requirements' unit table, mostly in the ADC captures (about
  5,600 LUT4 each against 2,250), `sample_regs` and the network unit. Three
  floorplan attempts (balanced bands, thin stripes with three placers, three
  bands) did not give a route, so the routing demand must come down, by area
  or by shorter vote wiring in the channel banks.
- The static placer's strict legalisation with the three bands once did not
  finish on seed 2 (51 minutes, netlist of commit fb910c3). On the netlists of
  commits 24773eb and d89af2a all four seeds legalised in 12 to 19 minutes,
  and the cause of the earlier hang is not known.
- Without the regions the image routes, but router2 never converges on it;
  only router1 does, and not on every seed within 100 minutes. Seed 3 was
  stopped on commits fb910c3 and 24773eb (94,180 arcs left after 113 minutes)
  and routed in 20 minutes on commit d89af2a, where seed 2, which had routed
  in 70 minutes, was stopped at 100 minutes with 2,209 arcs left and needed
  108 minutes.
- nextpnr leaves 1,100 to 1,700 copy cells outside their stripe on every full
  placement (1,350 to 1,529 on the four seeds of commit d89af2a).
  `scripts/region_repair.py` moves them back before routing, swapping with
  datapath cells where a stripe is full, and the result is checked, but it is
  a repair after the placer, not a placer guarantee.
- On the routed image without regions `adc_a_sclk` (106.2 to 138.2 MHz),
  `eth_tx_clk` (110.5 to 122.7 MHz) and `sample_clk` (73.8 to 77.5 MHz) miss
  their targets on every seed of commit d89af2a, mostly on routing
  (runs/2026-12-23-full-pnr-5.md). The best figures of any route so far are
  138.2 MHz for `adc_a_sclk` (seed 3 of commit d89af2a), 122.7 MHz for
  `eth_tx_clk` (seed 2 of commit d89af2a) and 84.4 MHz for `sample_clk` (seed
  1 of commit 24773eb), whose worst path moves between channels, capture
  buffers and setting banks from seed to seed.
  The causes in the worst paths have not been worked on yet. The ADC domains'
  reset synchronizers sit in the control unit and drive a whole capture unit's
  reset across the device (4.0 to 4.9 ns in one hop). The register bridge
  request reaches the network unit's setting banks through 7.0 to 8.6 ns of
  routing. A `sample_clk` register write can cross the device to a distant
  copy of a setting bank, and a channel's multipliers can be placed far from
  the channel (71 columns in run Q1 of the last record, and windows of DSP
  sites per channel made the static placer fail to legalise, so no constraint
  ties them). The ADC lane bank's word select takes five LUT levels. Out of
  context the ADC capture's `adc_x_sclk` reaches 165 to 175 MHz against a 187
  MHz goal (168.5 MHz at commit d89af2a); the other units meet their goals.
- `scripts/check_crossings.py` fails the routes of seeds 1, 2 and 3 without
  regions of commit d89af2a: the timing stream reaches its four capture flops
  with a spread of 0.59 and 0.62 ns against 0.50 ns on seeds 1 and 3 (0.94 ns
  on seed 4 of commit 24773eb), because nothing holds the four flops together
  near the pad, and on seeds 2 and 3 the frame buffer's reset request into
  `eth_tx_clk` takes 8.38 and 8.01 ns against 8.00 ns (8.06 ns on run N4 of
  an earlier record). Nothing
  holds either near its destination.
- nextpnr 0.11 reports no hold figure and no output buffer delay, so hold is
  not checked on any route and the permit's 10 ns to the pad is met only to
  the I/O cell input. It also times `sample_clk_q` to `sample_clk`, two clocks
  of one PLL, as unrelated clocks.
- nextpnr inserts about 1,400 carry cells at the ends of carry chains (a
  constant carry-in or a used carry-out), about 2,800 LUT4 sites.
- The permit's 10 ns from its registers to the pad is not shown to be met on
  the routed image: 9.38, 5.31, 8.28 and 7.64 ns (seeds 1 to 4) of commit
  d89af2a reach the I/O cell input, which leaves 0.62, 4.69, 1.72 and 2.36 ns for
  the output buffer, whose data sheet figure was not read (External
  Interface Timing, section 7).
- SDRAM: a clock forwarded like the ADC clocks gives -1.1 ns of hold at the
  SDRAM, so it must be forwarded inverted, and the read capture phase then
  moves from 4.0 ns to about 9.0 ns, against the first setting of the
  Specification, section 2.2 (External Interface Timing, section 5).
- A lane whose stable run reaches tap 0 or 127 is centred 36 taps from the
  run's inner end, which leaves -92 ps with the assumed capture window and
  drift for runs under about 41 taps (External Interface Timing, section 2.2).
- The timing stream input reaches its capture flops in the fabric after 6.3 to
  7.2 ns of routing, not through an input register at the pad.
- The LUT budget is projected at 85.9% with the recorder and boot control,
  against the 80% limit (Specification, section 4.5).
- Only eight global lines can reach block RAM clock pins, and eight clocks use
  them, four of them the DCSC inputs; the recorder's FIFO clock will need a
  ninth (Clock Generation, section 5).
- The two over flags of a channel share one threshold vote, so a configuration
  upset in that vote reaches both until the next reload.
- Back-to-back event datagrams leave 16 idle bytes between them rather than
  12, so an event takes about 576.5 us on the wire rather than 574.5 us.
- `unit/sync_inputs` sees only synchronizers whose flops carry `async_reg`
  or that it names, and it does not check what drives the reset input of a
  reset synchronizer (the `ctrl` request of the sequencer is an OR of the host request and the
  loss of the PLL_L lock). It compares a launching flop's reset with its
  sources' resets by net, so a flop reset by another vote of the same reset
  chains would be reported, and it does not apply the launching-flop rules to
  lines that already fail the first-stage rule.
- The Specification, section 3.3, has `sdram_cke` high during an `sdram`
  reset, while the image ties it low until the recorder is built, and no
  document says that `phy_mdio` is released while the MDIO master is idle.
- Random start states are simulated for the control unit
  (`unit/control_startstate`) and in `top/adc_absent`; every other top-level
  scenario starts from zero values. The four-state run of the whole design
  (`unit/top_fourstate`) covers 12.35 us from configuration with the ADC
  clocks absent, no traffic and no sample clock from PLL_M.
- The long form of `top/adc_absent` fails on random start state 9: the write
  strobe of `REFERENCE` has no start value, the `ctrl` reset asserted from
  time zero acts only at the first `ctrl_clk` edge in simulation, and the
  setting takes a write of 1 on that edge, so the sample domain waits for
  PLL_M. On the device the strobe starts at its reset value 0. The same can
  hold for other flops with an asynchronous reset and no start value that
  write a setting, which only the launching flops of crossings are checked
  for (Reference Model and Top-Level Testbench, section 4.1).
- `phy_reset_n` is high from the end of configuration, and a PHY reset at
  configuration rests on a board pull-down and on configuration lasting
  longer than the PHY's minimum reset pulse (10 ms, assumed).
- The `trigger_timing` testbench's `+test=all` selection, which no run script
  uses, fails one register check, because the receiver case leaves
  `TRIGGER_SOURCES` at 2.
- If PLL_M stops rather than slows when the machine reference is lost (an
  assumption of the Specification, section 2.3), a write of `REFERENCE` 0
  cannot complete the glitchless switch, and only a reload restores
  `sample_clk`, because the DCSCs' MODESEL is tied low and the escape to the
  multiplexer mode is not built.
- The clock monitor finds a stopped `sample_clk` in about 0.3 us, but a 1%
  frequency error only in 51.2 us, against the 1 us of the plan.
- The boot count is tied to 0 until the flash boot control exists, so a
  request from before a reload can be accepted (`top/protocol_reload`).
- A slot is two 1024x18 EBR rather than the two 512x36 of the requirements;
  the 36-bit word and the 96 EBR are unchanged.
- Shared datapath logic feeds all three copies in places (the baseline
  increment, the coincidence channel count, the pending seconds); a
  configuration upset there reaches every copy until the next reload.
- The two samples of the capture merge, the builder's read request and the
  network queue's write port register are single; an upset there can spoil one
  sample or one queued word.
- Each network queue holds four packets, so a burst of more than four ARP
  requests is partly dropped and counted.
- The SDRAM capture phase, the RGMII delays and the ADC register map are
  assumptions, marked in their documents.
