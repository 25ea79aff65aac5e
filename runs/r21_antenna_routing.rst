r21: the registered pending-list copy, and diodes before or after routing
========================================================================

Run r21 is ``make signoff`` in a clean clone of commit ``7838f50`` (the
output ports compare a registered copy of the inputs' pending lists, and
the router writes a marker report after every round). It was stopped by
hand after four rounds of detailed routing, once the markers showed the
slow convergence of r20. Runs r21n and r21p are trials on a working build
of the same commit, made to find the cause. Every figure below is from
those runs' reports and logs.

The setup class that r19 and r20 missed is gone
-----------------------------------------------
The worst setup paths of r19 (-13.39 ns extracted) and r20 (-9.73 ns at
global route) ran from an input port's ``pend_cell`` registers to an output
walker's ``address_q`` and ``slot_cell_q``, 3 mm apart. With the copy
registered at each output (``7838f50``), setup at ss_100C_1v60 on the global
route's parasitics reads:

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS (ns)
     - TNS (ns)
     - worst path
   * - r20 (with the repair on the global route)
     - -9.73
     - -2,803
     - ``g_in[*].u_in_port.pend_cell`` to ``g_out[*]`` walker
   * - r20b (without it)
     - -2.28
     - -318
     - the same class
   * - r21
     - -0.49
     - -158
     - ``g_out[0].u_out_port.crc_q[0]`` to its tx FIFO rows
   * - r21 working build
     - -0.58
     - -114
     - the same; the next is ``u_event_tracker.late_event[96]`` to
       ``ahead_late_record`` (-0.49)

The clean clone and the working build of one commit differ slightly
(-0.49 against -0.58 ns, 2,723 against 2,687 antenna violations on the
global route), so the flow does not repeat exactly across two builds; the
cause was not looked for. The remaining class, output port 0's CRC to its tx
FIFO, is review item C6 (the port's cells split across the field).

Hold with placement parasitics after the hold stages, read in one session
per corner and mode: +0.049 ns at ff (both modes, the repair's own margin),
+0.24 ns at ss and +0.09 ns at tt in both modes.

Diodes before detailed routing made it converge slowly
------------------------------------------------------
The antenna stage of r21 put in 1,890 jumpers and then about 9,400 diodes
on the global route. The working build's first attempt at the same stage
stopped in the router's reroute after the diodes::

    [INFO GRT-0015] Inserted 9373 diodes.
    [ERROR GRT-0183] Net _24559_: heap underflow during 3D maze routing.

The retry with one round stopped the same way, so that build went on
without antenna repair; this is run r21n, routed on 7 threads and capped at
nine rounds. Markers after each round:

.. list-table::
   :header-rows: 1

   * - round
     - r19 (no diodes, old floorplan)
     - r20 (8,364 diodes)
     - r21 (about 9,400 diodes)
     - r21n (none)
   * - 1
     - 87,383
     - 97,078
     - 101,370
     - 60,708
   * - 2
     - 55,727
     - 68,166
     - 71,360
     - 36,276
   * - 3
     -
     -
     - 65,091
     - 32,857
   * - 4
     - 12,080
     - 20,942
     - 19,269
     - 6,506
   * - 5
     -
     -
     -
     - 1,217
   * - 6
     - 1,872
     - 7,754
     -
     - 293
   * - 9
     -
     -
     -
     - 23

r21n's detailed route took 28 minutes. Its marker report after round four
and r21's are drawn at 5 um a pixel (``flow/markers.py``):

.. image:: r21_markers_round4.png
   :alt: r21 router markers after four rounds, with diodes

.. image:: r21n_markers_round4.png
   :alt: r21n router markers after four rounds, without diodes

In r21 the densest 100 um tiles lie where the west input strip meets the
south strip (x 400 to 500 um, y 400 to 700 um: 1,610, 1,250, 893 markers),
mostly met1 shorts, with VGND and VPWR among the sources; this is the corner
that review item C8 measured at 86 to 88% of its tracks. Without diodes the
same corner holds a few hundred, and the markers spread along the south
strip's output ports.

Diodes after routing converge
-----------------------------
Run r21p put diodes into r21n's routed block: 1,635 nets over the ratio
after routing, one round of ``repair_antennas`` at a 10% margin, 8,466
diodes (32 s), then an incremental detailed route capped at eleven rounds:

.. list-table::
   :header-rows: 1

   * - round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - markers
     - 25,556
     - 4,850
     - 4,055
     - 1,099
     - 508
     - 338
     - 234
     - 221
     - 221
     - 175
     - 91

It took 14 minutes on 7 threads and left 58 nets over the ratio. 83 of the
91 markers lie in the 100 um tile at (500, 500) um, the same corner.

Why so many diodes
------------------
Before repair, the working build's global route had 1,877 nets over the
ratio at no margin: met3 on 995, met1 on 723, met2 on 204, met4 on 196.
Two rounds of jumpers at no margin left 1,061 (met3 951, met4 196, met1 and
met2 one each). A jumper needs a layer above with the same direction, and
signals stop at met4, so the met3 (horizontal) and met4 pieces cannot be
lifted. Of the 1,061 nets, 135 are driven by an input port (no diffusion
behind the pin); most of the rest by buffers, where the piece next to the
sink joins its driver only through met4.

What changed
------------
* ``0ce7a2d``: the antenna stage inserts jumpers only, and reports what is
  left (1,043 nets on the working build).
* ``0306336``: the route stage adds up to two rounds of diodes, each followed
  by an incremental detailed route, and writes a marker and antenna report
  for each.

What is open
------------
* The west-south corner (C8) is where the router works longest with or
  without diodes; relieving it is a floorplan change, not made.
* The two builds of one commit differ; runs are not bit-for-bit repeatable.
