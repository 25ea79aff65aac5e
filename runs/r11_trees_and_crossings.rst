r11: link RAM in the south strip, trees, hold and global route
===============================================================

Run r11 (commit ``2e862eb``) placed the link RAM beside the free list in the
south strip, on the trial core of 3.58 mm by 2.24 mm, with the two regions of
r10. Placed timing at ss_100C_1v60 with ideal clocks: clk_core -0.416 ns
(TNS -149 ns), clk_cfg +6.30 ns, links +2.39 to +4.58 ns. The worst paths
were a scan output (fixed in the chains after this run, see below) and the
output port's CRC into the tx FIFO.

Clock trees and repair
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, min to max (ns)
     - spread (ns)
   * - clk_core
     - 4.66 to 7.24
     - 2.58
   * - clk_cfg
     - 4.62 to 7.97
     - 3.35
   * - clk_rxa
     - 2.69 to 2.89
     - 0.20
   * - clk_rxb
     - 3.08 to 3.38
     - 0.30
   * - clk_tx
     - 3.05 to 3.36
     - 0.31

The builder inserted 107 delay buffers to balance the clock gates' subtrees
against the plain registers, and the gates still sit about 2 ns ahead of the
registers that drive their enables. Setup after the tree started at -3.58 ns
on a FIFO row's clock-gate enable and ended at -2.28 ns (TNS -1,168 ns) after
repair. Hold repair at ff_n40C_1v95 alone (its own session, as planned after
r09) added 9,147 buffers and left every clock positive, and the block then
used 47% of the core.

Global route
------------

With adjustments of 0.5, 0.3, 0.2 and 0.2 the router ran 30 extra
iterations, dropped the non-default rule of one clock net and started again,
three times in 20 minutes, so it was stopped. Three iterations on the same
database gave::

    met1 2,405   met2 8,487   met3 1,170   met4 1,632   total overflow 13,694

and with a flat 0.2 on every layer::

    met1 106   met2 4,938   met3 117   met4 909   total overflow 6,070

The overflow is vertical, over the north banks between x = 600 and
2,100 um, and horizontal in the west half of the channel. Counting the nets
with pins on both sides of a bank row again, with every gate given its unit
as in the regions, gave 552 such nets, the largest groups being:

.. list-table::
   :header-rows: 1

   * - nets
     - between
   * - 141
     - read crossbar registers in the channel, north and south strips (the
       read address reaches pins on three sides of each bank)
   * - 100
     - input port 3, split between the north and south strips and the
       channel
   * - 70
     - buffer manager, split between the north strip (near the tracker) and
       the south strip (near the free list and link RAM)
   * - 48
     - repair and hold buffers of write-crossbar nets, left in the north strip
   * - 36
     - register file and tracker (configuration and counters)

The input ports, the buffer manager and the register file therefore get
regions of their own in r13: the west strip for the input ports, whose
message registers join the tracker's region, and the south strip under the
west and east halves of the field for the buffer manager and the register
file. The route stage now uses a flat 0.2.
