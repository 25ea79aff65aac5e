Hand-off views from r19
=======================

We built the hand-off views from the r19 final database (``final.odb``,
``final.gds`` and ``final.v`` of r19 with its SRAM views) in a build folder
of our own, with ``make views`` on one thread per session and upstream
stages held old with ``make -o``. Every session finished, and none of the
files is committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - size
     - session time
   * - GDS
     - ``evb_slice.gds``
     - 171 MB
     - copy
   * - abstract and netlists
     - ``evb_slice.lef``, ``evb_slice.v``, ``evb_slice.pg.v``
     - 83 kB, 11.7 MB, 22.2 MB
     - 15 s
   * - parasitics
     - ``evb_slice_CORNER.spef``, three corners
     - 131 to 136 MB each
     - 39 s each
   * - timing models
     - ``evb_slice_MODE_CORNER.lib``, two modes at three corners
     - 249 kB (func), 303 kB (shift)
     - 50 to 59 s each
   * - constraints
     - ``evb_slice_func.sdc``, ``evb_slice_shift.sdc``
     - 180 kB, 195 kB
     - 100 s, 87 s

The abstract holds 408 signal pins and the supply pins, with obstructions
over li1 to met5 and both wells. ``VPWR`` has 82 strap ends and ``VGND`` 84
on each of the east and west edges, all on met5. The obstructions stop at
y = 2,276.88 um, 11.6 um short of the north edge, which holds no shape of the
block.

Abutment
--------

``make views-check`` reads the tech LEF, the abstract and all six models
into OpenROAD, places two slices in one chip block and compares their pins.
With the second slice abutted on the north edge in MX, as the integration
notes place the pair, the check found:

.. code-block:: text

   views_check VPWR 82 pins on the east edge, 82 on the west
   views_check VGND 84 pins on the east edge, 84 on the west
   views_check pair slice0 pins on the seam: 0
   views_check pair slice1 pins on the seam: 0
   views_check pair west edge: 332 strap ends, least spacing between nets 24.00 um
   views_check pair east edge: 332 strap ends, least spacing between nets 24.00 um
   views_check beside R0: 0 supply pins unmatched, 280 signal pins on the seam
   views_check beside MY: 0 supply pins unmatched, 272 signal pins on the seam

Every strap end on one edge has one of the same net and layer at the same y
on the other edge, so a chip grid on either side meets every strap. Across
the seam of the MX pair, the two slices' top VGND straps face each other
40 um apart, and the nearest ends of different nets are 24 um apart. The
pair therefore has no regular strap pitch across the seam, and the chip
must join each strap end rather than run one grid straight through.

We also tried the two slices side by side on the east edge, unmirrored and
in MY. The supply pins line up in both (same layer, same y, same net), but
280 or 272 link pins would sit on the seam where the chip cannot reach
them. The north edge is therefore the only abutting edge, and the chip grid
joins both slices on the east and west edges.

The bad case (``tests/cases/views_supply_pin_shifted.awk``) moves one west
``VPWR`` pin 10 um north. The check then fails as it should:

.. code-block:: text

   views_check VPWR at met5 y 73.68 to 76.88 on the west edge has no strap end opposite FAIL

Arc comparison
--------------

``flow/views_arcs.tcl`` times a few ports of each interface on the r19
database in one session per corner, with that corner's SPEF and the model's
own conditions: port delays of zero from the port's clock, no driving cell,
no derate, and 10 fF on the outputs that are compared. ``views_check``
reads the matching arcs from ``evb_slice_func_CORNER.lib``, looks the output
tables up at 10 fF, and fails on a difference over 20 ps. We ran it at ss
and ff.

The first version of the session ran for over 12 minutes without
finishing. Two things made it slow. Each query from a port ran on stale
timing, and a ``find_timing_paths -from`` before a full update ran for
minutes. After one ``report_wns`` the same query took 0.1 s. The session
also reset the derates between two passes, which needs a second full delay
calculation. It now skips the SDC's derates as it reads them, makes every
port change first, updates once and then takes the worst path of each port
and edge (``-group_path_count 1 -endpoint_path_count 1``). Clock insertion
comes from ``report_clock_latency``, which is what the model records.

.. list-table::
   :header-rows: 1

   * - run
     - arcs session
     - ``make views-check``
   * - before
     - over 12 min, unfinished
     - not reached
   * - after
     - 43 s (ss), 41 s (ff), one thread each
     - 45 s in all with ``-j2``

Every input arc and every clock insertion matched the block to the
picosecond at both corners. Every output arc that we compared missed:

.. code-block:: text

   out0_data[0]   rising_edge          clk_tx   rise     2.898     3.370    -0.472
   views_check ss_100C_1v60 arc {out0_data[0]} rising_edge clk_tx rise differs by -0.472 ns FAIL
   views_check: FAIL: 18 findings

The model is optimistic wherever the port net inside the block is long.
``write_timing_model`` builds an output table from the block's arrival at
the load it was written with (the net plus the SDC's 10 fF, which stays in
place) and shifts it along the driver's own load table. The chip then
indexes the table with its own load only, so the block's wire is dropped.
The Liberty value at the pin's own capacitance (98.9 fF for
``out0_data[0]`` at ss) equals the block's timing to 1 ps, which confirms
this. ``out0_data[0]`` has no buffer at its pin. The error shrinks with the
net, so the fix is a buffer beside every output pin in the flow, or output
tables written from the real load. Neither file is part of this change.

