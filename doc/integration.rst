evb_slice integration notes
===========================

``evb_slice`` is one flat hard block on sky130hd, with a die of 3,661.57 um
by 2,288.48 um and ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside.
The chip places two of them, abutted on their north edges. Ports, formats and
registers are specified in *evb_slice interface*, and the floorplan, clocking
and budgets are derived in *evb_slice design plan*.

The block is not signed off. Release 1.0 is commit ``e2dfca2`` (release run
r22b, record *r22 and r22b: whole sign-off runs from clean clones*). The
latest block that passed the sign-off command is r29c (record *r27 to r29c:
link clock muxes at their pins, and the ECO's last antennas and slew pins*),
of the RTL of commit ``ebc4d16``; the open items below carry its figures.
The current RTL differs from it in the behaviours at the ports that
*evb_slice interface* states and the bench's ``test=held`` checks. Its
layout trials (record *t1 to g2: the tracker's compares and ABC's view of
them*) have reached a detailed route without violations (g1, of
``56cfda1``), which read -0.994 ns of setup at ss after the global route's
repair, before the ECO. No finished layout or view of the current RTL
exists yet.
Sections that still quote r19 (the clock table and the timing models)
describe the views built from r19 and have not been redone except where
they say so. Every timing figure through an SRAM is an estimate, because the
macro has only a typical Liberty view.

Views
-----

``make views`` writes the views below from the final database into the
build folder's ``views`` directory. None of them is committed. The first set
was built from r19 and is described in the run record *Hand-off views from
r19*.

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
     - outline, 408 signal pins in the order of the pin table below,
       obstructions on li1 to met5 and both wells, ``VPWR`` and ``VGND``
       pins at the met5 strap ends on the east and west edges
   * - timing model
     - ``evb_slice_MODE_CORNER.lib``
     - one for each mode (``func``, ``shift``) and corner (``ss_100C_1v60``,
       ``tt_025C_1v80``, ``ff_n40C_1v95``), from the routed and extracted
       block, with clock insertion and without derates
   * - netlist
     - ``evb_slice.v``, ``evb_slice.pg.v``
     - the routed netlist with scan chains and the SRAMs as instances,
       without and with supply pins. The second keeps taps and decaps for
       layout checks at the chip
   * - parasitics
     - ``evb_slice_CORNER.spef``
     - extracted from the routed block with the kit's maximum, nominal and
       minimum rules
   * - constraints
     - ``evb_slice_func.sdc``, ``evb_slice_shift.sdc``
     - one file per mode, as read on the routed block

Each timing model is written in an OpenROAD session that holds only its own
corner and mode, because a second corner in the same session gives the fast
model the slow clock latency. The models leave out the block's input drivers,
its port loads and its on-chip variation derates, which the chip applies
with its own. An output arc's load index counts the model pin's capacitance
(the port wire inside the block, up to 88 fF on ``in0_ready``) as a chip's
timer does, so the chip adds only its own load.
``make views-check`` reads the abstract and the models as the chip does,
abuts two slices and compares a sample of arcs with the block's own timing.
The stop-restart and reset-timing reports are handed over with the views.

Placement and abutment
----------------------

Signals route on met1 to met4 inside the block, and met5 carries only the
power grid. The abstract obstructs every layer up to met5, so the chip must
not route over the block.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - count
   * - west, north to south
     - ``in0_*``, ``clk_rxa``, ``rxa_lock``, ``in1_*``, ``in2_*``, ``clk_rxb``,
       ``rxb_lock``, ``in3_*``
     - 144
   * - east, north to south
     - ``out0_*``, ``clk_tx``, ``tx_lock``, ``out1_*``
     - 136
   * - south, west to east
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``scan_clk``,
       ``clk_core`` (at the middle), ``clk_cfg_out``, ``s_axi_*``,
       ``scan_out``
     - 128
   * - north
     - none
     - 0

The second slice sits on top of the first with its north edge on the seam,
mirrored in X (MX), so that the pair is 3,661.57 um by 4,576.96 um. The
input links stay on the west and the output links on the east of both
slices, and each slice's south pins face outward. Note that the mirrored
slice's west and east pins run in the opposite order, so its ``in3_*`` is
the northernmost link of the pair.

The views check placed the r19 pair this way and found no pin of either
slice on the seam. We also tried the slices side by side on the east edge,
unmirrored and in MY. The supply pins lined up, but 280 or 272 link pins
then sat on the seam where the chip cannot reach them, so the north edge is
the only edge that abuts.

Supply
------

The grid has met1 rails in the cell rows, met4 straps running north-south
and met5 straps running east-west across the whole block, SRAMs included.
The block's supply pins are the ends of the met5 straps on the east and west
edges.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per net
   * - met5
     - east-west, to both die edges
     - 3.2 um
     - 54.4 um
   * - met4
     - north-south, stopped at the SRAM halo
     - 1.6 um
     - 54.4 um
   * - met1
     - rails in the cell rows
     - 0.48 um
     -

``VPWR`` and ``VGND`` alternate, so a strap of the other net lies every
27.2 um and the gap between the two nets is 24.0 um. In the r19 abstract
each edge carries 41 ``VPWR`` straps, from y = 63.68 um, and 42 ``VGND``
straps, from y = 36.48 um to 2,266.88 um (lower edges), each pin 3.2 um
long. The abstract lists every strap end twice, as two
identical shapes, which is why the views record counts 82 and 84 pins an
edge. Every strap end on one edge has one of the same net at the same y on
the other edge.

The chip connects the strap ends on both the east and the west edge, which
also joins the two slices of the pair to one supply on each side. Across the
seam the two slices' top ``VGND`` straps face each other and the nearest
ends of different nets are 24 um apart, so the pair has no regular strap
pitch there, and the chip must join each strap end rather than run one grid
straight through.

The specification's static IR-drop limit of 3% per rail (48 mV at 1.60 V,
with 6 mW in each SRAM) is the block's own share, measured from the strap
ends. The chip's drop from its supply to the strap ends is not part of it and
adds to it, so the chip grid needs a share of its own on top of the 48 mV.
The plan budgets about 100 mW for the block (62.5 mA), which is an estimate.
In r22b the sign-off run measured 170.6 mW on the bench's workload at tt
(activity from the final netlist, SRAM power as the configuration states,
glitches left out) and a static drop of 0.60% on VPWR (10.8 mV) and 0.57% on
VGND (10.2 mV), worst at ``u_bank5``, with the supplies ideal at the met5
strap ends.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock pin
     - frequency
     - source
     - edge
   * - ``clk_core``
     - 78.125 MHz (12.8 ns)
     - chip clock generator
     - south, middle
   * - ``clk_rxa``
     - 62.5 MHz (16.0 ns)
     - input PHY A, for inputs 0 and 1
     - west
   * - ``clk_rxb``
     - 62.5 MHz (16.0 ns)
     - input PHY B, for inputs 2 and 3
     - west
   * - ``clk_tx``
     - 62.5 MHz (16.0 ns)
     - output PHY, for both outputs
     - east
   * - ``scan_clk``
     - 25 MHz (40.0 ns)
     - tester, used only while ``test_mode`` is high
     - south, beside ``clk_core``

