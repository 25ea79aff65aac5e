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
``scan_out`` with ``test_mode``, which no routed run has yet.

Runs
----

All nine runs together take about 6 s of simulation on the RTL (Verilator).
The figures are from ``signoff run signoff/evb_slice.toml --only
lock,design,bench`` on commit ``e6ef2bb``.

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
     - pass, no input stall; one-word payloads at 0.916 of line rate
   * - ``test=latency``
     - single events with idle outputs and all four fragments ending together
       (R10); single-source events whose last cell an idle output reaches
       while the input still writes it
     - pass, ``latency_ns`` 279.1 (target 320)
   * - ``test=stop_restart``
     - each link clock stopped twenty times under full load, mid-event and
       idle, ``clk_tx`` also during 64-word events (R4, R5, R6)
     - pass, worst restart 20 rx and 46 tx cycles (limit 64)
   * - ``test=resets``
     - each reset alone and together at its minimum length, from a random
       traffic state and at many phases, lock glitches under one cycle, an
       access in the first cycle after each; the power-on reset before the
       first clock edge; a test-mode phase on ``scan_clk`` alone
     - pass
   * - ``test=crc_errors``
     - corrupted payload and header words, no payload, more than 64 words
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

With ``EVENTS`` at 8 the buffer cannot fill before the event table does, so
``test=full`` checks that the inputs are held off with the table full and
``FREE`` at most 384, not a full buffer.

With one-word payloads the event table, which takes one fragment per core
cycle, limits each input to 15 of 16 link cycles at these clocks. The
slowest input measured 0.911 to 0.922 of line rate over eight seeds, so the
interface document gives 90% as the bound, the bench requires 0.90 and
prints the figure. The check was seen to fail with a bar of 0.92. The one-word
figure is from the bench run of 2026-12-24.

Mutants
-------

``signoff run ... --only mutants`` caught 30 of 30 mutants over all modules
and 18 of 20 in control logic (bars 26 of 30 and 14 of 20), on the bench of
commit ``e6ef2bb``. Two control mutants survive, and no port-level test is
known that shows them:

- ``in_port`` ``slot_linked`` of one slot inverted. A cell can then leave the
  pending list before its link entry is written, never before its data. The
  link write port serves every input within about eight cycles, and every
  reader of a link entry comes later than that, so no port shows the change.
- ``cdc_fifo`` ``wwait_done`` of the tx FIFO stuck at 1. The core side then
  comes up without waiting to see the tx side not running. Both sides are
  always reset by the same ``tx_lock`` or ``rst_n``, and the output holds
  its side for three more cycles, so only a synchronizer race that a
  zero-delay simulation does not produce would show it.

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
on 2026-12-24 against the specification's 90%:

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
     - Not reachable from the ports. Both sides of every FIFO take their
       reset from one asynchronous source (``rst_n`` with the lock input),
       which asserts both at once, so a side is never running while its peer
       restarts. The flush is kept as a guard.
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
     - pass on the final netlists of r18 and r19: 8 chains of 2,042 and
       2,043 flops
   * - floorplan, pins, macros, layers and chains
     - ``make check-floorplan``
     - pass on the placed database and on the routed r18 and r19 databases
   * - skew and insertion delay per clock and mode
     - ``make clock-skew``
     - fail on r19, extracted: clk_core skew 1.35 ns and insertion 5.08 ns
       at ss (r18: 4.55 ns and 9.95 ns)

``make signoff`` builds the flow to GDS from a clean build folder, runs the
sign-off command and then every script above on the final database, and
fails if any of them fails.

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

Protocol models
---------------

Two Murphi models run by ``make model`` (outside CI) check cell ownership and
the FIFO stop and restart handshake. Their size, what they leave out, the
decisions they needed and the counterexamples met while writing them are in
the README beside the models.
