.. ============================================================================
.. control.rst : register protocol, bus bridges, resets and supervisors
.. ============================================================================

==========================================================
Control Unit: Register Protocol, Bridges, Resets, Monitors
==========================================================

1 Design
========

``control_top`` runs on ``ctrl_clk`` and holds the control side of the image.
It contains the following blocks.

* ``regproto_engine`` takes register requests from the network unit, keeps
  four session slots, executes operations on the register bus and answers.
  The last response of every session is kept in one block RAM with SECDED and
  a scrubber (``regproto_store``), and the kept sequence numbers and
  checksums in a scrubbed table of three copies (``regproto_table``).
* ``control_bus`` decodes address bits [15:12] of every access. Domain 0 goes
  to the units on ``ctrl_clk``, domains 1 to 5 to one ``control_bridge`` each,
  and every other domain is answered with status 1.
* ``control_bridge`` carries one access at a time to the clock of its domain
  with a four-phase handshake (Beam-Loss Digitizer Architecture, section 6.1,
  and Beam-Loss Digitizer Interface, section 3).
* ``control_regs`` holds the registers of the window ``0x0000-0x00FF``.
* ``control_sequencer`` releases the domain resets after configuration and
  after every host or lock reset, and keeps the reset count.
* ``control_frequency`` measures every clock against ``ctrl_clk``.

The sequencer, the frequency monitors and the reference setting have no
domain reset. Configuration sets them, because they act on the domains that
are being reset (Beam-Loss Digitizer Specification, section 3.1). Every other
block is cleared by the ``ctrl`` reset.

The flash master, the boot control with the boot count and the reload, the
soft error detection and the automatic reference switching of Beam-Loss
Digitizer Specification, sections 8 and 9, are not built. The boot count is an
input of ``control_top``, and ``blm_top`` must tie it to 0 until the boot
control exists. Rule RP-1 is then broken, and the case
``regproto_boot_count_lost`` fails in the integrated image (section 3.6).

2 Ports
=======

The ports of ``control_top`` are listed in the following table. A ``[2:0]``
reset is one line per copy from the domain's ``tmr_reset_sync``, asserted
asynchronously and released on the domain clock.

.. list-table::
   :header-rows: 1
   :widths: 28 10 8 54

   * - Port
     - Width
     - Dir
     - Function
   * - ``ctrl_clk``, ``sample_clk``, ``sample_clk_q``, ``eth_tx_clk``,
       ``eth_rx_clk``, ``sdram_clk``, ``adc_a_sclk``, ``adc_b_sclk``
     - 1 each
     - in
     - clocks
   * - ``sys_locked``, ``local_locked``, ``machine_locked``
     - 1 each
     - in
     - PLL locks, asynchronous
   * - ``ctrl_reset``, ``sample_reset``, ``eth_tx_reset``, ``eth_rx_reset``,
       ``sdram_reset``, ``adc_a_reset``, ``adc_b_reset``
     - 3 each
     - out
     - domain resets, each on its own clock. ``eth_tx_reset`` and
       ``eth_rx_reset`` come from the same request
   * - ``machine_select``
     - 1
     - out
     - to ``clock_gen``, high selects PLL_M, voted
   * - ``sample_machine_selected``
     - 3
     - out
     - the same setting per copy, through ``tmr_sync`` on ``sample_clk``
   * - ``rx_packet_valid``, ``rx_packet_byte``, ``rx_packet_last``,
       ``rx_packet_ready``
     - 1, 8, 1, 1
     - in, in, in, out
     - request bytes from the network unit, one per cycle when valid and ready
   * - ``rx_source``
     - 96
     - in
     - {MAC, IP, UDP port} of the sender, taken with the first byte
   * - ``tx_packet_valid``, ``tx_packet_byte``, ``tx_packet_last``,
       ``tx_packet_ready``
     - 1, 8, 1, 1
     - out, out, out, in
     - response bytes to the network unit
   * - ``tx_dest``
     - 96
     - out
     - destination of the response, the source of its request, stable from
       the first byte to the last
   * - ``ctrl_reg_valid``, ``ctrl_reg_request``, ``ctrl_reg_ready``,
       ``ctrl_reg_response``
     - 1, 52, 1, 40
     - out, out, in, in
     - register bus of the other ``ctrl_clk`` units (flash and boot control)
   * - ``sample_reg_*``, ``eth_reg_*``, ``sdram_reg_*``, ``adc_a_reg_*``,
       ``adc_b_reg_*``
     - as above
     - as above
     - register bus of each domain on its own clock (``eth_reg_*`` on
       ``eth_tx_clk``). ``reg_ready`` and ``reg_response`` are the OR of the
       domain's units
   * - ``clock_ok``
     - 3
     - in
     - ``sample_clk`` monitor flags of the permit unit, ``ctrl_clk``
   * - ``adc_a_aligned``, ``adc_b_aligned``, ``timing_unsync``
     - 1 each
     - in
     - status from other domains, synchronized here
   * - ``boot_count``
     - 16
     - in
     - boot count, 0 until the boot control is built