The rx, tx and core clocks are asynchronous to each other, and every
crossing between them is inside the block. A PHY clock may stop at any time,
provided its lock input goes low no later than the clock stops. The SRAMs
use the falling edge of ``clk_core``, and the block is timed with a 50% duty
cycle on it. ``clk_cfg`` is not a port. It is ``clk_core`` divided by two
inside the block and leaves on ``clk_cfg_out``.

The block's constraints take each clock edge at its pin as time zero, with
no source latency. The chip's own latency to the pins is its own to balance
against its side of each interface, and its jitter at the pins must fit in
the uncertainty that the block was closed with. The insertion inside the
block is what the chip sees as latency behind each pin, and the timing
models carry it.

.. list-table::
   :header-rows: 1

   * - clock
     - setup uncertainty
     - hold uncertainty
     - insertion, limit
     - skew, limit
     - r19 insertion, latest (skew)
   * - ``clk_core``
     - 0.384 ns
     - 0.05 ns
     - 3.5 ns
     - 0.6 ns
     - 5.08 ns (1.35 ns)
   * - ``clk_cfg``, ``clk_cfg_out``
     - 0.768 ns
     - 0.05 ns
     - 3.5 ns from the ``clk_core`` pin
     - 0.5 ns
     - 4.11 ns (0.14 ns)
   * - ``clk_rxa``
     - 0.48 ns
     - 0.05 ns
     - 3.0 ns
     - 0.5 ns
     - 3.16 ns (0.32 ns)
   * - ``clk_rxb``
     - 0.48 ns
     - 0.05 ns
     - 3.0 ns
     - 0.5 ns
     - 4.69 ns (0.44 ns)
   * - ``clk_tx``
     - 0.48 ns
     - 0.05 ns
     - 3.0 ns
     - 0.5 ns
     - 2.14 ns (0.15 ns)
   * - ``scan_clk``, shift
     - 1.2 ns
     - 0.05 ns
     - 3.0 ns over every flop
     - 0.5 ns over every flop
     - 8.90 ns (5.51 ns)

