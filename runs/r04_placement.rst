r04 and r05: first placed timing
================================

Timing-driven global placement (r04) against plain global placement (r05),
both followed by ``repair_design``, ``repair_timing`` and legalization at the
slow corner, on the same netlist (48,885 cells, ``EVENTS`` 8).

.. list-table::
   :header-rows: 1

   * - clock
     - r04 WNS (ns)
     - r04 TNS (ns)
     - r05 WNS (ns)
     - r05 TNS (ns)
   * - clk_core
     - -1.099
     - -36.669
     - -1.634
     - -49.069
   * - clk_cfg
     - -2.318
     - -15.374
     - -2.456
     - -16.391
   * - clk_rxa, clk_rxb, clk_tx
     - +3.106, +3.437, +3.973
     - 0
     - +2.173, +2.692, +3.976
     - 0

The worst clk_core paths run through the output port's CRC register::

    Startpoint: g_out[0].u_out_port.crc_q[4]
    Endpoint: g_out[0].u_out_port.crc_q[19]
                     -1.10   slack (VIOLATED)

The 64-bit CRC step feeds the CRC register back into itself through the
whole XOR tree. The step is linear, so the data's share is now computed a
cycle ahead into its own register and only the state's share stays in the
loop. The trailer takes the CRC with the last word's share added.

The worst clk_cfg paths start at scan lockup latches and end at scan inputs
of register-file flops::

    Startpoint: scan_lockup_7_30 (negative level-sensitive latch clocked by clk_tx)
    Endpoint: u_cfg_regs.timeout_low_q[0]
                     -2.32   slack (VIOLATED)

These carry scan data only, which moves only while ``scan_en`` is high, and
the functional mode holds it low by case analysis, so the functional
constraints now exclude paths from the lockup latches.

The layout picture of r05 (``place.png``) shows the inputs at the west end,
the outputs at the east end, the write crossbar in the central channel, the
event tracker along the south side of the south bank row and the register
file by the south pins. The north strip is nearly empty, so the outline has
room for the tree and hold buffers. The slow-corner slew report listed 261
nets over the 1.5 ns limit after timing repair and legalization, most of them
reset and scan enable nets, so the place stage now runs ``repair_design``
again at its end.

Timing-driven placement was kept for the flow. CI places without it, since
its global placement then takes 48 s instead of 369 s.
