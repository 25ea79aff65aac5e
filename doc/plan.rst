evb_slice design plan
=====================

.. The sections before "Units and their interfaces" are still to be written.

Units and their interfaces
--------------------------

All core units run on ``core_clk`` (``clk_core`` after its test mux). A cycle
number t counts core cycles. A signal "in cycle t" is the value between the
rising edges that open and close cycle t, normally a flip-flop output.
``phase`` is a free-running three-bit count of core cycles that the write
crossbar keeps and every core unit reads. It is 0 in the first cycle after the
core reset ends.

The types (``frag_msg_t``, ``link_entry_t``, ``event_desc_t``) and sizes are in
``evb_pkg``.

SRAM wrapper
~~~~~~~~~~~~

``sram_512x32`` holds one ``sky130_sram_2kbyte_1rw1r_32x512_8`` as ``u_macro``.
Port 0 only writes and port 1 only reads, both on ``clk``. A write with
``wr_en``, ``wr_addr`` and ``wr_data`` in cycle t is latched at the edge that
ends cycle t. A read with ``rd_en`` and ``rd_addr`` in cycle t is latched at
the same edge, the macro drives its data after the falling edge, and a
flip-flop in the wrapper captures it at the next rising edge, so ``rd_data``
holds the word from cycle t + 2 until the next read is captured. A read latched
at least one edge after a write of the same address returns the new word. A
read and a write of one address latched at the same edge must not happen.

Write crossbar
~~~~~~~~~~~~~~

Input i presents at most one word per cycle (``wr_valid``, ``wr_cell``,
``wr_data``). A word presented in cycle t goes to bank (phase + 2 i) mod 8 at
address ``wr_cell``. The crossbar registers it in front of the bank, so the
bank latches it at the end of cycle t + 1. Since the four inputs face four
different banks in every cycle, there is no arbitration.

Input port
~~~~~~~~~~

The rx side takes words at the port, checks the CRC and writes header, payload
and CRC words into a ``cdc_fifo`` with the flags first, last and bad. The core
side reads the FIFO into a 16-word staging buffer and writes cells as bursts:
once eight payload words, or the rest of a fragment, are staged, it presents
them on ``wr_*`` in consecutive cycles. Word k of a cell therefore lands in
bank (b + k) mod 8, where b is the bank faced in the cycle of word 0.

Free cells come from the buffer manager with a valid/take handshake
(``cell_valid``, ``cell_id``, ``cell_take``); the port keeps up to two
prefetched cells besides the one being filled, so that the next pointer of a
cell is known when it closes. ``cell_wait`` is high in a cycle in which the
port has a payload word to store and no cell for it.

When a cell closes, the port sends its link entry (``link_valid``,
``link_cell``, ``link_entry``, ``link_ready``, a valid/ready handshake). A
cell is committed once its last word has been presented and its link entry
accepted, plus three cycles, after which both are readable. Until then it is
listed in ``pend_valid`` and ``pend_cell`` (``PEND`` entries), and no reader
may issue a read of it.

At the end of each fragment the port sends one ``frag_msg_t`` to the tracker
(valid/ready): event number, head and tail cell with their start banks, the
number of payload words stored (0 to 64) and the kind (good, bad, truncated).
The message may be sent before the fragment's last cells are committed.

``flush_rst_n`` (loss of the PHY lock) resets the FIFO's core side. When the
FIFO reports ``rlost``, the port holds the flag low with ``rhold``, discards what it has staged for the fragment in progress,
commits the cells it has written, sends that fragment's message with kind
truncated (or, if no payload word was stored, a message with zero words), then
pulses ``down_set`` for one cycle, and only then lets the FIFO raise its flag
again. ``link_up`` is the FIFO's core-side up flag.

Event tracker
~~~~~~~~~~~~~

The tracker takes at most one message per cycle, round robin over the inputs,
and applies the rules of the interface document in that cycle. It closes
events and places them in the queue of their output, which holds slot numbers.
Output o sees the queue head as ``evt_valid[o]`` and ``evt[o]`` and pops it
with ``evt_ready[o]``. The slot is free from the cycle after the pop. An event
that closes while its queue is empty is presented in the next cycle. The
cells of every discarded fragment with at least one stored word go to the
buffer manager's reclaim queue (``rcl_valid``, ``rcl_cell``, ``rcl_ready``).
The counter outputs are one-cycle pulses, and at most one event closes per
cycle. ``time_hold`` high stops the timeout clock for that cycle.

Buffer manager
~~~~~~~~~~~~~~

