r31 and r32: the seven port mends laid out
==========================================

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

and the run went into its ECO. It had not finished when this was recorded, and no sign-off figure of
the mended RTL's layout exists yet. The tracker's new compares are the
place to cut: the stale hold compares every slot's number with every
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
