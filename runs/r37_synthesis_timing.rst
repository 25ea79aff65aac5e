t1 to g2: the tracker's compares and ABC's view of them
=======================================================

These trials took the RTL of the last-slot mends (``314ae6d`` and later)
through placement and, for t1, through the global route's repair. The
placement figures of r35, r36 and p1 to p4 had spread from -0.23 to -1.07
ns on nearly the same netlist. The trials here found why the tracker's
paths stayed long, and the fix was in synthesis, not in the floorplan.

t1 to t3: the blockage's reach
------------------------------

The RTL of ``314ae6d`` (56,291 cells), from one power grid database, with
the soft blockage under bank 4's south-west corner reaching 172 um along
the bank (t1, the flow's value), 683 um (t2, the whole bank) and 1,428 um
(t3, banks 4 and 5)::

    run   placement repair (ss)      after the trees
    t1    -1.535 ns, 365 endpoints   -1.641 ns
    t2    -3.938 ns, 526 endpoints   -2.219 ns
    t3    -3.081 ns, 727 endpoints   stopped

t1's first global route had no overflow (9,354,571 um of wire), so the
blockage of ``a6bf3d0`` routed on this netlist as it had on p4's. t2 and
t3 were stopped. After the route's two repair rounds t1 read -2.573 ns,
649 endpoints, worst ``u_event_tracker.reached[2]/D``.

The global route stage had set the project's layer RC only inside its
repair. A route without repair (``ROUTE_REPAIR=0``) was therefore reported
with the default RC: t1 read -0.768 ns so, and -3.304 ns at the start of
the repair's timing pass on the same route. p4's +0.146 ns before repair
(``runs/p1_last_slot.rst``) was read the same way and is not comparable
with the stage reports of repaired routes. ``56cfda1`` sets the RC at the
start of the stage.

The paths
---------

t1's worst path ran from ``grant[1]`` through the round-robin choice of the
next input and the ``next_event`` multiplexer into the serial compare
against a kept number, 13.45 ns against 11.94 required. The
``latest_event`` endpoints came from ``pending_event`` through the compare
of the kept-number raise, and one of them through a run of 20 ``buf_1``
rebuffers, each driving the next alone (about 3.5 ns). ``passed_fill``
came from ``pick_event`` through 22 cells of compare logic (11 ns), with no
multiplexer at all.

``df3d893`` compares each input's number on its own and lets the next grant
pick the results (proven equivalent, see the commit). The place stage of
``9d46426`` removes runs of three or more rebuffers (40 in u1, 46 in u2)
and repairs again. Placement repair then ended at::

    run   RTL          blockage   placement repair (ss)      after the trees
    u1    df3d893      172 um     -1.402 ns, 267 endpoints   -1.695 ns
    u2    df3d893      683 um     -1.268 ns, 457 endpoints   stopped
    f1    f6230c1      172 um     -1.406 ns, 451 endpoints   stopped

The worst endpoints moved to ``latest_event`` and ``reached`` but the
figure hardly changed, because the compares themselves were deep.

ABC
---

Synthesis ran ABC with ``-D 12800`` and no drive or load. Runs with
``-D`` 500, 1,500, 3,000, 5,000, 8,000 and 9,500 gave netlists identical to
the byte (same MD5) to the one at 12,800, so the target did nothing. ABC
saw the unbuffered fanouts of hundreds (resets, selects) as its critical
paths and recovered area on all the rest, which left the compares as
carry chains of ``maj3`` and ``a21oi`` cells.

With a drive (``inv_2``) and a load (5 fF) ABC buffers, upsizes and
downsizes its netlist and times it (``stime``: 9,008 ps against the 8,000
asked). On the RTL of ``f6230c1``, timed with ideal wires in OpenSTA::

    endpoint                   no drive or load   inv_2, 5 fF, -D 8000
    reached[2]                  -1.440             +1.490
    latest_event[98]            -5.974             +2.367
    allocated_equal             -0.794             +1.850
    queue_count[6]              -8.705             +2.099

(The first column has unbuffered fanouts in it and only shows that those
dominated ABC's view.) The netlist has 60,622 cells (57,069) and
3,497,395 um2 with the SRAMs (3,483,364). ``56cfda1`` puts this into
``flow/synth.tcl``; a run of the committed script gave the trial's netlist
to the byte.

g1 and g2
---------

The netlist of ``56cfda1`` with the blockage at 172 um (g1, the flow's
value) and at 683 um (g2)::

    run   placement repair (ss)         after the trees
    g1    +0.052 ns, 2 endpoints        -0.096 ns (TNS -0.19 ns)
    g2    -2.097 ns, 418 endpoints      stopped

g1's hold stages left +0.048 ns in func and -0.030 ns in shift at ff (two
Gray-pointer synchronizer inputs of input 2 and 3, clocked from scan_clk
on both sides), which the ECO's shift steps are there to mend. Its first
global route had no overflow (9,504,439 um of wire, met1 32.3%, met2 29.0%,
met3 27.5%, met4 14.4%). On the route's parasitics the repair began at
-2.051 ns and ended its two rounds at -0.994 ns (TNS -72.9 ns), so the
routed wires cost about 1.9 ns against the placement estimate. The worst
endpoints were again in the tracker::

    startpoint                      endpoint                         slack
    pick_event[1]                   allocated_equal                  -0.99
    g_in[0].u_in_port.msg_valid     queue_count[7]                   -0.98
    pending_event[1]                latest_event[66]                 -0.72

The ``msg_valid`` path came from ``f6230c1``, which put ``held_live`` into
the last-slot test, and the ``latest_event`` one from the compare of the
kept-number raise. ``18d7513`` registered both: the raise compare was made
in the cycle of the close against both candidates for the closed number,
and the quiet down bits became a flip-flop (``down_quiet``). The ``allocated_equal`` path is
an equality of the next number with ``pick_event``, yet it runs through
``maj3`` carry cells and an ``or4b_2`` (1.83 ns), which suggests that ABC
built it from the serial compare of the same two numbers. It was not looked
into further and is not mended.

The stages of g1 after the global route were run as ``make final`` in the
trial's folder, with the files of ``56cfda1``. The antenna stage left 1,148
nets over the ratio on the global route. The detailed router reached 0
violations after 13 iterations, in 4,114 s at 8 threads with the machine
shared (r33: 20 iterations, 6,191 s)::

    g1   95917 69987 64702 15352 3879 1250 561 260 120 87 12 11 11 0

It left 1,336 nets over the antenna ratio for the ECO's diode step.

The routed database by unit (``make picture`` with ``PICTURE_STAGE=route``):
the tracker is red, the output ports purple and lilac, the inputs blue,
cyan, green and light green, the buffer manager brown, the register file
olive and the clock and repair buffers grey. The west end of the band under
bank 4 holds no cells, as the blockage asks.

.. image:: r37_g1_route.png
   :width: 600

h1 and h2
---------

h1, the RTL of ``18d7513`` (61,725 cells), placed at -2.194 ns at ss (395
endpoints), worst at ``raise_below[1]/D``. The new compare ran behind the
scanned slot's multiplexer (``slot_event[scan_slot]``: a ``mux4_2`` of
1.26 ns and 2 ns of buffers), which the compare on the registered
``pending_event`` had not had, and through a new run of 12 ``buf_1``
rebuffers that the second placement repair had made after the first one's
chains were removed::

    scan_slot[1]/Q            0.76
    _46671_/X (mux4_2)        1.26
    ...                       compare, 7 cells
    rebuffer25485 to 25474    12 x buf_1, 1.95 ns
    ...                       select into raise_below[1]/D

