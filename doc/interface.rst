evb_slice interface
===================

The slice takes fragments from four input links, builds events from them in a
shared cell buffer and sends each event on one of two output links. This
document specifies what is seen at the ports and registers, fully enough to
build a checking testbench from it. The internal structure is described in the
design plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 78.125 MHz
   * - ``clk_rxa``, ``clk_rxb``
     - in
     - 1
     -
     - input PHY clocks, 62.5 MHz; ``clk_rxa`` serves inputs 0 and 1, ``clk_rxb`` inputs 2 and 3
   * - ``clk_tx``
     - in
     - 1
     -
     - output PHY clock, 62.5 MHz, both outputs
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz, used only when ``test_mode`` is high
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the whole slice, active low
   * - ``rxa_lock``, ``rxb_lock``, ``tx_lock``
     - in
     - 1
     - async
     - PHY lock indications, high while the PHY clock runs
   * - ``inN_data``
     - in
     - 32
     - ``clk_rxa``/``clk_rxb``
     - input link N data (N = 0 to 3)
   * - ``inN_valid``, ``inN_last``
     - in
     - 1
     - ``clk_rxa``/``clk_rxb``
     - word valid; last word of a fragment
   * - ``inN_ready``
     - out
     - 1
     - ``clk_rxa``/``clk_rxb``
     - the slice takes the word in this cycle if ``inN_valid`` is high
   * - ``outN_data``
     - out
     - 64
     - ``clk_tx``
     - output link N data (N = 0, 1)
   * - ``outN_valid``, ``outN_last``
     - out
     - 1
     - ``clk_tx``
     - word valid; last word (trailer) of an event
   * - ``outN_ready``
     - in
     - 1
     - ``clk_tx``
     - the receiver takes the word in this cycle
   * - ``s_axi_*``
     - in/out
     -
     - ``clk_cfg_out``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no protection signals
   * - ``clk_cfg_out``
     - out
     - 1
     -
     - the register clock (``clk_core`` divided by two), forwarded for the register bridge
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in/out
     - 8
     - ``scan_clk``
     - scan chain ends

The AXI4-Lite signals are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``.

Link handshake
--------------

Every link port uses a valid/ready handshake. A word is transferred at a
rising edge of the port's clock at which both valid and ready are high. On the
inputs, the slice places no rule on how ``inN_valid`` behaves while
``inN_ready`` is low. On the outputs, once ``outN_valid`` is high it stays high,
with ``outN_data`` and ``outN_last`` unchanged, until the word is taken. The
slice may hold ``inN_ready`` low at any time, and it always holds it low while
the logic behind the port is in reset or restarting.

Fragment format
---------------

A fragment on an input link is a header word, 1 to 64 payload words and a CRC
word, with ``inN_last`` high on the CRC word only.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0 (header)
     - event number, 32 bits
   * - 1 to n
     - payload, n = 1 to 64
   * - n + 1 (CRC)
     - CRC-32 of words 0 to n, with ``inN_last`` high

The CRC is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final complement) over the bytes of words 0 to n, each word
taken least significant byte first. It equals Python's
``zlib.crc32(b"".join(w.to_bytes(4, "little") for w in words))``.

A fragment is bad, and is discarded, if its CRC word does not match, if it has
no payload word (two words or one), or if it has more than 64 payload words.
Words after the 65th payload word are taken at the port and dropped until the
word with ``inN_last``. A discarded fragment never joins, opens or closes an
event, and never clears a down bit (see link loss below).

Events
------

An event is the set of fragments with one event number, one from each enabled
source. The slice holds up to ``EVENTS`` open events (8 in this build). Event
numbers are compared in serial-number order (RFC 1982 with 32 bits), so they
may wrap.

A good fragment from an enabled source is handled in this order:

1. If the source has a late record and the fragment's event number is at or
   below it, the fragment is late. It is discarded and counted in
   ``LATE_DROPS``.
2. If the source has a late record and the fragment's event number is above
   it, the late record is cleared, since each link delivers in order.
3. If an open event has the fragment's event number, the fragment joins it.
   Otherwise a new event is opened in a free slot. The last free slot opens
   an event only when every other source has reached its number, is
   disabled, or is down with no good fragment waiting at the event table
   (below).
   Otherwise, and while every slot is in use, the fragment waits, and its
   input stops taking words once its buffers are full. A closed event keeps
   its slot until its output takes it, so ``EVENTS`` events waiting for one
   output stop new events for both.

Each source must send each event number at most once and in serial order. A
fragment that repeats the number of an event that has already closed with that
source in it is outside this contract: it opens a new event.

