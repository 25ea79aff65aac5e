r07: slew repair of constant nets
=================================

r06 left 255 nets over the 1.5 ns slew limit at ss_100C_1v60, 229 of them
leaves and trunk of the scan enable tree. ``repair_design`` passes over nets
that the case analysis holds constant, and the functional mode holds
``scan_en`` and ``test_mode`` at 0, so neither the scan enable tree nor the
test-mode reset bypass nets were ever repaired.

A first attempt regrouped the scan enable leaves by location after global
placement (strips across the die, 48 pins a leaf). In a trial placement
without timing-driven placement the leaf nets still violated, 313 of 341,
since ``repair_design`` still did not touch them, so it was dropped.

The place stage now runs ``repair_design`` a second time with the case
analysis on ``scan_en`` and ``test_mode`` lifted, and sets it again after.
The trial placement went from 15,868 violating pins to 256, and r07 (the
timing-driven flow on the same netlist as r06) to 86, with timing unchanged
(clk_core -0.589 ns, clk_cfg +6.497 ns, hold +0.013 ns with ideal clocks)::

    u_free_ram.u_macro/wmask0[0]            1.50   10.92   -9.42 (VIOLATED)
    u_clock_reset.u_rxb_rst_sync.stage1_q/D    1.50    5.09   -3.59 (VIOLATED)

The rest sit on constant inputs: the SRAM write masks and the first stages of
the reset synchronizers, whose D pins are tied high. Synthesis mapped every
constant to one tie cell (``hilomap -singleton``), so one net crosses the
die. The next synthesis gives each constant its own tie cell.

r08 applied that change: synthesis grew to 50,093 cells (one tie cell per
constant input), and the placed design has no pin over the slew limit. clk_core
improved to -0.444 ns (TNS -4.3 ns, from -74.2 ns), with the worst paths at the
scan outputs, which the functional mode times with the 10 ns scan port
budget, and in the tracker's one-cycle-ahead stage::

    Startpoint: g_in[0].u_in_port.g_row[9].row_word[7]
    Endpoint: scan_out[6] (output port clocked by clk_core)
                     -0.44   slack (VIOLATED)
    Startpoint: u_event_tracker.grant[3]
    Endpoint: u_event_tracker.ahead_below_pick
                     -0.26   slack (VIOLATED)
