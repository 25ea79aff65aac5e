Verification
============

The slice is verified at the ports by one self-checking testbench, ``evb_tb``,
written from the interface document. A transaction-level reference model in
SystemVerilog (``model/evb_model.sv``) predicts every output event word by
word, and every counter, from the fragments that the bench saw accepted, the
register settings and the link losses. The bench compares each word on
``out0`` and ``out1`` with the model, checks the handshake rules at every
edge, and checks the registers over AXI4-Lite from ``clk_cfg_out``. Each run
ends with ``BENCH PASS`` or prints ``BENCH FAIL`` with the reason.

Every variable of the bench and the model that is read before it is written
starts from an explicit value, because the gate-level simulation fills
uninitialised variables at random. On 2026-12-24 sign-off's gate-level check
passed all 18 items, the nine runs on the synthesized netlist and on a
post-hold database, each from three random starts and from all ones. On the
routed netlists of r18 and r19 the nine final-netlist runs fail at the
bench's check that ``scan_out`` stays low in functional mode, because those
chains end on flops that toggle in functional mode. The flow now gates each
``scan_out`` with ``test_mode``, and in the release run r22b the gate-level
check passed all 20 runs, the ten bench runs on the synthesized and on the
final netlist, each from three random starts and from all ones.

Runs
----

On the current RTL all twelve runs pass in ``signoff run
signoff/evb_slice.toml --only design,bench`` (19 of 19 bench items), which
gave the figures of ``test=fixed``, ``test=rates`` and ``test=held`` below.
The other figures are from ``signoff run signoff/evb_slice.toml --only
lock,design,bench`` on commit ``e6ef2bb``, except for the two stop runs,
whose figures are from the stop-restart report below. There the first nine
runs together took about 6 s of simulation on the RTL (Verilator), and
``test=stop_both`` under 1 s more.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - result
   * - ``test=workload``
     - all inputs at line rate with payloads of 8 to 64 words, events
       alternating between outputs, then a drain with both outputs busy;
       gives ``in_gbps``, ``out_gbps`` and the activity for power
     - pass, ``in_gbps`` 8.000, ``out_gbps`` 8.000 (target 7.92)
   * - ``test=fixed``
     - fixed payloads of 9, 10, 11 and 17 words at line rate (review R1, R2,
       R11), then one-word payloads on every input
     - pass, no input stall; one-word payloads at 0.956 of line rate
   * - ``test=rates``
     - one-word payloads on every input at line rate with events alternating
       between the outputs, measured over 100 us from the 20th us, when more
       than 512 fragments of one cell each have been taken and the cells come
       from the free list (bar 0.90); then fragments of 2, 3, 4, 8, 16 and 64
       payload words discarded at line rate, with every source disabled and
       again with a wrong CRC word, over 20 us per length (bar 0.99, as for
       ``in_gbps``), and the drop counters and ``FREE`` checked after each;
       430 us of simulation, 3 s on the RTL
     - pass, one-word payloads at 0.937 of line rate on every input
       (``one_word_rate`` 0.9374), discarded fragments at line rate
       (``discard_rate`` 1). It fails on the RTL of commit ``0843499``, with
       one-word payloads at 0.750 on every input and discarded fragments at
       0.000 (inputs 0 and 2, 2 to 4 payload words) to 0.940, the same
       figures disabled and with a bad CRC
   * - ``test=latency``
     - single events with idle outputs and all four fragments ending together
       (R10); single-source events whose last cell an idle output reaches
       while the input still writes it
     - pass, ``latency_ns`` 279.1 (target 320)
   * - ``test=stop_restart``
     - each link clock stopped twenty times under full load, fifteen times
       inside a fragment or event and five times idle, ``clk_tx`` also during
       64-word events (R4, R5, R6); restarted sources rejoin one at a time
     - pass, first word 21 rx and 43 tx cycles after the restart at worst
       (limit 64)
   * - ``test=stop_both``
     - ``clk_rxa`` and ``clk_rxb`` stopped together twelve times with every
       source inside a fragment, restarted in both orders, four times at once
       and eight times up to 3 us apart; each restarted source starts its
       next event as soon as its port is ready, with no coordination
     - pass since commit ``49171fd`` (``signoff run --only
       lock,design,bench``, 17 of 17); it failed before, since sources that
       restarted behind another stayed down (see below)
   * - ``test=resets``
     - each reset alone and together at its minimum length, from a random
       traffic state and at many phases, lock glitches under one cycle, an
       access in the first cycle after each; the power-on reset before the
       first clock edge; a test-mode phase on ``scan_clk`` alone
     - pass
   * - ``test=crc_errors``
     - corrupted payload and header words, no payload, more than 64 words.
       ``TIMEOUTS`` may reach 9, since an event that lacks a bad fragment
       closes when its source's next good fragment arrives, or by timeout if
       that comes first. The final checks compare the exact count with the
       model
     - pass
   * - ``test=timeout``
     - timeouts, late fragments, a record cleared by a newer fragment, a
       disabled source that keeps sending, a second fragment of one source,
       a last fragment at 24 offsets around the timeout, and events that time
       out between complete ones at line rate
     - pass
   * - ``test=full``
     - outputs stalled until the inputs are held off, and ``clk_tx`` stopped
       longer than the timeout with 64-word payloads
     - pass
   * - ``test=registers``
     - reset values, read and write with strobes, unlisted addresses, a read
       and a write of one register in one cycle, counters read while they
       count, after several core resets (R3)
     - pass
   * - ``test=held``
     - eleven directed cases, each from a core reset: a fragment held in
       input 3 behind another fragment that waits for a slot, with output 0
       stopped and ``TIMEOUT`` at 4; ``rxa_lock`` low as ``rst_n`` rises, with
       ``clk_rxa`` stopped and running; sources 0 and 1 back from a loss
       with event 20 before sources 2 and 3 send events 14 to 19, with
       ``TIMEOUT`` at 0; ``rxa_lock`` lost while the finished fragments of
       sources 0 and 1 wait for a slot, with ``clk_rxa`` stopped and running;
       each source sending the last fragment of an event in every slot in
       turn; source 3 disabled, and again silent with ``TIMEOUT`` at 40,
       while the event numbers move on by more than 2^31; sources 0 and 1
       back from a loss with as many new events as the table has slots,
       above events that sources 2 and 3 have yet to send, with
       ``clk_rxa`` stopped and running and ``TIMEOUT`` at 0 and 40;
       sources 0 and 1 back with the events after a backlog that sources
       2 and 3 queued behind a stopped output 0; full load towards output
       0 with four rxa and two rxb losses, each restarted link resuming
       with the event that the other link is sending or the next one;
       sources 0 and 1 back a full table ahead of source 2 while source 3
       is disabled or down and quiet, with ``TIMEOUT`` at 0 and 40;
       ``rxa_lock`` lost while sources 0 and 1 wait for the last slot,
       with output 0 stopped.
       ``+scenario=N`` runs case N alone and ``+part=N`` one setting of it
     - pass in all eleven cases. The first four fail on the RTL of commit
       ``0843499``, the sixth on that of ``d633a45``, the seventh, the
       eighth and the ninth's first load seed on that of ``6b7cb5c``, the
       tenth on that of ``bffe02f`` and the eleventh on that of
       ``df3d893``

