Scan clock trunks matched to the trees
======================================

In shift, scan_clk reaches every flop through the five test muxes, so the
scan clock skew is set by how early each mux sees scan_clk plus the delay of
the tree behind it. In r19 nothing balanced the first part. Placement repair
had strung seven buf_12 cells from the port through the middle of the die
(1828, 1202) and the north-west corner (364, 2268) and back down to the rx
muxes. They got scan_clk about 3.4 ns after the port, while the core mux got
it at 0.17 ns. The extracted r19 run read a scan_clk insertion of 3.39 to
8.90 ns and a shift hold miss of -1.56 ns at ss on the rx FIFOs' ``rgray_q``
to ``u_rptr_sync`` first stage. Those paths launch on the core tree and
capture on an rx tree, which came about 2.4 ns later.

``flow/scan_clock.tcl`` now builds the scan_clk net itself once the
functional trees are legal. It removes the repair buffers, puts a clkbuf_16
root beside the port and runs clkbuf_16 repeaters at most 1,000 um apart to
the scan inputs. A west run along the south edge feeds the rx pair and an
east run feeds tx. The core mux and the cfg delay cell hang on the root. The
trunk for clk_cfg still ends on ``u_cfg_scan_delay``. A probe clock on the
scan_clk port, with ``test_mode`` at 1 for the duration, gives the shift
arrivals inside the functional session. Each tree except the latest then gets
delay cells (clkdlybuf4s50_1, s25_1, s15_1, clkbuf_4, _2, _1) in front of its
scan input until every mean sink lands within about 0.1 ns of the latest.
The new cells are legalized with every other cell locked. We first ran a
full legalization, but it undid the mirroring pass and cost 0.06 ns of
functional setup slack (WNS -0.398 to -0.458 ns, TNS -34.6 to -55.3 ns).

How it was run
--------------

We ran the script on r19's tree database (``cts.odb`` of ``build/rt``, copied
into ``build/sclk``) from a small driver that loads the functional
constraints and the procedures of ``flow/clock.tcl`` that the script uses,
with ss_100C_1v60 only. The figures below come from fresh sessions on the
database before and after, each with ``constraints/evb_slice_shift.sdc``, one
corner and placement parasitics. Hold is before any hold repair.

The trees from their mux outputs, measured on the functional clocks at ss:

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - mean (ns)
     - spread (ns)
   * - clk_core
     - 13,254
     - 3.862
     - 0.592
   * - clk_cfg
     - 104
     - 2.056
     - 0.166
   * - clk_rxa
     - 1,344
     - 2.281
     - 0.282
   * - clk_rxb
     - 1,344
     - 2.759
     - 0.198
   * - clk_tx
     - 344
     - 1.805
     - 0.205

The pad rounds at ss, as the script prints them::

    scan pad round 0: target 5.380 ns, core 4.667, cfg 3.670, rxa 5.380, rxb 5.081, tx 4.494, 4 pads
    scan pad round 1: target 5.388 ns, core 5.187, cfg 4.508, rxa 5.388, rxb 5.315, tx 5.357, 2 pads
    scan pad round 2: target 5.388 ns, core 5.364, cfg 5.373, rxa 5.388, rxb 5.315, tx 5.357, 0 pads

Six delay cells went in (core 2, cfg 2, rxb 1, tx 1), behind 9 clkbuf_16
trunk cells. The rxa trunk sets the target, and its mux sees scan_clk at
2.66 ns. The shift session read the same arrivals as the probe::

    after ss_100C_1v60 tree core sinks 13254 mux_in 1.157 mux_out 1.501 min 5.115 max 5.707 mean 5.364
    after ss_100C_1v60 tree rxa  sinks  1344 mux_in 2.655 mux_out 3.106 min 5.181 max 5.464 mean 5.388
    after ss_100C_1v60 all sinks 16390 insertion min 5.115 max 5.707 skew 0.592

Results
-------

.. list-table::
   :header-rows: 1

   * - shift, placement parasitics
     - r19 tree stage
     - with matched trunks
   * - scan_clk insertion at ss (ns)
     - 3.335 to 6.920
     - 5.115 to 5.707
   * - scan_clk skew at ss (ns)
     - 3.585
     - 0.592
   * - mean sink per tree at ss, core / cfg / rxa / rxb / tx (ns)
     - 4.45 / 3.46 / 6.16 / 6.82 / 4.35
     - 5.36 / 5.37 / 5.39 / 5.32 / 5.36
   * - scan_clk insertion at ff (ns)
     - 1.222 to 2.469
     - 1.824 to 2.096
   * - scan_clk skew at ff (ns)
     - 1.247
     - 0.271
   * - worst shift hold at ss / ff (ns)
     - -2.734 / -1.013
     - -2.113 / -0.895
   * - shift hold TNS at ss / ff (ns)
     - -352.0 / -130.4
     - -33.4 / -30.7
   * - ``rgray_q`` to ``u_rptr_sync`` first stage at ss / ff (ns)
     - -2.133 / -0.774
     - +0.235 / -0.018
   * - functional setup at ss, WNS / TNS (ns)
     - -0.398 / -34.6
     - -0.398 / -34.6

The worst hold before was an rx input port (``in3_data[9]`` into
``g_in[3].u_in_port.rx_data[9]``), since the port budget counts from the
mean arrival and the rx trees were late. The worst hold after is a scan hop
from the divider's ``out_q`` into the SCD pin of
``u_cfg_regs.g_counter[13].count_q[9]``, a flop behind a core clock gate.
Both ends hang on the core tree, the divider at its root (1.66 ns at ss) and
the counter at a leaf (5.34 ns), so the trunks do not change this hop. Hold
repair must pad it, or the chain order can keep the divider away from the
deep core leaves.

The skew left at ss is the core tree's own spread, so the trunks cannot
reach 0.5 ns by themselves. The insertion cannot reach 3.0 ns either. The
core tree alone takes 3.86 ns from its mux, and the rxa mux lies 3.2 mm from
the scan_clk pin, so its trunk takes 2.66 ns. At ff the mean sinks of the
five trees stay within 0.08 ns of each other (1.955 to 2.038 ns).

Not checked
-----------

* No run went past the tree stage, so there are no routed or extracted
  figures. Global routing treats the trunk nets as signal nets in the
  functional mode, so they may not stay on met3 and met4.
* Only r19's database was used. The script was not run from placement
  inside ``flow/clock.tcl``, and the hold stages and ``scripts/clock_skew.tcl``
  were not run on the result.
* ``check_placement`` passes with conb_1 padding only. r19's database already
  breaks the and2_0 padding in 92 places, so the flow's current padding list
  was not checked on it.
* Slew on the trunk nets was not measured.
