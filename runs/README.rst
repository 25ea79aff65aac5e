Runs
====

One row per run that decided something, failed ones too. Timing is at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 5% OCV and the
specification's uncertainty, ideal clocks before the tree. Area is the
standard-cell area; utilization counts cells, taps and macros over the core.
The SRAMs have only a typical view, so every figure that passes through them
is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_core / clk_cfg (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells, area
   * - r01 first synthesis
     - ``516a02f``
     - synthesis, ``EVENTS`` 16
     -
     -
     -
     -
     -
     - 53,771 cells, 17,803 flops, 0.62 mm2
   * - r02 first placement
     - ``516a02f``
     - failed in repair after global placement (over 3,000 s)
     -
     -
     -
     -
     -
     -
   * - r03 synthesis at ``EVENTS`` 8
     - ``76bb9c5``
     - synthesis
     -
     -
     -
     -
     -
     - 48,885 cells, 16,274 flops, 0.57 mm2
   * - r04 placement, timing-driven
     - ``38a4ce0`` with the scan enable tree
     - placed and repaired
     - -1.10 / -2.32
     - -36.7 / -15.4
     - +0.013
     -
     -
     - utilization 45.8%
   * - r05 placement, not timing-driven
     - as r04
     - placed and repaired
     - -1.63 / -2.46
     - -49.1 / -16.4
     - +0.013
     -
     -
     -
   * - r06 placement after the CRC split
     - ``8a8f50d``
     - placed and repaired
     - -0.59 / +6.54
     - -74.1 / 0
     - +0.013
     -
     -
     - utilization 46.0%; 255 nets over the slew limit
   * - r07 placement with the scan enable repaired
     - ``befd7e4``
     - placed and repaired
     - -0.59 / +6.50
     - -74.2 / 0
     - +0.013
     -
     -
     - utilization 46.1%; 86 pins over the slew limit
   * - r09 clock trees and global route on r06
     - ``8a8f50d`` with the clock and route stages
     - global route stopped, not converging
     - -1.20 / -1.03 after the tree
     - -612.8 / -7.9
     - positive after repair
     - 20,981
     -
     - 11,858 hold buffers added
   * - r08 placement with one tie cell per constant
     - ``d52e59b``
     - placed and repaired
     - -0.44 / +5.95
     - -4.3 / 0
     - +0.013
     -
     -
     - 50,093 cells at synthesis; utilization 46.1%; no slew violation
   * - r10 placement regions, field shifted south, link RAM north
     - ``2e862eb`` before the link RAM moved
     - placed; global route tried
     - -0.45 / +6.17
     - -1.1 / 0
     - +0.013
     - 10,537 (0.5, 0.3, 0.2, 0.2 adjustment)
     -
     -
   * - r11 link RAM south, trees, hold, global route
     - ``2e862eb``
     - global route stopped, not converging
     - -2.28 / +6.88 after the tree
     - -1,168 / 0
     - positive after 9,147 hold buffers
     - 13,694 (as r10); 6,070 with a flat 0.2
     -
     - 47% after hold repair
   * - r12 outline derived at RTL freeze
     - ``d151dcf``
     - placed, tree and hold; global route stopped
     - -0.28 / +6.50 placed
     - -4.2 / 0 placed
     - positive after 7,662 hold buffers
     - not converging
     -
     - placed at 45.1%
   * - r13 regions for the input ports, buffer manager and register file
     - after ``d151dcf``
     - failed in global placement (GPL-0307, divergence in one region)
     -
     -
     -
     -
     -
     -
   * - r14 clock tree study on r11
     - r11 database
     - trees only
     - -1.37 (best variant, after repair)
     - -232
     -
     -
     -
     - clk_core spread 1.14 ns (stock 2.56 ns)
   * - r15 outline of RTL freeze, regions for the input ports and register file
     - ``9c8556f``
     - tree and hold; global route stopped
     - -1.26 after the tree
     - -311
     - positive after 9,167 + 1,016 hold buffers
     - 8,763 (flat 0.2, three iterations)
     -
     -
   * - r16 tracker in the south strip
     - after ``9c8556f``
     - tree and hold; global route stopped
     - -0.56 after the tree
     - -128
     - positive after 9,003 + 436 hold buffers
     - 80,103 (flat 0.2, three iterations)
     -
     -
   * - r17 memories in the north strip
     - ``773e6df``
     - global route; antenna repair stopped by the stage time-out
     - -1.31 after the tree
     - -423
     - func -0.071, shift -0.808 after 12,948 + 139 hold buffers
     - 453 (ten rounds)
     -
     - placed at 45.2%
   * - r18 first GDS and whole sign-off run
     - ``2f17043``, the database before the antenna round
     - GDS; ``SIGNOFF FAIL`` with 11 open checks
     - -14.84 extracted (routed detours); -2.65 at global route
     - -8,201
     - -2.23 at ss (SRAM data inputs), -0.74 at ff
     - 137 (fifty rounds)
     - 33 router markers; 8 metal1 and 6 npc.2 in DRC; 7 LVS shorts; 2,245 antenna nets
     - 898,480 um2 of cells, 47.5%
   * - r19 hand-built core trunk
     - ``f3ef9d9`` on the r17 placement
     - GDS; whole sign-off run
     - -13.39 extracted; -0.40 after the tree, -1.85 at global route
     - -8,420 extracted
     - func -0.15 at ss, -0.11 at ff after 510 + 1,611 hold buffers
     - 185 (fifty rounds)
     - 77 router markers; DRC 39 (32 metal1 and mcon, 7 npc.2); 7 LVS shorts; 2,240 antenna nets
     - placed at 45.2%
   * - r20 revised floorplan, first ``make signoff`` on it
     - clean clone of ``5d27685``, route stages of ``57ce2c9``
     - detailed route, stopped by the end of the working session after ten rounds
     - -9.73 at global route (with repair on it); -0.62 after the tree
     - -2,803 at global route
     - +0.049 at ff, both modes
     - 0
     - 4,830 router markers after ten rounds; 2,660 antenna violations repaired to under 45 with 8,364 diodes
     -
   * - r20b r20's tree without the repair on the global route
     - r20's ``hold.odb``
     - detailed route, four rounds (capped)
     - -2.28 at global route
     - -318
     -
     - 0
     - 26,856 router markers after four rounds (9,389 diodes)
     -
   * - r21 registered pending-list copy
     - clean clone of ``7838f50``
     - detailed route, stopped by hand after four rounds
     - -0.49 at global route; -1.09 after the tree
     - -158 at global route
     - +0.049 at ff, both modes
     - 0
     - 101,370 / 71,360 / 65,091 / 19,269 router markers after rounds 1 to 4 (about 9,400 diodes)
     - 49,848 cells synthesized
   * - r21n r21's tree without antenna repair
     - working build of ``7838f50`` (global route -0.58 ns), ``groute.odb``
     - detailed route, nine rounds (capped), 28 minutes on 7 threads
     -
     -
     -
     - 0
     - 60,708 / 36,276 / 32,857 / 6,506 / 1,217 / 293 / 92 / 31 / 23 router markers; 1,635 antenna nets after routing
     -
   * - r22 diodes after routing
     - clean clone of ``0306336``
     - first diode round after detailed routing, stopped by hand
     - -0.58 at global route (working build of the same flow)
     -
     -
     - 0
     - 0 markers after fifteen rounds; then 7,331 diodes and 377 markers after fourteen incremental rounds
     -
   * - r22b release 1.0
     - clean clone of ``e2dfca2``
     - GDS; whole sign-off run and own checks; ``SIGNOFF FAIL`` (six checks only on stale pending rows, and the record)
     - -5.47 extracted at ss (-0.58 at global route as then reported, -4.23 with the gating checks, see r23); +2.03 at tt
     - -2,354 extracted
     - func -0.019 (tt), -0.058 (ff); shift -0.162 (tt)
     - 0
     - 0 router markers, DRC 0, LVS clean, 1,200 antenna nets
     - 49,838 cells synthesized; 45.8% utilization
   * - r23 trials on r22b's databases
     - working tree between ``ff9c46c`` and ``22eb9b7``
     - tree stage (ck1, ck2), route stage (gr1), ECO to a full reroute (eco2), ECO route keeping wires (eco3, failed on DRT-1010), diodes on the global route (ant1, stopped)
     - ck2 -0.65 after the tree; gr1 -1.63 at global route (r22b -4.23); eco2 -0.88 before and -1.73 after its reroute
     -
     - eco2 +0.020 before its reroute
     - 0
     - eco2 0 markers after thirteen rounds; ant1 2,223 markers after ten rounds with 7,270 diodes
     - clock pins over 150 ps at tt on placement parasitics: 5,415 (r22b), 664 (ck1), 10 (ck2)
   * - r23 whole run
     - clean clone of ``293d38c``, ECO from ``22eb9b7``
     - GDS; sign-off command; ``SIGNOFF FAIL`` (routing, DRC: patch wires lost in the ECO route; record)
     - -1.03 extracted at ss (-0.67 after the tree, -1.35 at global route, -1.32 before the ECO, -0.48 after its repair); +2.30 at tt
     - -319.5 extracted
     - -0.0017 at ff, one endpoint in each mode
     - 0
     - 1,763 met3 minimum-area markers and one met1 width marker (router check and DRC); 1,079 antenna nets
     - 66,163 cells placed; 46.8% utilization
   * - r23b ECO route again
     - r23's build, clone at ``6ac5d95``
     - GDS; sign-off command with ``--record`` and own checks; ``SIGNOFF OPEN`` (antenna, slack, clocks, electrical)
     - as r23
     - as r23
     - as r23
     - 0
     - 0 router markers, DRC 0, LVS clean, 1,079 antenna nets
     - as r23
   * - r24 trials on r23's databases
     - working tree between ``70e6c60`` and ``0877ca1``
     - clock stage (ck3; ck4 and ck5 on r24's placement), ECO with separate extraction and an incremental route (eco4, stopped on DRT-1231; drt found the cause and routed it to 0 markers with 15 wires removed), ECO with placement estimates on changed nets to a full route (eco5), setup repair of the scan enable tree (slew), diodes after routing (ant2 stopped, ant3 stopped on DRT-1231, ant4)
     - eco5 -0.52 after its repair, -0.815 after its full route (r23 -1.033); ant4 -0.789
     - eco5 -313.2
     -
     - 0
     - ant4: 1,048 antenna nets, 595 sink diodes, 0 markers after the incremental route, 604 left
     - ck3 clock pins over 120 ps at tt on placement parasitics 62 to 0; slew: 313 slew pins after the ECO repair to 12
   * - r24 whole run
     - clean clone of ``876969b``
     - GDS; whole sign-off run and own checks; ``SIGNOFF FAIL`` (crossings: one unlisted pointer bit; record)
     - -0.567 extracted at ss (+0.016 at placement, -0.114 after the tree, -1.063 at global route, -0.757 before the ECO, -0.316 after its repair)
     - -4.66 extracted
     - +0.013, met at every corner
     - 0
     - 0 router markers, DRC 0, LVS clean, 1,036 antenna nets
     - 48,991 cells synthesized; 46.4% utilization
   * - r24b ECO with scan enable repair and sink diodes
     - r24's databases to ``route.odb``, clone at ``0877ca1`` (``558b924`` for the command, ``430adce`` for the own checks)
     - GDS; sign-off command with ``--record`` and own checks; ``SIGNOFF OPEN`` (antenna, slack, clocks, electrical)
     - -0.583 extracted at ss (-0.316 after the ECO's repair)
     - -6.01 extracted
     - -0.076 at tt, -0.054 at ff, 4 to 5 endpoints in each mode
     - 0
     - 0 router markers, DRC 0, LVS clean, 632 antenna nets (609 sink diodes)
     - 63,653 cells placed with the diodes
   * - tr1 tracker cone cut
     - the RTL and flow of ``eecf16e``, in a folder of its own
     - global route
     - -0.662 at global route (+0.106 after the tree, -1.79 at placement before repair)
     - -14.6 at global route
     -
     - 0
     -
     -
   * - r25 whole run
     - clean clone of ``2a7b025``
     - stopped in the ECO's first setup step (GRT-0703 in a buffer removal); ``SIGNOFF FAIL`` for want of a final database
     - -0.044 extracted at ss before the ECO (+0.071 at placement, +0.106 after the tree, -0.251 at global route)
     - -0.066 before the ECO
     -
     - 0
     - 0 router markers, 1,013 antenna nets after routing
     - the tracker cone cut routed
   * - r26 trials on r24's and r25's databases
     - working tree between ``2a7b025`` and ``ad72771``
     - clock trim of the other trees (ck6), buf_8 input buffers (pb), the ECO routed step by step (eco6), up to eight diodes and sink buffers (eco7), diode nets keeping their wires (eco8), a second diode round (eco9), SRAM sink buffers (eco10)
     - eco6 -0.581 after its last step (r24's tracker paths)
     -
     - eco6 +0.040 after each hold step, no drift after its routes
     - 0
     - antenna nets on r24's block: 1,038 -> 198 (eco7); last round 649 -> 163 (eco8) -> 19 (eco9)
     - ck6 port register spread on clk_rxa 0.183 -> 0.049 ns
   * - r25b ECO routed step by step
     - r25's databases to ``route.odb``, clone at ``c3c5659``
     - GDS; sign-off command; ``SIGNOFF FAIL`` (clocks on its stale pending row, record)
     - -0.073 extracted at ss, one endpoint (SRAM read data)
     - -0.073
     - +0.013, met at every corner
     - 0
     - 0 router markers, DRC 0, LVS clean, 34 antenna nets
     - 5 slew and 1 capacitance pins at ss
   * - r26 whole run
     - clean clone of ``c0992ad`` to ``route.odb``, ECO and later at ``ad72771``
     - GDS; sign-off command with ``--record`` and own checks; ``SIGNOFF FAIL`` (slack and clocks on their stale pending rows; open: antenna, electrical)
     - +0.069 extracted at ss (-0.099 at global route, -0.416 before the ECO)
     - 0
     - +0.028, met at every corner and mode
     - 0
     - 0 router markers, DRC 0, LVS clean, 10 antenna nets (1,913 diodes, 367 sink buffers)
     - 7 slew and 2 capacitance pins at ss; port skew met (clk_rxa 0.254 ns); 49,479 cells synthesized, 65,579 placed
   * - r26b net split in the ECO's setup steps
     - r26's databases to ``eco_diodes.odb``, clone at ``979d8fe``
     - GDS; sign-off command and own checks; ``SIGNOFF FAIL`` (gatesim, size and equiv without a synthesized netlist in the build folder; slack and clocks on their pending rows; record)
     - +0.108 extracted at ss
     - 0
     - +0.030, met at every corner and mode
     - 0
     - 0 router markers, DRC 0, LVS clean, 8 antenna nets
     - 6 slew and 2 capacitance pins at ss, none at tt
   * - r27 whole run
     - clean clone of ``23d817b``
     - stopped in the ECO to free the cores for r29
     -
     -
     -
     -
     -
     -
   * - r28 pin and mux buffers on the link clocks
     - clean clone of ``ea32891``, ECO scripts at ``9ea73f4``
     - stopped in the ECO's second setup step once r29 had passed it (the first took 3,323 s of 3,600)
     - -0.322 at global route, -0.360 before the ECO
     -
     -
     - 0
     - 12 antenna nets after the diode step
     -
   * - r29 link clock muxes at their pins
     - clean clone of ``f049945``, ``signoff/pending`` of ``4ea842d``
     - GDS; ``make signoff``; ``SIGNOFF FAIL`` (slack: hold in shift at ff -0.014 ns on 5 endpoints; record)
     - +0.257 extracted at ss (-0.515 at global route, -0.188 before the ECO)
     - 0
     - -0.014 in shift at ff, +0.027 in func at ff
     - 0
     - 0 router markers, DRC 0, LVS clean, 0 antenna nets
     - 0 slew and capacitance pins; clk_rxa 2.69 to 3.26 ns and clk_tx 2.79 to 3.38 ns at ss (r26 3.59 to 4.12 and 4.80 to 5.29)
   * - r29b hold margin 0.1 ns
     - r29's databases to ``eco_setup_2.odb``, clone at ``afac9fe``
     - stopped in the first hold step on GRT-0116 (1,536 endpoints within the margin)
     -
     -
     -
     -
     -
     -
   * - r29c second hold pass at ff
     - r29's databases to ``eco_setup_2.odb``, clone at ``ebc4d16``
     - GDS; sign-off command with ``--record`` and own checks; ``SIGNOFF PASS``; own checks pass but clock-skew (pending)
     - +0.257 extracted at ss
     - 0
     - +0.027, met at every corner and mode
     - 0
     - 0 router markers, DRC 0, LVS clean, 0 antenna nets
     - 0 slew and capacitance pins; 65,790 cells placed
   * - r30 whole run
     - clean clone of ``8051bf8``
     - stopped in the ECO's second shift hold step on GRT-0116 (congestion in the incremental global route); ``SIGNOFF FAIL`` without a final database
     - -0.506 at global route, -0.850 before the ECO
     -
     -
     - 0
     - 1,032 antenna nets after detailed routing, 15 after the diode step
     -
   * - r31 whole run
     - clean clone of ``0843499``
     - stopped in the ECO's diode step to free the cores for r32; no figure used
     - -0.519 at global route
     -
     -
     - 0
     -
     - 49,489 cells synthesized
   * - p1 to p4 placement of the mended RTL
     - integration clones between ``40135fe``'s parts
     - placement
     - p1 -0.915, p2 -0.210, p3 -0.963, p4 +0.092 (``runs/r32_port_mends.rst``)
     - p1 -13.5, p2 -0.27, p3 -24.3, p4 0
     -
     -
     -
     - 53,302 to 55,612 cells synthesized
   * - r32 whole run of the mended RTL
     - clean clone of ``fb0401b``
     - detailed route to 0 violations after 31 iterations (121 after 15); stopped in the ECO's first incremental route at 4,374 violations after seven iterations
     - +0.082 after the trees, -0.427 at global route
     -
     -
     - 0
     - 92,929 violations after the router's first pass
     - 55,612 cells synthesized
   * - c1, c2 tracker compare cut (not landed)
     - clones of ``fb0401b`` and ``1a4f906`` with the cut
     - timing-driven global placement stopped on GPL-0307 in both
     -
     -
     -
     -
     -
     - 52,681 cells synthesized
   * - r33 whole run, tracker strip to the core's edge
     - clean clone of ``1a4f906``
     - detailed route to 0 violations after 20 iterations (6,191 s); ECO diode route at 106 violations after 17 iterations when the session's end killed it
     - +0.053 after the trees, -0.849 at global route
     - -24.5 at global route
     -
     - 0
     - 96,073 violations after the router's first pass; 1,221 antenna nets after detailed routing
     - 55,612 cells synthesized
   * - r33b tracker strip reserve
     - r33's ``hold.odb``, clone of ``1a4f906`` with a region adjustment
     - global route stopped after 50 minutes in its congestion rounds
     -
     -
     -
     -
     -
     -
   * - r34 whole run, kept number raised by closes
     - clean clone of ``19dd380``
     - stopped in global routing for r35
     - -0.378 after placement (``latest_event`` write), -0.475 after the trees
     -
     -
     -
     -
     - 55,889 cells synthesized
   * - c3 kept number dropped instead of raised (not landed)
     - clone of ``11e96c0`` with the drop
     - timing-driven global placement stopped on GPL-0307
     -
     -
     -
     -
     -
     - 55,192 cells synthesized; 14,903 in the tracker strip
   * - r35 whole run, late flag chooses the kept number's write
     - clean clone of ``75f5907``
     - global route with 660 overflow at ``u_bank4``'s south-west corner; its repair stopped by the stage's time-out (``runs/r32_port_mends.rst``)
     - -0.379 after placement, -0.161 after the trees
     -
     -
     -
     -
     - 56,436 cells synthesized
   * - p1 last-slot rule, scanner still behind the stall (trial)
     - clone of ``6b7cb5c`` with the tracker of ``de87424`` less its scanner change
     - placement; the first global placement stopped on GPL-0307, the second converged at ``-max_phi_coef 1.03`` (``runs/p1_last_slot.rst``)
     - -1.001 after placement (``queue_count`` through the stall)
     - -36.4 after placement
     - +0.150 after placement
     -
     -
     -
   * - p2 last-slot rule
     - clone of ``6b7cb5c`` with the tracker of ``de87424``
     - global route with 620 overflow at ``u_bank4``'s south-west corner; repair stopped by hand
     - -0.226 after placement, +0.021 after the trees
     - -3.3 after placement
     - +0.048 func, +0.050 shift
     - 620
     -
     - 56,427 cells synthesized; 15,906 in the tracker strip
   * - v1 corner keep-out and wider tracker strip (trial)
     - r35's ``pdn.odb``
     - first global route without repair
     - -0.990 after placement, -0.467 after the trees, +0.163 at global route
     - -193.1 after placement
     -
     - 0
     -
     -
   * - v2 corner keep-out alone (trial)
     - r35's ``pdn.odb``
     - first global route without repair
     - -0.791 after placement, -0.485 after the trees
     - -3.6 after placement
     -
     - 1,150
     -
     -
   * - p3 v1's flow on p2's netlist (trial)
     - p2's ``pdn.odb``
     - hold stage crashed in ``detailed_placement`` (signal 11)
     - -1.341 after placement, -1.222 after the trees
     - -55.5 after placement
     -
     -
     -
     -
   * - p4 blockage under bank 4's corner alone (trial)
     - p2's ``pdn.odb``
     - first global route without repair, no overflow (``runs/p1_last_slot.rst``)
     - -0.475 after placement, -0.578 after the trees, +0.146 at global route (read without the project's layer RC, see ``runs/r37_synthesis_timing.rst``)
     - -17.3 after the trees
     - +0.048 func, +0.044 shift
     - 0
     -
     -
   * - r36 whole run, blockage under bank 4's corner
     - clean clone of ``a6bf3d0``
     - global route with 1,055 overflow east of the blockage (x 600 to 1,100 um); in its repair when recorded (``runs/p1_last_slot.rst``)
     - -1.071 after placement, -0.951 after the trees
     - -226.7 after placement, -88.4 after the trees
     - +0.049
     - 1,055
     -
     - 56,414 cells synthesized
   * - t1 last-slot mend of ``314ae6d``, blockage at 172 um (trial)
     - ``314ae6d``
     - global route with its repair (``runs/r37_synthesis_timing.rst``)
     - -1.535 after placement, -1.641 after the trees, -2.573 after the route's repair
     - -162.9 after placement, -507.8 after the route's repair
     - +0.049
     - 0
     -
     - 56,291 cells synthesized
   * - t2, t3 blockage at 683 and 1,428 um (trials)
     - ``314ae6d``
     - placement, after the trees (t2); placement (t3)
     - t2 -3.938, t3 -3.081 after placement; t2 -2.219 after the trees
     - t2 -1,106.7, t3 -971.5 after placement
     -
     -
     -
     - 56,291 cells synthesized
   * - u1, u2 per-input compares, rebuffer chains removed (trials)
     - ``df3d893`` and the flow of ``9d46426``
     - after the trees (u1); placement (u2)
     - u1 -1.402, u2 -1.268 after placement; u1 -1.695 after the trees
     - u1 -179.0, u2 -292.0 after placement
     -
     -
     -
     - 57,150 cells synthesized
   * - f1 down source with a waiting message (trial)
     - ``f6230c1``, flow of ``9d46426``
     - placement
     - -1.406 after placement
     - -305.8 after placement
     -
     -
     -
     - 57,069 cells synthesized
   * - g1 ABC with a drive, a load and an 8 ns target
     - ``56cfda1`` (``make`` in its own folder, stages after the trees by ``make final``)
     - detailed route with 0 violations (13 iterations); ECO in its diode step when recorded (``runs/r37_synthesis_timing.rst``)
     - +0.052 after placement, -0.096 after the trees, -0.994 after the route's repair
     - -0.189 after the trees, -72.9 after the route's repair
     - +0.048 func, -0.030 shift
     - 0
     - 0 after the flow's route
     - 60,622 cells synthesized
   * - g2 as g1, blockage at 683 um (trial)
     - ``56cfda1``
     - placement
     - -2.097 after placement
     - -338.5 after placement
     -
     -
     -
     - 60,622 cells synthesized
   * - h1 raise compare registered (trial)
     - ``18d7513``
     - placement
     - -2.194 after placement
     - -353.5 after placement
     -
     -
     -
     - 61,725 cells synthesized
   * - h2 quiet down bits, chains removed after both repairs
     - ``5db83d2`` (``make`` in its own folder)
     - first global route with 473 overflow east of the blockage; its repair running when recorded
     - -0.118 after placement, -0.048 after the trees
     - -0.2 after placement, -0.054 after the trees
     - +0.050 func, -0.122 shift
     - 473
     -
     - 60,708 cells synthesized
