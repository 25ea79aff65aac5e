r31 to r35: the port mends laid out
===================================

Seven defects were seen at the ports of ``0843499``, in the delivered build
and at ``EVENTS`` 16: the timeout ran while the slice held a fragment behind
a wait for a slot, a lock low when ``rst_n`` ended was never reported,
one-word fragments were taken at 0.76 of line rate, events that a source
restarted ahead could no longer complete waited for ever at ``TIMEOUT`` 0,
a loss during a slot wait never set the down bits, discarded fragments were
taken far below line rate, and a low lock cleared core-side FIFO flops
asynchronously under logic on another reset. ``28f204b`` adds the bench runs
that show them, ``40135fe`` mends them, and ``da83248`` adds the lock reset
walk. This record covers the placement trials of the mended RTL and the
layout run r32. Trials ran in clones of their own at 6 threads.

Bench and checks before and after
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ``0843499``
     - ``40135fe`` and later
   * - ``test=held``, four cases
     - fails in each
     - passes
   * - ``test=rates``, one-word rate per input
     - 0.750
     - 0.937
   * - ``test=rates``, discard rate, 2 to 64 payload words
     - 0.000 to 0.940
     - 1.000
   * - ``make lock-resets`` on the synthesized netlist
     - 232 misses
     - pass, 3 first stages
   * - lock crossing entry narrowed to the first stages (trial on global
       placement)
     - fails
     - passes

