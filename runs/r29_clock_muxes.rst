r27 to r29c: link clock muxes at their pins, and the ECO's last antennas and slew pins
======================================================================================

r26 left 10 antenna nets, 7 slew and 2 capacitance pins at ss, and every
tree's insertion target. This record covers the fixes for those and the
runs that measured them. Trials ran on r26's or r26b's databases in
folders of their own, at 4 to 8 threads.

Causes
------
The clk_rxa and clk_tx port wires ran 1.27 and 2.30 mm to test muxes that
global placement had put where their scan and select nets pull them, at
(99, 539) and (1965, 566) um against pins at (0, 1713) and (3661, 1167) um.
The wire ended on a mux input alone, so no diffusion was in reach::

    clk_rxa  u_rxa_mux.u_mux/A0  met4 side-area ratio 11,762.92  required 400
    clk_tx   u_tx_mux.u_mux/A0   met4 side-area ratio  6,049.11  required 400

and clk_tx read 1.54 ns of slew at ss against 1.5. The tx tree also ran from
the middle of the die back east to its flops.

Three of r26b's signal and clock nets kept a met1 violation although each
had four diodes (``_22481_`` 455.56, ``net12249`` 515.26,
``clock_split_644_net`` 414.10, all against 400). The detailed router had
joined the driver and every diode to the gate's met1 trunk through met2, so
the gate's met1 piece saw no diffusion. ``net11765`` passed every check up
to the route step's last round, whose reroute broke it (met3 636 against
400) with no check after it. ``core_gates_16_1_net`` (a core gate 977 um
from its chain repeater) needed nine diodes where clock nets took eight,
and the scan_clk rxa branch ended on the mux input after 500 um (4,947
against 3,872).

The slew pins left after r26b's ECO sat on a net that the route step's
sink buffer had rerouted whole (``word_q[5]``, 0.25 pF, 1.96 ns). The split
of slow nets in the setup steps had passed over it, because it looked the
net up by the timer's name (``u_crc_word.data[5]``), which the block does
not hold.

Fixes
-----
- ``489bf57``, then ``f049945``: the rxa, rxb and tx muxes are placed beside
  their pins before the trees are built (first, a clkbuf_16 at each pin and
  at each mux); scan_clk branches that end on a mux get a repeater beside
  it when their last piece is over 300 um.
- ``9f6573f``: a clock net driven by a cell takes up to sixteen diodes a
  pin.
- ``1caa2b1``: an electrical step after the route step splits the nets
  over the slew or capacitance limit on its own extraction and routes them;
  the split finds nets through their pins.
- ``9ea73f4``: in the second diode round, a pin whose met1 piece reaches
  no diffusion gets its net's met1 guides lifted to met2 and met3 instead
  of diodes; the electrical step ends with such a round.
- ``b9b6658``: every ECO step may take 10,800 s.
- ``ebc4d16``: a second hold step at ff in each mode, after the tt steps,
  on the extraction of the routed repairs (below).

Trials
------
ck7
    The clock stage of ``1caa2b1`` on r26's placement: pin and mux buffers,
    scan branch end repeaters and end repeaters on gate chains over 500 um.
    The gate chain repeaters raised the core tree's mean insertion from its
    mux from 4.286 to 4.506 ns (ss, placement parasitics), because the far
    gates set the latest sink and the trim lifts every branch to it, so
    ``ea32891`` took them out.
eco11, eco12
    The electrical step on r26b's ECO database, before and after the met1
    guide lift: slew pins at ss 6 to 2 and capacitance pins 2 to 1, both
    left on the clk_tx port; antenna nets 8 (eco11) and 2 (eco12, the two
    port wires); setup +0.108 ns unchanged; 0 router markers.
ck8
    A copy of each core clock gate for every leaf group of its flops (the
    third attempt at the insertion targets, in the plan). Core sinks 4.31 to
    4.88 ns against 4.74 to 5.35 ns at the end of the stage, setup -0.008
    against +0.105 ns. Not landed.
ck9
    The clock stage of ``f049945`` on r26's placement, muxes at the pins.
    At the end of the stage (ss, placement parasitics)::

        clock     ck7 (buffers at pins)   ck9 (muxes at pins)
        clk_rxa   4.09 to 4.49            2.97 to 3.37
        clk_tx    4.88 to 5.33            3.31 to 3.76
        scan_clk  4.18 to 5.95            5.00 to 6.40

Runs
----
r27
    ``make signoff`` in a clean clone of ``23d817b``, stopped in its ECO so
    that r29 had the cores. No figure is used.
r28
    ``make signoff`` in a clean clone of ``ea32891`` (pin and mux buffers),
    whose ECO scripts were brought to ``9ea73f4`` before its ECO began.
    Setup at global route -0.322 ns; the diode step left 12 antenna nets
    (r26: 20). Its first setup step took 3,323 s of the 3,600 allowed: the
    incremental detailed route held one marker from its 18th round and
    reached 0 after 52 minutes (hence ``b9b6658``). It was stopped in its
    second setup step once r29 had passed it.
