evb_slice design plan
=====================

The slice is an event builder. Four front-end links send fragments, each a
header with an event number, 1 to 64 payload words and a CRC-32 word. The slice
collects the fragments of one event number from all enabled sources in a
shared cell buffer and sends the event, with a new header and trailer, on one
of two farm links. The chip places two slices side by side. What is seen at
the ports and registers is specified in the interface specification, and this
plan covers how the block is built: data flow, rates and latency, buffer
sizes, clocks, resets, floorplan, constraints and scan.

The figures below are budgets or estimates unless they name the run that
measured them, and figures that rest on the SRAM's timing model are
estimates in any case, since the macro has only a typical Liberty view (tt,
1.8 V, 25 C).

Data flow
---------

An input port registers each word on its link clock, checks the CRC and writes
the word with its flags (first, last, bad) into a 16-word asynchronous FIFO.
Inputs 0 and 1 run on ``clk_rxa``, inputs 2 and 3 on ``clk_rxb``. On the core
side, the port moves words into a 16-word staging buffer and writes them into
the cell buffer. The header and CRC words are not stored.

The cell buffer is eight 512x32 data banks, 16 KB in all. A cell is 32 bytes,
one word in each bank at the same address, so there are 512 cells and a cell
number is a bank address. The cells of a fragment form a list. A ninth SRAM,
the free list, holds the numbers of the unused cells, and a tenth, the link
RAM, holds one link entry per cell (next cell, length 1 to 8, start bank,
source, last flag).

At the end of each fragment the port sends one message to the event tracker:
event number, head and tail cell with their start banks, word count and kind.
The tracker holds ``EVENTS`` slots in flip-flops. It matches the event number,
merges the source into the slot's arrival mask and tests for completion, all
in one core cycle. A complete event, or one closed by the timeout, is queued
for the output selected by bit ``DEST_BIT`` of its event number.

An output port takes the slot's heads and tails, writes a 64-bit header into
its tx FIFO, then reads each source's cells in source order, packs the payload
two words to a 64-bit word and writes the trailer with the CRC. Each cell goes
back to the free list once its data has been captured. The tx side drives
``outN_*`` on ``clk_tx``. The register file sits on AXI4-Lite behind
``clk_cfg``, which is ``clk_core`` divided by two.

A short example: event 0x107 arrives as three payload words (A, B, C) from
source 0 and two (D, E) from source 2, with sources 1 and 3 disabled. Source 0
fills one cell of three words and source 2 one cell of two. When source 2's
message reaches the tracker, the mask 0101 covers ``SRC_EN`` and the event
closes. Bit 0 of 0x107 is 1 with ``DEST_BIT`` at 0, so output 1 sends the
header, {B, A}, {D, C}, {0, E} and the trailer, and both cells return to the
free list.

Rate budget
-----------

Each input link carries one 32-bit word per 16 ns, which is 2.0 Gb/s, or
8.0 Gb/s for the four. Each output link carries one 64-bit word per 16 ns,
4.0 Gb/s each. The core runs at 78.125 MHz (12.8 ns) and takes one word per
input per cycle, 2.5 Gb/s, so the write side has 25% more rate than a link.

Bank stagger
~~~~~~~~~~~~

In core cycle t, input i faces bank (t + 2i) mod 8. The four inputs face banks
t, t + 2, t + 4 and t + 6 (mod 8), which are always four different banks, so
no two inputs ever write one bank in the same cycle and the write crossbar
needs no arbitration. At t = 5, for example, inputs 0 to 3 face banks 5, 7, 1
and 3.

An input writes a cell as a burst in consecutive cycles, one word per cycle
into the bank it faces, starting from whatever bank it faces at word 0. If b is
that bank, word k lands in bank (b + k) mod 8, and b is kept in the link entry
so that the reader can undo the rotation. For example, input 1 starting a
three-word cell at t = 13 writes banks 7, 0 and 1, and b = 7. The burst starts
once eight words, or the rest of the fragment, are staged. A cell of p words
takes the write side for p cycles, so a short cell costs no wait for bank 0.

The burst matters at payloads just above a multiple of eight. A 9-word
fragment takes 11 link words (176 ns, 13.75 core cycles) and makes a cell of 8
and a cell of 1. With the burst it needs 9 write cycles. If every cell had to
start at bank 0, which an input faces once every 8 cycles, the two cells would
take 16 cycles (204.8 ns), and the inputs would be held to 176 / 204.8 = 86%
of line rate (6.9 Gb/s for the slice).

Read slots
~~~~~~~~~~

A read takes all eight banks at one cell address, 256 bits. Output 0 owns the
read cycles with t mod 4 = 0 (main) and 1 (spare), output 1 those with
t mod 4 = 2 (main) and 3 (spare). In its main slot an output reads a cell
together with its link entry, which names the next cell. In its spare slot the
link RAM belongs to a reclaim walker, so the output may read only a cell
whose number it already holds, which is every head and tail copied from the
slot.

The list step fits the slot: a link read in cycle t returns its entry in
cycle t + 2 through the capture flop, and the next main slot is t + 4.

The events alternate between the outputs in the normal workload, so each
output gets one event per two fragment times. The cases below have all four
sources sending n-word payloads.

.. list-table::
   :header-rows: 1

   * - payload n
     - cells per fragment
     - link time per event at one output
     - read cycles per event
     - output words per event
   * - 9
     - 8 + 1
     - 2 x 11 x 16 = 352 ns (27.5 cycles)
     - 16 to about 22 (main and spare)
     - 18 + 2 = 20 of 22
   * - 10
     - 8 + 2
     - 384 ns (30 cycles)
     - 16 to about 22
     - 20 + 2 = 22 of 24
   * - 11
     - 8 + 3
     - 416 ns (32.5 cycles)
     - 16 to about 22
     - 22 + 2 = 24 of 26
   * - 17
     - 8 + 8 + 1
     - 608 ns (47.5 cycles)
     - 32 (8 main, 4 spare)
     - 34 + 2 = 36 of 38
   * - 64
     - 8 x 8
     - 2,112 ns (165 cycles)
     - 96 (24 main, 8 spare)
     - 128 + 2 = 130 of 132

For n = 9 each fragment is a head and a tail, both known from the slot, so the
eight cells can use main and spare slots alike. That is 16 cycles at best and
about 22 once the slot alignment at the start and end of the event is counted,
against 27.5. Without the spare slot, 8 cells at 4 cycles each would take
32 cycles (409.6 ns), more than the 352 ns between events. For n = 17 the
middle cell is named only by the head's link entry, so head and middle go in
main slots and the tail in a spare one. For n = 64 the 24 middle cells set the
time at 96 cycles, well inside 165.

The last column compares the packed event with the link cycles that one
output has for it. An event of W payload words is ceil(W / 2) + 2 words. The
four fragments arrive in parallel in n + 2 cycles, and with events alternating
each output has 2 (n + 2) cycles per event for 2n + 2 words, two to spare at
every n. Packing across cell boundaries is needed for
that: at n = 11, unloading cell by cell gives 4 + 2 words per fragment and 26
words per event, which fills the output link exactly.

One-word payloads are the exception. A fragment then takes 3 link words
(48 ns, 3.75 core cycles), so the four inputs make 4 / 3.75 = 1.07 fragment
messages, cell grants and link writes per core cycle, while the tracker, the
free list and the link RAM write port each take one per cycle. The inputs are
then held to at most 15/16 of line rate (93.75%), against the 90% of the
specification. An output needs 8 read cycles per event against 7.5. Every
payload of two words or more is inside the budget.

The bench checks the rates with the workload run (payloads drawn from 8 to 64
words) and the fixed-payload run at 9, 10, 11, 17 and 64 words. Each must
reach 7.92 Gb/s on both sides, the limit of the specification.

Free list and reclaim
~~~~~~~~~~~~~~~~~~~~~

Once the counter's 512 cells are handed out, every grant is a pop of
``u_free_ram``, and in a steady run of one-word fragments the free list must
grant one cell per core cycle. The four inputs would need 1.07, and the event
table already holds them to one. A pop request in cycle t takes a place in
the prefetch buffer. The three-cycle read of ``u_free_ram`` delivers the cell
in cycle t + 3, the registered count shows it in cycle t + 4, and the grant
in that cycle frees the place for a request in cycle t + 5. Each place is
therefore held for five cycles, and P places give at most P / 5 grants per
cycle. The buffer has five places (``PREFETCH``), which give one grant a
cycle. With four it would grant 0.8 cells per cycle and hold every input to
0.8 x 3.75 / 4 = 75% of line rate. The bench's ``test=rates`` measures once
the first 512 cells are used and reads 0.937 of line rate on every input.