The r19 figures are from our skew and insertion script on the extracted
block at ss_100C_1v60, over every flop and SRAM clock pin. The r19 timing
models at ss give a clock insertion of 0.660 to 4.734 ns on ``clk_core``,
2.163 to 2.477 ns on ``clk_rxa``, 2.915 to 3.355 ns on ``clk_rxb`` and 1.744
to 1.893 ns on ``clk_tx``. In r19 ``scan_clk`` reached the rx test muxes
over a detour of repair buffers. The flow now builds ``scan_clk`` trunks matched by delay to the five trees,
which took the shift skew on the r19 tree database from 3.59 to 0.59 ns
with placement parasitics, not yet on a routed run.

Register port and ``clk_cfg_out``
---------------------------------

``clk_cfg_out`` is a generated clock on its port, ``clk_core`` divided by two
and forwarded from the leaf level of the block's register clock tree. It is
parked low while the core is in reset. The AXI4-Lite port ``s_axi_*`` is
timed against ``clk_cfg_out`` at its pin, with 14 ns outside in each
direction. The minimum external delays are 0 ns, so an AXI output may
change as early as the ``clk_cfg_out`` edge at the pin, and the bridge's
hold must be met by the chip's own wiring.

``clk_cfg_out`` must clock only this slice's own register bridge. The divider
restarts on an unknown ``clk_core`` edge after each reset, so the two slices
have unrelated ``clk_cfg_out`` phases, one core cycle (12.8 ns) apart in the
worst case. A fabric clocked from one slice's ``clk_cfg_out`` would see the
other slice's AXI signals 12.8 + 14 = 26.8 ns after that slice's edge, past
the 25.6 ns period. The chip must therefore place an asynchronous crossing
between each slice's bridge and the shared register fabric. The phase can
also change against ``clk_core`` after every ``rst_n``, so the bridge must
not assume one.

The register port has no arcs in the timing models. OpenROAD drops every
path of a generated clock from the model, and the views check counted no
``s_axi_*`` or ``clk_cfg_out`` arc in the r19 ``func`` models. The chip must
therefore time ``s_axi_*`` against ``clk_cfg_out`` flat, from the netlist,
the SPEF and the block's SDC. The block's sign-off covers its own side of
the bridge only.

Port timing
-----------

