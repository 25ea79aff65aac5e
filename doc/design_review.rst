evb_slice design review
=======================

The plan was read against the requirements before design work began, working
concrete cases through it, and fixed for every fault found. The first table
holds the findings of that review, the second those of a later reading of the
plan. The bench runs are named by their ``test=`` argument. Every bench run
named here has been run on the RTL and passes (see the verification notes).
The covering runs on the layout (timing after the clock tree, the skew and
insertion script, the routed congestion map, the utilization of the routed
block and the scan shift simulation) have not been made yet.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back 9-word fragments make cells of 8 and 1 words. With word 0
       always in bank 0, an input starts a cell only once every 8 cycles, so it
       reaches 86% of line rate (6.9 Gb/s for the slice).
     - serious
     - A cell is written as a burst from the bank faced at word 0, with that
       bank kept in the link entry and the message. The staging buffer holds
       16 words and each input prefetches two cells.
     - ``test=fixed`` (9, 10, 17 words), accepted input rate
   * - R2
     - With 9-word fragments an output needs 8 reads per event, 409.6 ns of
       main slots against 352 ns between its events. The random workload uses
       83% of the slots on average and does not show it.
     - serious
     - An output may use its spare slot for any cell it already holds (heads
       and tails). The cell register holds four cells, since a read takes
       five cycles from request to capture and two were too few to keep the
       tx link busy.
     - ``test=fixed``, output rate and free cells never exhausted
   * - R3
     - The divider restarts on an unknown core edge. A fabric one core cycle
       out of phase sees AXI inputs 12.8 + 14 = 26.8 ns after the slice's
       edge, past the 25.6 ns period, and a one-cycle ``awready`` is seen
       twice.
     - serious
     - ``clk_cfg`` is forwarded as ``clk_cfg_out`` from the leaf level of its
       tree, and the AXI delays count from it.
     - signoff timing in ``func`` against ``clk_cfg_out``; ``test=registers``
       driven from ``clk_cfg_out`` after several core resets
   * - R4
     - ``rxa`` drops while all four inputs are part-way into event 100. The
       event closed at once, then sources 2 and 3 opened it again and it was
       sent twice. Late fragments after a timeout did the same.
     - serious
     - A down mask completes events without the lost sources, and a late
       record per source discards, counts and reclaims fragments at or below
       the newest event closed without it.
     - ``test=stop_restart`` (no event number twice, live fragments join);
       ``test=timeout`` (late fragments)
   * - R5
     - ``tx_lock`` is low for 1 ns while ``clk_tx`` runs. The tx side leaves
       reset, sees the core side's stale up flag and reads old entries.
     - serious
     - The low lock clears each FIFO side's up flag asynchronously, core side
       included, and a side moves data only after it sees the other side's
       flag rise again after the flush.
     - ``test=resets`` (lock pulses shorter than a cycle, at several phases)
   * - R6
     - An event of 32 cells is abandoned just after its header. Freeing 28
       cells at one per 4 core cycles takes 1,434 ns, and the first word after
       restart leaves 91 tx cycles after the clock returns.
     - serious
     - The output hands the rest of its lists to the reclaim walker, which
       uses the link RAM's spare cycles, and pops its next event at once.
     - ``test=stop_restart`` (``clk_tx`` stopped in large events, cycles to the
       next header)
   * - R7
     - A reset-tree leaf is a scan flop, so shifting a 0 through it clears
       every core flop under it. The lock-driven sets hold the loss flags at 1
       in scan test.
     - serious
     - In test mode every asynchronous reset and set follows ``rst_n`` alone,
       with a bypass at every reset-tree leaf and the lock inputs gated off.
     - scan chain simulation with the lock inputs low and ``rst_n`` high
   * - R8
     - In shift, ``scan_clk`` reaches core flops through a 3.5 ns tree and the
       tx flops over a 4 mm trunk, while the rx trees arrive at about 1.5 ns.
       Both the 3.0 ns insertion and the 0.5 ns skew fail.
     - serious
     - ``scan_clk`` enters beside ``clk_core`` and feeds the five muxes over
       delay-matched trunks, with the core tree held to about 2.7 ns.
     - skew and insertion script in ``shift``, over all flops
   * - R9
     - The divider balanced as an ordinary core sink puts ``clk_cfg`` at about
       5.6 ns, and core-to-cfg hold and cfg-to-core setup lose 2 ns.
     - serious
     - The divider is clocked from the core root, the cfg tree lands with the
       core leaves, and the scan input of the cfg mux carries a matching delay.
     - skew and insertion script for ``clk_cfg``; signoff hold at ff on
       core-to-cfg paths
   * - R10
     - Four fragments of one event end in one cycle, so the fourth message
       waits three cycles in the round robin. The latency budget had left this
       out.
     - moderate
     - Budgeted as 8 to 11 core cycles against 12, with a queue bypass for an
       idle output.
     - ``test=latency``; FIFO-to-FIFO latency script
   * - R11
     - With 11-word fragments, unloading cell by cell gives 26 output words per
       event, which fills the output link exactly.
     - moderate
     - Payload words are packed two to a 64-bit word across cell and fragment
       boundaries, as the interface specification states.
     - ``test=fixed`` (11 words), packing and output rate
   * - R12
     - Taps, trees and repair add 0.15 to 0.25 mm2, so a core sized at 45%
       from synthesis alone reads about 47% when routed.
     - moderate
     - The core was sized from the placed and tapped estimate, 3.58 mm by
       2.24 mm, and derived again at RTL freeze from the placed and tapped
       netlist: 3.63 mm by 2.27 mm.
     - utilization and outline script on the routed block
   * - R13
     - The SRAM address and control pins sit on all four sides of the macro,
       and the outer read channels reach only the read data.
     - moderate
     - A registered read address runs along the central channel to every bank,
       and each 60 um gap between columns gives pin access to both ports.
     - congestion map of the first global route (not run yet)

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A corrupted header turns event 0x1000 of source 2 into 0x80001000. The
       event it opened times out and becomes the late record of the other
       sources, whose good fragments are then discarded for half the
       event-number range.
     - serious
     - A bad or truncated fragment never joins, opens or closes an event and
       never clears a down bit. Its cells are reclaimed and it is counted.
     - ``test=crc_errors``
   * - S2
     - A late record never expired. At 10-word payloads event numbers pass
       half their range in about 7 minutes, after which every new fragment of
       that source compared below the record and was discarded.
     - serious
     - A record carries a valid bit, clear after reset, and is cleared when
       the source delivers a newer fragment.
     - ``test=timeout`` (record cleared by a newer fragment)
   * - S3
     - An output stops and the buffer fills. Open events time out while their
       last fragments wait in the slice's own inputs, and those fragments are
       discarded as late when they get through.
     - serious
     - Each source may hold 128 cells, a fragment at most 64 words, and the
       timeout clock pauses while the free list is empty and an input waits
       for a cell.
     - ``test=full`` with 64-word payloads and ``clk_tx`` stopped longer than
       the timeout
   * - S4
     - The chip clocks one AXI fabric from the ``clk_cfg_out`` of two slices.
       Their dividers left reset on different core edges, so one slice sees
       its inputs 12.8 ns off its own clock.
     - serious
     - ``clk_cfg_out`` clocks only the slice's own register bridge, and the
       chip places an asynchronous crossing between each bridge and the
       shared fabric. The integration notes and the interface specification
       state it.
     - none in the block (a chip-level matter); signoff timing on
       ``clk_cfg_out`` for the block's side
   * - S5
     - A disabled source keeps sending. Its fragment of an event already sent
       opens the event again, which is sent twice after a timeout, and such
       events fill the table.
     - serious
     - A disabled source's fragments are discarded ahead of the table and
       counted in ``OFF_DROPS``, and every event closed without a source
       becomes that source's late record.
     - ``test=timeout`` (disabled source)