In ``test=held`` each case checks its own figures besides the model. The
held event must leave complete and without the timeout bit, and no
fragment may be late. With the lock low at reset, ``STATUS`` must show down
bits 0 and 1 after the reset, and event 7 of sources 2 and 3 must leave
within 1 us of its last fragment with missing mask 0x3 and without the
timeout bit, at ``TIMEOUT`` 16 and 4095. After the restart ahead, events 14
to 19 must leave within 1 us with missing mask 0x3 and event 20 complete.
After the loss in a slot wait, ``STATUS`` must show down bits 0 and 1 100 ns
after the lock falls, events 1 to 8 must leave within 1 us of source 3's
fragment with missing mask 0x3, inputs 0 and 1 must take a word within 64
``clk_rxa`` cycles of the lock rising, and event 9 must leave complete with
the fragments that waited. In the last case, long complete events held at a
stopped output 0 take one more slot at each step, and an event for output 1
whose last fragment comes 200 ns after the others must leave complete, for
each source as the last one. In the sixth case source 3 sends event
0x00000010 and then nothing while sources 0 to 2 send 0x40000010,
0x80000000 and 0xB0000000 (first with source 3 disabled and ``TIMEOUT`` at
0, each event leaving complete; then with source 3 enabled and ``TIMEOUT``
at 40, the first two leaving by timeout with missing mask 0x8). The next
event must not leave in the 2 us before source 3's fragment, must then
leave complete within 1 us, and ``LATE_DROPS`` must read 0.