Liberty and block values in ns, difference Liberty less block, at ss
(``ss_100C_1v60``):

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - clock
     - edge
     - Liberty
     - block
     - difference
   * - ``in0_data[0]``
     - setup
     - ``clk_rxa``
     - rise / fall
     - 1.247 / 0.754
     - 1.247 / 0.754
     - 0.000 / 0.000
   * - ``in0_data[0]``
     - hold
     - ``clk_rxa``
     - rise / fall
     - -1.151 / -0.534
     - -1.151 / -0.534
     - 0.000 / 0.000
   * - ``in0_valid``
     - setup
     - ``clk_rxa``
     - rise / fall
     - 2.525 / 2.044
     - 2.525 / 2.044
     - 0.000 / 0.000
   * - ``in1_last``
     - setup
     - ``clk_rxa``
     - rise / fall
     - 2.820 / 1.776
     - 2.820 / 1.776
     - 0.000 / 0.000
   * - ``in2_data[31]``
     - setup
     - ``clk_rxb``
     - rise / fall
     - 2.372 / 1.392
     - 2.372 / 1.392
     - 0.000 / 0.000
   * - ``in3_valid``
     - hold
     - ``clk_rxb``
     - rise / fall
     - -1.546 / -1.081
     - -1.546 / -1.081
     - 0.000 / 0.000
   * - ``rxa_lock``
     - setup
     - ``clk_rxa``
     - rise
     - 1.276
     - 1.276
     - 0.000
   * - ``out0_ready``
     - setup
     - ``clk_tx``
     - rise / fall
     - 0.825 / 0.516
     - 0.825 / 0.516
     - 0.000 / 0.000
   * - ``out1_ready``
     - hold
     - ``clk_tx``
     - rise / fall
     - 1.402 / 0.985
     - 1.402 / 0.985
     - 0.000 / 0.000
   * - ``in0_ready``
     - clock to output
     - ``clk_rxa``
     - rise / fall
     - 3.063 / 3.096
     - 3.246 / 3.245
     - -0.184 / -0.149
   * - ``in3_ready``
     - clock to output
     - ``clk_rxb``
     - rise / fall
     - 5.480 / 5.300
     - 5.397 / 5.242
     - 0.083 / 0.057
   * - ``out0_data[0]``
     - clock to output
     - ``clk_tx``
     - rise / fall
     - 2.898 / 2.875
     - 3.370 / 3.159
     - -0.472 / -0.285
   * - ``out1_data[63]``
     - clock to output
     - ``clk_tx``
     - rise / fall
     - 3.169 / 3.049
     - 3.226 / 3.090
     - -0.057 / -0.041
   * - ``out0_valid``
     - clock to output
     - ``clk_tx``
     - rise / fall
     - 2.629 / 2.689
     - 2.730 / 2.774
     - -0.101 / -0.085
   * - ``clk_core``
     - insertion, min / max
     - ``clk_core``
     - rise
     - 0.660 / 4.734
     - 0.660 / 4.734
     - 0.000 / 0.000
   * - ``clk_rxa``
     - insertion, min / max
     - ``clk_rxa``
     - rise
     - 2.163 / 2.477
     - 2.163 / 2.477
     - 0.000 / 0.000
   * - ``clk_rxb``
     - insertion, min / max
     - ``clk_rxb``
     - rise
     - 2.915 / 3.355
     - 2.915 / 3.355
     - 0.000 / 0.000
   * - ``clk_tx``
     - insertion, min / max
     - ``clk_tx``
     - rise
     - 1.744 / 1.893
     - 1.744 / 1.893
     - 0.000 / 0.000

The session times every listed port at both edges, for setup and hold.
The table above shows part of the ss report. Its remaining rows and the
falling clock edges also match exactly. ``rxa_lock`` has a setup arc for
the rising input only, and neither the model nor the block has a path for
the other three. At ff the inputs and clocks match exactly as well, and the
outputs miss by -0.183 ns (``out0_data[0]``, rise) to +0.037 ns
(``in3_ready``, rise).

No ``s_axi_*`` port and not ``clk_cfg_out`` has any arc in the func models
(the check counts 0). ``write_timing_model`` drops every path of a generated
clock, and the register port is timed against the forwarded clock, so the
chip must time it flat from the netlist, SPEF and SDC.

``make views-check-case`` passes. The bad case with the shifted ``VPWR``
pin ends with the line above, and a view folder without
``evb_slice_func_ss_100C_1v60.lib`` stops with
``views_check: FAIL: no file .../no_lib/evb_slice_func_ss_100C_1v60.lib``.

Not checked
-----------

- The output arcs, which fail as above, so ``make views-check`` fails on r19.
- The arcs at the tt corner, and every arc of the shift models beyond
  loading them.
- The register port, which has no arcs to compare.
- The GDS against the abstract (it is a copy of the flow's stream).
- The SDC views in a chip-level session.