Review of the revised floorplan
-------------------------------

The floorplan was changed after the first routing runs (placement regions,
the link RAM in the south strip, the outline derived at RTL freeze). The
plan's floorplan section was read again against the requirements by a
reader who had no part in the change, with the same method.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - In shift, ``scan_clk`` enters at the middle of the south edge and must
       reach the ``clk_rxa``, ``clk_rxb`` and ``clk_tx`` muxes at their pins,
       3.5, 2.4 and 3.0 mm away. At 0.6 to 1 ns a millimetre for the trunk
       and 1.6 ns for mux and tree, the rx and tx registers arrive at 3.0 to
       5.1 ns, against 3.0 ns and a 0.5 ns window.
     - high
     - Open. The link clock pins move towards the south ends of their edges,
       or the shift trunks are built on wide met3 and met4 from a measured
       delay per millimetre. The pin plan is not changed yet.
     - skew and insertion script in shift (``make clock-skew``)
   * - F2
     - The divider flops are clocked at the core root, about 2.5 ns before
       the core leaves, so a skew measured over every ``clk_core`` flop
       fails, and in shift the next flop of their chain sees a hold miss.
     - moderate
     - The skew script leaves the divider out of the core's skew with the
       reason printed. Hold in shift is repaired in its own pass with the
       shift constraints.
     - skew script; sign-off hold in ``shift``
   * - F3
     - With 10 um margins on every side the die was 3,649.40 um by
       2,288.48 um, a ratio of 1.5947.
     - low
     - The east and west margins are 16.085 um, so the die is
       3,661.57 um by 2,288.48 um (1.6000).
     - floorplan check
   * - F4
     - The outline is sized at 45% of the placed and tapped block, while the
       utilization target speaks of the routed block, which adds the trees
       and hold buffers (about 45.2 to 45.5%).
     - low
     - None. The outline follows the placed and tapped netlist, as fixed for
       RTL freeze, and the routed utilization is reported beside it.
     - floorplan check on the routed block
   * - F5
     - The IR budget splits the whole 3% (48 mV) inside the block, which
       leaves the chip grid nothing.
     - low
     - None in the block. The limit is the specification's per-rail figure
       for the block, and the integration notes say that the chip's own
       drop to the strap ends comes on top.
     - sign-off ``ir``
   * - F6
     - The write channel is an exclusive region for the write crossbar, yet
       the read crossbar's address registers belong in the channel, next to
       the ``addr1[8:7]`` pins on every bank's channel edge.
     - low
     - The read crossbar's address registers join the channel region.
     - placement regions in the flow