The packet ports match those of the network unit (``net``). The engine
copies ``rx_source`` of a request to ``tx_dest`` of its response unchanged.

3 Register Protocol Engine
==========================

3.1 Requests
------------

The engine accepts bytes whenever it is idle and parses the header of
Beam-Loss Digitizer Interface, section 2.6, as the bytes arrive. Operation
``n`` is written into the free area of the slot named by the session number
(section 3.4) when its last byte arrives. The CRC-32 of the request (the
Ethernet polynomial, reflected, initial value and final XOR all ones) runs
over every byte. The request is judged when its last byte has arrived, so
nothing of a malformed request is executed. The outcomes are listed in the
following table, in order of precedence.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Request
     - Answer
   * - fewer than 16 bytes, magic not ``0xB10C``, or command bit 7 set
     - none, it is not a request
   * - unknown command, count above 64, length other than ``16 + 8 count``,
       an operation type above 1, or an address not a multiple of 4
     - status 3, header echoed, no operations
   * - open
     - status 0, new session number, the request's sequence number echoed
   * - execute or close whose session number is in no open slot
     - status 2, no operations
   * - close
     - status 0, the slot is freed
   * - execute with the next sequence number
     - executed, status 0 with every operation
   * - execute with the last sequence number and the same CRC-32
     - the kept response, not executed again
   * - any other execute
     - status 1, no operations

The first group follows the reference model. The interface asks every
malformed request to be answered with status 3, and these datagrams are not
answered because a response to something that is not a request (a response
echoed back, a stray datagram) cannot be matched by any host.

3.2 Sessions
------------

The engine keeps four slots. The part of a slot that changes with every
request is dynamic state in the engine copies: its valid flag, whether a
response is kept, which of its two store areas holds it (the bank) and its
age in the least recently used order, 5 bits a slot. The part that changes
only at an open or a commit is an entry of 77 bits in ``regproto_table``: the
open count when the slot was opened, the operation count of the kept
response, the last executed sequence number and the CRC-32 of its request.

The rules of the register protocol model (Beam-Loss Digitizer Protocol
Models, section 1.2) are met as follows.

* RP-1: the session number is ``{boot count[15:0], reset count[7:0],
  open count[5:0], slot[1:0]}``. The boot count comes from the port, so RP-1
  holds only once the boot control exists.
* RP-2: every new reset of the ``ctrl``, ``eth`` or ``sample`` domain
  increments the reset count in the sequencer and frees all four slots in the
  next cycle (``sessions_clear``). A ``ctrl`` reset also clears the engine
  itself. The reset count lives in the three sequencer copies, which no domain
  reset reaches, and only configuration (a reload) clears it.
* RP-3: one 6-bit open count for the card, incremented at every open and
  cleared by a ``ctrl`` reset, which also moves the reset count.
* RP-4: an open takes the lowest free slot, or else the slot of age 3. Open,
  execute and replay set the slot's age to 0 and age every younger slot by
  one. A sequence error, an unknown session and a malformed request leave the
  order alone.
* RP-5: an execute is decided in the order of the rule. A slot matches when
  it is valid and every byte of the session number equals the current boot
  count, the reset count and the slot's open count. The kept response is sent
  only for the last number with the same CRC-32, and it is rebuilt from the
  slot and the kept operations, so it is the same bytes as the first answer.
* RP-6: the open response echoes the request's sequence number (the nonce),
  and the first execute of a session has sequence number 1.
* RP-10: a close frees its slot only when the whole session number matches,
  and is otherwise answered with status 2.

