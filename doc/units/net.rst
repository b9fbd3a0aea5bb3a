.. ============================================================================
.. net.rst : gigabit Ethernet, ARP, ICMP, IPv4 and UDP unit
.. ============================================================================

=====================================
Network Unit
=====================================

1 Design
========

The network unit (``net``) connects the card to the host over 1000BASE-T full
duplex through an RGMII PHY. It answers ARP requests and ICMP echo requests,
passes every UDP datagram for port 50000 to the register protocol engine,
sends the engine's responses from port 50000 and sends the event builder's
datagrams from port 50001. No other link mode, VLAN tag, IP option or
fragment is supported.

Three clock domains meet in the unit. ``eth_rx_clk`` is the PHY's RXC and
carries the receive MAC and the frame checks. ``eth_tx_clk`` carries the
transmit MAC, the arbiter, the frame builder, the register window, the
settings and every status counter. ``ctrl_clk`` carries the two byte ports
of the engine. Three packet queues in block RAM cross between them, listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Queue
     - Written on
     - Read on
     - Contents
   * - request
     - ``eth_rx_clk``
     - ``ctrl_clk``
     - accepted UDP payloads for port 50000 with their source
   * - reply
     - ``eth_rx_clk``
     - ``eth_tx_clk``
     - ARP replies to send, and echo payloads with their reply checksum
   * - response
     - ``ctrl_clk``
     - ``eth_tx_clk``
     - the engine's response payloads with their destination

The control state is held in three copies named ``copy_a``, ``copy_b`` and
``copy_c`` that vote each other every cycle: ``net_rx_copy``,
``net_tx_copy``, ``net_ctrl_copy``, ``net_registers_copy``, in each queue
``net_fifo_write_copy``, ``net_fifo_read_copy`` and ``net_fifo_scrub_copy``
(instances ``write_side``, ``read_side`` and ``scrubber``), and the three
setting banks. The control state is small because a queue keeps its packet
boundaries in slot pointers: every packet starts at a slot boundary, so the
byte and word counts that fill or empty a slot cannot move the next packet.
Those counts, the frame positions and limits of the transmitter, the header
fields, the CRC and checksum sums, the frame's class and the queue data are
datapath. Section 5.2 lists them with the reason for each.

1.1 Ports
---------