A fragment from a source whose bit in ``CONTROL.SRC_EN`` is low is discarded
before these steps and counted in ``OFF_DROPS``. A second good fragment from
one source for an open event that already holds a fragment from that source
is discarded and counted in ``LATE_DROPS``.

An event closes when the first of these holds:

- complete: every source in ``SRC_EN`` is in its arrival mask, is down, or
  has passed the event;
- timeout: ``TIMEOUT`` is not zero and the event has been open for more than
  ``TIMEOUT`` ticks of 16 core cycles (204.8 ns).

A source has passed an event once the event table has taken a good fragment
of that source with a later event number (in serial order), whether the
fragment joined an event or was late, or once such a fragment waits for a
slot. The slice keeps one number for each source: the newest number taken
from it or waiting for a slot, raised to each later event that closes
without the source. Such an event also becomes the source's late
record (below), so no fragment of the source at or below it can join an
event. A source that has sent nothing since an event opened has therefore
not passed it, however long it has been disabled, down or silent and however
far the event numbers have moved on meanwhile. An event that closes because
a source has passed it is incomplete, with that source in its missing mask,
and has no timeout flag.

A source has reached an event number when its kept number is at or above it.
The last free slot only takes an event that every other source has reached,
is disabled, or is down with no good fragment waiting at the event table. No
open event waits for such a source, so sources that fall behind can always
open their older events. A down source whose fragment waits counts through
its kept number, which that fragment sets, so the waiting fragment still
joins its event. For example, after link A restarts ahead of link B, sources
0 and 1 open new events that wait for sources 2 and 3, while sources 2 and 3
still have older events to deliver. Sources 0 and 1 have passed those older
events, which therefore close as soon as sources 2 and 3 have delivered,
one at a time through the last slot, and the events ahead complete once
sources 2 and 3 reach them. The same holds if source 3 is disabled, or down
with its front end quiet, while source 2 catches up. While an enabled source that is not
down has sent nothing since reset, or is silent, the last slot only takes
events at or below its kept number, and the open events wait for it too.

An event that closes with an enabled source missing is incomplete. Each event
that closes without some source (enabled or not) becomes that source's late
record, unless the record holds a newer event number. A record is kept with a
valid bit, so it has no effect after reset, and it is cleared by step 2 above.

The timeout clock does not advance in a core cycle in which an input holds a
word that waits for a cell, or a fragment that waits for a slot, while a
closed event waits for its output, so that an event is never timed out
because the slice itself holds a fragment back behind a blocked output. A
timed-out event closes between ``TIMEOUT`` and ``TIMEOUT`` + 2 ticks after it
opened, not counting paused cycles. Each source may hold at most 128 of the
512 cells at a time, which together with the 64-word limit lets every source
store its fragment of every open event.

A closed event is sent on output ``event_number[CONTROL.DEST_BIT]``: bit 0
sends it to output 0 and bit 1 to output 1. Each output sends its events in the
order in which they closed.

Event format
------------

An event on an output link is a header word, ceil(W / 2) payload words and a
trailer word, with ``outN_last`` high on the trailer only. W is the total
number of payload words of the fragments that joined the event, at least 1.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - header
     - 31:0
     - event number
   * -
     - 38:32, 45:39, 52:46, 59:53
     - payload words from sources 0, 1, 2 and 3 (0 to 64 each)
   * -
     - 63:60
     - source mask, bit s set if source s joined the event
   * - payload
     - 31:0, 63:32
     - two payload words, the earlier in bits 31:0
   * - trailer
     - 31:0
     - CRC-32 of the header and payload words
   * -
     - 35:32
     - missing mask: sources enabled at closing and not in the event
   * -
     - 36
     - closed by timeout
   * -
     - 37
     - incomplete (missing mask not zero)
   * -
     - 63:38
     - zero

Payload words are sent in source order, 0 to 3, and within a source in the
order of arrival. Packing continues across source boundaries: the first word
of source 1 shares a 64-bit word with the last word of source 0 when source 0
sent an odd number of words. When W is odd, bits 63:32 of the last payload word
are zero. The trailer CRC uses the algorithm of the fragment CRC over the bytes
of the header and payload words, each 64-bit word least significant byte first.

For example, an event 0x00000107 with three words (A, B, C) from source 0 and
two (D, E) from source 2 is sent as the header 0x5000_8003_0000_0107
(mask 0101, source 2 count 2 at bit 46, source 0 count 3 at bit 32), then
{B, A}, {D, C}, {0, E}, then the trailer.

Rates and latency
-----------------