The external delays below are those of the block's SDC. Each link port
delay counts from the mean arrival of its clock at the block's port
registers, so the block's insertion does not enter the budget. In chip
timing the models' clock insertion puts it back.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max / min
     - left inside (before uncertainty)
     - load
   * - ``inN_data``, ``inN_valid``, ``inN_last`` in, ``inN_ready`` out
     - ``clk_rxa`` (N = 0, 1), ``clk_rxb`` (N = 2, 3)
     - 6.4 / 0.0 ns
     - 9.6 ns
     - 10 fF
   * - ``outN_data``, ``outN_valid``, ``outN_last`` out, ``outN_ready`` in
     - ``clk_tx``
     - 7.2 / 0.0 ns
     - 8.8 ns
     - 10 fF
   * - ``s_axi_*``
     - ``clk_cfg_out`` at its pin
     - 14.0 / 0.0 ns
     - 11.6 ns
     - 20 fF on outputs
   * - ``scan_in``, ``scan_out``
     - ``scan_clk`` in shift, ``clk_rxa`` and ``clk_core`` in ``func``
     - 10.0 / 0.0 ns
     - 30.0 ns in shift
     - 10 fF
   * - ``rst_n``, ``rxa_lock``, ``rxb_lock``, ``tx_lock``
     - asynchronous
     - bounded to 12.8 ns inside, no hold check
     -
     -

Every input is driven by ``sky130_fd_sc_hd__buf_4`` in the block's
constraints. Every link and AXI port meets a flop close to its pin, and the
flow now places a buffer beside every signal pin.

The ``func`` models give setup and hold arcs on every link input and a
clock-to-output arc on every link output, all against the link clocks. A
sample from the r19 ``func`` model at ss, beside the block's own timing:

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - Liberty, rise / fall
     - block, rise / fall
   * - ``in0_valid``
     - setup to ``clk_rxa``
     - 2.525 / 2.044 ns
     - 2.525 / 2.044 ns
   * - ``in3_valid``
     - hold to ``clk_rxb``
     - -1.546 / -1.081 ns
     - -1.546 / -1.081 ns
   * - ``out0_ready``
     - setup to ``clk_tx``
     - 0.825 / 0.516 ns
     - 0.825 / 0.516 ns
   * - ``in3_ready``
     - clock to output from ``clk_rxb``
     - 5.480 / 5.300 ns
     - 5.397 / 5.242 ns
   * - ``out0_data[0]``
     - clock to output from ``clk_tx``
     - 2.898 / 2.875 ns
     - 3.370 / 3.159 ns

The setup arcs count from the clock at the block's pin, with the insertion
included. For example, ``in0_valid`` has a setup of 2.525 ns against
``clk_rxa``, so the chip's path from the PHY's launching edge to the pin has
16.0 - 2.525 = 13.475 ns at ss, less the chip's own skew and uncertainty.

Every input arc and every clock insertion that the check compared matched
the block to the picosecond at ss and ff. The output arcs did not. In r19 they
were up to 0.47 ns optimistic at ss (``out0_data[0]``, rising) and 0.18 ns
at ff. The model builds an output table from the block's arrival at the load
it was written with and shifts it along the driver's table, so the chip's
lookup at its own load drops the block's wire to the pin. The error is
largest where an output has no buffer at its pin, as ``out0_data[0]`` had
in r19. The flow now adds those buffers, which r20's views check will show.
Only a sample of ports was compared, so with the r19 views the chip should
time the link outputs flat. The tt arcs and the arcs of the ``shift``
models were not compared.

Resets and lock inputs
----------------------

.. list-table::
   :header-rows: 1

   * - input
     - active
     - minimum length
     - resets
   * - ``rst_n``
     - low, asynchronous
     - 32 ns
     - every domain, counter and register, and all events and cells
   * - ``rxa_lock``, ``rxb_lock``
     - low, asynchronous
     - 2 ns
     - inputs 0 and 1, or 2 and 3, as under link loss
   * - ``tx_lock``
     - low, asynchronous
     - 2 ns
     - both outputs, as under link loss

Each reset is asserted asynchronously and released through a synchronizer
on its own clock inside the block, so the chip needs no synchronizer of its
own and may release ``rst_n`` at any time. A pulse of the minimum length
acts in full whether or not the clock runs. The lock inputs are high while
the PHY clock runs cleanly. They must fall no later than their clock stops
and rise only once it runs cleanly again. The specification sets no order
between ``rst_n`` and the lock inputs. A link whose lock is still low when the
core reset ends counts as lost, so its sources are down from then on, and
events close without them until each sends its first good fragment after the
lock returns.

