# fault_injection.md : every protected flop flipped in the whole card

## Command

```
tests/faultinj/run --netlist build/faultinj/synth/blm_top.json
tests/faultinj/run --short 300 --jobs 6 --netlist build/faultinj/synth/blm_top.json
tests/faultinj/run --short 300 --jobs 6 --broken-voter --netlist build/faultinj/synth/blm_top.json
```

The first line is `make faultinj` with the netlist given explicitly. The RTL
changed several times an hour while these runs were made, faster than the
shared `build/synth` was rebuilt, so the netlist was linked in the run's own
build folder by `flow/synth_units.py` with its output folder changed, and each
run was started as soon as it was current. `scripts/check_copies.py` wrote
the protected flop list from the same netlist. The method is given in Fault
Injection Run, sections 1 to 4.

## Result

The last full run mapped every protected flop of its netlist to an RTL
register and a model variable, flipped each once, and found every flip
masked. Both planted flips were caught and all three controls left the state
as the reference had it. The counts per unit are listed below, and the table
of all 226 blocks is printed in `run.log`.

| Unit | Flops | Name | Merged | Group | Unmapped | Injections | Masked | Not masked |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| beam_permit | 210 | 156 | 0 | 54 | 0 | 210 | 210 | 0 |
| buffers | 543 | 543 | 0 | 0 | 0 | 543 | 543 | 0 |
| builder | 888 | 834 | 54 | 0 | 0 | 888 | 888 | 0 |
| capture_a | 1,800 | 1,797 | 3 | 0 | 0 | 1,800 | 1,800 | 0 |
| capture_b | 1,800 | 1,797 | 3 | 0 | 0 | 1,800 | 1,800 | 0 |
| control | 1,815 | 1,815 | 0 | 0 | 0 | 1,815 | 1,815 | 0 |
| g_channel | 1,440 | 1,440 | 0 | 0 | 0 | 1,440 | 1,440 | 0 |
| network | 1,725 | 1,707 | 18 | 0 | 0 | 1,725 | 1,725 | 0 |
| registers | 7,809 | 7,797 | 0 | 12 | 0 | 7,809 | 7,809 | 0 |
| timing_unit | 1,152 | 1,152 | 0 | 0 | 0 | 1,152 | 1,152 | 0 |
| total | 19,182 | 19,038 | 78 | 66 | 0 | 19,182 | 19,182 | 0 |
| control flips | - | - | - | - | - | 3 | 3 | - |
| planted flips | - | - | - | - | - | 2 | - | 2 |

```
  reference run: 3014500 output changes, 4998 checkpoints, 0 failures, 182 s
  planted blm_top__DOT__beam_permit__DOT__copy_a__DOT__state_q:0,blm_top__DOT__beam_permit__DOT__copy_b__DOT__state_q:0: output_differs on permit
  planted blm_top__DOT__builder__DOT__event_number:0: state_differs
  19182 flips masked, 0 not masked, 2 planted caught, 0 planted missed, 0 controls failed, parent mismatches 0, 349 s
  run time 491 s, exit 0
PASS faultinj
```

Of the 8,145 dynamic flips, 7,492 agreed again after one cycle, 609 after
two, 42 after three and 2 after four, against the bound of four. The 11,037
setting flips agreed after 0.39 us in the median and 1.2 us at most, against
110 us. The run took 491 s with 14 flip processes: 142 s to copy, build and
map, 182 s for power-up and the reference run, and 167 s for the flips. The
693 RTL bits in copies with no flop in the netlist are all unused bits of
`tmr_setting_bank_copy` words, which are not stored.

The CI form took 243 s for 300 flips, one in every block, and passed. The
broken voter run (`tmr_vote` without the term `b & c`) took 238 s and failed
8 of its 300 flips, all in copy a: one drop of the permit pin and seven
states that no longer matched the reference. The run passes only when such
flips are caught.

## Runs

The first model made every protected register public to Verilator
(`public_flat_rw`) and flipped it through VPI. It simulated 4.4 us of card
time per second against about 45 us for the plain model, because Verilator
evaluates all logic that reads a writable public signal at every evaluation.
The run now writes the register in the model's memory and calls Verilator's
settle pass once. The three controls show that the settle leaves the state
exactly as the reference has it.

In the first full run two flips in the four-stage quarter-phase marker
synchronizer (`capture_marker_sync_copy`, first stage) agreed after four
cycles against a bound of three, which had been taken from the three-stage
reset synchronizer. The bound is now the depth of the deepest unvoted chain,
four cycles. The Specification, section 7.7, still says two.