Every input takes one word per ``clk_rx`` cycle at line rate, and every output
sends one word per ``clk_tx`` cycle while it has events, for fragments of 2 to
64 payload words. An event may have idle cycles (``outN_valid`` low) between
its words, and a backlog of events drains at one word per ``clk_tx`` cycle.
Fragments that are discarded (disabled source, bad CRC, late) are taken at
line rate like those that join an event. Fragments of one payload word are
accepted at no less than 90% of line rate, because the event table takes one
fragment per core cycle. With an idle output and a slot free for the event,
the header of an event appears at its output at most 320 ns after the last
word of the event's final fragment was taken at its input.

Registers
---------

Registers are 32 bits wide at word-aligned addresses. Address bits [1:0] are
ignored. Every access gets an OKAY response. A read of an address that is not
listed returns zero, and a write to it is ignored. Writes honour
``s_axi_wstrb``. Bits outside the listed fields read as zero, and writes to
them are ignored. The slave accepts a write when both its address and its
data are valid, and it takes one read and one write at a time. If a read and a
write of one register are accepted in the same cycle, the read returns the
value before the write. A read accepted in a later cycle than a write returns
the written value, also before the write's response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x45564231
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000000F
     - [3:0] ``SRC_EN``, source enables; [12:8] ``DEST_BIT``, event number bit that selects the output
   * - 0x008
     - ``TIMEOUT``
     - RW
     - 0x00000100
     - [11:0] event timeout in ticks of 16 core cycles, 0 disables it
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - [3:0] down mask; [7:4] input link up, bit 4 + n high while input n runs
       (its lock high and its reset ended); [9:8] output link up, bit 8 + o
       likewise for output o and ``tx_lock``; [20:16] events holding a slot
       (open, or closed and waiting for their output)
   * - 0x010
     - ``FREE``
     - RO
     - 500
     - [9:0] cells on the free list; each input takes three free cells within
       a few cycles of the core reset and keeps them ready, also while its link
       is down. These are not counted, so an idle slice reads 500
   * - 0x040 + 4k
     - counters
     - RO
     - 0
     - 32-bit event counters, k as listed below

.. list-table::
   :header-rows: 1

   * - k
     - counter
     - counts
   * - 0 to 3
     - ``FRAGS0`` to ``FRAGS3``
     - fragments of source k that joined an event
   * - 4 to 7
     - ``DROPS0`` to ``DROPS3``
     - fragments of source k - 4 that were discarded, for any reason
   * - 8
     - ``BAD_FRAGS``
     - fragments discarded as bad (CRC, length), whether or not the source is
       enabled
   * - 9
     - ``TRUNCS``
     - fragments cut off by a link loss
   * - 10
     - ``LATE_DROPS``
     - late fragments and second fragments of one source
   * - 11
     - ``OFF_DROPS``
     - fragments of disabled sources
   * - 12, 13
     - ``SENT0``, ``SENT1``
     - events whose trailer was written towards output 0 or 1
   * - 14
     - ``INCOMPLETE``
     - events closed incomplete
   * - 15
     - ``TIMEOUTS``
     - events closed by timeout
   * - 16, 17
     - ``ABANDONED0``, ``ABANDONED1``
     - events given up at output 0 or 1 because of a loss of ``tx_lock``

Counters wrap at 2^32 and are cleared only by reset. A read returns all 32 bits
as they stood in one core cycle, also while the counter counts. Every
fragment that reaches the core is counted exactly once in ``FRAGSs`` or
``DROPSs``.

Register clock
--------------

The register clock ``clk_cfg`` is ``clk_core`` divided by two inside the slice
and forwarded on ``clk_cfg_out``. The AXI4-Lite port is timed against
``clk_cfg_out`` at the pin, with 14 ns of delay outside in both directions.
``clk_cfg_out`` must clock only the slice's own register bridge. The divider
restarts on an unknown ``clk_core`` edge after each reset, so two slices have
unrelated ``clk_cfg_out`` phases, and the chip must place an asynchronous
crossing between each slice's bridge and a shared register fabric.
``clk_cfg_out`` is parked low while the core is in reset.

Link loss and restart
---------------------

When a PHY loses lock it drops its lock input and may stop its clock.

Loss of ``rxa_lock`` (inputs 0 and 1) or ``rxb_lock`` (inputs 2 and 3):

- the input ports of that PHY hold ``inN_ready`` low at once;
- the words in their FIFOs are dropped;
- a fragment that was in progress at the core is discarded and counted in
  ``TRUNCS`` and ``DROPSs``. A fragment none of whose words had left the FIFO
  is dropped and not counted. One whose CRC word the core had already taken
  joins as usual;
