r20: floorplan from unit areas and channel crossings
=====================================================

Run r19 missed setup by 13.4 ns at ss where the detailed router detoured
nets round the west mouth of the write channel and the corner where the west
strip meets the south strip, while the north-east of the core held no cells.
The trials below were judged at placement and global route, each from the
same synthesized netlist, before the routed run r20. The derivation and its
tables are in the plan, section "Sizing the regions and channels".

Channel crossings
-----------------

``flow/channels.tcl`` counts the nets whose pin box straddles a cut across
each channel, against the tracks that the cut offers at 20% (met3, met4) and
60% or 45% (met1, met2) kept back. Figures are after placement except fb (after
global placement).

.. list-table::
   :header-rows: 1

   * - cut
     - r19 routed
     - fb
     - fd
     - fg
     - fj
   * - write channel, west mouth
     - 510 / 351
     - 1,060 / 351
     - 506 / 530
     - 318 / 530
     - 283 / 530
   * - west strip, at the south strip
     - 833 / 719
     - 1,716 / 719
     - 911 / 1,050
     - 872 / 1,050
     - 900 / 1,050
   * - south strip, under the middle gap
     - 1,569 / 1,506
     - 3,919 / 1,506
     - 1,098 / 1,359
     - 1,132 / 1,359
     - 763 / 1,359
   * - north read strip, east of the link RAM
     - 16 / 336
     - 3,006 / 336
     - 20 / 304
     - 25 / 304
     - 18 / 304
   * - column gap 1-2, across
     - 13 / 129
     - 1,386 / 129
     - 8 / 129
     - 12 / 129
     - 9 / 129

* fb: field centred, 150 um channel, output port 0 fenced into the
  north-east and output port 1 into the south-east. The outputs share 1,063
  nets with each other and about 1,600 with the tracker and the read
  crossbar (r19), so the split pulled thousands of nets across and round the
  bank rows. Stopped after global placement.
* fd: field 200 um from the east edge, 220 um channel, tracker under the
  middle columns, outputs unfenced. The mouth stayed full: 466 of the write
  crossbar's multiplexer gates had taken the input ports' unit by the
  neighbour vote and sat in the west strip.
* fg: fd with those gates in the channel fence. The mouth fell to 318 nets.
* fe (tracker under the east half, as in r19) was stopped after global
  placement, with 1,593 nets under the middle gap (117%).
* fh and fi: a soft blockage over the north-east and the north half of the
  east strip, so that output port 0 stays south. Global placement diverged
  in both (GPL-0305 with the tracker under the west half, GPL-0307 under
  the middle columns).
* fj: fg with the tracker under the west half, the committed floorplan.

.. image:: r20_fg_place.png

The picture is fg after placement (grey SRAMs, blues and greens the input
ports, orange the write crossbar, red the tracker, purples the output ports,
olive the register file).

Clock trees
-----------

With the tracker under the middle columns (fg), output port 0 settled in the
north half of the east strip by its pins, 3.5 mm of trunk from the clk_core
pin, and the balancing rounds raised every core leaf to that branch.

.. list-table::
   :header-rows: 1

   * - at ss, placement parasitics
     - r19
     - fg
     - fj
   * - clk_core insertion (ns)
     - 4.03 to 4.63
     - 5.26 to 5.89
     - 4.03 to 4.66
   * - clk_cfg, rxa, rxb, tx latest (ns)
     - 4.55, 3.11, 3.56, 2.37
     - 7.65, 2.94, 3.19, 3.58
     - 4.36, 2.89, 3.04, 3.87
   * - scan_clk, all sinks (ns)
     - 3.34 to 6.92 (tree stage)
     - 3.56 to 7.43
     - 5.09 to 5.86
   * - setup after the tree, WNS / TNS (ns)
     - -0.40 / -34.6
     - -0.71 / -197.6
     - -0.74 / -341.6

In fg the cfg tree spread to 3.86 ns after the balancing rounds, since the
trim buffers went in ahead of some register file branches only. The matched
scan_clk trunks brought fj's shift skew to 0.77 ns; the core tree's own
0.62 ns is the floor.

Global route
------------

.. list-table::
   :header-rows: 1

   * - fg, fifty rounds
     - overflow
     - time
   * - met1 to met4 kept back 60, 45, 20, 15%
     - 45,643 (met1 12,350, met2 15,056, met3 14,802, met4 3,435)
     - about 60 min
   * - 20% on every layer
     - 0
     - 4.5 min

At 20% the setup at ss on the global route's parasitics was -4.87 ns (TNS
-653 ns), on paths from the input ports' ``pend_cell`` registers to the
output walkers' ``address_q``, where an sdfxtp_1, an xnor2_1 and an
o2111ai_1 each drove 110 to 190 fF of a 3 mm net at up to 4 ns of slew. The
flow had no repair after placement, so the route stage now repairs on the
global route and routes again. On fg, repair_design took 13 minutes (1,225
slew and 351 capacitance violations, 944 cells resized, 1,100 buffers) and
left -3.07 ns for repair_timing. The incremental router stopped with
GRT-0228 in an earlier trial of the same repair, so the stage routes the
whole block again.

Antennas on the global route
----------------------------

On fg at 20%, ``repair_antennas`` with a 30% ratio margin found 3,158
violations. Its first round put in 2,332 jumpers and 9,558 diodes (795 left),
the second 798 jumpers and 1,256 diodes (104 left), and the third stopped in
the router's reroute with GRT-0183 (heap underflow on a two-pin signal net
without a non-default rule). A run of one round ended at DPL-0011: three
diodes against padded cells. The stage now takes two rounds, legalizes again,
and falls back to one round and then none.

Not run
-------

No trial was routed in detail. Hold after the tree was met at ff in fg and
fj (0.05 ns margin). The routed run on the committed floorplan is r20.
