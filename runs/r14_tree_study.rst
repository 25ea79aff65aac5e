r14: clock tree study on the r11 placement
==========================================

The stock tree of r11 misses the core limits by far (clk_core 4.69 to
7.25 ns, spread 2.56 ns, against 3.5 and 0.6). We took the r11 placed
database and tried one change at a time, each following from a breakdown of
the latency by kind of sink. None of it is in the flow yet. The figures are
at ss_100C_1v60 with placement parasitics, before legalization unless noted.

Where the latency goes
----------------------

* The builder splits clk_core into a tree of 152 "macro" sinks (132 clock
  gates and the 20 SRAM clock pins) and one of 4,764 plain registers. The
  gates' clock pins arrive at 3.4 to 5.7 ns.
* Under each gate the tree takes 0.95 to 1.7 ns to its flops (173 to 256
  flops over up to 1.1 mm for the tracker slots and the output cell
  registers).
* To match the gated branches, latency balancing put eight clkbuf_16 in
  series ahead of all 4,762 plain registers (100 of its 107 delay buffers),
  and still left 2.56 ns of spread.
* The trunk alone is about 1 ns: 0.40 ns through the pin, the test mux and
  the root buffer, 0.97 ns after the 1.1 mm run north to the centre, about
  1.7 ns at the first split, then about 0.6 ns a level.
* ``-balance_levels`` is obsolete in this OpenROAD, and
  ``-delay_buffer_derate 0`` changed nothing.

Runs
----

.. list-table::
   :header-rows: 1

   * - variant
     - clk_core min to max (spread), ns
     - delay buffers
   * - stock stage
     - 4.69 to 7.25 (2.56)
     - 107
   * - macro clustering of 8 sinks within 250 um
     - 5.43 to 8.39 (2.96)
     - 68
   * - SRAM clock pins off the net during the tree, then on the nearest leaf
       net, with ``-no_insertion_delay``
     - 3.39 to 6.25 (2.87)
     - 0
   * - as above, plus one clkbuf_16 tap per array of gates, fed from the
       first two tree levels with a repeater past 700 um
     - 3.83 to 5.65 (1.82)
     - 0
   * - as above, plus a clkbuf_16 ahead of every leaf net that arrives more
       than 0.8 ns early, three rounds (563 buffers)
     - 4.46 to 5.65 (1.19)
     - 0

Through setup repair, the last variant gave clk_core 4.50 to 5.63 ns (spread
1.14 ns) and a setup WNS of -1.373 ns with TNS -231.9 ns, against -2.277 ns
and -1,168 ns for the stock stage. clk_cfg was 6.70 to 7.69 ns.

Why it is not in the flow
-------------------------

``-no_insertion_delay`` acts on every clock, and the rx trees lost their
balance (clk_rxb spread 0.82 ns against 0.5). One clkbuf_2 pad on the cfg
root adds about 2.1 ns where the stage expects a few hundred ps, so clk_cfg
stays near 7 ns, for a reason not found yet. The cfg tree picked up a slew of
2.45 ns at its third level (limit 1.5). The output ports' slot and FIFO-row
gates stay 0.5 to 1.2 ns late and set the maximum, and 3.5 ns looks out of
reach with the builder's structure: plain registers with no balancing already
arrive at 3.4 to 4.6 ns. The next step is a hand-built core trunk (an H-tree
from the middle of the die, with taps at the gate arrays and at the register
groups) under which the builder only makes the leaf clusters, and the rx, tx
and cfg trees built with the builder's own balancing.
