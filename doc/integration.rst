evb_slice integration notes
===========================

``evb_slice`` is one flat hard block on sky130hd, 3.65 mm by 2.29 mm, with
ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. The chip places
two of them. Ports and registers are specified in the interface
specification, and the floorplan and clocking in the design plan. These notes
cover what the chip needs to place, connect and time the block.

Sizes and budgets are those of the design plan, and every timing figure that
rests on the SRAM model is an estimate, since the macro has a typical Liberty
view only.

Views
-----

``make views`` writes the views below from the final database into the
build folder's ``views`` directory. None of them is committed. The first
build was made from run r19 and is described in that run's views record.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``evb_slice.gds``
     - routed block with the SRAMs
   * - abstract
     - ``evb_slice.lef``
     - outline, signal pins in the order of the pin table below, obstructions
       over the whole block on li1 to met5, ``VPWR`` and ``VGND`` pins at the
       met5 strap ends on the east and west edges
   * - timing model
     - ``evb_slice_MODE_CORNER.lib``
     - one for each mode (``func``, ``shift``) and corner (``ss_100C_1v60``,
       ``tt_025C_1v80``, ``ff_n40C_1v95``), from the routed and extracted
       block, clock insertion included and no derate
   * - netlist
     - ``evb_slice.v``, ``evb_slice.pg.v``
     - the routed netlist with scan chains and the SRAMs as instances, without
       and with supply pins. The second keeps taps and decaps for layout checks
   * - parasitics
     - ``evb_slice_CORNER.spef``
     - extracted from the routed block with the kit's maximum, nominal and
       minimum rules
   * - constraints
     - ``evb_slice_func.sdc``, ``evb_slice_shift.sdc``
     - one file per mode, as read on the routed block, with the port budgets
       below

Each timing model is written in an OpenROAD session that holds only its own
corner and mode, because a second corner in the same session gives the fast
model the slow clock latency. The models leave out the block's driving cells
and its on-chip variation derates, which the chip applies with its own.

The register port has no arcs in the timing models. OpenROAD drops every
path of a generated clock from the model, and ``clk_cfg_out`` is one, so the
chip must time ``s_axi_*`` and ``clk_cfg_out`` from the netlist, SPEF and
SDC. ``make views-check`` reads the abstract and the models as the chip does,
abuts two slices and compares a few arcs with the block's own timing.

The stop-restart and reset-timing reports are handed over with the views.

Placement and abutment
----------------------

The north edge has no pins. Two slices abut along their north edges, with the
second one mirrored (MX), so that the pair forms a block of about 3.65 mm by
4.58 mm. Mirroring in X keeps the input links on the west and the output links
on the east of both slices, and the south-edge pins of each slice face outward.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
   * - west, north to south
     - ``in0_*``, ``clk_rxa``, ``rxa_lock``, ``in1_*``, ``in2_*``, ``clk_rxb``,
       ``rxb_lock``, ``in3_*``
   * - east, north to south
     - ``out0_*``, ``clk_tx``, ``tx_lock``, ``out1_*``
   * - south, west to east
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``scan_clk``,
       ``clk_core`` (at the middle), ``clk_cfg_out``, ``s_axi_*``,
       ``scan_out``
   * - north
     - none

Signals route on met1 to met4 inside the block, and met5 carries only the
power grid. The supply pins ``VPWR`` and ``VGND`` are the ends of the met5
straps on the east and west edges, at a pitch of about 135 um per net. The
chip connects them on both edges, which also joins the two abutted slices to
one supply on each side. The block's static IR drop is held to 3% per rail
measured from those strap ends, with 6 mW in each SRAM. This is the block's
own share, and the chip's drop up to the strap ends adds to it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - the chip provides
     - edge
   * - ``clk_core``
     - 78.125 MHz
     - the chip clock generator
     - south, middle
   * - ``clk_rxa``
     - 62.5 MHz
     - input PHY A, for inputs 0 and 1
     - west
   * - ``clk_rxb``
     - 62.5 MHz
     - input PHY B, for inputs 2 and 3
     - west
   * - ``clk_tx``
     - 62.5 MHz
     - output PHY, for both outputs
     - east
   * - ``scan_clk``
     - 25 MHz
     - the tester, used only while ``test_mode`` is high
     - south, beside ``clk_core``

