r22 and r22b: whole sign-off runs from clean clones
===================================================

Both are ``make signoff`` in a clean clone, in an empty build folder, on 8
threads for detailed routing and ``-j 8`` for the sign-off command.

* r22, commit ``0306336``: jumpers on the global route, then detailed
  routing and up to two rounds of diodes with an incremental route each. It
  was stopped by hand in the first diode round, since the stage would have
  reached its time-out.
* r22b, commit ``e2dfca2``: the same flow with the diode rounds off by
  default. It ran through: flow, sign-off command and own checks. This is the
  release run of release 1.0.

r22: the diode round after routing
----------------------------------
Detailed routing of r22 converged to 0 markers in fifteen rounds
(75,004 / 47,104 / 42,642 / 8,617 / 1,626 / 441 / 247 / 188 / 96 / 82 / 24 /
2 / 1 / 1 / 0), with 1,164 nets over the antenna ratio. The diode round then
put in 7,331 diodes on 1,289 violations, and its incremental route read
80,312 / 36,276 / 31,750 / 12,602 / 6,474 / 4,893 / 3,425 / 3,022 / 2,494 /
2,241 / 766 / 479 / 467 / 377 markers after fourteen rounds, the late rounds
taking 3 to 7 minutes each with few workers busy. About two hours of the
stage's three-hour time-out had gone, and a second round was still to come,
so the run was stopped and ``e2dfca2`` turned the rounds off by default. In
trial r21p the same kind of round reached 91 markers in eleven rounds; the
difference was not analysed.

r22b: before detailed routing
-----------------------------
At ss_100C_1v60 with placement parasitics after the tree and on the global
route's parasitics after it (reports of the run):

.. list-table::
   :header-rows: 1

   * - figure
     - r22b
   * - setup after the tree, clk_core WNS / TNS (ns)
     - -1.091 / -423.3
   * - hold after repair at ff, func / shift (ns)
     - +0.049 / +0.049
   * - global route overflow; use of met1 / met2 / met3 / met4
     - 0; 26.4% / 24.4% / 21.3% / 9.3%
   * - setup at global route, clk_core WNS / TNS (ns)
     - -0.583 / -115.6
   * - antenna violations on the global route
     - 2,670 at a 30% margin; 1,340 after 1,888 jumpers; 1,040 at no margin
   * - detailed routing
     - 74,924 to 0 markers in thirteen rounds, 28 minutes (stage 1,702 s)

The flow to GDS took 56 minutes (04:32 to 05:28).

r22b: sign-off
--------------
The command's verdict::

    SIGNOFF FAIL evb_slice (not signed off): 19 passed; failed: gatesim,
    routing, power, ir, drc, lvs, record; open: antenna, slack, clocks,
    electrical; not applicable: lock, frozen, rebuilt, levels

