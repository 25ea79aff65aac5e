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
     - fixed payloads of 9, 10, 11 and 17 words at line rate (review R1, R2, R11)
     - pass, no input stall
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
       disabled source that keeps sending, a second fragment of one source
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

Coverage is not measured yet; it joins CI at RTL freeze.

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
     - not run on the slice yet: it needs the stitched final netlist
   * - floorplan, pins, macros, layers and chains
     - ``make check-floorplan``
     - pass on the placed database
   * - skew and insertion delay per clock and mode
     -
     - not written yet: it needs the clock tree

The four-state check found ``out0_last`` and ``out1_last`` unknown after reset,
because the tx output register loaded a FIFO row that had never been written;
the flag is now qualified with the FIFO's valid.

Protocol models
---------------

Two Murphi models run by ``make model`` (outside CI) check cell ownership and
the FIFO stop and restart handshake. Their size, what they leave out, the
decisions they needed and the counterexamples met while writing them are in
the README beside the models.
