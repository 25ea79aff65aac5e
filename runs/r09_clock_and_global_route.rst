r09: first clock trees and global route
=======================================

The clock and route stages on the placed database of r06 (md5 e20946cb),
with ``clock_tree_synthesis`` from the five test muxes, the divider moved to
the core root, ``clk_cfg_out`` tapped from the cfg leaf nearest its pin, the
SDC read again with the tree built, then setup repair at the slow corner and
hold repair at the fast one. The stage took 392 s.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, min to max (ns)
     - spread (ns)
     - limit, insertion / skew (ns)
   * - clk_core
     - 4.77 to 7.18
     - 2.41
     - 3.5 / 0.6
   * - clk_cfg
     - 4.57 to 7.12
     - 2.55
     - 3.5 / 0.5
   * - clk_rxa
     - 2.90 to 3.18
     - 0.28
     - 3.0 / 0.5
   * - clk_rxb
     - 2.67 to 2.97
     - 0.30
     - 3.0 / 0.5
   * - clk_tx
     - 3.35 to 4.15
     - 0.81
     - 3.0 / 0.5

After the tree, setup at ss_100C_1v60 was -1.199 ns on clk_core (TNS
-612.8 ns) and -1.030 ns on clk_cfg; the link clocks met. Hold at
ff_n40C_1v95 was positive on every clock after repair, which added 11,858
buffers. Part of that chased a false AXI-output hold miss of -4.94 ns, which
comes from loading both corners in one session (with the fast corner alone
the worst is +0.115 ns), and part comes from the core skew.

The tree builder splits the SRAM and clock-gate sinks from the plain
registers and balances them with about 104 delay buffers; about five levels
sit at the register root, at about 0.5 ns each at the slow corner. Ten
variants of the builder's settings gave spreads from 1.5 to 10 ns, so the
core trunk must be built by the flow itself, with taps near the register
groups, before the builder runs below them.

Global routing did not converge. Two runs were stopped in the overflow loop
(16 and 21 minutes). A short run with two extra iterations reported::

    total overflow 20,981: met1 7,237, met2 9,201, met3 1,777, met4 2,766

Average use was 24%, but 16,637 of the overflow lies over the data banks,
where the capacity is zero, and 2,289 in the write channel and 455 in the
column gaps. The nets involved are mostly the tracker's slot read bus
(``u_event_tracker.read_desc``), the bank write data and the tracker's slot
clock nets, worst over banks 0, 1, 4 and 5. r06 placed the event tracker in
the central write channel, where the plan keeps only the write crossbar, so
its buses to the outputs and the write buses compete for the channel and the
router spills over the macros (R13: the gaps themselves are not the main
problem). The next placement must hold the tracker in the north strip, as
the plan's floorplan puts it, with a region or blockages, and keep the
channel for the crossbar.

No detailed route, fill, final database or GDS was made, so the router's DRC
count and the antenna count are not known.

A first try at that region (``odb::dbRegion_create`` over the north strip
west of the link RAM, inclusive and then exclusive, with the tracker's 2,155
named registers as its group) placed globally but failed legalization on 21
cells outside the group (``DPL-0036``), so it is not in the flow yet.