The rx, tx and core clocks are asynchronous to each other, and the block
treats them so. A PHY clock may stop at any time, provided its lock input goes
low no later than the clock stops. The SRAMs use the falling edge of
``clk_core``, and the block is timed with a 50% duty cycle on it.

``clk_cfg`` is not a port. It is ``clk_core`` divided by two inside the block
and leaves on ``clk_cfg_out``.

Register port and ``clk_cfg_out``
---------------------------------

The AXI4-Lite port ``s_axi_*`` is timed against ``clk_cfg_out`` at its pin,
with 14 ns outside in each direction. ``clk_cfg_out`` is driven from the leaf
level of the block's register clock tree and is parked low while the core is
in reset.

``clk_cfg_out`` must clock only this slice's own register bridge. The divider
restarts on an unknown ``clk_core`` edge after each reset, so the two slices
have unrelated ``clk_cfg_out`` phases, one core cycle (12.8 ns) apart in the
worst case. A fabric clocked from one slice's ``clk_cfg_out`` would see the
other slice's AXI signals 12.8 + 14 = 26.8 ns after that slice's edge, past
the 25.6 ns period. The chip must therefore place an asynchronous crossing
between each slice's bridge and the shared register fabric. The block's
signoff covers the timing on its side of the bridge only.

Resets and lock inputs
----------------------

.. list-table::
   :header-rows: 1

   * - input
     - active
     - minimum low
     - effect
   * - ``rst_n``
     - low, asynchronous
     - 32 ns
     - the whole slice
   * - ``rxa_lock``, ``rxb_lock``
     - low, asynchronous
     - 2 ns
     - inputs 0 and 1, or 2 and 3, as under link loss
   * - ``tx_lock``
     - low, asynchronous
     - 2 ns
     - both outputs, as under link loss

Each reset is asserted asynchronously and released through a synchronizer on
its own clock inside the block, so the chip needs no synchronizer of its own
and ``rst_n`` may be released at any time. A pulse of the minimum length acts
in full whether or not the clock runs. The lock inputs are high while the PHY
clock runs cleanly. After ``rst_n`` rises, the links take or send their first
word within 64 cycles of their own clocks, and the register port answers
within 16 cycles of ``clk_cfg_out``. While a reset acts, no port behind it
takes or sends a transfer.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``test_mode``
     - high in every test mode; all clocks become ``scan_clk``, the lock inputs
       are ignored and every flop is reset by ``rst_n`` alone
   * - ``scan_en``
     - high while shifting; it also opens the clock gates
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight chains of about 1,690 flops each, within 5% of each other
   * - ``scan_clk``
     - 25 MHz shift clock

The block has two timed modes, ``func`` (``test_mode`` and ``scan_en`` low)
and ``shift`` (both high). ``rst_n`` must be high while shifting. The scan
ports are timed with 10 ns outside in both modes.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - load
   * - ``inN_*``
     - ``clk_rxa`` (N = 0, 1), ``clk_rxb`` (N = 2, 3)
     - 6.4 ns
     - 6.4 ns
     - 10 fF
   * - ``outN_*``
     - ``clk_tx``
     - 7.2 ns
     - 7.2 ns
     - 10 fF
   * - ``s_axi_*``
     - ``clk_cfg_out`` at its pin
     - 14.0 ns
     - 14.0 ns
     - 20 fF
   * - ``scan_*``
     - ``scan_clk``
     - 10.0 ns
     - 10.0 ns
     - 10 fF

Every input is driven by ``sky130_fd_sc_hd__buf_4`` in the block's
constraints. The link port delays count from the mean arrival of the link
clock at the block's port registers, and the Liberty view carries the block's
clock insertion, so chip timing can use it directly. Every link and AXI port
meets a flop close to its pin.

What the chip provides
----------------------

- ``clk_core``, ``clk_rxa``, ``clk_rxb``, ``clk_tx`` and ``scan_clk`` at the
  pins listed above, with external delays within the port budgets.
- Lock inputs that fall no later than their PHY clock stops and rise only once
  it runs cleanly, and a ``rst_n`` of at least 32 ns.
- An asynchronous crossing between each slice's register bridge, clocked from
  that slice's ``clk_cfg_out``, and the shared register fabric.
- ``VPWR`` and ``VGND`` at the met5 strap ends on both the east and west edges,
  with its own IR drop kept within the chip's share.
- No chip routing over the block on met1 to met5, and the second slice abutted
  at the north edge in MX.
- Scan control that holds ``test_mode`` and ``scan_en`` low in functional
  operation.
