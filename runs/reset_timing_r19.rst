Reset timing on r19
===================

We timed recovery and removal of every reset on the r19 routed database
(``final.odb`` of the ``rt`` build) with the extracted SPEF of the r19 sign-off
run, using ``make reset-timing`` (``scripts/reset_timing.tcl``). Each mode and
corner is a separate OpenROAD session that reads the corner's kit Liberty, the
SRAM view from the build's ``lib`` folder, the SPEF and the mode's SDC.

Shift sessions
--------------

The first complete run passed both ``func`` sessions and stopped both
``shift`` sessions after their constant check:

.. code-block:: text

   reset_timing shift ss_100C_1v60 every asynchronous pin held constant by case analysis, no recovery or removal check
   Error: reset_timing.tcl, 176 missing value to go with key
   reset_timing shift ss_100C_1v60 FAIL: session ended with status 1 before its last section

The SDC is read at global level, and the shift SDC sets its own ``inputs``
(every input port but ``scan_clk``). That overwrote the script's table of
reset inputs, which had been set before ``read_sdc``, so the ``dict for``
over it failed. We renamed the table and moved it below
``read_sdc``, next to the loop that reads it, so that no SDC variable can
reach it, and dropped its unused domain text. With that, each ``shift``
session prints the constant check and one pass line per start:

.. code-block:: text

   reset_timing shift ss_100C_1v60 every asynchronous pin held constant by case analysis, no recovery or removal check
   reset_timing shift ss_100C_1v60 rst_n min_pulse 32ns recovery none removal none (held constant) PASS
   reset_timing shift ff_n40C_1v95 done
   reset_timing: PASS (no negative recovery or removal slack)

Bad case
--------

The bad case planted for this script removed the input delay of
``rxa_lock``. Run for the first time here, it passed, with ``rxa_lock``
recovery 9.017 ns at ss as on the true SDC. The SDC's
``set_max_delay -from`` on the asynchronous inputs still launches a path from
the port without an input delay, so the case did not untime anything. The
case now puts ``rxa_lock`` under a false path
(``tests/cases/reset_timing_lock_false_path.tcl``), and the target also fails
if any session of the bad case ends early, so that a crash cannot stand in
for the planted fault:

.. code-block:: text

   reset_timing func ss_100C_1v60 rxa_lock min_pulse 2ns pins 0 recovery none removal none (asynchronous input, false path on hold) FAIL: no recovery path
   reset_timing: FAIL (2 lines with a miss)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``func`` ss_100C_1v60 and ff_n40C_1v95
     - pass
     - pass, same figures
   * - ``shift`` ss_100C_1v60 and ff_n40C_1v95
     - session ended with status 1
     - every asynchronous pin constant, 23 starts pass
   * - worst recovery (``func``, ss / ff)
     - 3.037 / 9.370 ns, ``core_leaf_q[5]`` to ``u_buffer_manager.ram_wr_ptr_q[8]``
     - unchanged
   * - worst removal (``func``, ss / ff)
     - 0.390 / 0.108 ns, ``core_leaf_q[6]`` to ``u_event_tracker.rcl_used[0]``
     - unchanged
   * - ``make reset-timing``
     - FAIL (2 lines with a miss)
     - PASS
   * - bad case, ``rxa_lock`` untimed
     - passed (input delay removed)
     - fails at both ``func`` corners (false path)
   * - bad case, no ff SPEF
     - fails on the missing file
     - fails on the missing file

The command was
``make reset-timing reset-timing-case BUILD=/var/cache/evb/resets/mk
CHECKS_BUILD=/var/cache/evb/resets/checks RESET_DB=/var/cache/evb/rt/final.odb
RESET_SPEF=/var/cache/evb/signoff/r19/parasitics``.

The bench's reset phase steps were checked separately by
``signoff run --only lock,design,bench``, which passed 2 of 2 lock, 14 of 14
design and 17 of 17 bench items. Its ``test=resets`` log shows 10 of 10
pulses with a transfer offered in the first cycle after, for each of the six
reset kinds, and ends with ``BENCH PASS``.

Not checked
-----------

The typical corner was not timed. The SRAM has only its typical view, so
paths through it are estimates, although none of the reset paths passes
through a macro. The full ``make check-scripts-fail`` was not run, and the
bench's phase steps have not been run on a netlist. We did not compare these
figures with the recovery and removal items of the r19 sign-off report.