- the source's down bit is set within four core cycles of the lock falling.
  Open events close, flagged incomplete, as soon as every other enabled
  source has delivered;
- a finished fragment of the source that still waits for the event table when
  the loss is seen (for example for a free slot) joins its event as usual but
  leaves the down bit set. While it waits, the down bit does not count for an
  open event with the same number, so that event waits for the fragment
  instead of closing without it;
- the down bit is cleared by the next good fragment of that source that
  the event table takes, whether it joins an event or is late. While that
  fragment waits at the event table, the down bit does not count for an open
  event with its number either;
- a fragment of a disabled source does not clear its down bit.

Loss of ``tx_lock`` (both outputs):

- both outputs drop ``outN_valid`` at once, and the words in their FIFOs are lost;
- an event that the output had taken from the event table and whose trailer
  it had not yet written towards the link is abandoned and counted in
  ``ABANDONED0`` or ``ABANDONED1``; it is not sent again, so ``SENTo`` plus
  ``ABANDONEDo`` counts every event that output ``o`` has taken;
- closed events that wait for the output are kept and sent after the restart.

Every other domain loses and duplicates no word. After the lock input and the
clock return, the port takes or sends its first word within 64 cycles of its
own clock. The first word sent after a restart is always a header.

Front ends may restart in any order, together or apart, without any
coordination with each other or with the slice. Until the first good fragment
of a restarted source reaches the event table, the slice cannot tell that
source from one that stays down, so events keep closing without it. Once that
fragment has cleared the down bit, only events numbered above it wait for the
source again, because the source has passed every lower number.

A restarted source therefore loses its fragments numbered at or below the
newest event that closed without it before its first fragment arrived. They
are late, counted in ``LATE_DROPS`` and ``DROPSn``, and the events go out
incomplete with the source in the trailer's missing mask. When the restarted
front ends resume with the same event, each loses at most its fragment of
that event. For example, ``rxa_lock`` and ``rxb_lock`` drop together during
event 0x120, both links come back at the same moment, and all four sources
send 0x121 first. 0x121 closes once no fragment of it waits at the event
table, with every source whose fragment reached the table by then; a fragment
of 0x121 that arrives later is late, and 0x122 is complete. If ``rxb`` comes
back two microseconds after ``rxa`` instead, the events in between close with
sources 0 and 1 only, and sources 2 and 3, which resume with the next new
event, lose at most that fragment. A front end that resumes with an event
older than one that another source has already closed without it loses every
fragment up to that event.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - minimum length
     - effect
   * - all
     - ``rst_n`` low
     - 32 ns
     - every domain, every counter and register; all events and cells are released
   * - rxa
     - ``rxa_lock`` low
     - 2 ns
     - inputs 0 and 1 as under link loss
   * - rxb
     - ``rxb_lock`` low
     - 2 ns
     - inputs 2 and 3 as under link loss
   * - tx
     - ``tx_lock`` low
     - 2 ns
     - both outputs as under link loss

Every reset is asserted asynchronously and released through a synchronizer of
its own clock, so a pulse of the minimum length always acts in full, whether
or not the clock runs. While any reset acts, no port behind it takes or sends a
transfer: ``inN_ready``, ``outN_valid``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. After
``rst_n`` rises, the input and output ports are ready within 64 cycles of their
clocks, and the register port within 16 rising edges of ``clk_cfg_out``. A
source whose lock is low when the core reset ends, and still low two core
cycles later, is down from then on, as under a link loss.

In test mode (``test_mode`` high) every clock is ``scan_clk``, the lock inputs
are ignored and every flip-flop is reset by ``rst_n`` alone.

Order where requests meet
-------------------------

- Two messages for one event: the slice takes one fragment per core cycle, in
  round robin over the inputs, and each sees the state that the one before it
  left. The order of sources within an event is fixed by the format, so the
  arrival order does not show at the output.
- A late fragment racing a timeout: a fragment that reaches the event table in
  the cycle in which its event times out joins the event, and an event that it
  completes closes complete, without the timeout flag. One that arrives later
  is late.
- A discard and a close on one event: each discarded fragment's cells return
  to the free list; no cell is ever sent after it was freed.
- Restarted sources and one event: the first fragment to reach the event
  table closes the event when every other enabled source has delivered, has
  passed the event or is still down. Fragments of that event from sources that restarted with it but
  arrive later are late.
- A read and a write of one register in one cycle: the read returns the old
  value.
- A counter read while it counts: the value of one core cycle, never a mix.
- An output and the cell reclaim on one cell: a cell belongs to exactly one of
  them, so they never meet.
