r25 and r26: the tracker cone cut routed, and an ECO that routes each step
==========================================================================

r25 is ``make signoff`` in a clean clone of ``2a7b025`` (the tracker cone
cut of ``eecf16e`` with the flow of r24b), in an empty build folder. r25b
takes r25's databases up to the detailed route and runs the ECO stage of
``c3c5659`` on them (``make final -o build/evb_slice/route.odb`` in the same
clone, brought to that commit). r26 is ``make signoff`` in a clean clone of
``c0992ad``. The trials ran in folders of their own, on r24's or r25's
databases, at 4 or 6 threads.

r25: the tracker cone cut, routed
---------------------------------
Setup at ss_100C_1v60 on clk_core, from the flow's own reports (r24 for
comparison)::

    stage                          r24                 r25
    placement, after repair        +0.016              +0.071
    after the tree                 -0.114              +0.106
    global route (TNS)             -1.063 (-29.4)      -0.251 (-0.288)
    detailed route, extracted      -0.757              -0.044 (TNS -0.066)

At global route the two endpoints left were the tracker's ``scan_age[12]``
(from the buffer manager's ``time_hold``) and output 0's ``remain_q[7]``;
the tracker's grant-to-queue paths that held 33 of r24b's 35 failing
endpoints are gone. The routed block had 1,013 antenna nets.

r25 then stopped in the ECO's first setup step::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 214 GRT-0703

during ``repair_timing``'s first buffer removal, which merges the global
routes of two nets at the buffer's pins. ``make signoff`` went on to the
command on a flow without a final database (``SIGNOFF FAIL``, 5 checks
passed) and the own checks, which failed for want of it. The ECO of
``f762110`` and later keeps every buffer (``-skip_buffer_removal``).

Trials
------
ck6
    The clock stage of ``1033b96`` on r25's placement (4 threads): the cfg,
    rx and tx trees trimmed as the core trunk is, against their own latest
    sink with a 0.40 ns window. Port registers at the end of the stage at
    ss, read back in a new session (largest distance from the tree's
    mean)::

        clock     r25's stage   ck6
        clk_rxa   0.183         0.049
        clk_rxb   0.242         0.242
        clk_tx    0.409         0.182

    clk_core setup after the stage +0.106 (r25) and +0.118 ns. In the
    stage's session the rx trees' earliest sinks measured later than in a
    new session (clk_rxb 2.915 against 2.748 ns), so the clk_rxb branch
    that needed a stage got none; a probe that loads the stage's input and
    trims in a session of its own measures 2.748 ns and puts in 5
    buffers. Why the stage's session differs is not known.
pb
    The place stage of ``456eb39`` on r25's global placement: input port
    buffers as buf_8. 189 buf_8 and 4 buf_12 input buffers after the
    repairs (r25: 133 clkbuf_2, 47 buf_1 and 13 larger), setup after the
    placement repair +0.071 ns in both. Reason: 113 of r24's antenna nets
    were input port nets, whose buffers sit about 508 um from the west pins
    beyond the macros; ``in1_last`` read a met4 side-area ratio of 3,846
    against 400 on a buf_1 (gate 0.1965 um2).
eco6
    The ECO of ``f762110`` (each step on its own extraction, routed
    incrementally; one diode a pin in the first step) on r24's routed
    block. The second setup step stopped on GRT-0703 in a buffer removal;
    with ``-skip_buffer_removal`` it went through. Figures, each measured
    on the next step's extraction after the step's route::

        step            before             after its repair   router
        diodes          1,038 antenna nets 618 (564 diodes)   0 markers, 5 min
        setup (ss)      -0.749, 890 slew   -0.471 (estimate)  0 markers, 10 min
        setup_2 (ss)    -0.519, 68 slew    -0.463 (estimate)  0 markers
        hold_func (ff)  -0.060             +0.040             0 markers
        hold_shift (ff) -0.100             +0.040             0 markers
        hold_func_tt    +0.067             no change
        hold_shift_tt   +0.064             no change
        route           649 antenna nets   416 (1,125 diodes) 0 markers

    After the last step at ss: -0.581 ns, TNS -5.70, 95 slew and 13
    capacitance pins. The worst paths are r24's tracker paths (grant to
    queue_count), which r25's RTL removes. The worst slew pins sat on nets
    that the last diode round had rerouted whole: input 0's ``has_cell``
    net went from 0.069 to 0.293 pF (guides 524 to 1,615 um, 3.84 ns of
    slew).