``clk_core`` must run while a link restarts, from the fall of its lock input
until the port takes or sends its first word again. The core learns of the
loss and clears its side of the link's FIFOs on ``clk_core`` edges, and the
link side, which waits 15 of its own cycles after its reset, relies on that
clear having happened before it comes up. Otherwise a word from before the
loss can be read after the restart.

At power-up the chip holds ``rst_n`` low for at least 32 ns and then
releases it. The domains then come out of reset as follows.

.. list-table::
   :header-rows: 1

   * - domain
     - held by
     - released on
     - while held
   * - core
     - ``rst_n``
     - ``clk_core``, through its synchronizer and the registered reset tree
     - events and cells released, ``clk_cfg_out`` parked low
   * - register
     - ``rst_n``, and the core reset
     - ``clk_cfg``, once the core synchronizer has released the divider
     - registers at their reset values, the AXI ready and valid outputs low
   * - rxa, rxb
     - ``rst_n`` or the lock input
     - ``clk_rxa`` or ``clk_rxb``
     - ``inN_ready`` low, FIFO words dropped
   * - tx
     - ``rst_n`` or ``tx_lock``
     - ``clk_tx``
     - ``outN_valid`` low, FIFO words lost
   * - core-side loss
     - the lock input, through a three-stage synchronizer on ``clk_core``
     - ``clk_core``
     - the core side of that link's FIFOs cleared

A domain leaves reset only on edges of its own clock, so after ``rst_n``
with ``clk_core`` stopped the register port does not answer and
``clk_cfg_out`` stays low.

After ``rst_n`` rises, the links take or send their first word within 64
cycles of their own clocks, and the register port answers within 16 cycles
of ``clk_cfg_out``. After a lock loss the link comes back within the same
64 cycles once the lock and the clock return. The stop-restart report
measured at most 21 rx and 43 tx cycles on the current RTL, and 22 with
both rx links stopped (*Verification*, section "Stop and restart"), and
``test=stop_restart`` and ``test=held`` check the 64-cycle limit.

When a lock falls, that link's sources are marked down within four core
cycles and the fragments in progress at the core are cut off and counted. Open events close,
flagged incomplete, as soon as every other enabled source has delivered. The
other domains lose and duplicate no word. *evb_slice interface*, section
"Link loss and restart", gives the full rules.

In r19 recovery and removal passed on every reset at ss and ff in ``func``.
The worst recovery was 3.037 ns at ss and the worst removal 0.108 ns at ff,
both on the core reset leaves. In shift, ``rst_n`` and the lock inputs are
held static, so no check applies.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``test_mode``
     - high in every test mode. Every clock becomes ``scan_clk``, the lock
       inputs are ignored and every flop is reset by ``rst_n`` alone
   * - ``scan_en``
     - high while shifting. It also opens the clock gates
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - the ends of the eight chains
   * - ``scan_clk``
     - 25 MHz shift clock

The block has two timed modes, ``func`` (``test_mode`` and ``scan_en``
low) and ``shift`` (both high). Capture with ``scan_en`` low in test mode
has no constraints of its own. To shift, the tester holds ``test_mode``,
``scan_en`` and ``rst_n`` high and the three lock inputs low, as the shift
constraints and our scan shift test have them, and clocks ``scan_clk`` at
25 MHz. ``clk_cfg_out`` then carries ``scan_clk``. In functional operation
the chip must hold ``test_mode`` and ``scan_en`` low.

Every chain runs through the five clock trees in one order: ``clk_rxa``,
``clk_rxb``, ``clk_tx``, ``clk_cfg`` and ``clk_core``. It takes an equal
share of each tree's flops, stitched by location in rows of 50 um, and ends
on the ``clk_core`` flop nearest its ``scan_out`` pin. A lockup latch
(``sky130_fd_sc_hd__dlxtn_1``), open while the launching clock is low, sits
at each change of tree, four in a chain and 32 in all. The latches add no
shift cycle. Each chain reaches its pin through an AND gate with
``test_mode``, so ``scan_out`` stays low in functional operation. That gate
has been in the flow since commit ``947f1da``; r22b is the first routed run
with it.