Discarded fragments (disabled source, bad CRC, late, truncated) return their
cells through the reclaim path, which must keep up with four inputs that
discard at line rate. A fragment of n payload words, 2 to 64, takes
(n + 2) x 1.25 core cycles on its link and holds ceil(n / 8) cells. The four
inputs therefore bring at most 0.8 cells per cycle (n = 2), which fits the free
RAM's one push per cycle. At one payload word the tracker's one message per
cycle holds them to one cell per cycle.

The tracker's message names the head, tail and word count of each list, so
the tail of a list, or its only cell, goes back without a link RAM read. In a
list of two or more cells a walker pushes the other cells. It reads a cell's
link entry only to find the next cell, and pushes the cell before the tail
without a read, so a list of c cells needs c - 2 reads and a list of two cells
none. The worst case is n = 57 (8 cells), where each input brings 6 reads per
73.75 cycles, 0.33 per cycle for the four. One walker reads at most once per
four cycles (0.25 per cycle), so two walkers share the work in the walker
phases of the link RAM (phase mod 4 = 1 and 3), at most one read in each, for
0.5 per cycle. Every push waits until no input lists the cell as pending, and
a cell whose entry a walker reads goes back only after the read. The queues in
front of the walkers cover those waits, so a discarding input does not stall
on them in a steady run, and ``test=rates`` took discarded fragments of 2 to
64 payload words at line rate on every input. A list that an output abandons
at a loss of ``tx_lock`` has only its head and is walked to the entry marked
last.

Latency budget
--------------

With the output idle, the header of an event must leave at most 12 core cycles
after the last word of the final fragment is read from its FIFO (FIFO to FIFO),
and at most 320 ns after that word was taken at the input pin (edge to edge).
The worst case is four fragments of one event ending in the same cycle, since
the tracker takes one message per cycle in round robin and the fourth waits
three cycles.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - cycles
     - ns
   * - input register, CRC check, FIFO write
     - ``clk_rxa``/``clk_rxb``
     - 2
     - 32.0
   * - write pointer into the core (phase and two stages)
     - ``clk_core``
     - 3
     - 38.4
   * - FIFO read
     - ``clk_core``
     - 1
     - 12.8
   * - staging and fragment message
     - ``clk_core``
     - 1
     - 12.8
   * - tracker arbitration
     - ``clk_core``
     - 1
     - 12.8
   * - round-robin wait
     - ``clk_core``
     - 0 to 3
     - 38.4
   * - tracker update and completion test
     - ``clk_core``
     - 1
     - 12.8
   * - queue bypass (output idle)
     - ``clk_core``
     - 1
     - 12.8
   * - slot read into the output
     - ``clk_core``
     - 1
     - 12.8
   * - header and CRC
     - ``clk_core``
     - 1
     - 12.8
   * - tx FIFO write
     - ``clk_core``
     - 1
     - 12.8
   * - write pointer into ``clk_tx`` (phase and two stages)
     - ``clk_tx``
     - 3
     - 48.0
   * - tx FIFO read and output register
     - ``clk_tx``
     - 2
     - 32.0

FIFO to FIFO is 8 to 11 core cycles (140.8 ns at most) against 12, and edge to
edge 32 + 38.4 + 140.8 + 48 + 32 = 291.2 ns against 320, a margin of 28.8 ns.
The header needs only the slot's contents, so no SRAM read and no pending cell
lies on this path. The bench measures ``latency_ns`` in the latency run with all
four fragments ending together, and our latency script counts the core cycles
in simulation.

Buffers and tables
------------------

Link FIFOs
~~~~~~~~~~

Each link FIFO has 16 entries. Half of them cover the pointer loop. A word
written on ``clk_rxa`` is seen by the core after at most 3 core cycles
(38.4 ns), read in the next (12.8 ns), and the read pointer returns in at most
3 rx cycles (48 ns) plus one to update the free count (16 ns). The loop is
115.2 ns, or 7.2 rx cycles, so 8 entries stream at line rate. The other 8
entries let the core side pause for 8 rx cycles (128 ns, 10 core cycles), for
example for a round-robin wait, before ``inN_ready`` falls.

The core reads at 78.125 M words/s and the link writes at 62.5 M words/s, so
the FIFO normally runs near empty and drains a backlog at 15.6 M words/s. A
three-cycle wait leaves 38.4 ns x 62.5 MHz = 2.4 words, gone again in about
150 ns. The tx FIFOs have the same depth for the same loop, with the core as
the faster side, so they run near full and a 4-word cell read every 4 core
cycles keeps the link busy.

Staging buffer and prefetched cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staging buffer holds 16 words, two cells. While one full cell bursts out
over 8 core cycles, up to 8 more words can arrive from a FIFO that holds a
backlog, and they need room.

Each input also holds two free cells besides the one it fills. One names the
next pointer of the current cell when it closes. The second covers the
fragment boundary: after a 9-word fragment, the 1-word tail cell closes at the
CRC word, the next header passes, and the next payload word needs a new head
cell three words after the tail, sooner than a pop from the free list can
return.

Cell buffer and quotas
~~~~~~~~~~~~~~~~~~~~~~

The 512 cells of 32 bytes are shared by the four sources, with at most 128
cells per source (``SOURCE_QUOTA``) counted from the grant until the cell is
pushed back. A fragment has at most 64 payload words, 8 cells, so every source
can store its fragment of each of up to 16 open events: 16 x 8 = 128. The quotas add
up to the whole buffer (4 x 128 = 512), so no source can take cells that
another needs for an open event. After reset the free list hands out cells 0
to 511 from a counter and only then pops the SRAM, so it needs no
initialization pass.

Event table
~~~~~~~~~~~

A slot holds the event number, the arrival mask, the per-source heads, tails,
start banks and word counts, and its age, about 180 flip-flops and an
estimated 530 cells with its comparator and merge logic. ``EVENTS`` sets the
number of slots. It is 16 in the plan and may be 8 to 24. The rate does not
depend on it, since the tracker takes one message per cycle at any size.

The first synthesis sets ``EVENTS``, to the value that brings the block
nearest 37,000 cells. The first full synthesis at 16 slots gave 53,771 cells
(Yosys, mapped to sky130_fd_sc_hd, before scan), far above the estimate: the
output ports came out at about 9,000 cells each against 4,000, mostly their
four-entry cell register, the tx FIFO and the 64-bit CRC, and the input ports
at about 3,500 against 2,800. Each slot costs about 450 cells, so even the
smallest table leaves the block near 50,000 cells, and ``EVENTS`` is 8, the
lowest allowed value. Eight open events still cover the skew between sources
at line rate, which the workload run checks. A value above 16 would break two
sizes derived here: the quota covers 64-word fragments of 16 open events only
(24 x 8 = 192 cells would be needed), and the timeout scanner would visit each
slot less than once per tick.

Timeout
~~~~~~~

The timeout counts ticks of 16 core cycles (204.8 ns). ``TIMEOUT`` has 12
bits, so the longest timeout is 4,095 ticks (839 us) and the reset value of
256 ticks is 52.4 us. A scanner checks one slot per core cycle, so with 16
slots each slot is visited once per tick. Ages count whole ticks, so an event
closes between ``TIMEOUT`` and ``TIMEOUT`` + 1 ticks after it opened, plus up
to ``EVENTS`` core cycles until the scanner reaches its slot. The bench allows
that window.

The tick prescaler does not advance in a core cycle in which a closed event
waits for its output while an input waits for a cell (``time_hold``) or an
input's fragment message waits for a free slot. A closed event keeps its
cells until it is sent and its slot until its output takes it, so a stopped
or busy output can hold a source at its quota, fill the buffer or fill the
table. Without the pause, events would then time out while their last
fragments sit in the slice's own inputs, and those fragments would be
discarded as late. The pause also needs the closed event, because an input
can wait behind events that lack a silent source, and those events must still
time out to free their cells and slots.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - insertion (max)
     - skew (max)
     - sinks
   * - ``clk_core``
     - port, chip generator
     - 12.8 ns
     - 3.5 ns
     - 0.6 ns
     - core sides, crossbars, tracker, SRAMs, divider
   * - ``clk_cfg``
     - ``clk_core`` divided by two in the slice
     - 25.6 ns
     - 3.5 ns from the ``clk_core`` pin
     - 0.5 ns
     - ``cfg_regs``, and ``clk_cfg_out``
   * - ``clk_rxa``, ``clk_rxb``
     - ports, input PHY A and B
     - 16.0 ns
     - 3.0 ns
     - 0.5 ns
     - rx sides of inputs 0, 1 and 2, 3
   * - ``clk_tx``
     - port, output PHY
     - 16.0 ns
     - 3.0 ns
     - 0.5 ns
     - tx sides of both outputs
   * - ``scan_clk``
     - port, shift only
     - 40.0 ns
     - 3.0 ns over all flops
     - 0.5 ns over all flops
     - every flop through the five test muxes

