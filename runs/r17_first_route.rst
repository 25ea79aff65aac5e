r17: memories in the north strip and the first global route under 500
=====================================================================

Run r17 keeps the regions of r16 (write channel, tracker in the south strip
under the east half of the field, west strip for the input ports and the
buffer manager) and moves the free list and the link RAM to the north strip
over the west half of the field, in MX. The south strip is then open from
the west strip to the tracker.

Placed, the block fills 45.2% of the core. The nets with pins on both sides
of a bank row number 348, of which 225 are the read crossbar's address
registers in the channel, whose nets reach address pins on three sides of
each bank and pass through the column gaps by design.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
     - r17
   * - setup after the tree, WNS / TNS (ns)
     - -1.26 / -311
     - -0.56 / -128
     - -1.31 / -423
   * - clk_core insertion, spread (ns)
     - 5.12 to 7.44, 2.31
     - 4.80 to 8.00, 3.20
     - 5.02 to 8.07, 3.05
   * - hold buffers, func / shift
     - 9,167 / 1,016
     - 9,003 / 436
     - 12,948 / 139
   * - global route overflow, flat 0.2
     - 8,763 (three rounds)
     - 80,103 (three rounds)
     - 3,794 (three rounds), 453 (ten rounds)

After ten rounds the overflow was::

    met1 128   met2 114   met3 178   met4 33   total overflow 453

With thirty rounds the router dropped the spacing rule of one clock net and
started again, over and over, so the route stage now stops after ten rounds,
writes the overflow down and goes on, and detailed routing is bounded to ten
rounds, so that the block reaches a GDS and every sign-off check gets a
figure. This breaks our own rule of detailed routing only without overflow,
and is taken for this first pass alone.

After the tree, hold at ff_n40C_1v95 was repaired to -0.071 ns in func, and
in shift it stayed at -0.808 ns (TNS -34.5 ns) on scan_clk, because the
skew between and inside the trees in shift is larger than repair can mend
with buffers on the chains' hops.

The antenna repair first stopped in its own legalization inside the regions
(``DPL-0036``), so the regions are removed at the start of the route stage,
once placement is over. It then found 3,034 antenna violations, and 1,555
after the first round, and the stage hit its one-hour time-out (exit 124)
in the rerouting that follows each round, about 45 minutes after the global
route ended. No groute database was written, so detailed routing, fill, the
GDS and the whole sign-off run were not reached.

Next steps: bound the antenna repair to one round at global route and leave
the rest to a repair after detailed routing, or to the detailed router's own
diodes; give the route stage a longer time-out; and bring the overflow to
zero before detailed routing, starting from the hold buffers (12,948 in
func), which follow from the tree's 3 ns spread, and from the tree study of
r14.