``5db83d2`` takes the raise compare back to ``pending_event`` and keeps
``down_quiet``, and the place stage now removes chains after both repairs.
h2 is that commit (60,708 cells synthesized), run by ``make`` in its own
folder::

    stage                    h2                               g1
    placement repair (ss)    -0.118 ns, 3 endpoints           +0.052 ns, 2
    chains removed           43, then 22 after the second     (first only)
    after the trees          -0.048 ns (TNS -0.054 ns)        -0.096 ns
    hold at ff               +0.050 func, -0.122 shift        +0.048, -0.030

h2's shift misses are input 0's Gray write pointer into its synchronizer's
first stage, both clocked from scan_clk in shift, which the flow's hold
stages leave for the ECO's shift steps, as in r29.

h2's first global route left 473 overflow after its fifty rounds, where
g1's had none::

    met1   14    met2   11    met3  172    met4  276
    wirelength 9,717,180 um (g1: 9,504,439), 72,697 nets

Counted by 100 um square in the congestion report, 41 of its 47 overflow
entries lie at x 600 to 1,100 um and y 400 to 600 um, east of the
blockage under bank 4, where r36's 1,055 lay too. The nets named there
are again the inputs' pending lists and messages and the outputs' walker
addresses. t1 and g1 routed that corner clean and h2 and r36 did not, so
the blockage of ``a6bf3d0`` cures it for some placements only. h2's
repair after that route was running when this was recorded.


Not done
--------

- No sign-off run of any of these. g1's ECO was in its diode step when
  this was recorded, and g1 is of ``56cfda1``, not of the current RTL.
- No cure for the corner east of the blockage that holds for every
  placement (h2, r36).
- The equivalence proof of ``df3d893`` (Yosys ``equiv_make``,
  ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status
  -assert`` on the old and new tracker after ``proc``, ``flatten`` and
  ``async2sync``) ran at ``EVENTS`` 16, the module's default, and at 8, the
  slice's. Both proved every equivalence cell. It is not a committed check.