RP-7, RP-8 and RP-9 are host rules. The card's side of them is the keyed
``REARM`` write of the sample domain and the refusal of unknown sessions.
RP-3 assumes that no datagram outlives 64 opens or 256 resets, because both
counts wrap.

3.3 Execution
-------------

Operations run in order on the register bus, with master ``MASTER_SESSION0``
plus the slot number. Each takes a store read, a load, the bus access and the
write of its result into the same word, so the slot's free area ends up
holding the response. A read answered with status 0 returns the read data,
and every other operation echoes its request data. The first operation
answered with a status other than 0 stops the request, and every later
operation is written back with status 4 without a bus access. The commit then
writes the slot's entry (last + 1, the CRC-32 and the operation count) and
flips its bank, so the free area becomes the kept one and keeping a response
costs no copy.

3.4 Operation store
-------------------

The store is one inferred RAM of 512 words of 57 bits, which Yosys maps to two
DP16KD. A word holds one operation (write flag, status[2:0], address[15:2],
data[31:0], 50 bits) and seven check bits of the interface code (Beam-Loss
Digitizer Interface, section 2.4) with ``r = 6``. The check bits of each
position are fixed at elaboration, and the overall parity is taken over every
stored bit, exactly as ``blm_pkg.secded_decode`` does. The address is
``{slot, bank, operation}``, so each slot owns two areas of 64 words: one
holds its kept response and the other takes the operations of the next
request to that slot, which are written as they arrive. A request can
therefore never reach a kept response, whatever it turns out to be. Every
read is corrected before use.

The scrubber has one pointer over the 512 words. A word is live when it lies
in the kept area of a valid slot with a kept response and below its operation
count, and only live words are read, in cycles when the engine does not read.
The read is decoded in the next cycle. A single error holds the pointer and is
written back in the next cycle in which the engine does not write, unless the
engine wrote that word in the read cycle, the decode cycle or while the
correction waited, in which case the correction is dropped. An uncorrectable
word withdraws the kept response of its slot, so a retry gets a sequence
error instead of damaged data. Corrected and uncorrectable words are counted
in ``STORE_ERRORS``. At most 256 words are live, so a sweep takes at most
768 idle cycles (15.4 us) and one more for each correction.

3.5 Datapath and protection
---------------------------

The request is never stored in the copies. While its bytes arrive the copies
reduce it to flags: drop (not a request), malformed, the command kind, the
operation count, and three match flags. The session flag records that bytes
4 to 7 equal the boot count, the reset count and the open count of the slot
named in byte 7. The two sequence flags record that bytes 8 to 11 equal
last + 1 and last of that slot. The compares are datapath, on the received
byte and the voted table entry, and their results go to all three copies
unchanged. A byte of last + 1 is compared as the received byte less one
against the byte of last when every lower byte of last is all ones, so no
adder lies between the table and the copies. The CRC-32 compare runs in the
decision step (``CHECK``), once the last byte has entered the checksum.

The protected state of the engine is built as follows.

* The engine state of section 3.2 and the header flags are dynamic state in
  three copies, voted every cycle.
* The table entries are protected like settings. Each copy holds its four
  entries with a clock enable, and every reader sees them through a vote: the
  table multiplexer votes each word and gates it with a one-hot select in one
  LUT a bit. A scrubber in three copies rewrites one word of one copy from the
  vote in every cycle that the engine leaves the multiplexer free, words 0 to
  3 of copy a, then b, then c, so a sweep takes 12 free cycles. The engine
  holds the multiplexer while bytes 7 to 11 of a request arrive, in the
  ``CHECK``, ``OPEN`` and ``COMMIT`` steps, and for one cycle after each
  decision and each operation.
* An open and a commit write one entry in all three copies from shared write
  data, whose new last number is the kept one plus 1, never the received one.

The running CRC-32, the operation assembly, the sender address, the echoed
header, the operation and response words and the store error counts are
datapath. An upset there changes only the request or the response in flight.
A wrong running CRC-32 makes the kept checksum wrong, and a later retry of
that request gets a sequence error, never a second execution. A response
stops at 528 bytes, the longest one, whatever its count.

3.6 Cases of the protocol model
-------------------------------