In the seventh and eighth cases every event that the restarted sources have
passed must leave with missing mask 0x3 and without the timeout bit, and
the events of the restarted sources must leave complete, with
``LATE_DROPS`` and ``TIMEOUTS`` at 0. An event list that does not grow for
12 us fails the case, so a table that stops is seen. In the ninth case the
``DROPS`` counters of the link that stayed up must not rise. Its load seeds,
9 and 2, take every slot of a table without the last-slot rule at
``EVENTS`` 8 and 16. On the RTL of ``6b7cb5c`` (``EVENTS`` 8) the seventh
case and the eighth with ``TIMEOUT`` 0 stop with ``STATUS`` 0x000803F0, the
eighth with ``TIMEOUT`` 40 sends event 0x17 without sources 0 and 1, and the
ninth's first seed sends event 0x16F without them. On the RTL of ``de87424``
the whole ``test=held`` run failed in the eighth case with ``TIMEOUT`` 40:
source 0's first fragment after the restart waited for a slot, its event
closed with source 0 still counted as down, and the fragment was late.
``e9da680`` mended that, and the case alone had passed. With varied main
seeds, which move the clock phases, the eighth case had failed in 19 of 80
runs at ``EVENTS`` 8 and 4 of 30 at 16 on ``de87424``, and it passed all of
them on ``e9da680``. The ninth case's first load seed passed with main
seeds 1 to 24, and the whole ``test=held`` run with main seeds 1 to 6.

In the tenth case events 4 to 9 must leave with source 2 alone, missing
the enabled sources 0 and 1 (and source 3 when it is down), and the events
from 10 to the top of the table with sources 0 to 2, none with the timeout
bit. ``STATUS`` is read while the newest event waits for the last slot, and
``FRAGS2``, ``DROPS0`` to ``DROPS2``, ``LATE_DROPS``, ``TIMEOUTS`` and
``INCOMPLETE`` must read their expected counts. On the RTL of ``bffe02f``
all six parts fail at ``EVENTS`` 8 and 16: with ``TIMEOUT`` 0 no event
leaves for 12 us and ``STATUS`` stays 0x000703F0 (0x000F03F0 at 16), and
with ``TIMEOUT`` 40 event 10 leaves timed out without source 2 and
``LATE_DROPS`` reaches 13. In the eleventh case output 0 is stopped until
every slot but the last holds a closed event, source 2 waits with event
101, sources 0 and 1 with 91, ``rxa_lock`` falls and source 3 sends 101.
Event 91 must leave with sources 0 and 1 and then 101 with sources 2 and 3,
while output 0 is still stopped, and ``LATE_DROPS`` and ``DROPS0`` to
``DROPS2`` must read 0. On the RTL of ``df3d893`` 101 took the last slot,
closed without sources 0 and 1, and their fragments of 91 were late
(``LATE_DROPS`` 2). On that of ``bffe02f`` 91 leaves as it should, but 101
waits until output 0 runs again, which the current rule does not allow, so
the case fails there as well. The whole ``test=held`` run at ``EVENTS`` 8
took 576 us of simulated time (Verilator, C++ -O0).

These cases have known limits. The eighth is a race on the RTL before the
rule: which inputs win the freed slots decides the outcome, and with
``TIMEOUT`` 0 it passes there at ``EVENTS`` 16. The ninth depends on its
load seeds. About one load seed in four took every slot at ``EVENTS`` 8
on the old RTL, but only 3 of 1,200 did at 16, so each size has a seed of
its own. To repeat exactly, the case restarts every clock at its phase of
time zero during a core reset and seeds the random stream again, but
another RTL will not take the same path under these seeds. It also checks
the restarted link loosely. Under full load towards one output the
model's port times lag the event table by microseconds, so the case widens
the model's loss window to 5 us and its order margin to 10 us, and
accepts a restarted source's fragments either joined or late for 5 us
after each restart. The link that stayed up is checked exactly.

The model closes an event as soon as every enabled source has joined it, is
down, or has a fragment of a later event number at the event table, or a
later event closed without it since its last fragment. A late
fragment counts as well, but the model then also accepts a timeout. A
source whose lock input is low when ``rst_n`` rises is down from then on.
The model stops an event's timeout clock only for its upper bound, while an
input is held off at its port or while every slot is taken and a closed
event waits for its output.

With ``EVENTS`` at 8 the buffer cannot fill before the event table does, so
``test=full`` checks that the inputs are held off with the table full and
``FREE`` at most 384, not a full buffer.

