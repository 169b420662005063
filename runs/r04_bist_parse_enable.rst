R04: parse_enable during BIST
=============================

The bench's ``bist`` run failed on the RTL at commit ``b0efaae``::

    fail run/test=bist: BENCH FAIL (208 errors), after: ERROR cycle 3880: port 0 gave
    1101000000000000000000000000000000000000000000000000, which matches no window

The run writes CTRL with ``parse_enable`` and ``bist_start`` set while BIST runs. The
start bit was ignored, as specified, but ``parse_enable`` was set, so new windows were
parsed on the March pattern and left as one-lookup misses. This is the hazard of the
second review's third case.

``cfg_ctrl`` now holds ``parse_enable`` clear while BIST waits or runs, and the
interface says so (commit ``3ae98d8``). The ``bist`` run passes and its pending row was
removed. The ``resets`` run still fails, because the bench expects the receive bus to
open one cycle after reset and the interface now states the fourth edge (see
``tb/pending``).