Every trace in ``tests/cases/regproto_*.txt`` is run step by step by
``tests/unit/control_cases``. A reload is modeled by a second card that is
configured at the reload and keeps only the boot count, one higher. With the
boot count of the port tied to 0, a reload gives the same boot count, which is
the failing run of ``regproto_boot_count_lost``.

4 Register Bus and Bridges
==========================

4.1 Bus
-------

The engine raises ``bus_valid`` for one cycle with a ``bus_request_t`` and
waits for the answer. Domain 0 is registered once and strobed to
``control_regs`` and to ``ctrl_reg_*``. An access to domain 6 to 15 is
answered with status 1 in the next cycle. Every unit and bridge holds its
response at zero while it does not answer, so the bus ORs the answers without
gates.

One access timer in three copies serves the whole bus, because one access is
in flight at a time. Every strobe starts it and its answer stops it. An access
of the ``ctrl_clk`` units that none of them has answered 33 cycles after the
strobe gets status 1 from the bus. For an access to a bridge the timer raises
its expired line, one per copy, 127 cycles after the strobe, and the bridge's
near side then gives up (section 4.3).

4.2 Bridge handshake
--------------------

A bridge has a near side on ``ctrl_clk`` and a far side on the domain clock,
each a state machine in three copies. The lines between them are listed in
the following table. Every line is one flop of each copy and crosses through
``tmr_sync``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Line
     - Direction
     - Meaning
   * - request
     - near to far
     - an access is held and waits for its answer
   * - acknowledge
     - far to near
     - the answer is ready
   * - busy
     - far to near
     - the far side is not idle
   * - in reset
     - far to near
     - the far side has not run since its reset, or has not yet seen the
       request line low after it

Normal operation runs as follows. The near side loads the request into its
hold register when the access arrives and raises the request line in the
next cycle, once it sees the far side idle. The far side sees the line, loads
the held request into ``reg_request`` in one cycle and strobes ``reg_valid``
in the next, which is the vote of its copies' strobe flops, so no single upset
can start an access. It takes the first ``reg_ready`` with its
``reg_response``, or sets its timeout flag when none has come 32 cycles after
the strobe, and raises the acknowledge. The near side answers the bus in the
cycle after it sees the acknowledge and drops the request, and the far side
drops the acknowledge when it sees the request low. The near side answers the
next access as soon as it arrives, and raises the next request when the far
side is idle again.

4.3 Special cases
-----------------

The special cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Behaviour
   * - access while the domain is seen in reset
     - status 2 in the next cycle, nothing crosses
   * - domain reset during an access
     - status 2 as soon as the near side sees the reset, request dropped. A
       write may have been executed
   * - first access after the release
     - the near side sees the release two to three ``ctrl_clk`` cycles after
       the far side has seen the request line low, normally in its first
       cycle. An access in that cycle is carried normally and sees the
       domain's reset values and its kept settings, for example a first
       access count of 1 in the test unit, while a word written before the
       reset reads back unchanged
   * - ``ctrl`` reset during an access
     - the access completes in its domain, and its answer is discarded. The
       near side comes out of reset assuming the far side busy and in reset,
       and raises no request before it has seen the far side idle
   * - far clock stopped, domain not in reset
     - status 1 after 128 ``ctrl_clk`` cycles, when the access timer of the
       bus expires. The far side completes the old access when its clock
       returns, and the next request waits for it
   * - no unit answers
     - status 1

Both synchronizers into a copy come out of reset high, so neither side starts
a transfer from a line that was raised before its own reset, and the far side
stays in reset for the near side until it has seen the request line low.

4.4 Stability of a crossing request
-----------------------------------

The held request and the far response are not synchronized. They are
multicycle paths, and they are stable when sampled for the following
reasons. The hold register loads only while the near side is idle, one
``ctrl_clk`` cycle before the request line rises, and does not change again
until the far side has dropped its busy line, which it does only after it has
seen the request low. The far side loads ``reg_request`` two domain cycles
after its synchronizer first samples the line high, so the data has been
stable for at least one ``ctrl_clk`` period plus two domain periods. In the
other direction the far response and the timeout flag change only while the
far side waits for a unit, before the acknowledge rises, and the near side
reads them two or three ``ctrl_clk`` cycles after the acknowledge reached its
synchronizer. Both paths must therefore be shorter than one period of the
capturing clock plus one of the launching clock. The routed delays of the
out-of-context runs are below 4.1 ns.