With one-word payloads the event table, which takes one fragment per core
cycle, limits each input to 15 of 16 link cycles at these clocks (0.9375).
``test=rates`` measures once the first 512 cells are used, so that every
grant is a pop of the free list's SRAM, and read 0.937 on every input.
``test=fixed`` measures 50 events, partly while the cells still come from the
reset counter, and read 0.956 on its slowest input. The interface document
gives 90% as the bound, and both runs require 0.90 and print the figure.

Stop and restart
----------------

``make stop-restart-report`` runs ``scripts/stop_restart_report.sh``, which
builds the bench on the RTL and on the final netlist, runs
``test=stop_restart`` and ``test=stop_both`` on each, and writes a table per
run to ``build/checks/stop_restart.txt``. It fails when a run does not pass,
when a link has other than twenty stops or lacks mid-event or idle stops, when
a word of a fragment that the model requires is lost or duplicated, or when
the first word after a restart comes more than 64 cycles of the link's clock
after its lock rises. Kit cells are modelled from their Liberty functions, as
for the scan shift.

On 2026-12-24 the report on the RTL gave these figures. Words in flight are
those of the fragments (32 bits) or events (64 bits) that a stop cut off. An
incomplete event counts against the link whose sources it lacks. A ``clk_tx``
restart is measured only when an event waits for the outputs, which the idle
stops leave none of. The last row is from a copy of the RTL with the event
tracker change described below.

.. list-table::
   :header-rows: 1

   * - link
     - stops (mid-event, idle)
     - words in flight, total / largest
     - words lost or duplicated elsewhere
     - cycles to the first word, worst / mean (restarts)
     - events closed incomplete
     - events abandoned
   * - ``clk_rxa``
     - 20 (15, 5)
     - 392 / 124
     - 0
     - 21 / 21.0 (20)
     - 147
     - 0
   * - ``clk_rxb``
     - 20 (15, 5)
     - 400 / 124
     - 0
     - 21 / 21.0 (20)
     - 135
     - 0
   * - ``clk_tx``
     - 20 (15, 5)
     - 133 / 37
     - 0
     - 40 / 28.6 (15)
     - 0
     - 18
   * - both rx clocks, changed tracker
     - 12 (12, 0)
     - 364 / 62
     - 0
     - 22 / 22.0 (24)
     - 68
     - 0

``test=stop_both`` failed on the RTL before commit ``49171fd``. The event
tracker cleared a source's down bit only when a fragment of that source joined
an event. When the first restarted source closes an event alone, the fragments
of that event from the sources that restarted with it are late, so their down
bits stay set, and every later event closes as soon as the leading source
delivers. In the first round of the run, events 0x4a690acb to 0x4a690ad2 went
out with source 0 alone (``out1: event 0x4a690acb mask 0001 lacks required
sources 1111``), and the run stopped after 21 failures. The specification
clears the bit on the next good fragment, late or not. With the tracker
clearing it for every good fragment of an enabled source that the event table
takes, and the model following the same rule, ``test=stop_both`` passed on
seeds 1 to 10, ``test=stop_restart``, ``test=resets`` and ``test=timeout`` on
seeds 1 to 8, and the other six runs on their default seeds. Commit
``49171fd`` put that change into the RTL and the model, and the whole bench
then passed in ``signoff run --only lock,design,bench`` (17 of 17 items).

What a restart without coordination still loses is part of the design: until
a restarted source's first fragment reaches the event table, the slice treats
it as down, and its fragments at or below the newest event that closed without
it are late. Over the ten seeds with the changed tracker, a source lost at most
two fragments in one restart. That was seed 2, where sources 2 and 3 resumed
with event 0x7d932914, one ahead of sources 0 and 1, and closed it alone, so
sources 0 and 1 lost 0x7d932913 and 0x7d932914. ``test=stop_restart`` keeps its sources rejoining one at a
time, so that its figures do not depend on this race.

On the synthesized netlist of the flow (``synth.v``, from the RTL of this
checkout, before the tracker change), the report gave the same
``test=stop_restart`` figures as on the RTL and the same ``test=stop_both``
failure. The routed r19 netlist was not
run, because it stops at the bench's ``scan_out`` check, as under the
gate-level results above. In the release run r22b the report ran on the RTL
and on the final netlist and passed both: each link stopped 20 times, 0 words
lost or duplicated in other domains, restart in 21 (rx) and 40 (tx) cycles at
worst and 22 with both rx links stopped, with equal tables for RTL and
netlist.