eco7
    The first step of ``e9d1139`` on r24's routed block: up to eight
    diodes a pin, and a buf_12 beside each pin that eight do not cover
    with at least 0.3 ns of slack. 1,617 diodes on 763 pins, 432 sink
    buffers (5 pins held for slack, 15 clock or macro pins), 0 markers in
    9 min; antenna nets 1,038 to 198. The setup step then read -0.777 ns
    (eco6 -0.749) and repaired to -0.487 ns (eco6 -0.471).
eco8
    The route step of ``c0992ad`` on eco6's last hold database: the diode
    nets keep their wires, and sink buffers are put in there too (410).
    0 markers in 8 min; antenna nets 649 to 163 (eco6 416); at ss -0.584
    ns, TNS -5.99, 48 slew and 7 capacitance pins (eco6 95 and 13).
eco10
    The route step of ``f9978d3`` on r25b's last hold database: sink
    buffers on SRAM inputs too, placed outside the keep-out by the pin,
    and up to 64 diodes a pin in the second round. Round 1: 327 diodes and
    20 sink buffers, 280 antenna nets to 17; round 2: 116 diodes, 17 to 2;
    0 markers after each route (13 min at 4 threads). The second round put
    24 diodes on the clk_tx port net, which then read 1.65 ns of slew at
    ss against 1.5 (31 slew pins in all); ``ad72771`` holds clock nets to
    eight.

r25b: the ECO of c3c5659 on r25's route
---------------------------------------
One diode round (up to eight a pin and the sink buffers) in the first
and the last step, with the diode nets rerouted whole. Steps at ss, each
measured on the next step's extraction::

    diodes          1,041 antenna nets -> 212 (1,458 diodes)
    setup           -0.575 ns, TNS -1.81, 923 slew pins; repair estimate +0.027
    setup_2         -0.157 ns, TNS -0.28, 11 slew pins; repair estimate +0.231
    hold_func (ff)  -0.053 -> +0.040
    hold_shift (ff) -0.020 -> +0.040
    hold_func_tt    +0.071, no change
    hold_shift_tt   -0.077 -> +0.045
    route           280 antenna nets -> 34 (327 diodes)

The diode step alone took setup from -0.044 (r25's route) to -0.575 ns:
it rerouted 1,019 nets whole. The sign-off command (no ``--record``) said
``SIGNOFF FAIL evb_slice (not signed off): 25 passed; failed: clocks,
record; open: antenna, slack, electrical``. clocks failed only on its
pending row, which nothing failed under any more (port skew passed);
record on the figures of r24b. Setup -0.073 ns at ss on one endpoint
(``u_bank1.u_macro/dout1[7]`` to ``u_bank1.rd_data_q[7]``), hold met at
every corner (+0.013 ns), 5 slew and 1 capacitance pins at ss, 34 antenna
nets (12 SRAM input pins on 8 nets, the clk_rxa and clk_tx port nets,
and pins within one diode), crossings 8 of 8, LVS clean, routing 0.

r26: make signoff on the incremental ECO
----------------------------------------
r26 is a clean clone of ``c0992ad`` whose ``make signoff`` was stopped in
the ECO's first step; the clone was brought to ``ad72771`` (changes to
``flow/eco.tcl``, ``flow/diodes.tcl`` and the plan only), the ECO's
outputs were deleted, and ``make final`` ran the ECO from its first step,
fill and GDS on the stages before it, which no commit between the two
touches. The sign-off command then ran with ``--record``, and the own
checks with ``make own-checks``, by hand.

Setup at ss on clk_core from the flow's reports: global route -0.099 ns
(one endpoint), 1,041 antenna nets after detailed routing (21.5 min).
The ECO (42 min at 8 threads)::

    diodes          1,041 antenna nets -> 83 (1,500 diodes, 358 sink buffers) -> 20 (140 diodes)
    setup           -0.317 ns, TNS -1.38, 909 slew pins; repair estimate +0.124
    setup_2         -0.175 ns (1 endpoint), 63 slew pins; repair estimate +0.303
    hold_func (ff)  -0.050 -> +0.040
    hold_shift (ff) -0.019 -> +0.040
    hold_func_tt    +0.059, no change
    hold_shift_tt   +0.059, no change
    route           antenna nets -> 19 (239 diodes, 9 sink buffers) -> 10 (34 diodes)