``tests/unit/control_bridge`` checks this with two assertions at every
crossing. At each load of ``reg_request`` the held request must not have
changed since the request line rose and must have been stable for at least
20 ns. At each answer taken from the far side the far response and timeout
flag must not have changed since the acknowledge rose. With ``PLANT=unstable``
the testbench changes the held request 1 ns after the line rises, and the
first assertion fires.

5 Reset Sequencer
=================

5.1 Release order
-----------------

After configuration every domain is held in reset. The sequencer releases
the domains in the order of Beam-Loss Digitizer Specification, section 3.1,
each when the condition of the following table holds. The condition is
checked at every release, after configuration and after every later reset.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Domain
     - Released when
     - Held in reset while
   * - ``ctrl``
     - PLL_L locked
     - PLL_L unlocked, asserted at once from the lock pin
   * - ``eth``, ``sdram``
     - PLL_SYS locked and ``ctrl`` released
     - PLL_SYS unlocked
   * - ``sample``
     - the selected PLL (``REFERENCE``) locked, ``eth`` and ``sdram``
       released
     - PLL_L unlocked while it is selected, asserted at once from the lock
       pin
   * - ``adc_a``, ``adc_b``
     - ``adc_x_sclk`` flagged within 1 % of 140 MHz and ``sample`` released
     - ``adc_x_sclk`` flagged out of band

A loss of lock of PLL_M while the sample domain runs resets nothing, because
it is a reference loss. The automatic switch to PLL_L on a reference loss is
not built. The reference is a setting that the host changes in ``REFERENCE``,
and the sample domain is released on PLL_M only when PLL_M is locked. The
ADC domains wait for the band flag of section 6, which needs two good
frequency windows, 2 ms after configuration.

5.2 Host resets
---------------

A write to ``DOMAIN_RESET`` is answered first. The selected domains then wait
until the engine has been idle for 2,048 cycles (41 us), so the response of
the request that asked for the reset has been handed to the network unit and
has normally left before a ``ctrl`` or ``eth`` reset clears the network
unit's queue. This is not guaranteed, since the network unit reports nothing
back. Each selected domain is then held in reset for at least 16 cycles and
released by the rules of section 5.1. The selected domains always start
together, so one hold timer serves all of them, and a domain held for a lock
loss is released no earlier than 16 cycles after a host reset started.
``DOMAIN_RESET`` is an ordinary write, kept apart from the keyed re-arm and
reload registers, because a reset cannot take effect twice in a way that the
session rules do not already prevent.

5.3 Reset count
---------------

The reset count is 8 bits in the three sequencer copies. It increments at
every new reset of the ``ctrl``, ``eth`` or ``sample`` domain (RP-2), whether
from ``DOMAIN_RESET`` or from a lock loss, and never at the release after
configuration. Resets that start in the same cycle, from one ``DOMAIN_RESET``
write or one lock loss, step the count once. Only configuration clears it. The
PLL lock synchronizers have no reset and start at 0 at configuration, as every
synchronizer flop starts at its reset value, so the sequencer never sees a
lock that then goes away.

6 Frequency Monitors
====================

Each measured clock drives a 4-bit divider, which runs from configuration
without a reset. Bit 3 changes every 8 cycles of its clock and crosses to
``ctrl_clk`` through a two-flop synchronizer. One window of 50,000
``ctrl_clk`` cycles (1 ms) is shared by all monitors, and each monitor counts
the changes of its bit in a window. A window holds ``f / 8 kHz`` changes, so
a reading times 8 is the frequency in kHz, with a resolution of 8 kHz. The
count saturates at 32,767, so a fast clock cannot wrap into the band. At the
end of a window the count becomes the reading, and its verdict, within the
band or not, is compared with the verdict of the window before. The band flag
of a monitor, which the sequencer and ``STATUS`` use, follows the verdict
only when two windows in a row agree. The bands are listed in the following
table, rounded inwards to whole changes.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 22 24

   * - Clock
     - Monitor
     - Nominal
     - Changes per window
     - Band
   * - ``sample_clk``, ``sample_clk_q``
     - 0, 1
     - 80 MHz
     - 10,000
     - 9,900 to 10,100
   * - ``eth_tx_clk``, ``eth_rx_clk``
     - 2, 3
     - 125 MHz
     - 15,625
     - 15,469 to 15,781
   * - ``sdram_clk``
     - 4
     - 100 MHz
     - 12,500
     - 12,375 to 12,625
   * - ``adc_a_sclk``, ``adc_b_sclk``
     - 5, 6
     - 140 MHz
     - 17,500
     - 17,325 to 17,675