On ``18d7513`` the report ran on the RTL and on that commit's synthesized
netlist (trial h1's ``synth.v``; no final netlist of this RTL exists yet)
and passed all four runs with equal tables for RTL and netlist. ``5db83d2``
differs from ``18d7513`` only by a restructure proven equivalent (see
"Equivalence of restructured RTL"), and the report was not run on its own
netlist:

.. list-table::
   :header-rows: 1

   * - link
     - stops (mid-event, idle)
     - words in flight, total / largest
     - words lost or duplicated elsewhere
     - restart worst / mean (restarts)
     - events incomplete
     - events abandoned
   * - ``clk_rxa``
     - 20 (15, 5)
     - 312 / 78
     - 0
     - 21 / 21.0 (20)
     - 146
     - 0
   * - ``clk_rxb``
     - 20 (15, 5)
     - 268 / 52
     - 0
     - 21 / 21.0 (20)
     - 150
     - 0
   * - ``clk_tx``
     - 20 (17, 3)
     - 458 / 113
     - 0
     - 43 / 28.5 (15)
     - 0
     - 20
   * - ``clk_rxa`` and ``clk_rxb`` together
     - 12 (12, 0)
     - 408 / 80
     - 0
     - 22 / 22.0 (24)
     - 71
     - 0

Earlier, on ``75f5907``, ``scripts/stop_restart_report.sh`` ran on the RTL
and on r35's synthesized netlist and passed all four runs with equal
tables:

.. list-table::
   :header-rows: 1

   * - link
     - stops (mid-event, idle)
     - words lost or duplicated elsewhere
     - restart worst / mean (cycles)
   * - ``clk_rxa``
     - 20 (15, 5)
     - 0
     - 21 / 21.0
   * - ``clk_rxb``
     - 20 (15, 5)
     - 0
     - 21 / 21.0
   * - ``clk_tx``
     - 20 (17, 3)
     - 0
     - 43 / 28.5
   * - ``clk_rxa`` and ``clk_rxb`` together
     - 12 (12, 0)
     - 0
     - 22 / 22.0

Mutants
-------

On the mended RTL and the bench of commit ``fb0401b``, ``signoff run ...
--only lock,design,bench,coverage,mutants`` passed both bars (26 of 30 and 14
of 20) with three survivors. One was new: in the event tracker's completion
test of one slot, source 0 counted as arrived (``slot_mask[k] |
slot_passed[k]`` bit 0 stuck at 1, mutant 30). No run had sent source 0's
fragment last into that slot. The fifth scenario of ``test=held`` now sends
each source's fragment last into every slot in turn. Rebuilt by hand with
that bench and sign-off's mutant build, mutant 30 fails the scenario (event
19 is never sent), and the scenario passes without it.

The other two survivors are older (92 and 96 in ``mutants/mutants.csv``), and
no port shows either change, so no bench run can catch them:

- ``in_port`` ``slot_linked`` of slot 2 of input 2 inverted. The flag then
  toggles every cycle, so a cell leaves the pending list about two cycles
  after its last word is written, even while its link entry still waits for
  the link write port. Only the outputs and the reclaim walker read link
  entries, and both reach a cell later than the port can hold an entry back.
  An output needs an entry only for its next pointer, which the input hands
  over at least two link cycles before the fragment's message, and the walker
  starts on a discarded list several cycles after its message. The direct
  pusher returns a tail cell without reading its entry, but the free list is
  a FIFO of up to 512 cells, so a returned cell is handed out again long
  after its entry was written. We reasoned this from the RTL and did not
  simulate the mutant on the mended RTL.
- ``cdc_fifo`` ``wwait_done`` of the tx FIFO of output 1 stuck at 1. The core
  side then raises its flag as soon as the output releases its hold, instead
  of 15 cycles after its reset or clear. The tx side is reset by ``tx_lock``
  or ``rst_n`` and then waits 15 cycles of the slower ``clk_tx``, longer than
  the core side needs to clear and count, so at the specified clocks the FIFO
  starts at the same edge either way. Only a ``clk_tx`` faster than
  ``clk_core`` would let the core side's count decide, and then the first
  header would only leave sooner, which "Link loss and restart" in
  *evb_slice interface* allows. We derived this from the RTL and did not
  simulate it.