.. list-table::
   :header-rows: 1

   * - chains
     - r22b length (flops, shift cycles)
   * - 0 to 7
     - 2,059

Our scan shift test flushed a pattern through all eight chains of the r22b
final netlist and checked each length against the chain report.

Known limitations
-----------------

These hold by design and stay after sign-off.

.. list-table::
   :header-rows: 1

   * - limitation
     - what the chip sees
   * - No timing model arcs for ``s_axi_*`` and ``clk_cfg_out``
     - The register port must be timed flat from netlist, SPEF and SDC.
   * - ``clk_cfg_out`` phase unknown after each reset
     - An asynchronous crossing is needed between each bridge and the
       shared fabric.
   * - Fragments of one payload word
     - They are taken at no less than 90% of line rate. Four such links
       bring 1.07 fragments per core cycle, and the event table, the free
       list and the link RAM each take one per cycle. The bench's
       ``test=rates`` measured 0.937 on every input.
   * - Both rx links restarting without coordination
     - Until a restarted source's first good fragment reaches the event
       table, events close without it. When front ends resume with the same
       event, each loses at most its fragment of that event, and a front end
       that resumes with an older event loses every fragment up to it. The
       lost fragments count as late, and their events leave incomplete.
   * - Two surviving mutants (92 and 96, r19 and r22b sign-off)
     - Neither shows at the ports under the specified clocks. Mutant 92
       lets a cell leave an input's pending list before its link entry is
       written, and no reader of the entry comes early enough to see it.
       Mutant 96 lets the core side of output 1's tx FIFO come up before
       its 15-cycle wait. That matters only with ``clk_tx`` faster than
       ``clk_core``, and then the first header only leaves sooner.
   * - SRAM with a typical view only
     - Every timing figure through a macro is an estimate, with a 10% derate
       on the macro arcs.

In the bench's ``test=stop_both`` on the RTL over ten seeds, a source lost
at most two fragments in one restart. That was seed 2, where sources 2 and 3
resumed one event ahead of sources 0 and 1. *evb_slice interface*, section
"Link loss and restart", gives the rule with an example.

Open items
----------

The sign-off command passed on r29c (29 checks). What stays open is our
own skew and insertion check.

.. list-table::
   :header-rows: 1

   * - item
     - r29c figure
   * - clock trees
     - insertion and skew over the limits at ss (clk_core 4.24 to 5.22 ns,
       clk_cfg to 4.92 ns, clk_rxa to 3.26 ns, clk_rxb to 3.37 ns, clk_tx
       to 3.38 ns, scan_clk to 6.44 ns in shift); clock slew met (119 ps
       at tt); port skew met on every clock (clk_rxb 0.421 ns at ss)

Setup (+0.257 ns at ss) and hold (+0.027 ns at worst) are met at every
corner and mode. Slew, capacitance, antennas, routing (0 markers), DRC (0),
LVS (clean), gate-level simulation of every bench run, power (183.3 mW at
tt), static IR drop (0.62%) and crossings passed in r29c, and so did our
views check. The final database takes the ECO stage.

What the chip provides
----------------------

- ``clk_core``, ``clk_rxa``, ``clk_rxb``, ``clk_tx`` and ``scan_clk`` at the
  pins listed above, with jitter inside the block's uncertainty and
  external delays within the port budgets.
- Lock inputs that fall no later than their PHY clock stops and rise only
  once it runs cleanly, ``clk_core`` running while a link restarts, and a
  ``rst_n`` pulse of at least 32 ns.
- An asynchronous crossing between each slice's register bridge, clocked
  from that slice's ``clk_cfg_out``, and the shared register fabric.
- ``VPWR`` and ``VGND`` at the met5 strap ends on both the east and the west
  edge, with the chip's own drop budgeted on top of the block's 3%.
- No chip routing over the block, and the second slice abutted at the north
  edge in MX.
- ``test_mode`` and ``scan_en`` held low in functional operation, and
  ``rst_n`` high with the lock inputs low while shifting.
