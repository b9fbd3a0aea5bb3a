.. ============================================================================
.. channel_arithmetic.rst : bit-exact channel processing
.. ============================================================================

Channel Processing Arithmetic
=============================

The channel processor and the reference model compute exactly the values
defined here. Shifts written ``>>>`` are arithmetic, so they round toward
minus infinity.

Each channel has the settings listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Setting
     - Width
     - Meaning
   * - ``c0`` to ``c5``
     - 18, signed
     - FIR coefficients, unit ``2^16``
   * - ``T``
     - 20, signed
     - threshold
   * - ``H``
     - 16, signed
     - baseline hold level
   * - ``k``
     - 4, unsigned
     - baseline shift

For sample ``n`` the input is the 14-bit two's complement value ``x[n]`` and
its valid flag. A sample is invalid while its ADC is not aligned or when its
residue check fails.

Baseline
--------

The baseline accumulator ``B`` has 30 bits, 16 of them fractional, and is 0
after reset. For every sample::

   b[n]    = B[n] >>> 16
   d[n]    = valid ? x[n] - b[n] : 0                      (15 bits)
   hold[n] = d[n] > H
   B[n+1]  = (valid and not hold[n]) ? B[n] + ((x[n] * 2^16 - B[n]) >>> k)
                                     : B[n]

The intermediate difference needs 31 bits, and the result always fits in 30.

Shaping filter
--------------

The filter is an 11-tap symmetric FIR on ``d``, whose history is 0 after
reset::

   s[n] = c0 (d[n]   + d[n-10]) + c1 (d[n-1] + d[n-9]) + c2 (d[n-2] + d[n-8])
        + c3 (d[n-3] + d[n-7])  + c4 (d[n-4] + d[n-6]) + c5 d[n-5]
   y[n] = saturate to 20 bits signed (s[n] >>> 16)

Threshold and trip
------------------

The sample is over threshold when ``y[n] > T``. An over-threshold sample of an
unmasked channel sets that channel's latched trip, which only a re-arm clears.

Decimation
----------

The decimator adds ``d`` over 80 consecutive samples into a 24-bit signed
sum, which cannot overflow. A window starts at the sample whose timestamp
sample count is a multiple of 80. The sum carries the unsynchronized flag of
the window's last sample and a status bit that is set when any sample in the
window was invalid.

Coincidence trigger
-------------------

The coincidence trigger uses the over-threshold flags of the channels enabled
in ``TRIGGER_CHANNELS``, with the window ``W`` (1 to 255 samples), the
multiplicity ``M`` (1 to 16) and the hold-off ``D`` (0 to 2^24 - 1 samples).
Each channel keeps a window count ``w``, which is 0 after reset::

   w[n+1]      = over[n] ? W : max(w[n] - 1, 0)
   active[n]   = over[n] or w[n] > 0
   count[n]    = number of enabled channels with active[n]
   coinc[n]    = count[n] >= M
   request[n]  = coinc[n] and not coinc[n-1]

A request, or a timing trigger event, a host trigger or a rising edge on the
external input, is a trigger candidate. A candidate 1 to ``D`` samples after
the last accepted trigger is suppressed and counted. A candidate is lost and
counted while the capture buffers are not armed, while the trigger record FIFO
is full, or within five samples of the last accepted trigger, while its record
is written. Any other candidate is accepted. Its record holds the channel
pattern (the enabled channels with ``active[n]``), the source bits of every
source that fired in that sample, the lost count since the previous accepted
trigger, and the timestamp and unsynchronized flag of the cycle in which the
trigger strobe is high, which is the trigger sample of the capture buffers.
