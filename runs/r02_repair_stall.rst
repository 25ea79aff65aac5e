r02: repair stalled after global placement
==========================================

The first placement of the full slice never finished its repair step. With
all three corners loaded, ``repair_design`` in the place stage and the
virtual repair inside timing-driven global placement stayed on their first
iteration until the 3,000 s stage limit ended the run::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     49144

A run with the slow corner alone got through 43,000 of 49,000 nets in about
90 s and then stopped again. A stack sample showed the time in
``GraphDelayCalc::findInputDriverDelay`` and ``ReduceToPiElmore``: after each
change the timer recomputed the driver delay and the reduced parasitics of
one input port net with 16,474 loads, the scan enable, which the scan stage
had connected straight to every scan flop. Making that net dont_touch did not
help, since its delay was still recomputed.

Fixes, in the commit after this run: the scan stage now builds a two-level
buffer tree for the scan enable (leaf buffers of 48 pins, a trunk of 15
buffers on the port), and the placement stages load the slow corner alone.
The timing-driven global placement then took 369 s and the place stage
220 s (r04).
