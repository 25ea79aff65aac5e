r16: tracker in the south strip
===============================

Run r16 moved the tracker to the south strip under the east half of the
field, between the read lane and the register file, after r15 showed the
tracker-to-register-file nets crossing both bank rows. A region for the
register file under the tracker, 130 um deep, stopped global placement::

    [INFO GPL-0019] Utilization:                   146.100 %
    [ERROR GPL-0301] Utilization 146.100 % exceeds 100%.

so the register file was left without a region.

The number of nets with pins on both sides of a bank row fell from 538 (r15)
to 208, and setup after the tree improved to -0.558 ns (TNS -127.9 ns),
against -1.262 ns in r15. Hold repair added 9,003 buffers in func and 436 in
shift. Global routing, however, overflowed far more (flat 0.2, three
iterations)::

    met1 45,897   met2 26,390   met3 4,855   met4 2,961   total overflow 80,103

This time the overflow lay over the south banks (y = 750 to 900 um) and over
the free list and the link RAM (y = 0 to 300 um) in the west half. The input
ports' messages to the tracker, and the buffer manager's traffic with both
memories and the tracker, now run from the west strip to the south strip's
east half, and the only way past the two memories was the 165 um lane
between them and the south banks, which the south read buses already use.
The memories therefore move to the north strip over the west half of the
field, in MX (r17), which leaves the south strip open from the west strip
to the tracker.
