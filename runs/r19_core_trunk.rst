r19: hand-built core trunk
==========================

The builder's clk_core tree spread its sinks over 3.08 ns (4.96 to 8.05 ns
in r17), and hold repair paid for that with 12,948 buffers. Run r19 builds
the core trunk by hand in ``flow/clock.tcl`` and leaves the builder only the
other four clocks and the groups behind the core's clock gates. It starts
from the r17 placement and was routed to a GDS and signed off whole.

How the tree is built
---------------------

* Every clk_core sink comes off the mux output first. The builder then makes
  the cfg, rx and tx trees with its stock settings and no ``-clk_nets``, so
  that it still balances their gated branches (with ``-clk_nets``, clk_rxb's
  spread went from 0.20 to 0.86 ns).
* Each clock gate moves to the centre of its flops.
* The 4,764 ungated core flops go in 128 groups of at most 40, each driven by
  one clkbuf_16.
* The leaf buffers form 32 regions of four. Each region gets a repeater chain
  from the root that runs east or west along the south edge and then north,
  with a clkbuf_16 at least every 1,000 um. The runs along the edge share
  their repeaters, so the root buffer drives a few pins.
* The 132 gates go in groups of 16 on chains of their own, and a second
  builder call makes the trees behind them.
* The divider flops go on the root net, and the 20 SRAM clock pins on the
  nearest leaf net.
* After legalization, any branch more than 0.55 ns ahead of the latest core
  sink gets clkbuf_16 cells in front of it, three rounds at most, each
  legalized before the next measures.

A second builder call in one session stops with CTS-0065 unless it gets
``-wire_unit``, and it crashed placing dummy loads until
``-dont_use_dummy_load``. ``report_clock_skew`` crashes after legalization
here, so the stage's report leaves it out.

Figures
-------

At ss_100C_1v60 with placement parasitics, after setup repair:

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (builder)
     - r19 (own trunk)
   * - clk_core insertion, spread (ns)
     - 4.96 to 8.05, 3.08
     - 4.03 to 4.63, 0.59
   * - clk_cfg, rxa, rxb, tx latest (ns)
     - 8.03, 3.11, 3.56, 2.37
     - 4.55, 3.11, 3.56, 2.37
   * - setup after the tree, WNS / TNS (ns)
     - -1.309 / -423
     - -0.398 / -34.6
   * - hold buffers, func / shift
     - 12,948 / 139
     - 510 / 1,611
   * - hold after repair, func / shift (ns)
     - -0.071 / -0.808
     - +0.050 / -0.214 (``clk_cfg_out`` only)
   * - global route overflow, fifty rounds
     - 137 (r18)
     - 185
   * - setup at global route, WNS / TNS (ns)
     - -2.65 / -408 (r18)
     - -1.85 / -129

Variants on the way (all legal, before repair): a 16-tap H-tree from the
core centre gave 5.08 to 6.72 ns; direct chains to the regions with the
gates ahead of the taps, 2.21 to 4.90 ns; repeaters every 650 or 800 um,
1,200 um or larger gates were each slower than 1,000 um.

What limits insertion
---------------------

The port and mux take 0.40 ns, the root buffer's output is at 0.71 ns, and
each clkbuf_16 that drives 0.8 to 1.0 mm of met3 adds 0.50 to 0.65 ns. The
farthest sinks (the ``g_in[0]`` and ``g_in[1]`` FIFO-row gates and the core
flops at x about 200 um, y 1,300 to 2,100 um) lie 3.3 to 3.7 mm from the
clk_core pin at (1830, 0), so the clock reaches them at about 3.3 ns, and a
leaf buffer, a gate and the 168 to 256 flops behind a slot or tracker gate
add 1.5 to 2.3 ns. About 4.3 ns is then the floor with this pin and this
placement, so 3.5 ns stays out of reach. The levers left are a wider met4
trunk, cloned slot and tracker gates, core flops away from the far west
edge, and a clock pin nearer the middle of the die.

Routed and signed off
---------------------

.. image:: r19_route.png

Detailed routing took 56 minutes and left 80 markers (sign-off counts 77); 2,240 nets break
the antenna rule. The whole ``signoff run`` (``build/signoff/r19``, figures
in ``runs/signoff.csv``) used the constraints of commit ``947f1da``, so
shift mode holds ``rst_n`` and the locks static, but the database predates
the ``scan_out`` gate. Extracted, against r18:

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - clk_core insertion, skew at ss (own script)
     - 5.40 to 9.95, 4.55
     - 3.73 to 5.08, 1.35
   * - scan_clk insertion, skew at ss
     - 3.38 to 10.18, 6.80
     - 3.39 to 8.90, 5.51
   * - setup at ss / tt (ns)
     - -14.84 / -1.89
     - -13.39 / -0.41
   * - hold at ss / tt / ff, func (ns)
     - -2.23 / -1.26 / -0.74
     - -0.15 / -0.17 / -0.11
   * - shift recovery at ss (ns)
     - -24.2
     - met (rst_n static)
   * - hold in shift at ss (ns)
     - -2.23
     - -1.56 (rgray to the rptr synchronizers' first stage)
   * - router markers, DRC, LVS shorts
     - 33, 14, 7
     - 77, 39, 7
   * - antenna nets
     - 2,245
     - 2,240

The verdict was ``SIGNOFF FAIL``: crossings failed on the shift entry
described below, and sdc passed under a pending row that is now gone. The
other ten failing checks are open items in ``signoff/pending``.

The insertion grew from 4.63 ns placed to 5.08 ns extracted, and the skew
from 0.59 to 1.35 ns, since placement parasitics miss the routed clock
detours. Setup still fails by 13.4 ns from the same detours in the input
port strip as r18. The crossing entry for ``rst_n`` and the locks in shift
matched nothing once those inputs became static, so it is gone; crossings
then passed on r19's database (``--only crossings``).

Not run: the tree alone at the fast corner and in shift (the hold stage
covers both), and the enable nets that lengthen when the gates move.