The free list hands out cells 0 to 511 from a counter after reset and then
pops ``u_free_ram``, used as a circular FIFO: pushes write port 0, pops read
port 1. Freed cells come from the outputs (``free_valid``, ``free_cell``,
``free_source``, ``free_ready``) and from the reclaim walker. Each source may
hold at most ``SOURCE_QUOTA`` cells; a cell counts against its source from the
grant until it is pushed back. ``time_hold`` is high while no cell is free and
some input asserts ``cell_wait``.

Link entries are written into ``u_link_ram`` through port 0, one per cycle, in
round robin over the inputs. Port 1 of the link RAM reads for output 0 in
cycles with phase mod 4 = 0, for output 1 with phase mod 4 = 2, and for the
reclaim walker in the others. Output o presents ``lrd_valid[o]`` and
``lrd_cell[o]`` in its cycle t, and ``lrd_entry`` holds the entry in cycle
t + 2.

The reclaim walker takes list heads from the tracker and from both outputs
(``rcl_*`` and ``out_rcl_*``), follows each list with link reads until the
entry marked last, and pushes every cell to the free list. It waits while its
next cell is listed in ``pend_cell``.

Read crossbar
~~~~~~~~~~~~~

A read takes all eight banks at one address. Output o may request in cycles
with phase mod 4 = 2 o (main slot) and 2 o + 1 (spare slot), with
``brd_valid[o]`` and ``brd_cell[o]``. The crossbar registers the address in
front of the banks, and returns the 256 bits on ``brd_data`` (bank j in bits
32 j + 31 to 32 j) with ``brd_data_valid[o]`` a fixed number of cycles later.

Output port
~~~~~~~~~~~

The output pops an event descriptor, writes the header into its tx FIFO, walks
each source's list in source order and writes the packed payload words and the
trailer. In its main slot it reads a cell together with its link entry; in its
spare slot it may read a cell whose address it already holds, which is every
head and tail in the descriptor. It undoes the rotation by the cell's start
bank, and pushes every cell whose data it has captured to the free list. It
waits while the next cell is listed in ``pend_cell``.

``flush_rst_n`` (loss of ``tx_lock``) resets the FIFO's core side. When the
FIFO reports ``wlost``, the output holds the flag low with ``whold``, gives the rest of the event in progress to the reclaim
walker (each remaining list head; a list already partly read is handed over
from its next unread cell), counts it in ``cnt_abandoned`` if its header was
written, and only then lets the FIFO raise its flag again. Events still queued
in the tracker are kept.

Registers
~~~~~~~~~

``cfg_regs`` holds the AXI4-Lite slave and the register file on ``cfg_clk``,
and the counters on ``core_clk``. ``cnt_inc`` carries one pulse per counter
(indices ``CNT_*`` in ``evb_pkg``). Configuration outputs go straight to the
core units, which is safe because ``clk_cfg`` is ``clk_core`` divided by two.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clock_reset`` holds the five test muxes (``clock_mux``), the divider
(``clock_divider``) and the reset synchronizers (``reset_sync``). Its outputs
are the five muxed clocks, ``clk_cfg_out``, a registered core reset tree with
``CORE_LEAVES`` leaves at one depth, the domain resets ``cfg_rst_n``,
``rxa_rst_n``, ``rxb_rst_n`` and ``tx_rst_n``, and the core-clock flush resets
``rxa_flush_n``, ``rxb_flush_n`` and ``tx_flush_n``, which assert at once on
``rst_n`` low or the lock low and release through a ``reset_sync`` on
``core_clk``. In test mode every reset output follows ``rst_n`` alone.

Clock-domain FIFO
~~~~~~~~~~~~~~~~~

``cdc_fifo`` is the asynchronous FIFO of every link, 16 entries with Gray
pointers. Each side has its own reset (``wrst_n``, ``rrst_n``), asserted at once
and released on that side's clock, which clears the side's pointers and its up
flag. ``wlost`` and ``rlost`` are that reset level passed through a two-stage
synchronizer on the side's clock: they rise within two cycles of the reset's
assertion, however short it is, and fall two cycles after its end. A side
raises its flag no earlier than four cycles after its reset ends, and only
while its user does not hold it low (``whold``, ``rhold``). Each side moves
data only while its own flag and its synchronized copy of the other side's flag
are both high (``wup``, ``rup``). A glitch on one side's reset therefore
flushes both sides before any word moves, and the user can finish its own
clean-up before the flag rises again. ``wfree`` counts the free entries as the
write side sees them.
