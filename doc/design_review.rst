evb_slice design review
=======================

The plan was read against the requirements before design work began, working
concrete cases through it, and fixed for every fault found. The first table
holds the findings of that review, the second those of a later reading of the
plan. The bench runs are named by their ``test=`` argument. Every bench run
named here has been run on the RTL and passes (see the verification notes).
The covering runs on the layout (timing after the clock tree, the skew and
insertion script, the routed congestion map, the utilization of the routed
block and the scan shift simulation) are recorded with each layout run in
the run records.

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
       the newest event closed without it. A source whose later fragment the
       table has taken counts as delivered for every open event below it.
     - ``test=stop_restart`` (no event number twice, live fragments join);
       ``test=timeout`` (late fragments); ``test=held`` (a restarted source
       ahead of the others)
   * - R5
     - ``tx_lock`` is low for 1 ns while ``clk_tx`` runs. The tx side leaves
       reset, sees the core side's stale up flag and reads old entries.
     - serious
     - The low lock resets the tx side at once and sets the first stage of a
       loss synchronizer on ``clk_core``, which keeps even a short pulse until
       a core edge. Its output clears the core side synchronously, and a side
       moves data only after it sees the other side's flag rise again after
       the clear.
     - ``test=resets`` (lock pulses shorter than a cycle, at several phases);
       ``make lock-resets``; the FIFO restart model
   * - R6
     - An event of 32 cells is abandoned just after its header. Freeing 28
       cells at one per 4 core cycles takes 1,434 ns, and the first word after
       restart leaves 91 tx cycles after the clock returns.
     - serious
     - The output hands the rest of its lists to the reclaim walkers, which
       use the link RAM's spare cycles, and pops its next event as soon as
       its link is up again.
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
       timeout clock pauses while an input waits for a cell, or holds a
       fragment that waits for a free slot, and a closed event waits for its
       output.
     - ``test=full`` with 64-word payloads and ``clk_tx`` stopped longer than
       the timeout; ``test=held`` (a fragment held behind a wait for a
       slot)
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

Review of the sized floorplan and the clock plan
------------------------------------------------

