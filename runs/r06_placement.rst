r06: placement after the CRC split
==================================

The first placement with the output CRC step split into a data share taken a
cycle ahead and a state share in the loop, the lockup-latch paths bounded
like crossings, and a second slew repair at the end of the place stage.
Timing-driven global placement, ``EVENTS`` 8, ideal clocks, estimated wires.

.. list-table::
   :header-rows: 1

   * - clock
     - r04 WNS (ns)
     - r06 WNS (ns)
     - r06 TNS (ns)
   * - clk_core
     - -1.099
     - -0.589
     - -74.06
   * - clk_cfg
     - -2.318
     - +6.535
     - 0
   * - clk_rxa, clk_rxb, clk_tx
     - +3.106, +3.437, +3.973
     - +3.018, +3.299, +5.123
     - 0

clk_core is now within 5% of its period (-0.64 ns allowed at this stage).
The worst paths end in the event tracker's one-cycle-ahead stage, which
compares the next input's event number with every slot, and at the scan
outputs, which the functional mode times with the scan port budget of 10 ns::

    Startpoint: g_in[0].u_in_port.msg_valid
    Endpoint: u_event_tracker.allocated_equal
                     -0.59   slack (VIOLATED)
    Startpoint: g_in[0].u_in_port.g_row[14].row_word[11]
    Endpoint: scan_out[6] (output port clocked by clk_core)
                     -0.41   slack (VIOLATED)

The first needs the tracker's ahead compare to start from a registered copy
of the input's message valid. The second needs the chain script to end each
chain on a core flop near the south edge, by the scan output pins.

The slew report still lists 255 nets over 1.5 ns at the slow corner, 229 of
them leaves and trunk of the scan enable tree. The leaves group their flops
in name order, so a leaf's 48 flops can lie far apart after placement, and
``repair_design`` leaves the tree alone because the functional mode holds
``scan_en`` constant. The leaves must be regrouped by location after global
placement. The rest are the core reset leaves' test-mode bypass gates.
