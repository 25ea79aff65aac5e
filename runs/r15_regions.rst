r15: regions for the input ports and the register file
=======================================================

Run r15 (commit ``9c8556f``) is the first on the outline derived at RTL
freeze, with the die at 1.6:1, and adds two regions to those of r10: the
west strip for the input ports and the buffer manager, and the south strip
under the east half of the field for the register file. The input ports'
message registers, and the compare logic behind them, count as the
tracker's. A first try with a region of its own for the buffer manager, in
the lane above the free list and the link RAM, stopped global placement
(r13)::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum, and the HPWL has significantly worsened.

Before the message registers counted as the tracker's, their compare logic
went with the input ports into the west strip, and after the tree the
tracker's late-record compare (``g_in[2].u_in_port.msg[33]`` to
``u_event_tracker.ahead_late_record``) missed by 5.07 ns, zigzagging between
the two regions through 20 repeaters.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r15
   * - clk_core insertion, spread (ns)
     - 4.66 to 7.24, 2.58
     - 5.12 to 7.44, 2.31
   * - setup after the tree, WNS / TNS (ns)
     - -2.28 / -1,168
     - -1.26 / -311
   * - hold buffers, func / shift
     - 9,147 / not repaired
     - 9,167 / 1,016
   * - global route, flat 0.2, three iterations
     - 6,070
     - 8,763

The overflow moved: it is now vertical over both bank rows between x = 1,200
and 2,700 um (met2 6,885, met4 1,394). Almost every net in it joins a
register-file cell at y = 620 to 640 um, just under the south banks, to a
tracker cell at y = 1,650 to 1,780 um, above the north banks, for instance
counter increments into ``u_cfg_regs.inc_q`` and configuration into the
tracker. With the register file by the AXI pins and the tracker in the north
strip, those nets cross the whole field. The tracker therefore moves to the
south strip under the east half of the field, between the read lane and the
register file (r16).
