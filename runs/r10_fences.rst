r10: placement regions and the first converging global route
============================================================

Run r09 overflowed in global routing (20,981) with most of the overflow over
the data banks. The SRAMs block met1 to met4 over their whole area, so a net
between the write channel and a read strip must go round the end of the bank
field. We counted the nets of the r08 placement that have pins on both sides
of a bank row inside the field's width: 767, most of them between tracker or
output-port gates in the channel and their registers in the north strip.
Timing-driven placement sees only wire length, and it had spread those units
over the channel and both strips.

Two placement regions now keep the units apart (``flow/fences.tcl``). The
write channel is an exclusive region for the write crossbar, and the tracker
has an inclusive region in the middle of the north strip. Gates lose their
unit's name in flat synthesis, so each takes the unit of most of its
neighbours. Repair and clock buffers that land inside a region join it
before each legalization, and the legalizer may move a cell 200 rows, since
global placement leaves some cells over the middle of a bank.

A quick experiment on the r08 netlist (non-timing-driven global placement,
legalization, then global routing with a flat 0.2 layer adjustment, no
repair) gave::

    met1 262   met2 105   met3 99   met4 4   total overflow 470

and 323 nets on both sides of a bank row, against 767.

The flow run r10 (commit ``2e862eb`` before the link RAM moved, timing-driven
placement) also shifted the field 60 um south and aligned the macro edges to
the router's 6.9 um cells. Placed timing at ss_100C_1v60 with ideal clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - r08 WNS / TNS (ns)
     - r10 WNS / TNS (ns)
   * - clk_core
     - -0.444 / -4.3
     - -0.453 / -1.08
   * - clk_cfg
     - +5.954
     - +6.166
   * - clk_rxa, clk_rxb, clk_tx
     - +3.04, +3.50, +5.23
     - +2.55, +3.18, +4.75

Global routing of that placement with adjustments of 0.5, 0.3, 0.2 and 0.2
on met1 to met4 overflowed by 10,537 (met1 3,248, met2 4,157, met3 2,122,
met4 1,010). The overflow sat in the lane between the north banks and the
link RAM (x 2,400 to 3,300 um, y 1,500 to 1,950 um). Of the 3,313 nets in its
overflowing cells, 451 belong to output port 0 and 332 to output port 1,
mostly their cell registers: each output takes all 256 bits of a read, so the
north half of both cell registers gathers where the north banks' data
arrives, and the link RAM took half of that space. The link RAM therefore
joins the free list in the south strip (r11), which leaves the whole north
strip east of the tracker to the outputs. The field shift was undone.

The tree built on this placement had a clk_core insertion of 5.36 to 7.05 ns
(spread 1.69 ns). ``-balance_levels`` is obsolete in this OpenROAD version and
had no effect. The run was stopped during setup repair after the tree.
