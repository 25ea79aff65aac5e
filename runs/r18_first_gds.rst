r18: first routed block, GDS and whole sign-off run
===================================================

Run r18 takes the r17 hold database (placement, trees and hold repair of
commit ``773e6df``) through global and detailed routing, fill and the GDS,
and gives it the first whole ``signoff run``. The verdict was
``SIGNOFF FAIL``, because thirteen rows of ``signoff/pending`` named checks
that now pass. Those rows are gone, and the eleven checks that fail stand
there with their figures.

.. image:: r18_route.png

The picture shows met2 (blue), met3 (green), met4 (orange) and met5 (grey)
of the GDS. The input port strip on the west edge and the south strip are
dark with met2 and met3, and the column gaps carry the read crossbar's
address nets north and south.

Routing
-------

In r17 the router dropped one clock net's non-default rule after each set
of rounds and started over, and the reroute after antenna repair did that
until the stage's time-out. We now take the rules off the clock nets before
global routing and give it fifty rounds in one pass::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1302173        503136           38.64%             0 /  0 /  0
    met2           1247237        428746           34.38%             0 /  1 /  1
    met3            886613        271177           30.59%             2 /  1 / 49
    met4            576848         91994           15.95%             0 /  4 / 87
    Total          4012871       1295053           32.27%             2 /  6 / 137
    stage groute: 894 s

With ten rounds and no rules the overflow was 784. Antenna repair at global
route reinserted 11,896 diodes and rerouted 23,827 nets, and that reroute
had not ended after 40 minutes, so repair moved behind detailed routing.

Detailed routing took 50 minutes on eight threads: 90,131 markers after the
first pass, 12,817 after the fourth and 39 after the tenth (7 metal
spacing, 32 shorts). The antenna check then found 2,245 nets over the ratio.
One round of repair put in 10,258 diodes, whose legalization moved
neighbouring cells under the routes, and the router then stood at 7,961
markers after seven passes, so we stopped it. The flow now counts antennas
after detailed routing and repairs none, and the signed database is the one
before that round.

Sign-off
--------

The whole run took 45 minutes at ``-j 3`` (the output folder is
``build/signoff/r18a``, the figures are in ``runs/signoff.csv``). Lock,
design, size, structure, equivalence, RTL, crossings, placement, macros,
grid, corners, parasitics, constraints, exceptions, bench, coverage,
mutants, faults and goals pass. The open items:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, setup
     - func ss_100C_1v60 -14.84 ns (3,115 endpoints), tt -1.89 ns; ff met
   * - slack, hold
     - -2.23 ns at ss and -1.26 ns at tt into the SRAM data inputs, -0.74 ns
       at ff_n40C_1v95 (scan hops)
   * - slack, shift
     - recovery -24.2 ns from ``rst_n`` (1,850 endpoints), setup -10.0 ns
       from ``rst_n`` to a clock gate, output hold -1.11 ns
   * - electrical
     - 5,730 pins over the slew limit and 1,133 over capacitance at ss
       (worst 14.1 ns, 1,246 fF); 45 ports reach logic with no buffer
   * - clocks
     - clock slew 777 ps against 150 ps at tt; scan_clk port skew 2.44 ns
       against 1.2 ns
   * - routing, LVS, DRC
     - 33 router markers and 8 shorts in the database, 7 shorts in LVS,
       8 metal1 markers and 6 npc.2 in DRC
   * - antenna
     - 2,245 nets
   * - gatesim, power, IR
     - every run stops at the bench's check that ``scan_out`` stays low in
       functional mode
   * - sdc
     - the scan_clk input delay in func ends 3.74 ns after the mean clock
       arrival, where at least 10 ns is asked

Worst path per mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, ss_100C_1v60
     - -14.84, ``g_in[1]`` pend_cell[6] to ``g_out[1]`` address_q[7]
     - -2.23, write crossbar bank_wr_data[18] to ``u_bank0`` din0[18]
   * - func, tt_025C_1v80
     - -1.89, ``g_in[1]`` frag_active to msg_valid
     - -1.26, the same SRAM input
   * - func, ff_n40C_1v95
     - +2.84
     - -0.74, ``g_in[1]`` row_word[17] to ``g_in[2]`` row_word[23] SCD
   * - shift, ss_100C_1v60
     - -10.02, ``rst_n`` to the timeout_high clock gate
     - -2.23, the SRAM input above
   * - shift, tt_025C_1v80
     - -4.01, the same
     - -1.26, the SRAM input above
   * - shift, ff_n40C_1v95
     - -1.39, the same
     - -0.74, the scan hop above

Diagnosis
---------

The setup miss is routing, not logic. On the worst path an a221oi_1 drives
176 fF into a two-pin net whose pins lie 67 um apart: in the DEF that net
runs on met1 and met2 from y = 399 um to y = 634 um and from x = 218 um to
x = 431 um around the crowded input port strip. The same detours explain
the slew and capacitance misses, and global-route parasitics had shown only
-2.65 ns. The router left most of its markers in the same strip near
(380, 1115) um. Met1 carries 3.53 m of the 9.02 m of wire, and met4 only
0.63 m.

Hold at ss and tt fails at the SRAM data inputs because hold was repaired
at ff alone, and at ss the SRAM clock pin arrives 4.05 ns after the write
crossbar's flop (9.95 ns against 5.90 ns on the worst path). Recovery in shift follows ``rst_n`` through its test
bypass into 1,850 reset pins, whose net the repair never buffered to the
limit.

The gate-level runs fail because the RTL ties ``scan_out`` low and the
bench checks that, while the stitched chains end on a core flop
(``g_out[1]`` tail_bank_q) that toggles in functional mode.

The npc.2 markers sit where and2_0 abuts o21ai_0 or nand2_1, so the conb_1
padding alone does not cover them.

Own checks on r18 (``make own-checks`` with r18's extracted SPEF): floorplan
pass (utilization 47.5%, outline 1.599), scan shift pass (eight chains of
2,042 and 2,043 flops), four-state pass, FIFO-to-FIFO 11 cycles pass, clock
skew fail (clk_core 5.40 to 9.95 ns, skew 4.55; scan_clk skew 6.80).

Next steps
----------

* Less density and more layers in the input port strip: a larger strip or a
  density cap, and layer adjustments that move long nets to met3 and met4.
* The core tree of the r19 study, which cuts the hold buffers from 12,948
  to 510 in func.
* Hold repair at ss and tt as well as ff, and a buffered ``rst_n`` bypass.
* Gate each ``scan_out`` with ``test_mode`` at the chain end, so that the
  netlist matches the RTL's tied-low outputs in functional mode.
* Diodes before routing, on the SRAM inputs and the long nets.
* Placement padding for and2_0 beside o21ai_0 and nand2_1.