Every route ended at 0 markers. r26's routed block, extracted by a probe
with the ECO's rules, read -0.416 ns (TNS -1.72) at ss before the ECO, so
the diode step, with the diode nets keeping their wires, lost no setup;
r25b's, which rerouted them whole, took r25's -0.044 ns to -0.575 ns.

The command said ``SIGNOFF FAIL evb_slice (not signed off): 25 passed;
failed: slack, clocks; open: antenna, electrical``. slack and clocks
failed only on their pending rows ("nothing fails under the pending row
... remove the row"): every slack item passed, setup +0.069 ns at ss and
hold +0.028 ns (ff, shift), and port skew passed (0.446 ns), with clock
slew at the registers 121 ps. Open:

- 10 antenna nets: the clk_rxa and clk_tx port nets (met4 ratios 11,763
  and 6,049 against 400 on their test muxes' inputs, 1.2 and 2.8 mm from
  the pins), three clock tree nets (``core_gates_16_1_net``,
  ``clock_split_644_net``, ``scan_clock_rxa_0_net``), and five signal
  nets (``_22481_`` at 456 against 400 on met1);
- 7 slew and 2 capacitance pins at ss, 2 and 1 at tt: nets in the west and
  south strips that the global route detoured many times over
  (``_24452_``: 171 um half perimeter, 2,243 um of guides, 0.31 pF,
  3.34 ns at ss), and the clk_tx port net at the limit (1.50 ns).

Passed: design, size, structure, equivalence, bench 17 of 17, coverage,
crossings 8 of 8, gatesim 20 of 20, placement, grid, macros, rtl,
parasitics, corners, power (183.5 mW at tt), mutants, LVS, static IR
(0.62%), routing (0 markers), exceptions, constraints, sdc, DRC (0),
goals, faults. 49,479 cells synthesized, 65,579 placed, 46.6%
utilization.

r26b: the net split in the ECO's setup steps
--------------------------------------------
r26b is a clean clone of ``979d8fe``, whose one change after r26's ECO
scripts is the split of nets that repair_design leaves over the slew limit
(``flow/eco.tcl``). Its build folder held r26's SRAM views, ``route.odb``
and ``eco_diodes.odb`` (with the first step's logs and antenna reports),
and ``make final -o build/evb_slice/route.odb -o
build/evb_slice/eco_diodes.odb`` ran the ECO from its first setup step,
fill and GDS. Steps at ss, each measured on the next step's extraction::

    setup           -0.317 ns, 909 slew pins; 2 nets split; repair estimate +0.124
    setup_2         -0.110 ns (TNS -0.13), 26 slew pins (r26: -0.175, 63); 1 net split
    hold_func (ff)  -0.044 -> +0.040
    hold_shift (ff) -0.016 -> +0.040
    hold_func_tt    +0.059, no change
    hold_shift_tt   +0.059, no change
    route           antenna nets -> 17 (175 diodes, 13 sink buffers) -> 8 (17 diodes)

The sign-off command (no ``--record``) said ``SIGNOFF FAIL evb_slice (not
signed off): 22 passed; failed: gatesim, size, equiv, slack, clocks,
record; open: antenna, electrical``. gatesim, size and equiv could not
run: the build folder held no synthesized netlist (``there is no file
build/evb_slice/synth.v``), so they say nothing of the design; slack and
clocks failed on their pending rows alone (setup +0.108 ns, hold
+0.030 ns, port skew met); record on r24b's recorded figures. Open: 8
antenna nets (the same clock port and tree nets as r26, and three signal
nets), and at ss 6 slew and 2 capacitance pins, none at tt (r26: 7 and 2
at ss, 2 and 1 at tt). The split nets of r26 are gone; what is left is
``g_out[0].u_out_port.word_q[5]/Q`` (251 fF, 1.98 ns at its loads), whose
net the last diode round rerouted whole for a sink buffer, and the clk_tx
port wire (1.54 ns, 360 fF). DRC 0, LVS clean, routing 0 markers. The own
checks passed but clock-skew (as r26) and scan-shift, which found no
chain report in the copied build folder. r26 stays the recorded sign-off,
since r26b's command run is not whole.