The ports are listed in the following table. ``rx_source`` and ``tx_dest``
have the layout ``{MAC[47:0], IP[31:0], UDP port[15:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Width
     - Dir
     - Function
   * - ``eth_rx_clk``, ``eth_rx_reset``
     - 1, 3
     - in
     - PHY RXC, 125 MHz, and its domain reset
   * - ``eth_tx_clk``, ``eth_tx_reset``
     - 1, 3
     - in
     - 125 MHz from PLL_SYS and its domain reset
   * - ``eth_txc_clk``
     - 1
     - in
     - 125 MHz from PLL_SYS, 90 degrees after ``eth_tx_clk``
   * - ``ctrl_clk``, ``ctrl_reset``
     - 1, 3
     - in
     - 50 MHz control clock and its domain reset
   * - ``rgmii_rxd``, ``rgmii_rx_ctl``
     - 4, 1
     - in
     - RGMII receive data and control, taken by IDDRX1F on ``eth_rx_clk``
   * - ``rgmii_txd``, ``rgmii_tx_ctl``, ``rgmii_txc``
     - 4, 1, 1
     - out
     - RGMII transmit, driven by ODDRX1F
   * - ``rx_packet_valid``, ``rx_packet_byte``, ``rx_packet_last``
     - 1, 8, 1
     - out
     - request bytes on ``ctrl_clk``, one per cycle when valid and ready
   * - ``rx_packet_ready``
     - 1
     - in
     - the engine takes the byte
   * - ``rx_source``
     - 96
     - out
     - sender of the request, valid from the first byte to the last
   * - ``tx_packet_valid``, ``tx_packet_byte``, ``tx_packet_last``
     - 1, 8, 1
     - in
     - response bytes on ``ctrl_clk``
   * - ``tx_packet_ready``
     - 1
     - out
     - the unit takes the byte
   * - ``tx_dest``
     - 96
     - in
     - destination of the response, taken with its first byte
   * - ``tx_frame_ready``
     - 3
     - in
     - a whole event datagram is in the event builder's buffer, one bit per
       copy of the buffer's read side
   * - ``tx_byte_read``
     - 3
     - out
     - request the next datagram byte, one bit per transmitter copy
   * - ``tx_byte``
     - 8
     - in
     - the byte, sampled at the third rising edge after the edge that
       samples its ``tx_byte_read``
   * - ``tx_frame_done``
     - 3
     - out
     - one-cycle strobe after the datagram's last FCS byte has left the pins,
       one bit per transmitter copy
   * - ``reg_valid``, ``reg_request``, ``reg_ready``, ``reg_response``
     - 1, 52, 1, 40
     - in, in, out, out
     - register bus on ``eth_tx_clk``, window ``0x2000-0x20FF``

1.2 RGMII
---------

RXD and RX_CTL are taken by IDDRX1F on ``eth_rx_clk``. The rising-edge sample
is the low nibble and RX_DV, the falling-edge sample after it the high nibble
and RX_DV xor RX_ER, and one fabric register follows. TXD and TX_CTL leave
through ODDRX1F on ``eth_tx_clk`` in the same order. TXC is a third ODDRX1F
with D0 high and D1 low. The parameter ``TX_CLOCK_SHIFT`` chooses its clock:
with 1 (the default) it runs on ``eth_txc_clk``, so TXC rises in the middle of
each data half-period, and with 0 it runs on ``eth_tx_clk`` and the PHY must
add its own TX delay.

Board assumption: the PHY delays RXC by about 2 ns inside itself (RGMII-ID
receive timing), so data and control are centred on both RXC edges at the
FPGA pins and no input delay is set. With ``TX_CLOCK_SHIFT`` = 1 the PHY's TX
delay must be off. Both are PHY strap or register settings and are not
driven by this unit.

1.3 Receive
-----------

The receive MAC waits for RX_DV low after every reset, then for a preamble
byte ``0x55``, and takes the bytes after the SFD ``0xD5`` as the frame. It
computes the FCS over the whole frame and checks the CRC-32 residue
``0xDEBB20E3``. The first 42 bytes are kept as the header. A frame is for the
card when its destination is the card MAC, or the broadcast address with the
ARP ethertype. Frames for other stations are counted as received and
otherwise ignored.

The frame is checked as listed in the following table. Checks run while the
frame arrives, and the verdict is taken when RX_DV falls.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Frame
     - Accepted when
   * - ARP
     - request (operation 1) for Ethernet and IPv4 whose target is the card IP
   * - IPv4
     - version 4, header length 5, no fragment (MF and offset zero), header
       checksum good, total length at least 20 and within the frame,
       destination the card IP
   * - ICMP
     - echo request (type 8, code 0), ICMP checksum good, total length 28 to
       1,500 (0 to 1,472 bytes of data)
   * - UDP
     - destination port 50000, UDP length equal to total length less 20,
       1 to 1,472 payload bytes, UDP checksum zero or good

Frames are 64 to 1,518 bytes with FCS. An echo request is copied from byte
38 (identifier, sequence and data) into the reply queue with the reply's ICMP
checksum, which is the request's checksum updated for the type change from 8
to 0 (RFC 1624). Where the update gives 0x0000 the reply carries 0xFFFF, so
the reply to an all-zero request verifies. A UDP payload is copied from byte 42 into the request queue with the
sender's MAC, IP and port. Copying starts one byte ahead when the header
checks pass and the queue has a free slot, or two for an echo copy of more
than 753 bytes. A UDP payload of more than 528 bytes is copied only up to its
17th byte (section 2.2). The packet is committed only if the final verdict
accepts the frame. An ARP request is queued as a reply record when its frame
ends. The MAC takes up to 15 cycles after RX_DV falls to finish a frame and
misses a frame whose SFD comes sooner, which the 20 bytes of a sender's gap
and preamble rule out.

1.4 Queues
----------

Each queue is a 1,024-word block RAM with one read-write port on the writing
clock and one read port on the reading clock, mapped to two DP16KD. A word is
three bytes with their SECDED check bits in the byte-wide FIFO word code of
the interface document, section 2.4 (bits 35 to 30 are zero and not stored).
The RAM is four slots of 256 words. A packet is five header words at the
start of a slot followed by its bytes, first byte in bits 23 to 16. The
header words are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - [23:21] kind (request and response 0, reply 1 ARP or 2 echo),
       [20:11] zero, [10:0] data bytes
   * - 1, 2
     - peer MAC [47:24], [23:0]
   * - 3, 4
     - peer IP [31:8], then {IP [7:0], 16-bit field}: the UDP port of the
       request or response, or the echo reply checksum

An echo copy of more than 753 bytes continues into the next slot. Word 0 of
that slot holds kind 7 (continuation) and the copy skips it. The slot sizes
are derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Queue
     - Largest packet
     - Packets held
     - Note
   * - request
     - 5 + 176 words
     - 4
     - one slot each
   * - reply
     - 5 + 1 + 492 words
     - 4, or 2 of 1,472 data bytes
     - one slot holds 251 data words (753 bytes), two hold 506
   * - response
     - 5 + 176 words
     - 4
     - the engine holds ``tx_packet_valid`` until a slot is free

The write side opens a packet only into a free slot, writes its data words
from word 5, writes the header words and commits, which advances its slot
pointer, or aborts and leaves the pointer. The slot pointers (two bits and a
wrap bit) cross as Gray codes through ``tmr_sync`` in both directions. A long
echo advances the pointer in two steps on consecutive cycles. A committed
packet is whole when the reader sees it.

The read side fetches the five header words of the packet in its slot, checks
word 0 and offers the packet. The consumer takes it, reads its data words in
order and releases the slot when it is done. A slot whose word 0 is
uncorrectable, of another kind or longer than the queue allows (528 bytes,
for the reply queue 1,476) is skipped without being offered, and a
continuation slot is skipped the same way.

Every queue has a scrubber on its writing clock. It reads one word at a time
through the read-write port in cycles that the writer leaves free, corrects a
single error and writes the word back, unless the writer has written that
word since the scrubber read it. It sweeps all 1,024 words in about 4,100
cycles when the queue is idle. The reader corrects single errors in passing.

1.5 Transmit
------------

The transmitter sends one frame at a time: 7 preamble bytes, the SFD, 42
header bytes built by the unit, the payload, zero padding to 60 bytes, the
FCS and a gap of exactly 12 bytes. Between frames it chooses the next source
in the following order:

1. a response whose whole packet is in the response queue;
2. an event datagram (``tx_frame_ready``) or a reply, taking turns when both
   wait.

The IPv4 header of every frame has version 4, header length 5, TOS 0,
identification 0, DF set, TTL 64 and a header checksum computed from these
fields. The frames are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Frame
     - Destination
     - Source port, destination port
     - Payload
   * - event datagram
     - ``EVENT_MAC``, ``EVENT_IP``
     - 50001, ``EVENT_PORT``
     - 1,056 bytes from ``tx_byte``, UDP checksum 0
   * - response
     - ``tx_dest``
     - 50000, port of ``tx_dest``
     - the engine's bytes, UDP checksum 0
   * - echo reply
     - request's source MAC and IP
     - \-
     - type 0, code 0, updated checksum, then the request's identifier,
       sequence and data
   * - ARP reply
     - requester's MAC
     - \-
     - operation 2 with the card MAC and IP as sender

For an event datagram ``tx_byte_read`` is high for exactly 1,056 cycles,
starting 48 cycles after the frame's first preamble byte is chosen. If
``tx_frame_ready`` falls before ``tx_frame_done`` is due, the buffer was reset
under the datagram: the frame is finished with an inverted FCS, so every
receiver drops it, no further reads are made and ``tx_frame_done`` is not
sent. The arbiter next looks at ``tx_frame_ready`` 6 cycles after
``tx_frame_done`` and chooses the next datagram in the first cycle from then
on in which it is high.

The event builder is placed far from the network unit, so every signal
between them leaves its unit from a flop. Transmitter copy ``i`` reads bit
``i`` of ``tx_frame_ready`` and drives bit ``i`` of ``tx_byte_read`` and
``tx_frame_done`` straight from its own state flops. The read strobe is
therefore decided one cycle ahead, from the frame position and the copy's
next state. ``tx_byte`` arrives from a flop in the event builder and passes
only the byte select before the MAC pipeline register.

On the wire a datagram takes 8 + 14 + 20 + 8 + 1,056 + 4 + 12 = 1,122 bytes,
or 8.976 us. An event of 64 datagrams takes 574.5 us, which is 574.5 Mb/s at
1,000 events/s. With events back to back, a response waits for at most one
datagram (9 us), and a reply for at most one datagram and one response.

2 Special Cases
===============

2.1 Dropped frames
------------------

Every frame with a good FCS counts in ``FRAMES_RECEIVED``. A frame for the
card that is not accepted counts in exactly one drop counter, as listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Counter
     - Frames
   * - ``FCS_ERRORS``
     - bad FCS or RX_ER during the frame (not counted as received)
   * - ``DROP_LENGTH``
     - shorter than 64 or longer than 1,518 bytes; IP total length outside
       the frame; UDP length not equal to IP length less 20; UDP payload of
       0 bytes; echo data over 1,472 bytes; a copy cut short by the end of
       the frame
   * - ``DROP_HEADER``
     - IPv4 version or header length other than 4 and 5, a fragment, a bad
       IP, ICMP or UDP checksum
   * - ``DROP_PROTOCOL``
     - ethertype other than IPv4 and ARP, IP protocol other than ICMP and
       UDP, ICMP other than echo request
   * - ``DROP_PORT``
     - UDP to a port other than 50000
   * - ``DROP_FULL``
     - accepted, but its queue had no free slot (two for a long echo copy)

ARP frames that are not requests for the card IP, and IP frames for another
address, are ignored without a drop count. A response longer than 528 bytes
is taken from the engine to its last byte, dropped and counted in
``DROP_RESPONSE``.

2.2 Over-long requests
----------------------

The longest request is 528 bytes (16 header bytes and 64 operations), which
is the limit of the request queue. A UDP payload of 529 to 1,472 bytes for
port 50000 is accepted like any other and its first 17 bytes are queued as
the request, so the engine sees the header and one more byte. The rest of
the payload is discarded, but the UDP checksum is still checked over all of
it. Because no operation count gives a length of 17, the engine treats the
cut request as malformed. It answers status 3 with the header echoed and no
operations, and executes nothing (Beam-Loss Digitizer Interface, section
2.6). A payload with another magic or with bit 7 of the command set gets no
answer, as at any length. The frame counts in none of the drop counters.

2.3 Queue errors
----------------

A word with one bit in error is corrected on every read and repaired by the
scrubber. A word with two bits in error is counted in ``ECC_UNCORRECTABLE``
by the reading clock and by the scrubber. A reply or response frame that
carried such a word leaves with an inverted FCS. A request that carried one
reaches the engine with the wrong bytes, and the engine's own checks decide.
An uncorrectable header word 0 costs only its own packet: the slot is skipped
and the next packet is read from the next slot.

2.4 Domain resets
-----------------

A queue is cleared when either of its sides is reset, and neither side takes a
new packet until both are out of reset and have handed the cleared state
across. The reader's alive and cleared flags are decoded from its next mode
and registered in each copy before they cross, so every crossing line is a
flop output. A reader that has already taken a packet when its writer is reset
reads that packet to its end from the RAM before the queue clears, so a packet
is never cut short on a port. After a reset the write side waits 32 cycles and
then for the reader's cleared state, about 40 cycles in all. A frame whose
payload would start before then is counted in ``DROP_FULL``. The effect of a
reset of one domain alone is listed in the following table. In the system
``eth_rx_reset`` and ``eth_tx_reset`` come from one request.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``eth_rx_clk``
     - the frame being received is lost, and the MAC takes the next frame
       that starts after RX_DV was low. The request and reply queues are
       cleared: packets not yet taken are lost, a request that the engine has
       begun or a reply on the wire is completed first. The counters keep
       their values
   * - ``eth_tx_clk``
     - the frame on the wire stops, so its receiver sees a bad FCS, and
       ``tx_byte_read`` and ``tx_frame_done`` stay low. The reply and
       response queues are cleared. A reply being written from a frame is
       dropped, and a response being written by the engine is taken to its
       last byte and dropped. The settings keep their values, every counter
       restarts at 0, and the register window answers again in the first
       cycle after the reset
   * - ``ctrl_clk``
     - ``rx_packet_valid`` and ``tx_packet_ready`` are low during the reset.
       The request queue is cleared, and a request being written from a
       frame is dropped. The response queue is cleared after the transmitter
       has sent the response it had taken. The counters keep their values

3 Registers
===========

The registers on ``eth_tx_clk`` are listed in the following table. The
settings keep their values through every domain reset and take their reset
values only at configuration. They are held in three setting banks (card
MAC and IP, event MAC, event IP and port), so that each bank's word
multiplexer stays small. Receive and control events reach their
counters within 6 cycles of ``eth_tx_clk``. Counters stop at all ones, and
an ECC field with two sources can stop at 254. A read of an unused address in
the window answers status 1 (no register), and a write to a read-only
register status 3 (refused). Every access is answered one cycle after
``reg_valid``. The answer to a write of ``MAC_HIGH``, ``MAC_LOW`` or
``IP_ADDRESS`` leaves from the new address.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x2000``
     - ``MAC_HIGH``
     - RW
     - ``0x0200``
     - [15:0] card MAC bytes 0 and 1
   * - ``0x2004``
     - ``MAC_LOW``
     - RW
     - ``0x00000001``
     - [31:0] card MAC bytes 2 to 5
   * - ``0x2008``
     - ``IP_ADDRESS``
     - RW
     - ``0xC0A8010A``
     - [31:0] card IP (192.168.1.10)
   * - ``0x200C``
     - ``EVENT_MAC_HIGH``
     - RW
     - ``0xFFFF``
     - [15:0] event destination MAC bytes 0 and 1
   * - ``0x2010``
     - ``EVENT_MAC_LOW``
     - RW
     - ``0xFFFFFFFF``
     - [31:0] event destination MAC bytes 2 to 5
   * - ``0x2014``
     - ``EVENT_IP``
     - RW
     - ``0xFFFFFFFF``
     - [31:0] event destination IP
   * - ``0x2018``
     - ``EVENT_PORT``
     - RW
     - 50001
     - [15:0] event destination UDP port
   * - ``0x2040``
     - ``DATAGRAMS_SENT``
     - R
     - 0
     - [31:0] event datagrams sent whole
   * - ``0x2044``
     - ``RESPONSES_SENT``
     - R
     - 0
     - [15:0] responses sent
   * - ``0x2048``
     - ``REPLIES_SENT``
     - R
     - 0
     - [15:0] ARP and echo replies sent
   * - ``0x204C``
     - ``FRAMES_RECEIVED``
     - R
     - 0
     - [31:0] frames with a good FCS
   * - ``0x2050``
     - ``FCS_ERRORS``
     - R
     - 0
     - [15:0] frames with a bad FCS or RX_ER
   * - ``0x2054``
     - ``DROP_LENGTH``
     - R
     - 0
     - [15:0] see section 2.1
   * - ``0x2058``
     - ``DROP_HEADER``
     - R
     - 0
     - [15:0]
   * - ``0x205C``
     - ``DROP_PROTOCOL``
     - R
     - 0
     - [15:0]
   * - ``0x2060``
     - ``DROP_PORT``
     - R
     - 0
     - [15:0]
   * - ``0x2064``
     - ``DROP_FULL``
     - R
     - 0
     - [15:0]
   * - ``0x2068``
     - ``DROP_RESPONSE``
     - R
     - 0
     - [7:0] responses over 528 bytes
   * - ``0x206C``
     - ``ECC_CORRECTED``
     - R
     - 0
     - [7:0] words repaired by the receive-side scrubbers, [15:8] by the
       response queue scrubber
   * - ``0x2070``
     - ``ECC_UNCORRECTABLE``
     - R
     - 0
     - [7:0] found by the receive-side scrubbers, [15:8] on
       ``ctrl_clk`` (request reads, response scrubber), [23:16] by the
       transmitter's reads

The event destination defaults to the broadcast MAC and IP, so datagrams
reach the local segment before the host has set its own address. A new card
MAC or IP reaches the receive checks through a two-stage synchronizer, so a
frame that arrives in the three ``eth_rx_clk`` cycles after the write may be
checked against a mix of the old and new address.

4 Latency
=========

The latencies in the following table were measured in the unit testbench
(scenario ``latency`` of ``tests/unit/net_phy/bench.sh``) with the link
otherwise idle, from the end of RX_DV at the pins or from the last response
byte taken, to the first request byte taken or the first preamble byte at the
PHY. A packet crosses whole with its slot pointer, so the queue latencies do
not grow with the packet.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Latency
   * - RGMII pins to the receive MAC
     - 3 ``eth_rx_clk``
   * - request of 40 / 528 bytes to its first ``rx_packet`` byte
     - 0.48 / 0.47 us
   * - ARP request to its reply
     - 0.28 us
   * - echo request of 56 / 1,472 data bytes to its reply
     - 0.29 / 0.29 us
   * - response of 10 / 528 bytes to its frame
     - 0.32 / 0.32 us
   * - queue read to its word on the read data
     - 4 cycles of the reading clock
   * - ``tx_byte_read`` to ``tx_byte``
     - 3 ``eth_tx_clk``
   * - last FCS byte of a datagram chosen to ``tx_frame_done``, one cycle
       after the byte has left the pins
     - 5 ``eth_tx_clk``
   * - ``reg_valid`` to ``reg_ready``
     - 1 ``eth_tx_clk``

5 Protected Bits
================

5.1 Protected state
-------------------

The protected bits of one copy are counted by kind in the following table.
Each is held three times. The counts are those of the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Block
     - Dynamic
     - Setting
     - Contents
   * - receive MAC and queue writers (``net_rx_copy``)
     - 18
     - \-
     - MAC state 3, body flag, queue target 2, ARP, copying, full, long
       copy, end-of-frame step 4, four queue commands
   * - transmitter (``net_tx_copy``)
     - 13
     - \-
     - arbiter, frame kind 2, frame in progress, event lost and done, byte
       read strobe, four queue takes and releases
   * - control clock ports (``net_ctrl_copy``)
     - 12
     - \-
     - delivery, take and release, response writer mode 2 and step 3, four
       queue commands
   * - queue write sides, 3
     - 45
     - \-
     - run, clear wait 5, slot pointer 3 and its Gray code 3, open packet,
       second slot, room for one and for two slots
   * - queue read sides, 3
     - 39
     - \-
     - clear handshake 3, packet state 2, fetch step 3, slot pointer 3 and
       its Gray code 3
   * - queue scrubbers, 3
     - 42
     - \-
     - step 3, address 10, cancel flag
   * - register window
     - 24
     - 176
     - answer flag, bank sequencers 9, 7 and 7; card and event addresses
   * - synchronizers (``tmr_sync``, two stages)
     - 214
     - \-
     - card address 160, queue slot pointers and handshakes 54
   * - Total
     - 407
     - 176
     - 1,221 and 528 flops

5.2 Datapath registers
----------------------

The registers in the following table steer only the packet or frame in
progress. An upset in one of them can spoil that packet or frame (its FCS or
checksum then marks it bad, or the engine or host sees a malformed
datagram) and nothing after it, because the slot pointers fix where every
packet starts and every frame ends within 2,048 byte positions. They are
single.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Register
     - Clock
     - Why an upset stays in its packet or frame
   * - byte position, header capture index, copy count, packing phase,
       word assembly
     - ``eth_rx_clk``
     - a copy writes only into the slot opened for it
   * - FCS, IP and ICMP/UDP sums, header checks, verdict
     - ``eth_rx_clk``
     - decide the frame being checked
   * - queue header fields (kind, length, peer) being written
     - ``eth_rx_clk``, ``ctrl_clk``
     - a wrong word 0 makes the reader skip the slot
   * - write word offset, header index, registered RAM write
     - writing clock
     - the offset reaches a second slot only for a long echo flagged by the
       copies; a wrong RAM write changes one word of a queued packet
   * - read word offset, registered RAM read, word 0 fields and check flag
     - reading clock
     - reads do not move the slot pointer; the slot is released by the
       copies
   * - delivery byte count, phase and wait; response byte count, phase,
       long flag, destination and assembly
     - ``ctrl_clk``
     - the engine's packet ends within 2,048 bytes; the slot is released by
       the copies
   * - frame position, frame limits, fetch phase, frame fields, IP
       checksum, header bytes, CRC, registered settings
     - ``eth_tx_clk``
     - the frame ends within 2,048 bytes, ``tx_frame_done`` is sent once per
       datagram by the copies, and the queue slot is released by the copies

5.3 Unprotected status registers
--------------------------------

The registers in the following table are only read by the host and steer no
logic. They are single, on ``eth_tx_clk``, and saturate. Events from the
other clocks cross as a toggle with a two-flop synchronizer, at least two
``eth_tx_clk`` cycles apart (one per frame, one per scrub step, one per
``ctrl_clk`` cycle).

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Register
     - Bits
     - Events from
   * - ``DATAGRAMS_SENT``, ``RESPONSES_SENT``, ``REPLIES_SENT``
     - 32, 16, 16
     - ``eth_tx_clk``
   * - ``FRAMES_RECEIVED``, ``FCS_ERRORS``
     - 32, 16
     - ``eth_rx_clk``, one code per frame
   * - ``DROP_LENGTH``, ``DROP_HEADER``, ``DROP_PROTOCOL``, ``DROP_PORT``,
       ``DROP_FULL``
     - 16 each
     - ``eth_rx_clk``, one code per frame
   * - ``DROP_RESPONSE``
     - 8
     - ``ctrl_clk``
   * - ``ECC_CORRECTED`` receive and control fields
     - 8, 8
     - ``eth_rx_clk`` scrubbers, ``ctrl_clk`` scrubber
   * - ``ECC_UNCORRECTABLE`` receive, control and transmit fields
     - 8, 8, 8
     - scrubbers and reads of each clock

5.4 Widths
----------

The widths of the protected counters follow from their ranges. A queue has
four slots, so its slot pointers carry 2 bits and a wrap bit, and the
pointers differ by 0 to 4. The clear wait counts 32 cycles (5 bits). The
read side fetches in 8 steps (3 bits). The receive end-of-frame sequence has
13 steps (4 bits), the response writer's 7 steps (3 bits). The scrubber walks
1,024 words (10 bits) in 5 steps (3 bits). The card bank's sequencer holds a
2-bit index and a 3-bit one-hot word for its 3 words, each event bank's a 1-bit
index and a 2-bit one-hot word for its 2. In the datapath, the receive position counts
to 1,518 and saturates in 11 bits, the transmit position reaches 1,122 for an
event frame (11 bits), a byte count holds up to 1,476 (11 bits), a word
offset up to 511 (9 bits, 8 in the request and response queues) and the
header index 0 to 5 (3 bits). The status counters keep the widths of their
registers.

6 Reset of One Domain
=====================

Section 2.4 lists what a reset of one domain alone does at the ports. No port
accepts a transfer while the logic behind it is in reset: ``rx_packet_valid``
and ``tx_packet_ready`` are low in a ``ctrl_clk`` reset, ``tx_byte_read``,
``tx_frame_done`` and ``reg_ready`` are low in an ``eth_tx_clk`` reset, and
the receive MAC ignores RX_DV until it has seen it low.