The floorplan was sized again from unit areas and channel crossings (field
moved east, 220 um write channel, tracker under the west half, outputs
unfenced), and the clocking section gained the tree budget, the test muxes,
the divider and the matched scan trunks. Both were read against the
requirements by a reader who had no part in them. The figures below come
from the plan, the flow scripts, the run records of r19 and of the scan
clock study, and the reports of runs fg and fj (fj is the committed
configuration, read at the tree and hold stages with placement parasitics,
before routing).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The scan clock table gives the west and east trunks 1.1 ns. The rxa
       mux sits at (147, 1708) um and ``scan_clk`` enters at (1821, 0), 3.4 mm
       away, so the tree budget's own 0.35 ns root and 0.55 ns a millimetre
       give about 2.2 ns, and fj measured 2.96 ns at the rxa mux and 2.57 ns
       at the tx mux. With 2.2 to 3.8 ns of tree behind each mux, fj lands
       every tree at 5.09 to 5.86 ns against 3.0 ns, with 0.77 ns of skew
       against 0.5 ns. The core tree's own spread (0.62 ns in fj) is already
       above the 0.5 ns limit, so matching the trunks cannot meet it.
     - high
     - Open, as F1. The table must carry the measured trunk delays, and the
       miss stands in ``signoff/pending`` until the link clock pins move
       towards the south-middle or the trees shrink.
     - skew and insertion script in shift on fj, then on its extraction
   * - C2
     - Nothing places the test muxes by their clock pins. In fj the
       ``clk_tx`` mux lies at (2578, 1167) um, inside the exclusive write
       channel and 1,083 um from the ``clk_tx`` pin, since it belongs to
       ``u_clock_reset`` and no fence holds it. ``clk_tx`` reaches its
       flops at 3.65 to 3.87 ns against 3.0 ns (r19: 2.37 ns).
     - high
     - Open. The floorplan script should place each test mux and its root
       buffer beside its clock pin and fix them before global placement.
     - ``cts_clocks.txt`` of the next run; skew and insertion script
   * - C3
     - The functional trees miss their insertion limits at placement, before
       the routed growth that r19 measured (4.63 to 5.08 ns, skew 0.59 to
       1.35 ns). In fj ``clk_core`` lands at 4.03 to 4.66 ns (limit 3.5,
       spread 0.62 against 0.6), ``clk_cfg`` at 3.87 to 4.36 ns (limit 3.5),
       ``clk_rxb`` up to 3.04 ns and ``clk_tx`` up to 3.87 ns (limit 3.0),
       against about 1.8 ns for the link trees in the plan. ``clk_cfg`` is
       padded to the core mean, so it misses whenever the core does.
     - high
     - Open. The tree budget needs a margin for routing of about 0.45 ns of
       insertion and 0.75 ns of skew, and the placed targets follow from it.
     - skew and insertion script on the extracted fj database
   * - C4
     - The tree budget assumes 16 to 40 flops a gate (1.05 ns) and says that
       a gate with more than one leaf of flops is cloned. The RTL still has
       one ``clock_gate`` for each 256-bit output cell slot and each tracker
       slot, and ``flow/clock.tcl`` gives them builder trees. In fj the
       latest core sinks are ``g_out[1].u_out_port.g_slot[2].data_q[4]``
       (4.66 ns) and ``u_event_tracker.open_count`` (4.67 ns), and 166 trim
       buffers pull every other branch up to them.
     - high
     - Open. The slot gates are split into gates of at most 40 flops, in the
       RTL or by cloning in the clock stage. Since r23 the clock stage gives
       each group of at most 24 flops within 200 um behind such a gate a
       clkbuf_16 of its own, which mends the clock slew (r22b: 1,026 ps at
       tt; r23: 173 ps at 25 pins; r24b, with distant leaf drivers moved to
       their flops: 126 ps, none over) but adds a stage behind the gate, so
       the insertion is not mended.
     - ``cts_clocks.txt``; skew and insertion script; sign-off clock slew
   * - C5
     - The tree budget allows 2.1 mm of trunk to a clock gate, yet the
       floorplan puts gated core logic further out. The staging rows of
       inputs 0 and 1 lie in the west strip, where r19 found core sinks 3.3
       to 3.7 mm from the ``clk_core`` pin, and the tx FIFO rows of output 0
       lie in the north-east. In fj the gates of those rows are reached through three
       gate-chain stages, and their flops land at about 3.8 ns.
     - moderate
     - Open. Either the regions keep gated core logic within about 2 mm of
       the pin, or the budget states the limit that the floorplan can meet.
     - skew and insertion script, per gate group
   * - C6
     - The plan keeps the north-east corner free of logic, with the output
       ports in the south strip and the east strip. In fj (and fg) 1,265
       cells of output port 0 lie over banks 2 and 3 in the north read strip
       (x 2,678 to 3,624 um, y 1,670 to 1,880 um), so that port is split
       across the field. The worst setup path in fj (-0.74 ns) runs from
       ``g_out[0].u_out_port.crc_q[11]`` to its tx FIFO rows, from a leaf
       behind a region chain end that drives 0.68 pF with a 1.01 ns slew.
     - moderate
     - Open. Either the plan describes the split and budgets its paths, or
       the core side of output port 0 gets a region in the south strip with
       only its tx side by the pins. The path from ``crc_q`` to the tx FIFO
       rows was mostly logic depth: the CRC step was a chain of about 25
       XOR levels, which held 848 of r23's 947 failing endpoints; since
       ``7229398`` it is a balanced tree, and in r24 no CRC path is among
       the 32 failing endpoints (worst -0.567 ns, in the tracker).
     - placement picture and setup at the tree stage of the next run
   * - C7
     - Each clock gate moves to the centre of its flops, which lengthens its
       enable net. In fj the enables of the tx FIFO row gates of output 0
       reach 2.57 ns of slew and those of output 1, input 2 and two register
       file gates 1.7 to 2.1 ns, against the 1.5 ns limit. The r19 record
       left these nets unchecked.
     - moderate
     - Open. The enable nets are repaired after the gates move, or the gate
       stays by its enable driver and its tree starts there.
     - ``cts_electrical.txt``; sign-off slew
   * - C8
     - The rule of 1.3 tracks a net allows at most 77% use. The commit that
       brought in the sizing quotes "no channel is above 83%" from fg, which
       had the tracker under the middle columns. On fj, with the tracker
       under columns 0 and 1, the corner where the west strip meets the
       south strip carries 900 nets on 1,050 tracks at placement (86%) and
       925 after the tree (88%), which is where the router detoured in r19.
     - moderate
     - Open. The channel table is measured again on fj, and the corner is
       relieved (for example by keeping the tracker region clear of the west
       strip's south end) until it meets the rule. In r21, r22 and r22b the
       detailed router's last markers, the worst setup path (-5.47 ns in
       r22b) and the largest loads all sit in this corner (x 400 to 600 um,
       y 400 to 700 um), although its cell density is no higher than the
       rest of the west strip.
     - ``flow/channels.tcl`` on fj, then the global route overflow map
   * - C9
     - ``flow/channels.tcl`` counts met1 across a cut at fixed x as 40% of
       every 0.34 um track, while the met1 rails take about two of the eight
       tracks of each 2.72 um row, and the global router counts them as
       blocked. The capacity of the channel mouth is therefore about 464
       tracks rather than 530 (283 nets, 61% in fj).
     - low
     - Open. The script subtracts the rails inside cell rows.
     - ``flow/channels.tcl`` against the global router's capacity report
   * - C10
     - ``flow/route.tcl`` removes every non-default rule before global
       routing, the core trunk and the scan trunks included, and the scan
       trunks are not clock nets in the functional constraints, so they may
       be routed on met1 and met2, at about 1.2 kohm a millimetre at ss
       against 0.21 on met3. The scan trunks were matched to 0.1 ns with
       met3 parasitics at placement.
     - moderate
     - Open. The trunk nets are kept to met3 and met4 in global routing, and
       the scan arrivals are measured again after extraction.
     - skew and insertion script in shift on the extracted database
   * - C11
     - The tree budget quotes 160 ohm and 200 fF for 1 mm of met3. These are
       the typical values. With the flow's slow-corner scaling (1.34 and
       1.08) they are 210 ohm and 232 fF, about 24 ps of Elmore delay. The
       stage figure of 0.55 ns also holds only for one buffer at the end of
       the millimetre, while region chain ends drive four leaf buffers (up to
       0.68 pF and 1.02 ns in fj).
     - low
     - Open. The budget uses the slow-corner values and limits the load at a
       chain end. Since r23 a chain end takes at most eight leaves within
       800 um, each of at most 24 flops within 200 um, and a shared trunk
       point at most eight chain starts.
     - ``cts_clocks.txt``; slew at every clock pin on the final layout
   * - C12
     - Hold is repaired at ff only (``flow/hold.tcl``), while sign-off checks
       hold in shift at ss too. The scan clock study found -2.11 ns at ss in
       shift after matching, from the divider's ``out_q`` on the core root
       (1.66 ns) into a counter flop at a core leaf (5.34 ns), and r19 signed
       off at -1.56 ns in shift at ss. The divider flops are scan flops in a
       chain, and the matched trunks do not change that hop.
     - moderate
     - Open. The divider flops leave the chains or are followed by a lockup
       latch, and the shift hold is checked at ss after repair.
     - sign-off hold in shift at ss on fj
   * - C13
     - Antennas are repaired on the global route with a 30% margin, after the
       regions are removed, over about 2,240 nets (r19), many in the west and
       south strips that fj already fills to 86%. The SRAM inputs get an
       assumed 0.06 um2 of gate area in the flow's copy of the LEF, and
       diodes on the clock trunks would shift the matched scan arrivals. The
       detailed router has no cap on its rounds inside the stage's time-out
       of 5,400 s, and r19 took 56 minutes with a cap.
     - moderate
     - Open. Measured in r21 and r22 (record *r21: the registered
       pending-list copy, and diodes before or after routing*): about 9,400
       diodes on the global route slowed the router (19,269 markers after
       four rounds against 6,506 without), mostly in the west-south corner
       of C8; diodes after routing did not converge within the stage's
       time-out in r22. The flow now inserts jumpers only, and r22b leaves
       1,200 nets over the ratio. The gate area for the SRAM inputs needs a
       source or the figure is stated as an estimate. Trial ant1 on r22b's
       jumpered route (one diode round at a 10% margin, 7,270 diodes on
       1,214 nets) left the router at 2,223 markers after ten rounds,
       against 60 after eight without diodes; nearly all the nets break the
       rule on met3 side area, which the jumpers cannot lift.
     - fj ``antenna_repair.txt``, router markers and sign-off antenna check