We rebuilt both mutants by hand, each in a patched copy of the RTL, and ran
the nine runs of the bench of commit ``a2f913b`` on each with sign-off's
bench flags. Every run passed on both. To look for a reader that beats the
link write, a scratch run (not kept) loaded the link write port with
one-word fragments on three inputs while the fourth sent fragments of a
disabled source, whose lists go straight to the walker. It took each input in
turn, at 1, 4, 8, 9, 12 and 16 payload words. On the true RTL an output read
a cell's link entry no earlier than 6 core cycles after the entry was written
in the nine runs, and no read of a cell in use came earlier than 4 cycles
after it in the nine runs and the scratch run. On the mutant no entry was
read before it was written, and the scratch run passed.

A check inside the design cannot stand in for a port test. Sign-off's design
check fails a bench that reaches inside the design (``bench/inside``), for a
hierarchical reference and for a ``bind`` alike, as we saw on a scratch copy
of the bench. The mutants check also simulates the bench on a flattened
netlist from which the RTL's assertions are removed. On 2026-12-24 ``signoff
run ... --only mutants`` on the RTL and bench of commit ``a2f913b`` again
caught 30 of 30 and 18 of 20, with the same two survivors, which stay within
the bars.

Two earlier survivors were caught by added tests: an output reading a cell of
input 1 that was still pending (the latency run), and an inverted scan clock
into the ``clk_rxb`` test mux (the test-mode phase of the resets run). Two
more were set aside by the tool's own rules: a capture register of an SRAM
wrapper loading in every cycle, whose value nothing reads outside the cycle
it is used, and a clock gate's scan enable, which only acts with ``scan_en``
high.

Coverage
--------

``signoff run signoff/evb_slice.toml --only coverage`` measured the nine runs
on 2026-12-24 against the specification's 90%, on the RTL before the loss
synchronizers, the five-place free list and the two reclaim walkers. The
figures, line numbers and reasons below are those of that RTL:

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - result
   * - lines
     - 1,277 of 1,283
     - 99.5%
   * - branches
     - 555 of 560
     - 99.1%

Before the one-word payloads of ``test=fixed`` and the racing and
interleaved timeouts of ``test=timeout`` were added, the figures were 99.4%
and 98.6%. The one-word payloads make an input wait for a cell while a closed
event waits for its output, which pauses the timeout clock. The new timeout
phases make the scanner hold a slot that the message path closes or writes in
the same cycle.

The branches that no run reaches are these:

.. list-table::
   :header-rows: 1

   * - place
     - branch
     - reason
   * - ``cdc_fifo.sv`` lines 147 and 172 (write side), 244 and 266 (read side)
     - flush of a running side that sees its peer go down
     - Not reachable from the ports. Both sides of every FIFO took their
       reset from one asynchronous source (``rst_n`` with the lock input),
       which asserted both at once, so a side was never running while its
       peer restarted. On the current RTL the core side is cleared two core
       edges after the link side is reset, so this reason does not carry
       over.
   * - ``in_port.sv`` line 323
     - a lost link that waits before it cuts off the fragment at the core
     - Reached only when a link is lost while the port's last finished
       fragment still waits for the event table and the next one has
       started. We tried a loss of ``rxa_lock`` with the table full behind
       stopped outputs. It did not reach the branch, and the model rejected
       the run. The model takes every fragment finished more than 400 ns
       before a loss to have left the rx FIFO, which does not hold while the
       table is full, and the words still in the FIFO are dropped without
       being counted, as the interface document allows. The trial was not
       kept.

Own checks
----------

These scripts measure what sign-off does not. Each is run on its bad input
under ``tests/cases`` by ``make check-scripts-fail`` and must fail there.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - four-state reset (Icarus, RTL converted by Yosys)
     - ``make four-state``
     - pass: all 15 control outputs known at 1,063 clock edges after reset
   * - FIFO-to-FIFO latency with the output idle
     - ``make fifo-latency``
     - pass: 11 core cycles worst over 80 events (limit 12)
   * - scan shift through every chain
     - ``make scan-shift``
     - pass on the final netlists of r18 and r19 (8 chains of 2,042 and
       2,043 flops) and of r22b (8 chains of 2,059)
   * - floorplan, pins, macros, layers and chains
     - ``make check-floorplan``
     - pass on the placed database and on the routed r18, r19 and r22b
       databases
   * - skew and insertion delay per clock and mode
     - ``make clock-skew``
     - fail on r22b, extracted: clk_core skew 1.10 ns and insertion 4.75 ns
       at ss (r19: 1.35 and 5.08 ns; r18: 4.55 and 9.95 ns)
   * - lock inputs reach core flops only through loss synchronizer first
       stages (OpenSTA, gate netlist)
     - ``make lock-resets``
     - pass on the synthesized netlist of the RTL with the loss
       synchronizers, with 3 first stages and no miss. The synthesized
       netlist of commit ``0843499`` gave 232 misses