A level of the divider bit lasts at least 2.8 ``ctrl_clk`` periods at
140 MHz, so every change is seen once. The count is uncertain by one change,
0.01 % at 140 MHz. The fast 1 us check of ``sample_clk`` stays in the permit
unit's clock monitor.

The band flags, the window counter and the band limits, which are constants,
are protected. The dividers, the synchronizers, the counts, the readings and
the previous verdicts are single, because they are a measurement. An upset in
any of them changes at most one count, so it gives one wrong reading and one
wrong verdict, and the next window replaces both. The flag cannot follow a
single wrong verdict, because it needs the same verdict in two windows in a
row. An upset in a previous verdict can only make the flag wait one window
more. The price is the delay of a flag. A clock that leaves or enters its
band is flagged at the end of the second full window after the change, 1 to
2 ms after it.

7 Registers
===========

The registers of the window ``0x0000-0x00FF`` are listed in the following
table. Every other word of the window is answered with status 1, and so is a
write to a read-only register. A write is answered with data 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``IDENTITY``
     - R
     - ``0x424C4D31``
     - [31:0] ``"BLM1"``
   * - ``0x0004``
     - ``VERSION``
     - R
     - build
     - [31:0] parameter ``VERSION`` of ``control_top``, set by the build
   * - ``0x0008``
     - ``BOOT_COUNT``
     - R
     - port
     - [15:0] boot count
   * - ``0x000C``
     - ``RESET_COUNT``
     - R
     - 0 at configuration
     - [7:0] reset count of section 5.3
   * - ``0x0010``
     - ``STATUS``
     - R
     - \-
     - [0] PLL_SYS locked, [1] PLL_L locked, [2] PLL_M locked,
       [3] ``sample_clk`` monitor flag, [4] ``REFERENCE`` setting,
       [5] ADC A aligned, [6] ADC B aligned, [7] timing locked,
       [14:8] band flag, one bit per monitor, [21:16] domain held in
       reset, one bit per domain
   * - ``0x0014``
     - ``DOMAIN_RESET``
     - RW
     - \-
     - write: [5:0] reset the domains whose bit is set (0 ``ctrl``,
       1 ``sample``, 2 ``eth``, 3 ``sdram``, 4 ``adc_a``, 5 ``adc_b``).
       Read: [5:0] domains held in reset by the sequencer
   * - ``0x0018``
     - ``REFERENCE``
     - RW
     - 0 at configuration
     - [0] sample clock source, 1 PLL_M, 0 PLL_L. Kept through every
       domain reset
   * - ``0x001C``
     - ``STORE_ERRORS``
     - R
     - 0
     - [7:0] corrected store words, [15:8] uncorrectable store words, both
       saturating
   * - ``0x0020`` to ``0x0038``
     - ``FREQUENCY``
     - R
     - 0
     - one word per monitor in the order of section 6: [17:0] frequency in
       kHz, [31] band flag of section 6

8 Latency
=========

The latencies are listed in the following table, in ``ctrl_clk`` cycles
unless another clock is named.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Cycles
   * - control register access, strobe to answer
     - 3
   * - bridge access to a domain in reset, or to domain 6 to 15
     - 1
   * - bridge access, unit answering 3 domain cycles after its strobe
     - 9 to 11 at 80 to 140 MHz (measured)
   * - no unit answers, ``ctrl_clk`` units
     - 33
   * - no unit answers, other domain
     - 32 domain cycles after the strobe, 19 to 28 in all (measured)
   * - far clock stopped
     - 129
   * - request reception
     - one byte per cycle that the network unit offers
   * - decision, and the open step
     - 1, and 1 more for an open
   * - each operation
     - 4 plus the bus latency
   * - commit of an executed request
     - 1
   * - response
     - one byte per cycle that the network unit takes, and 2 before each
       operation
   * - host reset, from the answer of the write
     - 2,048 cycles after the engine is idle, then at least 16 cycles held

9 Reset of the Control Domain
=============================