r29
    ``make signoff`` in a clean clone of ``f049945``. Before the sign-off
    command began, the clone's ``signoff/pending`` was replaced by that of
    ``4ea842d`` (the antenna and electrical rows out), on the evidence of
    its ECO's last reports. The ECO::

        diodes          1,052 antenna nets -> 80 (1,646 diodes, 335 sink buffers)
                        -> 10 (176 diodes, met1 guides lifted on 14 nets)
        setup           -0.188 ns, 835 slew pins; 4 nets split; estimate +0.133
        setup_2         +0.030 ns, 47 slew pins; 2 nets split; estimate +0.293
        hold_func (ff)  -0.025 -> +0.039
        hold_shift (ff) -0.150 -> +0.024 ("unable to repair all hold checks within margin")
        hold_func_tt    +0.072, no change
        hold_shift_tt   +0.004 -> +0.042
        route           116 antenna nets -> 10 (182 diodes, 15 sink buffers)
                        -> 1 (6 diodes, 4 nets lifted)
        electrical      4 slew pins, 1 net split; 2 antenna nets -> 0 (10 diodes)

    The command said ``SIGNOFF FAIL evb_slice (not signed off): 28 passed;
    failed: slack, record``. Antenna, electrical, clocks, DRC, LVS and
    routing passed. slack failed on hold in shift at ff::

        fail hold/shift/ff_n40C_1v95: -0.014418 ns (at least 0),
        g_out[1].u_out_port.u_tx_fifo.rgray_q[2]/Q to
        g_out[1].u_out_port.u_tx_fifo.u_rptr_sync.stage1_q[2]/D;
        5 of 33737 endpoints miss, by 0.03466 ns in all

    The path launches on the clk_tx tree and captures on the core tree, both
    from scan_clk in shift, through three hold buffers. The ECO's hold step
    had left it at +0.039 ns on its own estimate of the new hold buffers'
    nets (its log prints +0.024 ns, read before the estimate was brought
    up to date; a probe on the step's input reads +0.039 ns after the
    repair). record failed on ``excepted_endpoints: 1180, recorded as 1196``
    (r26's row). Setup +0.257 ns at ss, hold +0.027 ns (func, ff), clock
    slew 119 ps, power 183.3 mW, IR 0.62%, 65,772 placed cells.

    Own checks: all passed but clock-skew. Func at ss, extracted::

        clock      r26            r29
        clk_core   4.19 to 5.12   4.24 to 5.22
        clk_cfg    3.84 to 4.98   3.83 to 4.92
        clk_rxa    3.59 to 4.12   2.69 to 3.26
        clk_rxb    2.70 to 3.53   2.57 to 3.36
        clk_tx     4.80 to 5.29   2.79 to 3.38
        scan_clk   4.29 to 5.68   4.73 to 6.44 (shift)

    The latest rx and tx sinks are now the reset synchronizers'
    first stages in ``u_clock_reset``, which placement leaves about 550 um
    north of the south edge at x 706 (rxb), 848 (rxa) and 1,948 um (tx),
    far from their muxes at the west and east pins; clk_tx's skew went from
    0.49 to 0.59 ns on that account.

r29b
    r29's databases up to ``eco_setup_2.odb`` in a clone of ``afac9fe``,
    whose ECO repairs hold with a margin of 0.1 ns instead of 0.04 ns
    (``make final -o`` on the stages before). The first hold step at ff
    found 1,536 endpoints within the margin, changed 2,996 nets and
    stopped in its global route::

        [ERROR GRT-0116] Global routing finished with congestion.

    ``ebc4d16`` puts the margin back and adds the second pass at ff.

r29c
    r29's databases up to ``eco_setup_2.odb`` in a clone of ``ebc4d16``
    (``make final -o`` on the stages before), then the sign-off command
    with ``--record`` and ``make own-checks``, by hand. The hold steps::

        hold_func (ff)    -0.025 -> +0.039
        hold_shift (ff)   -0.150 -> +0.024
        hold_func_tt      +0.072, no change
        hold_shift_tt     +0.004 -> +0.042
        hold_func_2 (ff)  +0.029 -> +0.039
        hold_shift_2 (ff) -0.018 -> +0.039
        route             116 antenna nets -> 9 -> 1
        electrical        1 net split; 2 antenna nets -> 0

    The second shift step at ff read -0.018 ns on the first one's routed
    repairs, which is r29's miss seen before sign-off. The command said::

        SIGNOFF PASS evb_slice: 29 passed; not applicable: lock, frozen,
        rebuilt, levels, record

    lock is not applicable outside the checkout (CI compares it there),
    and record wrote r29c's figures to ``runs/signoff.csv``. Setup +0.257
    ns at ss, hold +0.027 ns (ff, both modes), port skew at ss clk_rxa
    0.309, clk_rxb 0.421, clk_tx 0.185 ns of 0.5, clock slew 119 ps,
    antenna 0, DRC 0, LVS clean, routing 0 markers, IR 0.62%, power
    183.3 mW, 65,790 placed cells. Own checks: all passed but clock-skew,
    whose figures are r29's within 5 ps (``signoff/pending``).

r30
    ``make signoff`` in a clean clone of ``8051bf8``. The flow before the
    ECO did not repeat r29 exactly (setup at global route -0.506 ns against
    -0.515 ns, 1,032 antenna nets after detailed routing against 1,052).
    The first shift hold step at ff stopped at -0.094 ns, and the second
    took -0.059 to +0.040 ns on its estimate, then stopped in its global
    route::

        nets changed by the ECO: 44, wires removed: 0
        [ERROR GRT-0116] Global routing finished with congestion.

    The flow had no final database, so the command said ``SIGNOFF FAIL``
    with 5 checks passed. ``e707edc`` lets the ECO's incremental global
    routes end with congestion. The same step on r30's database then ended
    with GRT-0115 (a warning) and 0 router markers after its detailed route
    (trial gc). No whole run of that commit has run.

Not checked
-----------
r29c is not one ``make signoff``: the stages up to the ECO's second setup
step ran at ``f049945`` in r29, and no commit after it touches them (the
later commits change ``flow/eco.tcl``, ``flow/backend.mk``, the plan, the
README and ``signoff/pending``). No whole run of the current commit has
run yet.