``make signoff`` builds the flow to GDS from a clean build folder, runs the
sign-off command and then every script above on the final database, and
fails if any of them fails. CI runs the lock reset check on the synthesized
netlist, and ``make signoff`` on the final netlist.

The lock reset check (``scripts/lock_resets.tcl``) walks the gate netlist
from ``rxa_lock``, ``rxb_lock`` and ``tx_lock`` through logic and through the
set and reset pins of the registers that they change. It fails on every
``clk_core`` register so reached other than a loss synchronizer first stage
whose one functional load (scan data pins aside) is the D pin of a core flop
that no lock reaches. Its bad case (``make lock-resets-case``,
``tests/cases/lock_reset_core_flop.v``) is a core flop cleared by
``rxa_lock`` beside a proper synchronizer.

The skew script times the built trees in one OpenROAD session for each mode
and corner, because the latency of the generated ``clk_cfg`` mixes corners
when several are loaded. For each clock it reads the late arrival at every
flop, latch and SRAM clock pin, and judges the largest arrival and the spread
at ss_100C_1v60. The ff and tt figures are printed only. ``clk_cfg`` counts
from the ``clk_core`` pin with the divider included. The two divider flops are
clocked at the core root by design, so they are printed on their own lines
and kept out of the skew. ``make signoff`` gives the script the extracted SPEF
of each corner; otherwise it uses the placement estimate and says so.

On the routed block the floorplan check leaves fill and decap cells out of
the utilization, so cells, taps and macros over the core count.

The scan shift simulates the final netlist, without its tap and fill
instances, in Verilator with cell models that Yosys builds from the kit's
Liberty functions, since the kit's Verilog models took too long to compile at
this size. The clock gate's model is in the testbench. With ``test_mode`` and
``scan_en`` high, ``rst_n`` high and the lock inputs low, it flushes a pattern
through each of the eight chains and checks each chain's length against the
chain report.

The SDC does not limit the slew on clock paths separately
(``set_max_transition -clock_path``), so no own clock-slew script is needed;
sign-off's clocks check holds the clock-pin slew at the typical corner.

The four-state check found ``out0_last`` and ``out1_last`` unknown after reset,
because the tx output register loaded a FIFO row that had never been written;
the flag is now qualified with the FIFO's valid.

Equivalence of restructured RTL
-------------------------------

Two changes to the event tracker were meant to move logic, not to change
what it does, and each was proven so by sequential equivalence of the
tracker before and after it. Both versions were read with Yosys
(``read_slang``, ``proc``, ``flatten``, ``async2sync``, the clock gate's
cell modelled as an AND of clock and enable), and ``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2`` and ``equiv_status
-assert`` matched the registers by name:

.. list-table::
   :header-rows: 1

   * - change
     - ``EVENTS`` 8
     - ``EVENTS`` 16
     - bad input
   * - every input's number compared, the next grant picks (``df3d893``)
     - 5,076 cells proven
     - 8,262 cells proven
     - one zero term inverted: 4 unproven, fails
   * - kept-number raise compared a cycle ahead (``18d7513``, without its
       ``down_quiet`` change, which alters timing by a cycle; taken back in
       ``5db83d2`` because it placed worse)
     - 5,091 cells proven
     - 8,285 cells proven
     - two pending compares swapped: 4 unproven, fails

The proofs are not part of CI, and no script for them is committed; the
commands are those above.

Reset timing
------------

``make reset-timing`` times the recovery and removal of every reset on the
final database with the extracted SPEF of each corner, in both modes, and
writes ``build/checks/reset_timing.txt``. It fails on a negative slack, on a
start that reaches no asynchronous pin, and on any asynchronous pin that no
listed reset reaches. The reset inputs have a length bound and no hold
relation in the SDC, so they show recovery only. In ``shift`` the case
analysis holds ``rst_n`` high and the lock inputs low, so no recovery or
removal check applies. There the script checks that every asynchronous pin
is constant and that no start reaches one by a timed path, and prints a pass
line for each start. The figures below are from the r19 routed database and
the r19 sign-off parasitics, and every one of the four sessions (``func`` and
``shift`` at ss_100C_1v60 and ff_n40C_1v95) passed.