The bench passed all twelve runs (19 of 19 items) on ``40135fe``, and on
``4f79afb`` with a fifth held case, added for mutant 30. At ``EVENTS`` 16
(a scratch copy with the parameter and the model's constant changed) all
twelve runs passed by hand; the first held case does not fill the larger
table there.

Placement of the mended RTL
---------------------------

The first integration read -0.915 ns at ss after placement (21 endpoints),
all on new compares behind ``next_event``: the serial compare of every slot
and of every source's newest number against the next message ran through
the round-robin grant and the number mux, about 9 ns of carry logic::

    g_in[0].u_in_port.msg_valid/Q    0.93
    ... grant_next, next_event mux   3.40
    ... 32-bit serial compare       12.86  u_event_tracker.event_below[0]/D
    slack                           -0.915

The passed marks were then taken a cycle after the message, from registered
compares of the slots and of the newest numbers against ``pick_event``, and
the stale-message compares were made between the inputs' numbers in pairs
ahead of the grant. Placement then read -0.963 ns on the message path from
an input's ``msg_valid`` flop through ``served``, ``stall`` and ``taken`` to
the output queues, a long wire and about 25 levels. A granted input always
holds a message, so ``served`` became the grant alone.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - WNS clk_core at ss after placement (ns)
   * - r31
     - ``0843499``
     - +0.09
   * - p1
     - first integration
     - -0.915 (21 endpoints, ``event_below``, ``ahead_latest_passed``)
   * - p2
     - passed marks a cycle after the message
     - -0.210 (3 endpoints)
   * - p3
     - registered passed compares, paired stale compares
     - -0.963 (63 endpoints, message path from ``msg_valid``)
   * - p4
     - grant alone marks the served input
     - +0.092

r31
---

``make signoff`` in a clean clone of ``0843499``, started to see the ECO of
``e707edc`` through a whole run. It was stopped in the ECO's diode step to
free the cores for r32 once the mended RTL placed well, at -0.519 ns at
global route. No figure of it is used.

r32
---

``make signoff`` in a clean clone of ``fb0401b``. Synthesis gave 55,612
cells (r31: 49,489). After the trees setup read +0.082 ns at ss, and global
route -0.427 ns with no overflow. The detailed router started from 92,929
violations (r31: 68,697) and converged slowly::

    r31  68697 43151 40175 9046 1537 557 192 111 77 34 21 3 3 0
    r32  92929 66707 61263 17954 6979 3809 2554 1826 1369 980 406 220 139 128 121

Of the 121 left after the fifteenth iteration, 71 lie between x 1,000 and
1,100 um and y 200 and 300 um, 37 more between x 1,100 and 1,300 um, and
12 near x 1,700 um, all in the tracker strip (528 to 1,956 um by 99 to 479
um). By kind they are 73 met1 shorts, 25 met1 spacings, 11 met2 shorts, 11
met2 spacings and one mcon cut spacing. The tracker's cells there grew with the mend::

    tracker_strip  r31  11,150 cells  122,067 um2 of 542,754 (22.5%)
                   r32  16,780 cells  164,091 um2 of 542,754 (30.2%)

The router then went on to 0 after 31 iterations::

    ... 119 119 119 98 67 46 12 12 12 12 12 12 3 3 1 0

and the run went into its ECO. Its first step put 2,129 sink diodes on
1,227 pins, and the incremental route that followed converged slowly,
with most markers in the same band::

    r31  16432 4044 3397 464 94 16 10 10 0
    r32  29859 11703 10604 6604 5630 4983 4374

r32 was stopped there, in its eighth incremental iteration, to give the
cores to r33 and CI. No sign-off figure of it exists.

The tracker's new compares are the place to cut: the stale hold compares every slot's number with every
input's (32 compares at ``EVENTS`` 8) where the scanned slot, the target and
the allocation would do, and the passed marks keep a bit per slot and
source where the scanner could compare the scanned slot with the four
newest numbers a cycle ahead. A deeper tracker strip is the other lever.

A trial of that cut (not landed) synthesized to 52,681 cells (r32: 55,612)
and passed the bench (19 of 19 items), but its timing-driven global
placement stopped on divergence::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

The same cut on ``1a4f906`` (the deeper strip below) stopped on GPL-0307
again, so the divergence does not come from the strip's size. It is not
landed.

r33
---

``make signoff`` in a clean clone of ``1a4f906``, whose tracker strip reaches
down to the core's south edge (1,428 um by 468 um instead of 380 um). The
88 um under the old strip had held few cells. Synthesis gave the same
55,612 cells, and the vote put 14,941 instances in the tracker's fence, as
in r32. After the trees setup read +0.053 ns at ss (r32: +0.082).

At global route, with no overflow, the stage report read -0.849 ns
(r32: -0.427). The worst path is in the buffer manager, not the tracker,
through a buffer that drives 0.27 pF at a 2.02 ns slew::

    u_buffer_manager.push_valid_q[0]/Q    5.93
    place18472/X (buf_2)                  7.66   slew 2.02
    ...
    u_buffer_manager.held_q[14]/D        17.20
    slack                                -0.85

The global route's guides on met1, counted per gcell over x 800 to 1,300 um
and y 200 to 300 um, where r32's last markers were:

.. list-table::
   :header-rows: 1

   * - run
     - mean
     - 90th percentile
     - most
   * - r31
     - 13.6
     - 22
     - 34
   * - r32
     - 20.1
     - 28
     - 42
   * - r33
     - 19.1
     - 27
     - 39

The placer spread the tracker into the new rows only between x 850 and
1,350 um, so the band lost little of its demand. In the picture of the
routed database (``make picture`` with ``PICTURE_STAGE=route``, cells by
unit) the tracker is red, the output ports purple and lilac, the register file olive
and the clock and repair buffers grey:

.. image:: r33_route.png
   :width: 600

 The detailed router still
reached 0 after 20 iterations (r32: 31), in 6,191 s (r32: 8,797 s)::

    r33  96073 68258 64941 17433 5833 3212 2105 1351 1006 835 428 175 124
         100 50 40 40 114 1 1 0

It left 1,221 nets over the antenna ratio (r32: 1,265). The ECO's first
step put 1,821 sink diodes on 1,112 pins, and its incremental route went::

    r33  25389 8570 7266 3720 2510 2071 1678 1469 1363 1096 373 295 257
         214 165

and went on to 116 and 106 after 17 iterations, at 01:14, when the end of
its session killed it. No sign-off figure of r33 exists.

r33b
    r33's ``hold.odb``, global routed with a reserve of 40% on met1 and 35%
    on met2 over the tracker strip instead of 20% (a region adjustment), at
    6 threads. The router's first pass, which takes about 2 minutes, was
    still in its congestion rounds after 50 minutes and was stopped. The
    strip has no such reserve to give, so the reserve stays at 20%.

r34 and r35: the kept number
----------------------------

On ``d633a45`` a source's kept number, which counts it as past the open
events below it, was written only when one of its good fragments was taken.
A source that was disabled, down or silent while the others moved on by
more than 2^31 then counted as past every new event, and its fragments of
them were late. ``19dd380`` raises the kept number to each later event that
closes without the source, and adds the sixth ``test=held`` scenario, which
fails on ``d633a45`` at ``EVENTS`` 8 and 16 (event ``0xb0000001`` sent before
source 3's fragment, missing mask 1000, ``LATE_DROPS`` 1) and passes after
it. ``make ci-bench`` on ``19dd380`` left the new raise of one source stuck
at 0 as a survivor (mutant 1), since only source 3 was left behind; in
``2f5e06f`` both parts run once for each source, and with any one source's
raise held at 0, built by hand, ``test=held`` fails.

r34
    ``make signoff`` in a clean clone of ``19dd380``: 55,889 cells
    synthesized. Placement ended at -0.378 ns at ss (r33: -0.008), worst
    endpoint ``u_event_tracker.latest_event[108]/D``, through the serial
    compare of the granted message's number against the kept number that
    chose the write. After the trees: -0.475 ns. Stopped in global routing
    once ``75f5907`` took that compare off the message path: a fragment
    that is not late is always above the kept number, and a late one at or
    below it, so the registered late flag chooses the write.

r35
    ``make signoff`` in a clean clone of ``75f5907``, started 04:41, with CI
    running beside it until 05:50: 56,436 cells synthesized; placement
    -0.379 ns at ss with 47 endpoints failing (TNS -2.0 ns), worst
    ``u_event_tracker.allocated_equal/D`` (``next_event == pick_event``,
    logic that r33 also had); after the trees -0.161 ns.

    The first global route took 13 min 35 s (r33: 4 min 57 s) and left 660
    overflow after its fifty rounds (r33: 0)::

        met1   36    met2   22    met3  301    met4  301
        wirelength 9,508,482 um (r33: 9,231,827), 71,871 nets (r33: 70,741)

    The overflow lies at x 497 to 565 um and y 441 to 621 um, round the
    south-west corner of ``u_bank4`` (x 528, y 598), 18 of its gcells with
    no met3 or met4 capacity at all. The nets named there are mostly the
    inputs' pending lists (66 of ``g_in[*].u_in_port.pend_cell``), the
    buffer manager's ``push_load_cell`` (17) and ``new_cell`` (14); in the
    gcells without capacity, a buf_2 west of the bank (``place17966`` at
    x 499, y 723) driving a nand2 south of it (x 562, y 571), and
    ``g_in[2].u_in_port.rx_clk_regs``. Counted on the two ``hold.odb``
    files, the window x 440 to 620 um, y 400 to 600 um holds about the same
    cells in both runs (r33: 1,206 and 12,418 um2; r35: 1,247 and 12,341
    um2), and about the same pending-list nets cross it (155 and 166 of
    216). The repair after that route was still in its first pass when the
    stage's 5,400 s time-out stopped it at 06:57, so the flow failed there.
    The route stage was started again by hand in the clone at 07:03 with a
    longer time-out, and was running when this was recorded.

    Pictures of the two ``hold.odb`` files (``flow/picture_cells.tcl`` and
    ``flow/picture.py`` with ``PICTURE_STAGE=hold``), r33 first, then r35;
    the tracker is red, the inputs blue, cyan, green and light green, the
    buffer manager brown. South of bank 4's west half (x 528 to 870 um,
    y 330 to 480 um, cell origins counted from the pictures' cell lists)
    both runs hold cells of all four inputs, away from the inputs' areas
    west of the banks, so their nets pass the bank's south-west corner:

    .. list-table::
       :header-rows: 1

       * - run
         - input 0
         - input 1
         - input 2
         - input 3
         - tracker
       * - r33
         - 189
         - 350
         - 334
         - 197
         - 388
       * - r35
         - 295
         - 298
         - 282
         - 316
         - 245

    The window holds about as many input cells in both runs (1,070 and
    1,191), so these counts alone do not explain the overflow.

    The tracker did grow. The fence vote in ``flow/global.log`` put 15,707
    instances in the tracker strip in r35 and 15,629 in r34, against 14,941
    in r32 and r33 (r31, before the port mends: 10,073), in the same
    1,428 um by 468 um. The kept number's raise adds a 32-bit serial
    compare against the pending close and a 32-bit select for each source.
    The overflow lies at the strip's north-west corner, where it meets the
    input strip and bank 4. r34's first global route (stopped before its
    repair) also left overflow, in ten places south of bank 4's middle
    (x 745 to 883 um, y 462 to 586 um).

c3 (trial, not landed)
    A clone of ``11e96c0`` in which a source's kept number is dropped,
    instead of raised, when an event that the source had not passed closes
    without it (the passed test: the next cycle's ``passed_fill`` for a
    message close; for a scanner close the slot's marks, the fill of a slot
    allocated the cycle before, and a fragment of the source taken in the
    close's cycle or the one before). The model drops its kept number by the
    same rule. The twelve bench runs passed at ``EVENTS`` 8 and 16, and
    ``test=stop_both``, ``test=stop_restart``, ``test=timeout`` and
    ``test=resets`` passed on seeds 1 to 8. ``make ci-bench``: bench 19 of
    19, mutants 30 of 30 and 18 of 20 (92 and 96), none drawn in the new
    logic. By hand: the drop held at 0, or the passed test held at 0, fails
    ``test=held``; leaving out the fragment-taken term or the allocated-slot
    term fails no bench run, so those two guards have no test. Synthesis gave
    55,192 cells, and the fence vote 14,903 instances in the tracker strip
    (r33: 14,941; r35: 15,707). Timing-driven global placement then stopped
    on GPL-0307 (divergence), as c1 and c2 did, so no route figure exists.

    .. image:: r33_hold.png
       :width: 600

    .. image:: r35_hold.png
       :width: 600

CI
--

CI on ``4f79afb`` failed in the flow step: the placement without timing
crashed three times in the group pass of ``detailed_placement``::

    [INFO DPL-0005] Max displacement: +/- 3260 sites horizontally, +/- 110 rows vertically.
    Signal 11 received
     2# odb::dbInst::getMaster() const
     4# dpl::PlacementDRC::checkPadding(...)
    10# dpl::Opendp::placeGroups2()

The fence vote in ``flow/fences.tcl`` iterates over instance handles, so the
channel's membership varies between runs (1110 or 1112 members on the same
``pdn.odb``). With 1110, which r32 also had, the placement without timing
crashed, and the timing-driven placement of make signoff legalized cleanly.
CI now places timing-driven (``5e10afd``). The handle order is left as it
is, since changing it would change every placement after r32.
