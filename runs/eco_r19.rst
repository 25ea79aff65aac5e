eco_r19: timing ECO on the r19 routed block
===========================================

The ECO stage (``flow/eco.tcl``) takes ``route.odb`` of r19 and repairs it
in place. It runs as four OpenROAD sessions, each with one corner loaded:

.. list-table::
   :header-rows: 1

   * - step
     - corner, mode
     - reads
     - does
   * - ``setup``
     - ss_100C_1v60, func
     - ``route.odb``
     - ``repair_design``, then ``repair_timing -setup``
   * - ``hold_func``
     - ff_n40C_1v95, func
     - ``eco_setup.odb``
     - ``repair_timing -hold``
   * - ``hold_shift``
     - ff_n40C_1v95, shift
     - ``eco_hold_func.odb``
     - ``repair_timing -hold``
   * - ``route``
     - ss_100C_1v60, func
     - ``eco_hold_shift.odb``
     - ``detailed_route``, antenna count, extraction, writes ``eco.odb``

Each repair step extracts the block with OpenROAD's ``extract_parasitics``
and the kit's calibre rules (max at ss, min at ff), as the views stage does,
and reads the SPEF back. It then opens an incremental global route, repairs,
locks every cell that kept its master, legalizes, frees the cells again,
destroys the wires of every net whose pins, masters or places changed, and
closes the incremental route. Hold has sessions of its own, since with the
slow corner loaded the divided clocks take slow latencies up to the divider
at the fast corner (as in the hold stage), and the shift constraints cannot
replace the functional ones in one session.

The run used 4 threads, in ``build/eco`` (``EVB_BUILD=/var/cache/evb/eco``),
with the working tree's flow scripts as they stood on top of ``a2f913b``.

Extraction
----------

The stage's own extraction gives exactly the figures of the r19 sign-off,
which extracts with the same rules, so signoff's SPEF was not read::

    eco setup before at ss_100C_1v60
    worst slack max -13.391
    tns max -8420.283
    max slew violations: 6024
    max capacitance violations: 1121

Sign-off reported -13.391 ns (3,390 endpoints, 8,420 ns in all), 6,024 pins
over the slew limit and 1,121 over capacitance at ss_100C_1v60.

Repair
------

``repair_design`` found 1,823 nets over the slew limit and 424 over
capacitance, resized 1,271 cells and put 227 buffers into 1,544 nets.
``repair_timing -setup`` then started from -10.164 ns at the same endpoint
as before (``g_in[0]`` msg[10]) and stopped at -6.995 ns::

    [INFO RSZ-0051] Resized 2335 instances: 2335 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 404 instances.
    [INFO RSZ-0049] Cloned 89 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.

Only 3 buffers went in during setup repair. Every buffering move failed
(``RSZ-0075 makeBufferedNet failed``, over 1,000 times), because the
resizer has no estimated parasitics once the SPEF is read (``EST-0027 ...
Using wire load models``). For the same reason the nets that a repair
changes carry no wire load until they are routed again, so the figures
between repair and the ECO's own route are optimistic for setup and
pessimistic for hold.

Legalization moved 2,785 cells by 37.2 um at most, 35 of them off the macro
keep-outs. The step changed 6,340 nets and destroyed 6,021 wires, in 987 s.

The database that the hold steps read had wires on only 53,466 of its nets,
against 64,837 in ``route.odb``. About 5,300 more nets than the script
destroyed had lost their wires, most likely in ``global_route
-end_incremental``, which was not traced further. The hold steps therefore
saw about 11,000 nets without wire parasitics, which made hold at ff look
worse than it is:

.. list-table::
   :header-rows: 1

   * - step
     - before (WNS / TNS, ns)
     - endpoints
     - buffers
     - after repair (ns)
     - nets changed, wires destroyed
     - time
   * - ``hold_func``
     - -0.305 / -15.155
     - 433
     - 740
     - +0.020
     - 1,098, 295
     - 63 s
   * - ``hold_shift``
     - -0.369 / -1.432
     - 33
     - 58
     - -0.151 (``clk_cfg_out``)
     - 108, 10
     - 58 s

Sign-off had r19 at -0.107 ns (func) and -0.536 ns (shift) at ff. The
740 buffers in func are probably more than the routed block needs. The
``clk_cfg_out`` output hold is the same miss that the hold stage leaves.

Detailed route
--------------

The route step failed. The router reads the wires of r19 and should route
only the nets that have none, but 135 ``DRT-1010`` errors on 125 nets that
the ECO never touched stopped it 17 minutes after it started, in the
first pass::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:06:52, memory = 3190.80 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:11:02, memory = 3825.42 (MB).
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(520.38, 1077.12)
        end=(520.26, 1079.5), layer met4 on net bank_wr_data\[134\]
    Error: eco.tcl, 142 DRT-1010

The points of that wire are orthogonal in the database (a 0.12 um jog at
the ``u_bank4`` pin), so the router misreads its own wiring. OpenROAD's
tracker has the same false report for routes made before detailed routing.
Two ways round it are open. The nets that it names can lose their wires and
the route run again, but the first pass stopped at about 20%, so more nets
may follow. Or every wire can be destroyed and the block routed from its
guides, which costs a whole detailed route (53 minutes on 8 threads for
r19).

On 4 threads the first pass took 4 to 7 minutes for each tenth of the
block, against 8 min 49 s for the whole pass of r19 on 8 threads, so the step would take about
an hour even without the error.

The two nets named as detoured in r19 were resized, not buffered. The
clkinv_1 that drives ``_06198_`` became an inv_6, and the ``g_in[2]``
pend_cell[15] flop went from sdfxtp_1 to sdfxtp_4. Both nets lost their
wires, so their new routes decide the figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (sign-off)
     - ECO, after repair (unrouted changes)
     - ECO, routed (step failed)
   * - setup at ss, WNS / TNS (ns)
     - -13.391 / -8,420
     - -6.995 / -476.2
     - not measured
   * - pins over slew / capacitance at ss
     - 6,024 / 1,121
     - 2,492 / 310
     - not measured
   * - hold at ff, func (ns)
     - -0.107
     - +0.020
     - not measured
   * - hold at ff, shift (ns)
     - -0.536
     - -0.151
     - not measured
   * - router markers
     - 77 (80 in the router's report)
     -
     - not measured
   * - cells added
     -
     - 227 + 3 + 89 clones, 798 hold buffers
     -

Failed and not checked
----------------------

* The first ``setup`` session stopped at ``check_placement`` with
  ``DPL-0011 Padding check failed (87)``, on cells of r19 that the ECO does
  not move. r19 was placed before and2_0 was padded, so the check after
  legalization now runs without padding, while the legalizer keeps it for
  every cell that it places.
* The route step failed with ``DRT-1010``, so there is no ``eco.odb``.
  Routed timing, slew and capacitance, router markers, antennas and the
  whole stage's runtime were not measured.
* The setup miss was only halved before routing. The remaining paths, such
  as ``g_in[0]`` msg[10] at -6.995 ns, need buffers on detoured nets, which
  the resizer could not insert with extracted parasitics.
* Hold at ss and tt (-0.149 and -0.175 ns in r19) is not repaired by this
  stage.
* ``finish`` and ``signoff`` were not run on the result.