A reset of the ``ctrl`` domain alone clears the engine, the bus, the near
sides of the bridges and the control registers' request logic. Its effect on
the ports is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Ports
     - During and after a ``ctrl`` reset
   * - ``rx_packet_ready``, ``tx_packet_valid``
     - low. A request or response in progress is lost, and every session
       slot is free afterwards
   * - ``*_reg_valid``
     - no new access. An access that has crossed completes in its domain
   * - domain resets, ``machine_select``
     - unchanged. The sequencer, the reference setting and the frequency
       monitors have no domain reset
   * - ``RESET_COUNT``
     - one higher, so a session number from before the reset never matches
   * - ``STATUS``, ``FREQUENCY``
     - synchronizers restart, the status bits read 0 for two cycles

10 Protected Bits, Resources and Timing
=======================================

10.1 Protected bits
-------------------

The protected flops per copy are counted in the following table, from the
netlist check of ``scripts/check_copies.py``. A dynamic block votes all three
copies and computes its next state every cycle. A setting is held with a
clock enable, read through a vote and rewritten from the vote by a scrubber.

.. list-table::
   :header-rows: 1
   :widths: 48 12 12 28

   * - Block
     - Dynamic
     - Setting
     - Clock
   * - engine (step 4, index 10, slot 2, header flags 14, status and reply
       3, stop 1, open count 6, slot flags 12, ages 8, table select 2)
     - 62
     - \-
     - ``ctrl_clk``
   * - session table, four entries of 77 bits and the scrub sequencer
     - 4
     - 308
     - ``ctrl_clk``
   * - store scrubber
     - 12
     - \-
     - ``ctrl_clk``
   * - access timer
     - 9
     - \-
     - ``ctrl_clk``
   * - bridge near sides, 5 x 2
     - 10
     - \-
     - ``ctrl_clk``
   * - bridge far sides, 5 x 12
     - 60
     - \-
     - domain clocks
   * - frequency monitors (window 16, band flags 7)
     - 23
     - \-
     - ``ctrl_clk``
   * - sequencer (holds, pending, delay, hold timer, reset count)
     - 36
     - \-
     - ``ctrl_clk``
   * - ``REFERENCE`` and its scrub sequencer
     - 5
     - 1
     - ``ctrl_clk``
   * - synchronizers (``tmr_sync``, ``tmr_reset_sync``)
     - 75
     - \-
     - all

That is 605 flops per copy, 296 dynamic and 309 held as settings, and 1,815
in all, which is the count of the netlist check under ``copy_a``, ``copy_b``
and ``copy_c``. The header flags are the command kind (2), drop, malformed,
the operation count (7) and the three match flags of section 3.5.

10.2 Unprotected registers
--------------------------

The registers that are single on purpose are listed in the following table.
Status is read only by the host. The measurement registers of section 6 feed
a protected flag only through the agreement of two windows.

.. list-table::
   :header-rows: 1
   :widths: 36 14 22 28

   * - Register
     - Bits
     - Kind
     - Read as
   * - corrected store words
     - 8
     - status, saturating
     - ``STORE_ERRORS[7:0]``
   * - uncorrectable store words
     - 8
     - status, saturating
     - ``STORE_ERRORS[15:8]``
   * - frequency readings
     - 7 x 15
     - status
     - ``FREQUENCY[17:3]``
   * - change counts
     - 7 x 15
     - measurement, saturating
     - \-
   * - dividers
     - 7 x 4
     - measurement
     - \-
   * - change synchronizers and edge flops
     - 7 x 3
     - measurement
     - \-
   * - previous verdicts
     - 7 x 1
     - measurement
     - \-

10.3 Widths
-----------