Each of the six checks gatesim, routing, power, ir, drc and lvs passed all
its own items and failed only on the rule that a pending row with nothing
under it must go ("nothing fails under the pending row ... remove the
row"): the rows still held r19's figures. ``record`` failed since
``runs/signoff.csv`` held r19's figures. ``lock`` is not applicable in a
clone outside the workspace that holds the locked files.

.. list-table::
   :header-rows: 1

   * - check
     - r22b
     - r19
   * - gatesim
     - every bench run passes on the synthesized and the final netlist (20
       items)
     - 0 of 9 on the final netlist (``scan_out``)
   * - routing
     - 0 violations, 0 shorts, 0 opens of 62,755 nets; 6,356,054 um of wire
     - 77 markers, 18 shorts
   * - DRC
     - 0 (236 KLayout rules)
     - 39
   * - LVS
     - clean: 684,773 instances, 63,056 nets, 410 ports
     - 7 shorts
   * - power
     - 170.6 mW on ``test=workload`` at tt (internal 77.9, switching 32.5,
       leakage 0.18; SRAMs as the configuration states)
     - not run
   * - IR drop, static
     - VPWR 0.60% (10.8 mV), VGND 0.57% (10.2 mV), at ``u_bank5``
     - not run
   * - antenna
     - 1,200 nets (met3 and met4 pieces)
     - 2,240
   * - setup at ss, func
     - -5.47 ns, 2,466 endpoints, TNS -2,354 ns
     - -13.39 ns, 3,390 endpoints
   * - setup at tt and ff, and in shift
     - met (+2.03 ns tt, +3.28 ns ff; shift +11.8 ns at ss)
     - -0.41 ns at tt
   * - hold, func
     - ss +0.102; tt -0.019 (6 endpoints); ff -0.058 (18)
     - -0.15 / -0.17 / -0.11
   * - hold, shift
     - ss -0.066 (1); tt -0.162 (12); ff -0.085 (33), all on
       ``g_out[1]`` tx FIFO ``wgray_q`` to its write-pointer synchronizer
     - -1.56 at ss
   * - slew, capacitance at ss
     - 2,643 and 582 pins (worst 6.76 ns; 430 fF)
     - 6,024 and 1,121
   * - ports without a buffer
     - 0
     - 76
   * - clock slew at tt
     - 1,026 ps, 7,749 of 16,504 pins over 150 ps
     - 769 ps, 7,856 pins
   * - port skew (all clocks, both modes)
     - met; scan_clk 0.48 ns at ss against 1.2
     - scan_clk 3.67 ns
   * - recovery and removal
     - met at every corner (worst removal +0.103 ns at ff)
     - met in func

After the release, the sign-off command ran once more on r22b's build
(``signoff run --record``, ``-j 6``) with the pending rows rewritten from
r22b's figures. It wrote ``runs/signoff.csv`` and said::

    SIGNOFF OPEN evb_slice (not signed off): 25 passed; open: antenna, slack,
    clocks, electrical; not applicable: lock, frozen, rebuilt, levels, record

``signoff run --release`` on the same build and rows, where an open item
fails, said::

    SIGNOFF FAIL evb_slice (not signed off): 26 passed; failed: antenna,
    slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels

The worst setup path runs from ``g_in[1].u_in_port.rr_first`` through a
``nand2_1`` and two other weak gates, each driving about 0.15 pF, to the
enable of a staging-row clock gate; on the global route it read -0.58 ns
for the whole block. Those loads are routed detours in the west input strip,
where every run's last router markers sit (review item C8). The largest
capacitance, 430 fF on ``g_in[1].u_in_port.pend_cell[20]``, is the net to
both output ports' registered copies of the pending list.

Own checks (``make own-checks`` inside ``make signoff``)
--------------------------------------------------------
.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-floorplan
     - pass, 0 misses
   * - scan-shift on the final netlist
     - pass, 8 chains of 2,059 flops
   * - four-state
     - pass, 15 outputs known after reset
   * - fifo-latency
     - pass, 11 cycles (limit 12)
   * - clock-skew, extracted, ss_100C_1v60
     - fail: clk_core 3.65 to 4.75 ns (skew 1.10) against 3.5 / 0.6;
       clk_cfg to 4.54 (0.87); clk_rxa to 3.15 (0.78); clk_rxb to 3.30
       (0.52); clk_tx 4.54 to 5.46 (0.92) against 3.0 / 0.5; scan_clk in
       shift 4.05 to 5.64 (1.59) against 3.0 / 0.5
   * - stop-restart-report, RTL and final netlist
     - pass, 4 runs; each link stopped 20 times (15 mid-event, 5 idle), 0
       words lost or duplicated in other domains, restart in 21 (rx) and 40
       (tx) cycles of the link's own clock at worst, 22 with both rx links
       stopped together; the tables of RTL and netlist are equal
   * - reset-timing, extracted
     - pass; worst removal +0.103 ns at ff (``core_leaf_2``), worst recovery
       +4.92 ns at ss
   * - views-check
     - fail, 20 findings: supply pins line up across the north seam (0
       unmatched in R0 and MY, least spacing between nets 24.0 um); the
       Liberty output arcs differ from the block's own timing, ``in0_ready``
       and ``in3_ready`` 0.27 to 0.45 ns early at ss and 0.09 to 0.18 ns at
       ff, ``out0_data``, ``out1_data`` and ``out0_valid`` 0.07 to 0.11 ns
       late at ss and 0.03 to 0.05 ns at ff; the cause was not looked into

The SRAMs have only a typical view, so every timing and power figure that
passes through them is an estimate.

ECO trial on r21p
-----------------
``make eco`` is not part of ``make final``. Its steps were run by hand on
the routed block of trial r21p (r21n with 8,466 diodes, 91 markers), 4
threads a step:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - setup at ss (extracted)
     - -5.24 ns, TNS -1,948 ns; 4,375 slew and 541 capacitance pins
     - -1.29 ns, TNS -311 ns; 691 and 68 (before rerouting)
   * - hold at ff, func
     - -0.266 ns
     - +0.020 ns
   * - hold at ff, shift
     - -0.242 ns
     - +0.020 ns

The route step first stopped with ``DRT-1010`` (non-orthogonal wire) on
nets that the ECO had not changed. The incremental global routes of the
three steps had left wires with SHORT and VWIRE steps on 4,498 nets, most of
them outside the lists of changed nets; removing those alone still left
``DRT-1010`` on nets such as ``in2_ready``, whose wires had been rewritten
without such steps. The step now removes every signal wire (57,188) and
routes the block from its guides. On r21p that reroute had 64,246 / 38,485
/ 35,054 / 9,349 / 3,559 / 2,129 / 1,639 / 1,555 / 1,535 / 1,510 markers
after ten rounds, again slowest in the west-south corner with the diodes;
it had not ended when this record was written, so its routed timing is not
known.