The rx, tx and core clocks are asynchronous to each other. ``clk_cfg`` and
``clk_core`` are synchronous, and their paths are timed both ways without
exceptions. The setup uncertainty is 3% of each period and the hold
uncertainty 50 ps.

Tree budget
~~~~~~~~~~~

The budget is taken at ss_100C_1v60 from the kit's Liberty and the stage
delays measured in r19 with placement parasitics. A clkbuf_16 is the only
repeater. A met3 or met4 wire of 1 mm is about 160 ohm and 200 fF, so its own
RC delay is under 20 ps, and a trunk stage costs what the buffer needs to
drive the wire and the next buffer. Longer stages degrade the slew, and r19
found 1 mm the fastest spacing.

.. list-table::
   :header-rows: 1

   * - stage
     - delay at ss (ns)
     - r19, measured
   * - clock port and test mux (mux2_2)
     - 0.40
     - 0.44
   * - root clkbuf_16
     - 0.35
     - 0.36
   * - trunk clkbuf_16, per mm of met3 or met4
     - 0.55
     - 0.50 to 0.65
   * - leaf clkbuf_16, 24 flops within 200 um
     - 0.45
     - 0.42 to 0.55 (r23 trial ck2)
   * - clock gate (sdlclkp) and the tree behind it, 16 to 40 flops
     - 1.05
     - 1.5 to 2.3 (168 to 256 flops)

An ungated flop at d mm of trunk from the ``clk_core`` pin thus lands at
1.30 + 0.55 d ns, and a gated one at 2.35 + 0.55 d ns. For 3.5 ns the trunk
may reach 3.9 mm to an ungated leaf but only 2.1 mm to a clock gate, so the
gated logic (FIFO rows, cell registers, tracker slots, register file) must sit
within about 2 mm of the pin at the middle of the south edge, and a gate
whose flops need more than one leaf is cloned rather than given a deeper
tree. The farthest flops in the west strip lie about 3.5 mm from the pin.
``scan_clk`` comes on top in shift: its path to each test mux must fit in
3.0 ns less that tree's own insertion, which the matched trunks below
provide.

Leaves are bounded in size as well as in count, because sign-off holds the
clock slew at every register pin to 150 ps at tt. With 40 flops a leaf and no
bound on its size, the sparse flops of the output ports made core leaves of
up to 1.5 mm by 1.2 mm, the builder's clusters of 60 sinks spread over up to
560 um, and r22b read 1,026 ps on 7,749 pins. A leaf now takes at most 24
flops within 200 um (about 0.1 pF), a chain end at most eight leaves within
800 um, the builder's clusters 20 sinks within 80 um, each SRAM clock pin a
clkbuf_16 of its own, and every builder net that mixes flops with tree
buffers, or spreads beyond one leaf, a clkbuf_16 for each group of its
flops. Shared trunk points carry at most eight chain starts, with a
clkbuf_16 for each further eight. The smaller leaves cost about 0.3 ns of
core insertion, which was over the target before them. A leaf driver of the
builder that lies more than 100 um from the centroid of its flops moves to
that centroid: the builder leaves a leaf buffer at its branch point, and in
r23 five leaves of the tracker's descriptor trees were driven from about
400 um away (173 ps on 25 pins at tt after routing).

Once the trees are legal, a branch of the core trunk whose earliest sink is
more than 0.55 ns ahead of the latest core sink gets clkbuf_16 stages ahead
of it, as many as its own latest sink allows, in up to three rounds. The
cfg, rx and tx trees get the same trim against their own latest sink with a
window of 0.40 ns, inside the port skew limit of 0.5 ns: the split stage
above leaves flops split off a net with tree buffers one level above their
siblings' leaves, and in r24b 20 port registers of input 0 came 0.2 ns ahead
of the rest (port skew of clk_rxa 0.509 ns). At the end of the clock stage
on 2a7b025's placement (trial ck6) the port registers' largest distance
from their tree's mean went from 0.183 to 0.049 ns on clk_rxa and from
0.409 to 0.182 ns on clk_tx; clk_rxb stayed at 0.242 ns, because the
stage's own session measured its earliest sink 0.17 ns later than the same
block read back in a new session, so that branch was not delayed. Why the
session's timing differs there is not known. In r26's sign-off run the port
skew at ss was 0.254 ns on clk_rxa, 0.424 ns on clk_rxb and 0.234 ns on
clk_tx, against 0.5.

Placement puts the rxa and tx test muxes where their scan and select nets
pull them, 1.27 and 2.30 mm from their clock pins in r26. The port wire then
ends only on a mux input and reaches no diffusion, so r26 read met4
side-area ratios of 11,763 and 6,049 against 400 on it, and 1.54 ns of slew
on ``clk_tx`` at ss against 1.5. The tx tree also ran from the middle of
the die back east to its flops. The clock stage therefore places each link
clock mux beside its pin before the trees are built, and the ``scan_clk``
trunks follow the muxes. At the end of the clock stage on r26's placement
(ss, placement parasitics) this gave ``clk_rxa`` 2.97 to 3.37 ns and
``clk_tx`` 3.31 to 3.76 ns (trial ck9). A clkbuf_16 at each pin and another
at each mux, tried first (trial ck7, run r28), gave 4.09 to 4.49 and 4.88
to 5.33 ns. The longer trunks to the rx and tx muxes move ``scan_clk`` in
shift from 4.18 to 5.95 ns to 5.00 to 6.40 ns, since every tree is matched
to the latest one.

The first attempt at these targets was the hand-built core trunk of r19
(128 leaves, 32 region chains along the south edge, gates in groups of 16).
It reached 3.73 to 5.08 ns extracted, because the output ports' and the
tracker's gates drove 168 to 256 flops each behind one gate and the far
west flops needed four trunk stages.

