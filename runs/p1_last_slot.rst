p1 to p4: the last free slot placed, and the corner of bank 4
==============================================================

``de87424`` keeps the event table's last free slot for an event that every
other source has reached, and counts a fragment that waits for a slot as
passed for the events below it. The tracker gains four 32-bit serial
compares of the next message's number against the kept numbers, and a
flop for each. These trials took the new RTL through placement and, in p2
and p4, to the first global route. None reached detailed routing, and none of
them is a sign-off run.

Synthesis
---------

56,427 cells at ``EVENTS`` 8 (r35, on ``75f5907``: 56,436). The fence vote
put 15,906 instances in the tracker strip (r35: 15,707).

p1
--

The RTL of ``de87424`` without its scanner change, in which the scanner
still asked whether the served fragment was taken. Timing-driven global
placement stopped on ``GPL-0307`` (divergence in the write channel's
region), as in trials c1 to c3. With ``-max_phi_coef 1.03``, as the message
advises, it converged, and placement ended at -1.001 ns at ss (TNS -36.4 ns).
The worst path ran from ``u_event_tracker.grant[1]`` through the table's
stall and the scanner's close to ``u_event_tracker.queue_count[6]/D``
(12.73 ns of arrival against 11.73 required). The scanner change in
``de87424`` takes the stall off that path.

p2
--

The RTL of ``de87424``. Global placement with ``-max_phi_coef 1.03``
crashed (signal 11) after its regions were placed. With the default bound
it converged::

    placement      -0.226 ns   TNS -3.3 ns     (stage report at ss)
    after trees    +0.021 ns
    hold           +0.048 ns func, +0.050 ns shift (ff)

Since both failure kinds occur, ``164dfb2`` runs a failed global placement
once more at 1.03.

The first global route left 620 overflow after its fifty rounds::

    met1   26    met2   23    met3  260    met4  311
    wirelength 9,613,956 um, 72,469 nets

90 of the 95 overflow units that the congestion report lists lie at x 400
to 700 um and y 400 to 700 um, round the south-west corner of ``u_bank4``,
where r35 overflowed too. The nets there are again mostly the inputs'
``pend_cell`` lists and the buffer manager's ``push_load_cell``. The repair
after the route was stopped by hand, since r35's repair over the same
overflow ran into the stage's 5,400 s time-out.

The corner of bank 4 (trials v1 and v2, on r35's netlist)
---------------------------------------------------------

Counted on the ``hold.odb`` files of r33 and r35, the nets from the input
strip (pins west of x 508 um) to the south of bank 4 (pins at x 528 um and
more, y below 598 um) grew from 756 to 840. Those ending in tracker fence
members stayed at 185 and 187, while those ending in the band under the
bank row (y 478 to 598 um), where output port 1's registers settled, grew
from 542 to 614. Cell area in the corner window (x 440 to 620 um, y 400 to
600 um) is the same in both runs (11,898 and 11,856 um2). A first global
route of r35's ``global.odb`` has no overflow, so the buffers of repair,
trees and hold (about 8,000 more nets) take the corner over its capacity.

Both trials started from r35's ``pdn.odb`` and ran the global route without
its repair.

.. list-table::
   :header-rows: 1

   * - trial
     - flow change
     - placement (ns)
     - after trees (ns)
     - first global route overflow (met1 / met2 / met3 / met4)
   * - r35
     - none
     - -0.379, TNS -2.0
     - -0.161, TNS -0.9
     - 36 / 22 / 301 / 301
   * - v2
     - soft blockage at bank 4's south-west corner (x 480 to 700 um,
       y 358 to 598 um)
     - -0.791, TNS -3.6
     - -0.485
     - 64 / 133 / 654 / 299, moved east to x 700 to 1,100 um
   * - v1
     - the blockage and a tracker strip 150 um wider, under column 2 too
     - -0.990, TNS -193.1
     - -0.467, TNS -14.3
     - 0 / 0 / 0 / 0 (4 min 35 s)

v1 read +0.163 ns at the global route before repair. Its route repair and
detailed route were not run.

p3
--

p2's netlist with v1's flow change. The first global placement stopped on
``GPL-0307``, and the second attempt at 1.03 converged. Placement repair
ended at -1.341 ns (118 endpoints, TNS -55.5 ns), worst at
``u_event_tracker.latest_event[99]/D``, and the trees at -1.222 ns (TNS
-36.4 ns). The hold stage then crashed in ``detailed_placement``::

    Signal 11 received
     2# odb::dbInst::getMaster() const
     4# dpl::PlacementDRC::checkPadding(...)

This is the crash that CI met in placement without timing on ``4f79afb``.
No global route of p3 exists.

p4
--

p2's ``pdn.odb`` with a soft blockage over the west end of the band under
bank 4 alone: from 48 um inside the west strip to 172 um along the bank,
and from the bank's south edge down the 120 um that the tracker strip
leaves free, so no tracker row is lost. This keeps output port 1's
registers out of the corner that the turning nets need. The first global
placement stopped on ``GPL-0307``, and the second, at 1.03, converged::

    placement      -0.475 ns   (repair log)
    after trees    -0.578 ns   TNS -17.3 ns
    hold           +0.048 ns func, +0.044 ns shift (ff)
    global route   +0.146 ns   before its repair

The first global route, without its repair (``ROUTE_REPAIR=0``), had no
overflow on any layer and took 2 min 20 s (p2: 13 min)::

    met1 30.6%   met2 27.8%   met3 28.6%   met4 14.1%   of the derated tracks
    wirelength 9,257,964 um, 71,860 nets

``a6bf3d0`` puts this blockage into the flow, and the floorplan check,
which now expects seven soft blockages, passed its figures on p4's
``global.odb``.

r36
---

``make signoff`` in a clean clone of ``a6bf3d0``, started 14:59: 56,414
cells synthesized; global placement converged at the default bound;
placement -1.071 ns (TNS -226.7 ns, 436 endpoints, worst
``u_event_tracker.latest_event[33]/D``), after the trees -0.951 ns (TNS
-88.4 ns), hold +0.049 ns. Its first global route took 17 min 40 s and left
1,055 overflow after its fifty rounds::

    met1   77    met2  142    met3  391    met4  445
    wirelength 9,830,036 um (p4: 9,257,964), 72,419 nets

The overflow lies just east of the blockage, at x 600 to 1,100 um and y 400
to 600 um, where v2's had moved as well. The blockage alone is therefore not
enough for every placement: p4's placement, 0.6 ns better, routed without
overflow, and r36's did not. r36 was in the repair after that route when
this was recorded.

Not done
--------

- No route repair, detailed route, ECO or sign-off run of the RTL of
  ``de87424``. p4's databases are not part of a clean run.
- v1's keep-out and wider strip are not in the flow. On the new RTL they
  cost 0.9 ns at placement against p4, and the legalizer crashed.
- The margin of p4's corner was not measured.