.. list-table::
   :header-rows: 1

   * - start
     - minimum pulse
     - pins
     - recovery ss / ff (ns)
     - removal ss / ff (ns)
   * - ``rst_n``
     - 32 ns
     - 27
     - 6.897 / 10.865
     - none
   * - ``rxa_lock``, ``rxb_lock``, ``tx_lock``
     - 2 ns
     - 4 each
     - 7.838 / 11.244
     - none
   * - ``u_core_rst_sync``
     - 32 ns
     - 5
     - 7.466 / 10.611
     - 0.470 / 0.137
   * - ``u_cfg_rst_sync``
     - 32 ns
     - 27
     - 19.353 / 22.947
     - 2.487 / 0.765
   * - rx and tx synchronizers
     - 2 ns
     - 76 to 82 each
     - 8.926 / 13.413
     - 0.664 / 0.222
   * - core-side flush synchronizers
     - 2 ns
     - 72 to 82 each
     - 4.052 / 9.728
     - 0.823 / 0.317
   * - ``core_leaf_q[0]`` to ``[10]``
     - 32 ns
     - 8 to 594 each
     - 3.037 / 9.370
     - 0.390 / 0.108
   * - ``core_trunk_q`` to the leaf data inputs
     - 32 ns
     - 11
     - 7.245 / 10.810 (setup)
     - 1.354 / 0.346 (hold)

The table is from r19, on the RTL before the loss synchronizers. The
core-side flush synchronizers are gone from the current RTL. A lock input there reaches the reset synchronizer of its
link domain and the first stage of its loss synchronizer, which drives no
reset pin, and the later stages of the loss synchronizer are cleared by a core
reset leaf.

Each leaf drives one unit: leaves 0 to 3 the core sides of the four inputs,
4 the write crossbar, 5 the buffer manager, 6 the event tracker, 7 the read
crossbar, 8 and 9 the outputs, and 10 the counters of the register file. The
worst recovery is leaf 5 into ``u_buffer_manager.ram_wr_ptr_q[8]``, and the
worst removal is leaf 6 into ``u_event_tracker.rcl_used[0]``.

The bench covers the resets as follows. Every case runs in ``test=resets``.
Its last phase steps each reset at its minimum length through a transfer
between clocks, starting 0 to 57.6 ns after a word crosses in steps of
6.4 ns, which puts at least two pulses in every link and core cycle of the
pointer synchronizers. The run prints how often a port offered a transfer at
the first edge after each reset ended, and fails if one never did.

.. list-table::
   :header-rows: 1

   * - case
     - ``rst_n`` (core, cfg, leaves)
     - ``rxa_lock``, ``rxb_lock``
     - ``tx_lock``
   * - alone in mid-traffic
     - ``test=resets``, ``test=registers``
     - ``test=resets``, ``test=stop_restart``
     - ``test=resets``, ``test=stop_restart``
   * - access in the first cycle after
     - AXI write and read as ``rst_n`` rises, input words at the first
       ``clk_rxa`` edge
     - input words at the first edge of the link clock
     - ``outN_ready`` at the first ``clk_tx`` edge
   * - minimum length, alone and together
     - ``test=resets`` (32 ns)
     - ``test=resets`` (2 ns)
     - ``test=resets`` (2 ns)
   * - random start state
     - ``test=resets``, power-on reset before the first clock edge
     - ``test=resets``, random traffic state
     - ``test=resets``, random traffic state
   * - each cycle of a transfer between clocks
     - ``test=resets``, phase steps
     - ``test=resets``, phase steps
     - ``test=resets``, phase steps

The power-on reset from a random start is 100 to 120 ns long, not the 32 ns
minimum. The phase steps run on the RTL with four seeds of our own, and in
``signoff run --only lock,design,bench``, which passed all 17 bench items.
There ``test=resets`` printed 10 of 10 pulses with a transfer offered in the
first cycle after, for each of the six reset kinds. They have not yet been
run on a netlist.

``make reset-timing-case`` runs the script on two bad inputs, and both fail
as they must. With ``rxa_lock`` under a false path
(``tests/cases/reset_timing_lock_false_path.tcl``) the ``func`` sessions at
both corners report ``rxa_lock ... FAIL: no recovery path``. With a
parasitics folder that lacks the ff SPEF, the script stops before any session
with ``FAIL: missing .../ff_n40C_1v95.spef``.

Protocol models
---------------

Two Murphi models run by ``make model`` (outside CI) check cell ownership and
the FIFO stop and restart handshake. Their size, what they leave out, the
decisions they needed and the counterexamples met while writing them are in
the README beside the models.