The second attempt was the set of matched ``scan_clk`` trunks (below). The
third was a copy of each core clock gate for every leaf group of its flops
(at most 24 within 200 um), each copy at its group's centroid and driving
one clkbuf_16 leaf, so that a gated flop sits behind a gate and a leaf
instead of a gate, two builder levels and a split leaf (trial ck8, the
clock stage alone on r26's placement, placement parasitics at ss). It made
132 gates into 947 and took the core sinks from 4.74 to 5.35 ns to 4.31
to 4.88 ns and clk_cfg from 3.80 to 5.57 to 3.84 to 5.08 ns, with setup
after the stage at -0.008 ns against +0.105. It did not land, since it
stays 1.4 ns over the target and its 815 new latches are not in the
synthesized netlist.

The extracted stage delays of r26 show where the time goes. The latest core
sink (input 0's FIFO row 9, gated) spends 0.52 ns in the port and mux,
0.40 in the root, 0.50 in the edge repeater and fan-out buffer, 0.81 in two
trim stages, 1.43 in two chain repeaters, 0.54 in the gate, 0.66 in two
builder levels and 0.26 in its leaf (5.12 ns). Repeaters with 8 to 15 loads
cost 0.55 to 0.80 ns per mm, so with clkbuf_16 repeaters the farthest gated
group (the tx FIFO rows, 3.3 mm from the pin) needs about 0.52 + 4 x 0.57
+ 0.74 = 3.5 ns even with a single gate and leaf below the chain. That is
the floor of this die with these repeaters. Pairs of clkinv_16 would cost
about 0.44 ns a stage instead of 0.62 (from the ss Liberty tables), which
is not tried. ``clk_cfg`` spends 2.19 ns before its own root (core root,
divider, output buffer and mux), and ``clk_tx`` runs 2.3 mm from its east
pin to a mux in the middle of the die and 1.3 mm back east.

Test muxes
~~~~~~~~~~

Each of the five functional clocks passes a ``clock_mux`` that selects
``scan_clk`` while ``test_mode`` is high. The ``clk_cfg`` mux sits after the
divider, and its scan input carries a delay that stands in for the divider, so
that the cfg tree lands with the core tree in both modes.

Divider
~~~~~~~

``clk_cfg`` comes from ``clock_divider``, which follows the counter divider of
*A Multi-Mode Clock Divider Based on a Three-Stage Dual-Channel FSM*. We use
only its even case with a ratio of two, which runs on the rising edge alone
(section 3.3, "FSM Architecture Design"), and its output is held low while the
core is in reset (section 4.1, "Top-Level Control"). The divider flop is
clocked from the root of the ``clk_core`` tree, ahead of the balanced
branches, and ``clk_cfg`` is a generated clock (divide by 2) on the divider's
output buffer.

The cfg tree is built so that its leaves land with the core leaves. From the
``clk_core`` pin the budget is about 0.3 ns through the core mux to the
root, 0.5 ns through the divider and its output buffer, 0.2 ns through the cfg
mux and 1.9 ns of cfg tree. ``clk_cfg`` then arrives at about 2.9 ns, inside
3.5 ns and within 0.1 ns of the core leaves at 2.8 ns.

The divider restarts on an unknown core edge after every reset, so its phase
against the chip is not known. ``clk_cfg`` is therefore forwarded on the south
edge as ``clk_cfg_out``, a generated clock on the port, driven from the leaf
level of the cfg tree. The AXI delays count from it.

Scan clock
~~~~~~~~~~

In shift, ``scan_clk`` reaches every flop through the five trees, so its limits
of 3.0 ns and 0.5 ns bind all five trees at once. ``scan_clk`` enters beside
``clk_core`` at the middle of the south edge and feeds the five muxes over
trunks that are matched by delay to the trees behind them. Every leaf must
land between 2.5 and 3.0 ns after the ``scan_clk`` pin.

.. list-table::
   :header-rows: 1

   * - tree in shift
     - trunk to the mux
     - mux and tree
     - arrival (budget)
   * - ``clk_core``
     - 0.1 ns, beside the pin
     - 2.7 ns
     - 2.8 ns
   * - ``clk_cfg``
     - 0.1 ns and 0.5 ns of delay for the divider
     - 2.1 ns
     - 2.7 ns
   * - ``clk_rxa``, ``clk_rxb``
     - 1.1 ns to the west edge
     - 1.6 ns
     - 2.7 ns
   * - ``clk_tx``
     - 1.1 ns to the east edge
     - 1.6 ns
     - 2.7 ns

The flow builds these trunks after the functional trees (``flow/scan_clock.tcl``):
it measures each tree from its mux at ss, runs clkbuf_16 repeaters from the
``scan_clk`` pin to each mux, and adds delay cells until the mean sinks line
up. A branch that ends on a mux and whose last piece is longer than 300 um
also gets a repeater beside the mux, since r26's 500 um rxa branch read a
met4 ratio of 4,947 against 3,872 on the mux input. In trial ck7 this put
the rxa mux input 0.30 ns later. The budget above is not met. In run fj (the revised floorplan, placement
parasitics) the trunks took 1.31 ns to the core mux, 2.96 ns to the rxa mux,
2.77 ns to the rxb mux, 2.57 ns to the tx mux and 2.98 ns to the cfg delay
cell, the functional trees behind the muxes were 2.3 to 3.8 ns, and every
leaf landed between 5.09 and 5.86 ns (skew 0.77 ns, against 3.0 and 0.5). The
core tree's own spread of 0.62 ns already exceeds the skew limit.

In functional mode the rx and tx trees then arrive at about 1.8 ns from their
own pins, inside 3.0 ns. Our skew and insertion script measures every tree in
both modes, from the clock pins, over every flop and SRAM clock pin.

Resets
------

Every domain asserts its reset asynchronously and releases it through its own
``reset_sync`` (two stages) on its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted by
     - released by
     - minimum length
   * - core
     - ``rst_n`` low
     - ``reset_sync`` on ``clk_core``, then the registered reset tree
     - 32 ns
   * - cfg
     - ``rst_n`` low
     - ``reset_sync`` on ``clk_cfg``
     - 32 ns
   * - rxa, rxb
     - ``rst_n`` low, or ``rxa_lock``/``rxb_lock`` low
     - ``reset_sync`` on ``clk_rxa``/``clk_rxb``
     - 2 ns on the lock input
   * - tx
     - ``rst_n`` low or ``tx_lock`` low
     - ``reset_sync`` on ``clk_tx``
     - 2 ns on the lock input
   * - core-side loss
     - lock low, on the first synchronizer stage only
     - three-stage ``loss_sync`` on ``clk_core``, its second and third stages
       reset by a core reset leaf alone
     - 2 ns on the lock input

The core reset leaves its synchronizer through a registered tree of
``CORE_LEAVES`` (11) leaves, all at one depth. Each leaf is placed beside the
flops it drives, including those next to the farthest macros, so recovery and
removal are short paths within one core cycle. Every stage of the tree is also
cleared directly by ``rst_n``, so assertion does not wait for the clock.

The minimum lengths are set by the pulse, not by any clock, because every flop
that a reset clears is cleared asynchronously. The pulse has to pass the
buffered reset or lock net and still meet the flops' minimum pulse width, which
is 0.37 ns for ``sky130_fd_sc_hd__dfrtp_1`` at ss, 1.60 V, 100 C. A 2 ns lock
pulse leaves more than 1.5 ns for narrowing on the short lock nets at the
west and east edges, and 32 ns on ``rst_n`` covers its longer net across the
die many times over.

A lock loss must act even while the PHY clock is stopped, and the core must
learn of it at one clock edge for all its flops. A low lock therefore sets
only the first stage of a three-stage synchronizer (``loss_sync``) on
``clk_core`` asynchronously, and that stage holds the loss until a core edge
takes it, so a 2 ns pulse is always seen. The second and third stages are
reset only by a core reset leaf of the ports they serve, and resolve the
asynchronous rise before the core uses it. The third stage is the loss level
in the core domain, which the core therefore sees two core edges after the
first stage is set. It clears the core side of the link's FIFOs synchronously
and is the ``rlost`` or ``wlost`` that the ports act on, so the FIFO's core
side and its users change state at the same edges, under the core reset. The
lock inputs reach no other core flop, which our lock reset check confirms on
the netlist (*Verification*, section "Own checks").

After the reset or the clear ends, each FIFO side raises its up flag at least
15 cycles later, and a side moves data only while its own flag and the other
side's synchronized flag are high. An input thus takes its first word about
21 rx cycles after the lock returns (2 for the reset synchronizer, 16 before
the flag, and about 3 for the flags to cross and ``inN_ready`` to rise),
inside the 64 allowed. The link side's wait of 15 of its own cycles also
outlasts the three core edges in which a loss reaches and clears the core
side, which the restart needs (*Protocol models*, section "FIFO restart"), so
the core clock must run while a link restarts.

In test mode every asynchronous reset and set pin is driven by ``rst_n``
alone. The lock inputs are gated off, and a bypass sits at every leaf of the
registered reset tree and at every ``reset_sync`` output, so shifting through
those flops never resets another flop.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The macro is 683.1 um by 416.54 um, 0.2845 mm2, and there are ten. The
outline is a 1.6:1 rectangle, long side east-west, at 45% utilization of the
routed block, counting cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - item
     - area (estimate)
   * - synthesized cells, about 37,000
     - 0.55 mm2
   * - taps, clock trees, repair and hold buffers
     - 0.20 mm2
   * - ten SRAMs, 10 x 0.2845 mm2
     - 2.845 mm2
   * - total
     - 3.595 mm2

The estimate of about 37,000 cells did not hold. The frozen RTL at
``EVENTS`` 8, the smallest value allowed, synthesizes to 48,885 cells, and
50,083 once each constant has its own tie cell. The table gives each unit's
synthesized cells (the unlabelled gates counted with the unit of their
neighbours, as for the placement regions) against the estimate. Nothing is
cut or added to reach the estimate.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, estimate
     - cells, synthesized
   * - input port, x4
     - 2,800 each
     - 3,879 to 4,343
   * - write crossbar
     - 4,000
     - 615
   * - buffer manager
     - 1,200
     - 1,650
   * - event tracker
     - 4,560 at 8 slots (530 a slot)
     - 8,659
   * - read crossbar
     - 1,500
     - 831
   * - output port, x2
     - 4,000 each
     - 9,366 and 9,323
   * - register file
     - 2,500
     - 2,770
   * - clocks, resets, SRAM wrappers
     - 200
     - 426
   * - total
     - 37,400 (16 slots)
     - 50,083

The output ports take most of the difference (their four-entry cell
register, the tx FIFO and the 64-bit CRC), then the tracker, at about 1,080 cells a
slot with its shared logic rather than 530, and the input ports. The write
and read crossbars came out smaller than planned.

At 45% the core is 3.595 / 0.45 = 7.99 mm2. With a 1.6:1 ratio, the height is
the square root of 7.99 / 1.6, which is 2.234 mm, and the width 3.575 mm. We
took a core of 3.58 mm by 2.24 mm for the trial runs.

At RTL freeze (commit ``ebf5a93``, the last that changed the RTL) the outline
was derived again from the placed and tapped netlist of run r11, which used
that trial core:

.. list-table::
   :header-rows: 1

   * - item
     - r11, placed and repaired
   * - cells, 59,258 (tie, repair and scan-enable buffers included)
     - 773,095 um2
   * - taps, 66,551
     - 83,269 um2, 1.039% of the core
   * - ten SRAMs
     - 2,845,385 um2
   * - core, 3,579.7 um x 2,238.6 um
     - 8,013,418 um2 (46.2% used)

The taps follow the core area, so for a core area A at 45%::

    773,095 + 2,845,385 + 0.01039 A = 0.45 A
    A = 3,618,480 / 0.43961 = 8,231,200 um2

At 1.6:1 the height is the square root of A / 1.6, 2,268.1 um, which rounds up
to 834 rows of 2.72 um, 2,268.48 um. The width is then 1.6 x 2,268.48 =
3,629.57 um, which rounds to 7,890 sites of 0.46 um, 3,629.40 um. The flow
asks for a core of 3,629.40 um by 2,268.48 um. The die is 1.6:1 as well, with
10 um north and south and 16.085 um east and west, 3,661.57 um by
2,288.48 um. The floorplan tool keeps only whole sites and rows inside the
requested core, from the first site and row boundary inside it, so the core
comes out at 7,889 sites by 833 rows, 3,628.94 um by 2,265.76 um (8.222 mm2),
0.13% short of the derived area. The clock
trees and hold buffers come on top of that, so the routed block is fuller.
Our floorplan check measures the ratio and the utilization on every
database that the flow writes.

Macro placement
~~~~~~~~~~~~~~~

The LEF puts the pins of port 0 on the macro's south edge (``din0``,
``wmask0``, ``addr0[1:0]``, and ``dout0``, which we leave unused) and its
west side (``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``). Port 1 has
``dout1``, ``addr1[1:0]`` and ``clk1`` on the north edge, ``addr1[6:2]`` and
``csb1`` on the east side, and ``addr1[8:7]`` on the south edge. The edge pins
are on met4 and the side pins on met3. The supply pins ``vccd1`` and
``vssd1`` are on met3 and met4.

The eight data banks form two rows of four, 62.1 um apart in each row. The
north row is placed in R0, so its write pins face south, and the south row in
MX, so its write pins face north. Both rows thus face a central write
channel, which holds the write crossbar's bank multiplexers and the
registers in front of the banks, fed by the input ports from its west end.
The read data pins (``dout1``) of both rows face outwards into a north and a
south read strip. The free list and the link RAM sit in a third row over
columns 0 and 1, both in MX so that their read pins face the north read
strip. The field is 4 x 683.1 + 3 x 62.1 = 2,919 um wide.

The global router works on square cells of 6.9 um (15 met2 pitches) counted
from the die origin. A macro edge that falls just inside such a cell leaves
the cell almost no capacity, and the pins along that edge overflow. Each bank
row is therefore placed so that its top edge lies about 1 um above a cell
boundary, and the 62.1 um gap makes the column pitch 745.2 um, exactly
108 cells, so that every column cuts its side cells in half.

Because ``addr1[8:7]`` sit on the write edge and ``addr1[6:2]`` on the east
side, a registered copy of the read address runs along the central channel to
every bank, and each 62 um gap between columns gives pin access to both the
east side of one bank (port 1) and the west side of the next (port 0).

The SRAMs block met1 to met4 over their whole area, so a net from the write
channel to a read strip must go round the end of the field. Timing-driven
placement sees only wire length, and in run r06 it spread the tracker and
parts of the output ports over the channel and both strips, so that about
770 nets crossed a bank row and global routing overflowed by 20,981 (run
r09). Placement regions keep the units apart.

Sizing the regions and channels
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Runs r17 to r19 placed the field in the middle of the die, with a 150 um
write channel, the input ports in a 334 um west strip, and the tracker and
both output ports in the south strip. Run r19 then missed setup by 13.4 ns at
ss, because the detailed router detoured a few dozen nets by up to 2 mm
around the west mouth of the write channel and the corner where the west
strip meets the south strip. Meanwhile the north-east corner, about 1.8 mm by
0.6 mm, held no cells. We measured the routed cell area of each unit in r19
(repair, hold and clock buffers counted with the unit of their neighbours)
and the nets that cross each channel (``flow/channels.tcl``, which counts the
nets whose pin box straddles a cut line across the channel):

.. list-table::
   :header-rows: 1

   * - unit
     - cells (r19)
     - cell area (um2)
   * - input ports (four) and buffer manager
     - 24,535
     - 340,519
   * - output port 0 / output port 1
     - 11,588 / 10,849
     - 149,689 / 143,291
   * - event tracker
     - 10,292
     - 114,530
   * - register file
     - 3,302
     - 43,652
   * - read and write crossbars
     - 3,160
     - 43,620
   * - all cells
     - 69,360
     - 845,197

.. list-table::
   :header-rows: 1

   * - channel in r19 (cut)
     - nets
     - tracks
     - use
   * - write channel, west mouth (150 um)
     - 510
     - 351
     - 145%
   * - west strip, at the south strip
     - 833
     - 719
     - 116%
   * - south strip, under the middle gap
     - 1,569
     - 1,506
     - 104%
   * - east strip, at the middle
     - 223
     - 724
     - 31%
   * - north-east corner, at the link RAM
     - 2
     - 1,130
     - 0%

Tracks count the horizontal layers (met1 and met3) for a cut at fixed x and
the vertical ones (met2 and met4, less the met4 straps) for a cut at fixed y,
each after the reserve that was first planned for global routing (40% of
met1, 55% of met2, 80% of met3 and 85% of met4, see the routing section). The west
strip held 340,519 um2 of cells in 0.757 mm2 (45%), and its traffic into the
channel mouth and the south strip came on top.

The revised floorplan follows from three rules. Each region holds its unit's
cells at no more than about 30% of its free area. Each channel has at least
1.3 tracks for every net that crosses it. The data still flows from west to
east: input ports, write channel, banks, read strips, output ports.

* The field moves east until the east strip is 200 um wide, which leaves the
  west strip 492 um wide (1.11 mm2, 31% for the input ports and the buffer
  manager).
* The write channel grows from 150 um to 220 um, taken equally from the north
  read strip and the south strip. Its west mouth then offers 530 tracks.
* The nets through the mouth were mostly the write crossbar's own: the
  neighbour vote that gives gates their unit put 466 of the crossbar's bank
  multiplexer gates in the west strip, so that the 256 multiplexed bits
  crossed the mouth rather than the 168 bits that the inputs send (four times
  a valid, a cell number and a word). The gates within two levels of a
  crossbar register, whose loads are all in the crossbar, now join it before
  the vote.
* The tracker shares about 630 nets with the input ports and 830 with the
  output ports (r19), so it moves from under the east half of the field to
  under the west half (columns 0 and 1, 1,428 um by 380 um, 0.54 mm2, 21%),
  between the input ports and the output ports, which take the south strip
  under the east half. Under the two middle columns (run fg) the output
  ports moved north into the east strip, the far branch of the core tree
  then set every leaf at 5.3 ns or later after balancing, and a soft
  blockage over the north-east (runs fh and fi) made global placement
  diverge (GPL-0305, GPL-0307).
* The output ports stay unfenced in the south strip east of the tracker and
  in the east strip, beside their pins. They share 1,063 nets with each other
  and about 1,600 with the tracker and the read crossbar, so neither can move
  away alone. A trial that fenced output port 0 into the north-east corner
  and output port 1 into the south-east (global placement only) put 3,006
  nets through the north read strip east of the link RAM and 1,386 across a
  column gap, against 16 and 13 in r19, and was dropped.
* The north-east corner therefore stays free of logic. With the field moved
  east, no region is above the density target, so the corner is not needed
  for area.
* The register file keeps its lane along the AXI pins.

.. list-table::
   :header-rows: 1

   * - region
     - kind
     - holds
     - place
   * - write channel
     - exclusive
     - the write crossbar with its bank multiplexers, and the read
       crossbar's address registers, since two address pins of every bank
       lie on its channel edge
     - between the bank rows
   * - tracker
     - inclusive
     - the event tracker and the input ports' message registers
     - south strip under columns 0 and 1, from 120 um below the banks
       down to the core's south edge (468 um)
   * - west strip
     - inclusive
     - the input ports and the buffer manager
     - west of the field
   * - corner of bank 4
     - soft blockage
     - no cells from global placement, repair buffers only
     - the 120 um band under bank 4's south-west corner, from 48 um inside
       the west strip to 172 um along the bank

Every net between the west strip and the south strip turns the south-west
corner of bank 4. In r35 about 600 of them ran from the west strip into the
west end of the band under the south bank row, where output port 1's
registers and their repair buffers had settled, and the first global route
left 660 overflow at that corner (620 in p2, on the RTL of the last-slot
rule). With the band's west end kept free of placed cells, its routing
cells carry the turning nets, and p4 routed globally without overflow.

The 120 um under each bank row are left to the capture registers and the read
buses. The tracker strip first ended 500 um below the banks. The port mends
grew the tracker's cells there from 22.5% to 30.2% of the strip, the
limit of the first rule, and r32's detailed router needed 31 iterations
instead of 14, its last markers in the strip's middle band, where the
global route put 21 to 28 guides a gcell on met1 (r31: 16 to 20) while
the 88 um under the strip was nearly empty. The strip therefore reaches
the core's edge, which leaves the tracker at about 25% of it. Gates have no unit in their names after flat synthesis, so each gate
takes the unit of most of its neighbours, over nets of at most 24 pins, in
rounds outward from the named registers, and the message registers count as
the tracker's so that the compare logic behind them stays with it. Repair
and clock buffers that land inside a region join it before each
legalization, and cells that the tree builder leaves in a macro's keep-out
are first moved out of it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - count
   * - west, north to south
     - ``in0_*``, ``clk_rxa``, ``rxa_lock``, ``in1_*``, ``in2_*``, ``clk_rxb``,
       ``rxb_lock``, ``in3_*``
     - 144
   * - east, north to south
     - ``out0_*``, ``clk_tx``, ``tx_lock``, ``out1_*``
     - 136
   * - south, west to east
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``scan_clk``,
       ``clk_core`` (at the middle), ``clk_cfg_out``, ``s_axi_*``,
       ``scan_out``
     - 128
   * - north
     - none, so that a second slice can abut
     - 0

An input link is 35 pins and an output link 67, and the AXI port is 106. The
densest edge, the west, has one pin per 15 um. Our pin-side and orientation
script checks the pin sides and the macro orientations on the placed design.

Power grid
~~~~~~~~~~

Signals route on met1 to met4. The grid has met1 rails in the cell rows, met4
straps running north-south between the macros and met5 straps running
east-west over the whole block, including the SRAMs, where they reach the
macros' met4 ``vccd1`` and ``vssd1`` pins. The supply nets are ``VPWR`` and
``VGND``. The block's supply pins are the met5 strap ends on the east and west
edges, and static IR drop is judged from there.

The limit is 3% per rail, 48 mV at 1.60 V, with 6 mW in each SRAM. We
budget 40 mW for the logic and the clock trees until the workload run gives
its activity, so the block draws about 100 mW, 62.5 mA. The 48 mV is split as
24 mV on the met5 straps, 16 mV on the met4 straps and vias and 8 mV on the
met1 rails. The met5 straps are 3.2 um wide, and each net has one every
54.4 um, 41 straps across the core. At 0.0285 ohm a square, a strap is
0.0285 x 3,662 / 3.2 = 32.6 ohm end to end. The 23 straps of each net that
cross the three SRAM rows carry the SRAMs' 37.5 mA, 1.6 mA each, and every
strap carries about 0.6 mA of the logic, so the worst strap carries about
2.2 mA. Fed from both ends, a strap of uniform load drops I R / 8 at its
middle, 2.2 mA x 32.6 / 8 = 9 mV, inside the 24 mV share. The SRAM load sits
towards the middle of the strap rather than along all of it, so the measured
figure will be somewhat higher. Note that this is only the block's own share,
and the chip's drop to the strap ends adds to it.

Routing
~~~~~~~

Signals route on met1 to met4 and clocks on met3 and met4. Global routing
keeps back 20% of every layer for the detailed router. In r18 and r19 it put
39% of its demand on met1 and 16% on met4, and the detailed router detoured
in the dense strips, where pins and rails leave met1 fewer tracks than the
global router counts. Keeping back 60% of met1, 45% of met2, 20% of met3 and
15% of met4 (run fg, the revised floorplan) did not move enough demand up:
fifty rounds left 45,643 overflow (met1 12,350, met2 15,056, met3 14,802,
met4 3,435) in an hour, against 185 at 20% in r19. The channel sizing above
therefore counts tracks at 20% off on every layer as well.

The tree's non-default rules come off before global routing. With any
overflow left, the global router drops one clock net's rule after each set of
rounds and starts again, which ran past the stage's time-out in r17.

Slew, capacitance and setup are repaired on the global route's parasitics,
each round followed by a second full route (``flow/route_repair.tcl``), twice.
Placement parasitics miss the long nets of the west strip and the paths to
the clock gate enables, which the stage reports before r23 also missed: on
r22b's global route they read -0.58 ns where a staging-row gate enable of
input 1 was at -4.23 ns. One round on that database took it to -1.63 ns, and
the second round is there because the route after one round gave back
0.6 ns on the new tree. The incremental global router, which would keep the
neighbours of the repaired nets in place, stopped with GRT-0228 in that
repair.

The last misses are repaired on the routed block's own extraction by the ECO
stage (``flow/eco.tcl``), which ``make final`` runs after detailed routing. A
first step puts in sink diodes (below). Then it repairs slew, capacitance and
setup at ss twice, then hold at ff and at tt in each mode, one corner and mode
a session. Each repair step times the routed block of the step before on an
extraction made in a session of its own (the extraction drops the router's
patch wires, which broke the met3 minimum area 1,763 times on r23's final
block, so no database is written after it), repairs, and routes what it
changed incrementally, so that the next step reads the router's own wires.
Until r24b the steps left their nets unrouted and the block was routed again
in full after them: on r22b the repair took setup from -5.47 to -0.88 ns, and
the route gave back setup to -1.73 ns through a drive-1 buffer that the route
made drive 0.20 pF; on r24b the full route moved the clock wires (the worst
hold path's launch clock net went from 0.50 to 0.25 pF) and left hold at
-0.076 ns after a repair to +0.040 ns. The incremental route works once the
wires that stop a new session's router are off (DRT-1231: 15 nets with a zero-
extension end on a gcell line inside one of their own pins,
``flow/stubs.tcl``). The ECO's setup repair uses no drive-1 buffer and wider
margins, keeps every buffer (a buffer removal on a routed block stopped on
GRT-0703 in r25 and in trial eco6), times the nets that it changes on
placement estimates with 1.35 times the wire capacitance (the ratio of
extraction to estimate on r23's routed block), and repairs the scan enable
tree with the test controls' case analysis lifted (``repair_design`` passes
over nets that a mode holds constant). Hold is repaired with a margin of 0.04
ns at ff and tt in each mode, and then once more at ff in each mode on the
extraction of the routed repairs: in r29 a shift synchronizer input at ff read
+0.039 ns on the repair's own estimate of its hold buffers' nets and -0.014 ns
in sign-off. A margin of 0.1 ns instead (r29b) put 1,536 endpoints under
repair at ff and stopped the global route on congestion. On r24's routed block
(trial eco6) the first setup step went from -0.749 to -0.519 ns measured after
its route, with 68 slew pins left of 890. A net that ``repair_design`` leaves
over the slew limit gets a buf_4 halfway between its driver and its loads. The
last step repeats that split for the nets that the route step's own reroute
left over the slew or capacitance limit, on its own extraction, and routes
them. The split finds each net through its pin, because the timer names a net
after its hierarchical pins (``u_crc_word.data[5]`` for the net of
``word_q[5]``) and the lookup by that name had missed such nets. On r26b's ECO
database (trial eco11) the step took the slew pins at ss from 6 to 2 and the
capacitance pins from 2 to 1, leaving only the ``clk_tx`` port, with setup
(+0.108 ns) and the 8 antenna nets unchanged. The incremental global routes of
the ECO may end with congestion, which the detailed router then resolves: in
r30 a step that changed 44 nets stopped on it (GRT-0116), and the same step
with congestion allowed ended at 0 router markers.

Antennas are repaired in two places. On the global route, before detailed
routing, the flow inserts jumpers only, with a margin of 30% on the ratio,
since routed wires run longer than their guides (2,687 violations to 1,354
on r21's working build). A jumper needs a layer above with the same
direction, and signals stop at met4, so pieces on met3 and met4 cannot be
lifted; about 1,050 nets are left. These are long nets: on r23's ECO route
the median net over the ratio spans 531 um (half perimeter of its pins) and
a tenth of them more than 1.1 mm, and a sink's met3 piece that reaches the
driver only through met4 is held to a side-area ratio of 400, about 40 um of
met3 (0.8 um thick) on a flop's data input (0.159 um2 of gate). On the
routed block, before the timing steps and again after them, the ECO gives
every sink pin over the ratio as many diode_2 cells at its cell as bring
each of its ratios within 90% of the lifted limit, up to eight
(``flow/diodes.tcl``), and a pin that eight do not cover a buf_12 beside it
when its setup slack at ss is at least 0.3 ns: the long net then ends on a
gate six times a flop input's. A second round gives diodes alone to what
is left, mostly the sink buffers' own inputs. New cells are placed with
every other cell locked; a net that gets diodes keeps its wires (rerouted
whole by the incremental global router, such nets came out up to four
times longer in trial eco6), and a net that loses a load to a sink buffer
is routed again. On r24's block one diode per pin took 1,038 nets to 618
(trial eco6); up to eight and the sink buffers took them to 198 (trial
eco7). A clock net takes at most eight diodes a pin when a port drives it
(24 on the ``clk_tx`` port wire put it over the slew limit, trial eco10)
and up to sixteen when a cell does, since r26's last core gate net needed
nine. A diode does not help where the router joins the driver and every
diode to a gate's met1 trunk through met2, since the gate's met1 piece then
sees no diffusion and keeps a limit of 400. Diodes in the rows above and
below a pin are always joined that way, and three of r26b's last nets kept
414 to 516 against 400 with four diodes each. In the second round such a
net gets its met1 guides longer than a gcell moved to met2 and met3, where
the driver is seen, and is routed again. The electrical step (above) ends
with a second round too, because the route step's last reroute can leave a
violation that no check follows. On r26b's ECO database (trial eco12) the
electrical step with this round took the antenna nets from 8 to 2, the
``clk_rxa`` and ``clk_tx`` port wires. The input port nets cross the west macros for about 500 um and a
port brings no diffusion, so their buffers are buf_8, whose gate area
brings them within one diode (113 of r24's port nets were over the ratio on
buf_1 and clkbuf_2 inputs). Clock nets and macro pins get no sink buffer,
and what the rounds leave stays open for the
sign-off antenna check. The
global router's own repair puts in as many diodes as each net needs (5,952
on r23's block, trial ant2) and moves cells for them; put in on the global
route (r20, r21: about 9,400) they left the router at 19,269 to 20,942
markers after four rounds, against 6,506 without them, and the router's
reroute after them can stop with GRT-0183 (heap underflow). The SRAM views
carry no antenna gate area, so the flow's run-time copy of their LEF gives
each input 0.06 um2. In every run the router's last markers sit where the
west strip meets the south strip (review item C8); the record of r21 has the
maps.

Timing constraints
------------------

The constraints are written per mode (``func``, ``shift``) and arranged by
clock and interface. Link port delays count from the mean arrival of the link
clock at the port registers, so the tree's insertion does not enter the port
budget, and the skew at the port registers is held within the tree's skew.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside, in and out
     - left inside (before uncertainty)
   * - ``inN_*``
     - ``clk_rxa``/``clk_rxb``
     - 6.4 ns
     - 9.6 ns
   * - ``outN_*``
     - ``clk_tx``
     - 7.2 ns
     - 8.8 ns
   * - ``s_axi_*``
     - ``clk_cfg_out`` at its pin
     - 14.0 ns
     - 11.6 ns
   * - ``scan_*``
     - ``scan_clk``
     - 10.0 ns
     - 30.0 ns in shift

Every port is driven by ``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF,
the AXI outputs with 20 fF. Each link and AXI port therefore meets a flop
within a short distance of its pin. Note that ``clk_cfg_out`` leaves the pin
somewhat after the register flops' own clock, so the AXI outputs can need hold
buffers at ff even though their setup budget is generous.

Every crossing between the rx, tx and core clocks is a synchronizer, a Gray
pointer, or FIFO data qualified by one. These paths are bounded by
``set_max_delay`` of 12.8 ns, the core period. The bound keeps the bits of a
Gray pointer within one period of each other at the receiver, so the
synchronized pointer is never off by more than one count, and it lets FIFO
data settle before the pointer that announces it is seen.

The SRAMs drive read data after the falling edge of their clock, 0.38 to
0.53 ns after it in the typical model. The capture flop in ``sram_512x32`` is
placed beside the macro and takes the data at the next rising edge, so only
that short hop is a half-cycle path (6.4 ns less uncertainty), and every path
after the capture flop is a full core cycle. The macro arcs carry a 10%
derate, and the slack on these paths is an estimate until the macro has a
slow-corner model. Address, data and controls reach the macros from registers
in front of the banks, with 0.103 ns of setup in the typical model.

Synthesis maps to the slow corner's Liberty. ABC is given an ``inv_2``
drive, a 5 fF load and a target of 8 ns, which leaves 4.8 ns of the core
period for clock-to-output, setup, uncertainty and wires. Without the drive
and the load it timed the unbuffered nets of high fanout as its critical
paths and recovered area on the rest, so the tracker's 32-bit serial
compares became carry chains about twenty cells deep, and the target made no
difference to the netlist (run record of trials t1 to g2).

Scan
----

Scan flops (``sdfrtp``) replace the flops after floorplan. Eight chains are
stitched by location after global placement, within 5% of each other in
length. With about 13,500 flops, a chain is about 1,690 flops, so the shortest
and longest differ by at most about 85. A lockup latch is placed wherever a
chain passes from one clock tree to another. No chain ends on a synchronizer's
first stage, to keep that flop's output loaded only by its second stage.

The rules of test mode are those of the Resets section: every asynchronous
reset or set pin follows ``rst_n`` alone, the lock inputs are gated off and the
reset-tree leaves are bypassed. The clock gates (``sky130_fd_sc_hd__sdlclkp``)
have their test enable tied to ``scan_en``, so they are open during shift. The
scan ports stand in the RTL with the outputs tied low, and the flow rewires
them. Each chain reaches its ``scan_out`` through an AND gate with
``test_mode`` beside the pin, so the outputs stay low in functional operation
as the RTL has them. Our scan script shifts a pattern through every chain in
simulation, with the lock inputs low and ``rst_n`` high, and the shift
constraints hold those inputs at the same values.

Risks
-----

.. list-table::
   :header-rows: 1

   * - risk
     - handling
   * - The tracker update is one cycle, because back-to-back messages of one
       event hit the same slot, so match, select, merge and completion test
       share 12.8 ns.
     - The arbitration cycle registers the message, and the free slot is kept
       in a register, so the update starts from flops. The match is one-hot by
       construction and needs no priority logic. The tracker has a placement
       region of its own, and ``EVENTS`` can come down if the path fails.
   * - Link RAM data lands after the falling edge, so every list step is a
       half-cycle macro path.
     - The capture flop beside the macro keeps the half cycle to one short
       hop, and the list step takes two cycles inside the four-cycle slot.
   * - Both crossbars drag wide buses across about 3 mm of macro field.
     - The write crossbar sits in the central channel with a register in front
       of every bank, and the read data is captured beside each bank before it
       runs east in two 128-bit channels.
   * - The core reset must reach flops beside the farthest macros.
     - A registered reset tree with all 11 leaves at one depth, each leaf
       placed by its loads.
   * - The SRAM clock pins must be balanced against the flops.
     - The SRAM clock pins are sinks of the core tree and are measured with the
       flops by our skew script.
   * - ``scan_clk`` binds all five trees to 3.0 ns and 0.5 ns.
     - Delay-matched trunks and a core tree held to 2.7 ns after its mux.
   * - ``clk_cfg_out`` must leave at the leaf level of its tree.
     - It is driven from a cfg leaf and timed as a generated clock on the port.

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

When the FIFO reports ``rlost``, the port stops reading it and pulses
``down_set`` in the next cycle. A fragment message that still waits for the
tracker at that moment is marked ``stale``, and the tracker never lets a stale
message clear a down bit. Once that message has gone, the port discards what
it has staged for the fragment in progress, gives its last full cell a last
entry, commits the cells it has written and sends the fragment's message with
kind truncated (with zero words if no payload word was stored). It then reads
again once ``rlost`` has fallen. The port never holds the FIFO's flag, so
words that arrive after the link restarts wait in the FIFO until then. A port
that still sees ``rlost`` in the fourth core cycle after the core reset ends
reports a loss in the same way (``START_CYCLES``). ``link_up`` is the FIFO's
core-side up flag.

Event tracker
~~~~~~~~~~~~~

The tracker takes at most one message per cycle, round robin over the inputs,
and applies the rules of the interface document in that cycle. It closes
events and places them in the queue of their output, which holds slot numbers.
Output o sees the queue head as ``evt_valid[o]`` and ``evt[o]`` and pops it
with ``evt_ready[o]``. The slot is free from the cycle after the pop. An event
that closes while its queue is empty is presented in the next cycle. The
list of every discarded fragment with at least one stored word goes through
the tracker's reclaim queue (four entries) to the buffer manager with its
head, tail, word count and source (``rcl_valid``, ``rcl_cell``, ``rcl_tail``,
``rcl_words``, ``rcl_source``, ``rcl_ready``). The counter outputs are
one-cycle pulses, and at most one event closes per cycle. The timeout pause
takes ``time_hold`` from the buffer manager and the tracker's own flag for
each input whose message waits for a free slot, and a closed event counts as
waiting for its output while it is in a descriptor register (``evt_valid``).

The arbiter chooses the next input a cycle ahead, and the compares of the
next message's event number against the slots, the granted number, the
scanned slot and the kept numbers are registered at the end of that cycle.
Each input's number is compared on its own and the next grant picks the
results, so the arbiter and the number multiplexer do not lie in front of
the 32-bit compares. In trial t1 they did, and the path from ``grant``
through the multiplexer to ``reached`` was the worst of the placed block.

A served good fragment of an enabled source, also a late one and one that
waits for a slot, marks every open slot below its number as passed for its
source in the next cycle. Each source keeps one number: the newest number
served from it, raised in the cycle after a close to the closed event's
number when that event closed without the source and is later; a served
number below the kept one leaves it as it is. The kept number marks a new
slot in the cycle after its allocation.

A message that needs a new slot takes the last free one only when every
other source has a kept number at or above its event number, or is disabled,
or is down with no good message waiting (``held_live`` low). The compares
are made a cycle ahead against the next message's number, with the number
served in that cycle standing in for its source's kept number. The test
therefore starts from flip-flops, and a kept number raised by a close counts
one cycle later, which can only delay an allocation. A down source counts
as quiet through a flip-flop (``down_quiet``) that sees a message from the
cycle after it arrives, as the held slots do, so ``msg_valid`` stays off the
allocation path. A stale message already waits when the loss is seen, so
only a restarted source's first message can fall in that cycle, and the
interface specification already lets such a source lose its fragments of
events that close before its first fragment reaches the table. With this rule the
table cannot fill with events that all wait for sources whose next fragment
needs a slot. Once the last slot is taken, every other source is disabled,
down and quiet, or has a kept number at or above that event. No event waits
for the first two kinds. A source of the third kind sends numbers at or
above the event, and a down source's waiting message has set its kept
number, so each of them passes or joins the event. The event completes
unless a source is silent, and its slot is free again for the next source
behind. The completion test counts a passed source as delivered. A new slot
has no marks yet, so an event that they complete is closed by the scanner,
or by a fragment that joins it first. While an input holds a good message,
stale or the first after a restart, its source's down bit does
not count for an open slot with the message's event number.

Buffer manager
~~~~~~~~~~~~~~

The free list hands out cells 0 to 511 from a counter after reset and then
pops ``u_free_ram``, used as a circular FIFO: pushes write port 0, pops read
port 1. Pops run ahead into the prefetch buffer, which offers one cell per
cycle to the inputs in round robin. Freed cells come from the outputs
(``free_valid``, ``free_cell``, ``free_source``, ``free_ready``) and from the
reclaim path. Each source may hold at most ``SOURCE_QUOTA`` cells; a cell
counts against its source from the grant until it is pushed back.
``time_hold`` is high while some input asserts ``cell_wait``.

Link entries are written into ``u_link_ram`` through port 0, one per cycle, in
round robin over the inputs. Port 1 of the link RAM reads for output 0 in
cycles with phase mod 4 = 0, for output 1 with phase mod 4 = 2, and for the
two reclaim walkers in the others, at most one read in each. Output o presents
``lrd_valid[o]`` and ``lrd_cell[o]`` in its cycle t, and ``lrd_entry`` holds
the entry in cycle t + 2.

The reclaim path takes discarded lists from the tracker (``rcl_*``) and the
heads of abandoned lists from both outputs (``out_rcl_*``, one holding
register each) into a list queue of four entries. From there the direct
pusher (two entries) takes the tail of a discarded list, or its only cell, and
one of the two walkers takes the rest of a list of two or more cells and every
abandoned list. A walker reads a cell's link entry only to find the next cell
and pushes a cell whose entry it reads only after the read. On a discarded
list it pushes the cell before the tail without a read, and an abandoned list
it walks to its last entry. No cell is pushed while it is listed in
``pend_cell``. The free RAM takes one push per cycle, in round robin over five
holding registers: one for each output, the direct pusher and each walker.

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
waits while the next cell is listed in its copy of ``pend_valid`` and
``pend_cell``, registered on its own side one cycle after the inputs' lists.
The compare against the inputs' own registers, 3 mm away, was the block's
slowest path (r19 -13.4 ns and r20 -9.73 ns at ss, from an input's
``pend_cell`` to the walker's ``address_q`` and ``slot_cell_q``). The copy
costs a walker one more cycle of waiting on a cell just committed, and
misses no cell entering a list: an output learns a cell's address from a
descriptor or a link entry, which it registers at least two clock edges
after the input lists the cell (the argument is written at the compare in
``out_port``).

When the FIFO reports ``wlost`` (loss of ``tx_lock``), the output holds the
flag low with ``whold``, gives the rest of the event in progress to the
reclaim path (each remaining list head; a list already partly read is handed
over from its next unread cell), counts it in ``cnt_abandoned`` if its header
was written, and only then lets the FIFO raise its flag again. Events still
queued in the tracker are kept.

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
``rxa_rst_n``, ``rxb_rst_n`` and ``tx_rst_n``, and one core-side loss level
for each lock input, from the synchronizer described under Resets. In test
mode every reset output follows ``rst_n`` alone, and the lock inputs are
ignored.

Clock-domain FIFO
~~~~~~~~~~~~~~~~~

``cdc_fifo`` is the asynchronous FIFO of every link, 16 entries with Gray
pointers. The link side has its link domain's reset, asserted at once and
released on the link clock, which clears the side's pointers and its up flag.
Its lost output is that reset level passed through a two-stage synchronizer
on the link clock, so it rises within two cycles of the reset's assertion,
however short it is, and falls two cycles after its end. The core side is
reset only by the core reset. The core-side loss level (see Resets) flushes
it synchronously, clearing its pointers and up flag at a core edge, and is
its lost output (``rlost`` of an rx FIFO, ``wlost`` of the tx FIFO). A side
raises its flag no earlier than 15 cycles after its reset or clear ends, and
only while its user does not hold it low. Only the tx FIFO's core side is
held, by its output with ``whold``, and the input ports tie ``rhold`` low. Each side
moves data only while its own flag and its synchronized copy of the other
side's flag are both high (``wup``, ``rup``). A glitch on one side's reset or
a flush of the core side therefore restarts both sides before any word moves,
and the user can finish its own clean-up before the flag rises again.
``wfree`` counts the free entries as the write side sees them.