Every counter and field is as narrow as its range allows, as derived in the
following table. The copies hold no session or sequence number at all, only
the match flags. The open count keeps the 6 bits of the session number,
because RP-3 counts on them.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Counter or field
     - Bits
     - Range
   * - byte index
     - 10
     - a request has at most 16 + 8 x 64 = 528 bytes, and the index
       saturates at 1,023 so that a longer datagram is judged malformed
   * - operation count, kept count
     - 7
     - 0 to 64 (``MAX_OPS``)
   * - open count
     - 6
     - its field in the session number
   * - slot, age
     - 2
     - four slots
   * - last number, kept checksum
     - 32
     - the sequence field and the CRC-32
   * - reset count
     - 8
     - its field in the session number
   * - table scrub word and copy
     - 2 + 2
     - four words, three copies
   * - store scrub pointer
     - 9
     - 512 words
   * - access timer
     - 7
     - a bridge gives up at 127 cycles, above the 32 cycles of the slowest
       far clock (20 ``ctrl_clk`` cycles at 80 MHz) and its handshake, and
       the ``ctrl_clk`` units at 33
   * - far count
     - 6
     - 0 to 32 domain cycles, the top bit marks the timeout
   * - window
     - 16
     - 0 to 49,999, 1 ms of ``ctrl_clk``
   * - change count, reading
     - 15
     - saturates at 32,767, above the highest band limit of 17,675, and
       8 x 32,767 fills the 18-bit field of ``FREQUENCY``
   * - divider
     - 4
     - bit 3 changes every 8 cycles, and a level lasts at least 2.8
       ``ctrl_clk`` periods at 140 MHz
   * - idle delay, hold timer
     - 11, 4
     - 2,048 idle cycles and 16 cycles held
   * - store error counts
     - 8 each
     - the fields of ``STORE_ERRORS``

10.4 Resources and timing
-------------------------

The unit takes 4,229 LUT4 and 253 CCU2C (4,735 LUT4 with a carry cell counted
as two), 3,511 flops and 2 EBR, and no multiplier (``synth_ecp5
-nowidelut``). Out of context it reaches 74.4 MHz on ``ctrl_clk`` against
67 MHz, and every far clock passes a third above its frequency. The run is
recorded in ``runs/ooc_control.md``.

11 Verification
===============

The tests are listed in the following table. Each fails on the planted input
named in its ``run`` script.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - Checks
   * - ``tests/unit/control_bridge``
     - one bridge with the access timer of the bus at 80, 100, 125 and
       140 MHz: access to a domain in reset, the first access after the
       release, 80 writes and reads back to back, timeout, reset during an
       access, stopped far clock, ``ctrl`` reset during an access, and the
       two stability assertions
   * - ``tests/unit/control_reset``
     - release order and conditions, ADC B held with its clock 7 % fast,
       every register, frequency readings, host resets held back by the
       engine and for 16 cycles, reset count, PLL_SYS and PLL_L loss, PLL_M
       selected and unlocked, settings kept through a ``ctrl`` reset
   * - ``tests/unit/control_startstate``
     - from configuration with both PLLs locking, in Icarus with unknown
       start values and in Verilator with 24 random start states: the
       sequencer never sees an unknown lock, every domain is released once,
       and the reset count, ``RESET_COUNT`` and the session field are 0
   * - ``tests/unit/top_fourstate``
     - the whole ``blm_top`` from configuration in Icarus with unknown start
       values, the oscillator and RXC running and both ADCs silent: from 4 us
       every output is 0 or 1 at every 2 ns sample and at every TXC edge, no
       inout pin is unknown and ``permit`` stays low. An open and an execute
       over RGMII read ``STATUS`` (both ADCs not aligned, both ADC domains in
       reset) and ``RESET_COUNT`` (0), and every answer nibble is known
   * - ``tests/unit/control_protocol``
     - through ``control_top`` with a network and domain stand-in: open,
       execute, replay, sequence errors, unknown sessions, stop at the first
       failure, domain in reset, malformed requests and non-requests, 64
       operations, close, eviction of the least recently used slot, the R1
       case, a second client, a corrected and an uncorrectable store word,
       resets of the ``sample``, ``eth`` and ``ctrl`` domains through
       ``DOMAIN_RESET``, a boot count change, and sequence numbers whose
       last + 1 carries across bytes and wraps, with the last number written
       into the table copies by the testbench
   * - ``tests/unit/control_cases``
     - every case of ``tests/cases/regproto_*.txt``, step by step, and fails
       when a case file has no scenario
   * - ``tests/unit/control_store``
     - the store alone: a single error corrected through the write port, a
       double error reported, a correction dropped after an engine write in
       its decode cycle and after one while it waited, engine reads before
       scrub reads
   * - ``tests/unit/control_secded``
     - the store code against ``blm_pkg.secded_check`` and
       ``secded_decode``, clean, with every single error and with double
       errors