The first and second full runs found the copies of `registers.applied_bank`
disagreeing without a flip shortly after each apply. `blm_top` did not
connect the channels' `settings_voted` outputs to `sample_regs`, so the
applied settings scrubber voted zero and wrote zero into one copy after
another, and every channel's settings became zero within one scrub pass. With
a copy of `blm_top.sv` in the build folder that connected them, the bank's
flips ran with no disagreement. The current `blm_top` connects them, and the
third run saw no disagreement.

| Run | Flops | Masked | Not masked | Disagreements without a flip | Verdict |
|---|---:|---:|---:|---:|---|
| first, bound 3 cycles, copies checked every 10 us | 22,188 | 22,186 | 2 slow | 2 | FAIL |
| second, bound 4 cycles, copies checked every 1 us | 18,996 | 18,996 | 0 | 19 | FAIL |
| bank flips, `settings_voted` connected in the build folder | 6 | 6 | 0 | 0 | PASS |
| third, current RTL | 19,182 | 19,182 | 0 | 0 | PASS |

The flop counts differ between runs because the units changed in between.
During the second run the FIFO copies of the network unit were named
`read_copy_a` and so on, and the map warned that their 378 flops were not in
the protected list. They are named `copy_a` again in the third.

Two faults of the testbench itself were found on the way. A forked copy still
held its parent's later flip events and forked copies of itself, which showed
as agreement before the flip, and copies now ignore those events. A planted
flip of the `phy_reset_n` register was masked when its own clock edge came
before any other evaluation, so the planted flips are now a double upset of
the permit's armed bit and the event number held outside the builder's
copies. One short run also read an RTL file that changed during the run and
reported 2,298 unmapped flops, so the run now copies the sources when it
starts.

While the traffic was set up, staging a threshold of 1,003 and zero
coefficients on a channel that carried full-scale samples tripped it at the
apply, in a model with `settings_voted` connected. Samples in flight seem to
meet the new threshold with products of the old coefficients. This was not
followed further, and the traffic keeps the largest threshold.

The CI form, `tests/unit/faultinj_short/run`, was also run as CI runs it, on
the `build/synth` netlist of `make synth`, and passed in 83 s with the model
already built.

## Not run

The full run was not made on the `build/synth` netlist. Its netlist matches
the RTL of the working tree on top of commit 16aa466 at the time of the run,
not later changes. The CI form needs the netlist of `make synth`, and fails
when a unit test starts before the synthesis stage has written it.

## Rerun at commit fb910c3

`make faultinj` was run again in a separate checkout of commit fb910c3, on
the netlist that `make test` had just linked there, after the channel
settings, the setting bank and the network-to-builder interface changed. It
flipped each of the 19,836 protected flops once during traffic, and every
flip was masked. Both planted flips were caught, the three controls passed,
and the run took 361 s with 15 flip processes.

| Unit | Flops | Name | Merged | Group | Unmapped | Injections | Masked | Not masked |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| beam_permit | 210 | 156 | 0 | 54 | 0 | 210 | 210 | 0 |
| buffers | 543 | 543 | 0 | 0 | 0 | 543 | 543 | 0 |
| builder | 891 | 837 | 54 | 0 | 0 | 891 | 891 | 0 |
| capture_a | 1,881 | 1,878 | 3 | 0 | 0 | 1,881 | 1,881 | 0 |
| capture_b | 1,881 | 1,878 | 3 | 0 | 0 | 1,881 | 1,881 | 0 |
| control | 1,815 | 1,815 | 0 | 0 | 0 | 1,815 | 1,815 | 0 |
| g_channel | 1,440 | 1,440 | 0 | 0 | 0 | 1,440 | 1,440 | 0 |
| network | 1,749 | 1,731 | 18 | 0 | 0 | 1,749 | 1,749 | 0 |
| registers | 8,259 | 8,247 | 0 | 12 | 0 | 8,259 | 8,259 | 0 |
| timing_unit | 1,167 | 1,167 | 0 | 0 | 0 | 1,167 | 1,167 | 0 |
| total | 19,836 | 19,692 | 78 | 66 | 0 | 19,836 | 19,836 | 0 |
| control flips | - | - | - | - | - | 3 | 3 | - |
| planted flips | - | - | - | - | - | 2 | - | 2 |

The mapping reported 714 register bits inside copies with no flop in the
netlist, which synthesis removed as constant or unused, and no unmapped flop.
