r20: the revised floorplan, routed
==================================

Run r20 is ``make signoff`` in a clean clone of commit ``5d27685``, built in
an empty folder. The clone was fast-forwarded to ``57ce2c9`` while the tree
stage ran, before its route stage began, so the route and antenna stages ran
the scripts of ``57ce2c9`` (repair on the global route, two antenna rounds)
under the make recipes of ``5d27685``, which make had already read. The
stages before do not read the changed files. A first attempt on ``b451293``
stopped in the tree stage (``scan_clock.tcl`` asked a removed delay cell for
its pin), which ``5d27685`` fixed.

Before detailed routing
-----------------------

At ss_100C_1v60 with placement parasitics after the tree, and on the global
route's parasitics after it:

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
   * - clk_core insertion, spread (ns)
     - 4.03 to 4.63, 0.59
     - 3.89 to 4.49, 0.60
   * - clk_cfg, rxa, rxb, tx latest (ns)
     - 4.55, 3.11, 3.56, 2.37
     - 4.76, 2.88, 3.06, 4.71
   * - scan_clk over all sinks, shift (ns)
     - 3.34 to 6.92 (tree study, before the trunks)
     - 4.36 to 5.66, skew 1.29
   * - setup after the tree, WNS / TNS (ns)
     - -0.40 / -34.6
     - -0.62 / -262.6
   * - hold after repair at ff, func / shift (ns)
     - +0.050 / -0.214
     - +0.049 / +0.049
   * - global route overflow
     - 185 (fifty rounds)
     - 0
   * - setup at global route, WNS / TNS (ns)
     - -1.85 / -129
     - -9.73 / -2,803
   * - antenna violations on the global route
     - not repaired
     - 2,660, then under 45 after 2,137 jumpers and 8,364 diodes

The clk_tx tree moved later, since its test mux sits in the write channel
about 1 mm from the ``clk_tx`` pin (review item C2). The setup miss at global
route is the class of path that r19 also missed by 13.4 ns routed: from an
input port's ``pend_cell`` registers to an output walker's ``slot_cell_q``
and ``address_q``, 3 mm apart, through a compare of the walker's next cell
against every input's pending cells. The repair on the global route made
this worse, not better. On run fg's global route (no repair) the same class
read -4.87 ns; a repair there reached -1.57 ns on the first route's
parasitics, but after legalization and a second full route it read -6.15 ns,
with a nand4_2 driving 0.37 pF at 6 ns of slew. In r20 the route stage left
719 pins over the slew or capacitance limit. The incremental router, which
would keep the repaired nets' neighbours in place, stopped with GRT-0228 in
that repair.

The path needs a structural fix: the outputs can compare against a copy of
the pending lists registered on their side, one cycle late, which only makes
a walker wait one cycle longer for a cell that has just been committed. That
is an RTL change with this report's path as its reason. It is written on the
branch ``pendfix`` (commit ``93f32ab``, 120 flops per output) and passed the
bench (17 of 17), ``make fifo-latency`` (11 cycles) and ``make four-state``,
but it is not on main: in the landing checks on a fresh clone, the detailed
placer crashed (signal 11 in ``checkPadding``) while legalizing the
untimed global placement of that netlist, so the flow step and the two after
it failed.

Detailed routing and sign-off
-----------------------------

Detailed routing started at 22:08 on 8 threads without a cap on its rounds.
It converged far more slowly than r19's:

.. list-table::
   :header-rows: 1

   * - rounds done
     - r19 markers
     - r20 markers
   * - 1
     - 87,383
     - 97,078
   * - 2
     - 55,727
     - 68,166
   * - 4
     - 12,080
     - 20,942
   * - 6
     - 1,872
     - 7,754
   * - 8
     - 628
     - 6,418
   * - 10
     - 406
     - 4,830

r19 ended its capped rounds at 80 markers. r20 had 4,830 after ten rounds
(about 97 minutes) and was still routing when the working session ended, so
it has no GDS, no sign-off verdict and no own-check results. The global route
had no overflow, so the difference lies with what r20 added before detailed
routing: 8,364 diodes and 2,137 jumpers, the repair's 648 plus 376 buffers
placed by legalization after the global route, and 719 pins over the slew
or capacitance limit. Where the markers sit was not read, since the router
writes its report only at the end. Run r20b routed a copy of r20's tree database without the repair on the
global route (``ROUTE_REPAIR`` unset, as the flow now runs), with the same
two antenna rounds (2,706 violations, 2,746 jumpers and 9,389 diodes), and
detailed routing capped for the comparison. Its global route had no
overflow and read -2.28 ns at ss (TNS -318 ns) against r20's -9.73 ns, so
the repair is now left out of the flow. Its markers after one, two, three and
four rounds were 110,716, 80,542, 75,936 and 26,856, no better than r20's.
The slow convergence therefore does not come from the repair; the diodes and
the denser west and south strips of the revised floorplan remain to be read
from the router's marker report, which neither run reached.
