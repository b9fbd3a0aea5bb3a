.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

=============
Design Review
=============

The plan was reviewed against the requirements by reviewers who had only the
requirements and the plan and who worked concrete cases through it. Each
finding below has its failing case. The findings were fixed in the plan before
the design work, and each fix is checked by the test or run named in its row. A
second review raised the cases S1 to S6, which are handled in the same way.
The budget case S5 is still open, and the fix of S6 is not built. The cases D1
to D6 were found later by tests and place-and-route runs, not by a review, and
are listed in the same way. A name marked
"planned" is a test that does not exist yet. Tests are named as ``make test``
reports them: ``unit/NAME`` for ``tests/unit/NAME/run`` and ``top/NAME`` for a
scenario of the top-level testbench (``tests/top/run NAME``). A scenario
marked "long" runs only outside the short set or with ``--long``. Make targets
are named by their target.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Request 41 (re-arm) is retried and answered from the kept response,
       request 42 runs, then a delayed copy of 41 arrives and re-arms the permit
       again. A second client that also counts from 0 has its first write
       skipped as a repeat, and a retried reload request runs again after the
       reload.
     - critical
     - Sessions are opened by the card, with the boot and reset counts in the
       session number, and four session slots are kept. The next sequence
       number runs, the last one with the same CRC-32 gets the kept response,
       and anything else gets a sequence error. Re-arm and reload writes carry
       their own counter.
     - ``make model`` (``model/murphi/regproto.m`` with loss, duplication,
       reordering and reset), ``unit/control_cases`` (every traced case,
       ``regproto_r1_delayed_copy`` among them), ``unit/control_protocol``,
       ``top/protocol``
   * - R2
     - One upset in a single permit flop after the vote drops the pin for
       12.5 ns and dumps the beam. If ``sample_clk`` stops, the stopped logic
       keeps the permit high with 16 blind channels.
     - critical
     - The pad is driven by a vote of the three permit registers and of three
       ``ctrl_clk`` clock monitor flags, with no flop after the vote. The
       monitor removes the permit within about 0.3 us when ``sample_clk``
       stops. An offset of 1% is flagged only within 51.2 us, which misses the
       1 us of the plan (Specification, section 4.6).
     - ``top/clock_stop`` (long), ``unit/permit_clock`` (stopped and
       off-frequency ``sample_clk``), ``unit/permit_upset``,
       ``unit/faultinj_short``, ``make faultinj``
   * - R3
     - Six 18-bit coefficients for 16 channels with a shadow copy, at 3 flops
       and 6 to 7 LUT4 per triplicated bit, take 22,000 LUT4 alone, and the
       total approaches the device.
     - critical
     - Dynamic state and settings are built and priced separately, one shared
       staging set replaces the shadows, and the specification counts every
       protected bit (Specification, section 4.5).
     - ``python3 doc/budgets.py --check doc/specification.rst`` and
       ``--synthesis``, ``build/synth/utilization.txt`` of ``make synth``
   * - R4
     - A marker transition 0.3 ns before a ``sample_clk`` edge picks the
       rising-edge synchronizer. After 0.2 ns of drift the next relock picks
       the falling-edge one, and the latency moves by 12.5 ns.
     - major
     - A quarter-phase measurement with ``sample_clk_q`` chooses the
       synchronizer once, a quarter period from the transition. The choice and
       pointer offset are protected state outside the sample domain reset and
       are reused at every reset and relock. A change on the kept synchronizer
       raises an alarm.
     - ``unit/capture_latency`` (data phase, divider start edge, resets and
       restarts), ``top/latency`` (long form: 16 data phases, both divider
       start edges, jitter and drift, 20 resets and relocks per point)
   * - R5
     - With 1,024 post-trigger samples, trigger B 7.2 us after the freeze of
       event A freezes a slot with only 1,600 new samples, and 448 samples per
       channel come from an old event without a flag.
     - major
     - A newly filling slot accepts a trigger only after it has written its
       pre-trigger length. Triggers in the gap are counted as lost.
     - ``unit/buffer_backtoback``, ``make model``
       (``model/murphi/slots.m``), ``top/back_to_back``
   * - R6
     - A primary that passes its CRC but has a broken RGMII pin is loaded. The
       card leaves the network for good, because dual boot falls back only on
       a failed load.
     - major
     - The golden image is the power-up image. A new primary runs on trial and
       is left by a 60 s watchdog unless the host confirms it. Only a confirmed
       primary is loaded by a scheduled reload (Specification, section 8.3).
       The flash and boot part of the control unit is not built.
     - planned ``top/boot`` with the SPI flash model
   * - R7
     - The 40 MHz stream is sampled twice per period at a build-dependent
       phase. At about 6.25 ns both samples sit on edges, every frame fails its
       CRC, and the bitstream never has a timestamp or dump event.
     - major
     - The stream is sampled on both edges of ``sample_clk`` and
       ``sample_clk_q``, eight samples per bit, and the receiver decodes from
       a sample at least 3.1 ns from every edge, chosen at lock. The samples
       are taken in fabric flops, because the pad also drives PLL_M.
     - ``unit/trigger_timing`` (16 stream phases with jitter),
       ``top/timing_phase``
   * - R8
     - Each event holds the link 0.574 ms. With Poisson triggers at 1 kHz and
       at most two frozen slots, the card sends 879 events/s and loses 12%.
       More slots do not fit the requirements' 96 EBR.
     - major
     - Both figures are kept. 1,000 events/s hold for triggers 0.58 ms or more
       apart, a programmable hold-off enforces that, and the random-trigger
       arithmetic is recorded (Specification, section 4.3).
     - planned ``top/event_rate`` in the release run (1,000 evenly spaced
       events/s with no loss, and random triggers with the loss reported),
       ``doc/budgets.py``
   * - R9
     - PLL_SYS was asked for five outputs, and the EHXPLLL has four. The
       oscillator on one pin reached only one PLL through a dedicated path.
     - major
     - ``ctrl_clk`` comes from PLL_L, and the oscillator drives the dedicated
       inputs of both PLL_SYS and PLL_L.
     - ``unit/pinplan_clocks`` (three PLLs on their dedicated inputs, every
       clock in the clock report), clock report of ``make full``
   * - R10
     - 2^24 words at 16 Mwords/s hold 1.0486 s, and a post-dump count of
       100 ms leaves 0.949 s before the dump.
     - minor
     - The post-dump count is limited in hardware to 32 ms, which keeps one
       second before a dump event that arrives up to 16 ms late. The recorder
       is not built.
     - planned ``top/recorder`` (SDRAM model with timing checks, the limit
       read back after a larger write, the span before the dump)
   * - R11
     - A single-bit upset in a frozen capture slot is found on the read port,
       but the PDPW16KD's second port cannot write, so the word is never
       corrected.
     - minor
     - The scrubber writes back through the frozen slot's idle write port,
       and never into a slot that has changed state since its read.
     - ``unit/buffer_ecc`` (single and double errors in frozen slots),
       ``unit/buffer_scrubstale``, ``top/upsets``, ``make model``
       (``model/murphi/slots.m``)
   * - S1
     - Session A stages coefficients for channel 3, session B writes one word
       for channel 7, and A's apply loads B's word into channel 3. An apply
       after a partial write loads stale words.
     - major
     - Fixed. The staging set records its owning session and a written mask.
       A write from another session clears the mask and takes the set over,
       and an apply is refused unless the applying session wrote all nine
       words since the last apply.
     - ``unit/channel_staging``, ``top/staging``
   * - S2
     - One upset in the unprotected sample pipeline makes a false over
       threshold value. All three permit copies latch the trip, and the bad
       value enters all three baselines.
     - major
     - Fixed. A mod-3 residue travels with every sample through the
       subtraction and the filter. A failed check blocks the trip and the
       baseline update, and the over flag is computed twice, with a trip
       needing both.
     - ``unit/channel_residue``, ``unit/faultinj_short``, ``make faultinj``
   * - S3
     - After a reload, or a phase measurement repeated on command, the
       synchronizer choice can come out differently, and the interlock latency
       moves by one cycle.
     - major
     - Fixed in the ADC capture. The kept choice and pointer offset are read
       from ``PHASE_STATUS`` at commissioning, and the host restores them
       after a reload as the pinned choice of ``PHASE_CONTROL``. On an alarm
       the unit measures again without moving the read pointer and takes the
       new offset from the first detection, so the latency is kept. Storing
       the choice in flash is not built.
     - ``unit/capture_phase`` (pinned choice after a reload, drift through
       the alarm), ``top/latency`` (reload case)
   * - S4
     - The scrubber of a clock-crossing FIFO reads a word, the writer wraps and
       writes new data there, and the late correction overwrites the new data.
     - major
     - Fixed. A frame buffer correction carries the number of the datagram
       it read and is discarded if the word was written since, and a kept
       correction takes the next write cycle while the builder pauses for one
       cycle (Protocol Models, rule FB-2). The network queues scrub on the
       writing clock and drop a write-back after a write to its word.
     - ``unit/event_framestale`` (late correction over a rewritten word, tag
       aliasing), ``make model`` (``model/murphi/framebuf.m``)
   * - S5
     - The triplication budget counts the voters but not the two extra copies
       of the control logic. The timing and trigger unit alone brings the
       recount to 70,775 LUT4 (84.6%), and half of three more units as control
       brings it to 81,275 LUT4 (97.2%).
     - critical
     - Open. Every protected block is counted with all three copies, from the
       latest synthesis of each unit. Stateless datapath is kept out of the
       copies, settings are held in write-bus setting banks, and sequencers
       are shared where the hardware moves in step. The linked image takes
       59,550 LUT4 (71.2%). With the recorder and the flash and boot part
       estimated it needs 68,654 LUT4 (82.1%), over the 80% target. The
       network and ADC capture units are still being reduced
       (Specification, section 4.5).
     - ``python3 doc/budgets.py --check doc/specification.rst`` and
       ``--synthesis``, ``build/synth/utilization.txt`` of ``make synth``
   * - S6
     - After a reload every register returns to its initial value, the boot
       count too, so a session number from before the reload can match again
       and an old request is accepted.
     - major
     - Not built. The boot count is to be kept in the flash boot record and
       incremented there after every load, before any request is accepted,
       with its low 16 bits in every session number (Specification, section
       8.6). Until the boot control exists the boot count is tied to 0, so
       the reload case fails.
     - ``top/protocol_reload``, which fails, ``make -C model model-bugs``
       (``regproto-boot-lost``, the Murphi variant with the boot count lost),
       planned ``top/boot`` (reload with a request from before it)
   * - D1
     - An apply with zero coefficients and a low threshold while full-scale
       samples are in the filter: the threshold reached the compare three
       samples before the new coefficients, so sums of old products met the
       new threshold and the channel tripped.
     - critical
     - The applied settings are three banks written 0, 2 and 5 cycles after
       the apply, so every sample meets one whole set (Channel Processor and
       Sample Registers, section 7.6).
     - ``unit/channel_applymix`` (every cycle offset across the pipeline)
   * - D2
     - An ADC domain reset while the frame marker was high cleared it, a
       transition at an arbitrary time; the kept synchronizer saw it at the
       wrong pointer, raised the phase alarm and started a new measurement,
       so the fixed latency could move.
     - major
     - The marker flop has no reset (ADC Capture, section 6).
     - ``unit/capture_align``, ``unit/capture_latency`` (reset just after a
       rising marker), ``top/domain_resets``
   * - D3
     - A register request of 65 operations (536 bytes) was dropped by the
       network unit's length limit and got no answer, where the protocol
       answers status 3.
     - minor
     - A request longer than 528 bytes is cut to 17 bytes, which no count
       matches, and answered with status 3 (Network Unit, section 2.2).
     - ``unit/net_longrequest``, ``top/protocol``
   * - D4
     - nextpnr-ecp5 0.11 gives only global lines 0 to 7 to clocks that reach
       block RAM and hands lines out in reverse order of buffer creation;
       ``sample_clk``, ``eth_tx_clk`` and ``ctrl_clk`` were left on the
       general routing.
     - critical
     - Buffer names order the clocks so that the eight block RAM clocks take
       lines 0 to 7 (Clock Generation, section 5).
     - ``scripts/check_globals.py`` in ``make pnr``, which fails on the log of
       the first full run
   * - D5
     - With regions of two stripes, a copy cell left between its stripes
       stalled the placer's refinement; nextpnr also leaves some copy cells
       outside their region.
     - major
     - One rectangular stripe per copy and unit, and a pre-route step that
       moves stray copy cells back (Floorplan, sections 1, 4 and 5).
     - ``unit/regions_place`` (fails without the repair step),
       ``check_regions.py`` in ``make pnr``
   * - D6
     - The applied settings of all channels in one triplicated block, sent in
       three copies to the channels' consumer votes and voted back, and fed by
       three broadcast buses with a scrub loop across the device, held most of
       the routing overuse of every full run.
     - major
     - One bank per channel, voted in the bank and placed by its channel, fed
       by one voted bus and scrubbed in place (Channel Processor and Sample
       Registers, section 7.5). This moves the consumer vote of the
       architecture into the per-channel bank.
     - runs/2026-12-21-full-pnr-2.md (overuse without regions from about
       33,000 to 6,909 wires), ``unit/channel_staging``,
       ``unit/channel_applymix``, ``make faultinj``
