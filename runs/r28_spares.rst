R28: spare cells at both levels
===============================

R28 is the series of trial layouts that decided how the spare cells of release 1.4
are built. Each trial laid out the tile and the top from ``rtl/`` with the flow of its
commit, at 4 threads, and ran the sign-off command on both levels (``--out`` folders of
their own) and ``make checks STAGE=final``. The last trial is the flow of ``9a8b847``
with ``574b1ef``'s report.

What was tried
--------------

The first plan gave each group its own clock gate for its two flops, with the gate's
enable tied low, and put the spare flops on the chains wherever stitching by location
put them. It was reviewed before it was built (SP-1 to SP-10 in the review record), and
the trials then showed what the review had predicted and one fault more.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spare flops
     - What sign-off or the checks said
   * - 1
     - behind the group's own gate, enable tied low, anywhere on the chains
     - tile ``equiv`` fails: 19 of 4,137 registers undecided, every one a spare flop
       whose output fed a functional flop's scan input; ``constrained`` fails: 19 scan
       inputs fed by spare flops are unconstrained in both modes (SP-11)
   * - 2
     - behind the group's gate with the enable tied high
     - ``equiv`` passes; tile power at its own workload 2.48 mW against 2.34 without
       spares, and the gate's flops are untimed in the flow (SP-6)
   * - 3
     - extra sinks of the nearest design gate, at the ends of the chains
     - tile SIGNOFF FAIL on ``record`` alone (power 2.44 mW against 2.34 recorded);
       top SIGNOFF FAIL on ``levels`` alone (the tile ran in another folder); every
       project check passes but ``ir-sum``, which reads the sign-off run's IR reports
   * - 4
     - as 3, but tile flops only on context gates, and the top's reset flops free
     - tile power 2.35 mW; tile ``equiv`` and ``constrained`` pass

From trial 3 on, the tile has 16 groups and the top 29 (four of them placed for reach),
and every check of both levels passes in sign-off but ``record`` and ``levels``, which a
sign-off run with ``--record`` after both levels settles::

    tile  PASS  equiv        5 of 5 items passed
    tile  PASS  constrained  19 of 19 items passed
    tile  PASS  slack        30 of 30 items passed
    top   PASS  equiv        6 of 6 items passed
    top   PASS  gatesim      24 of 24 items passed
    top   PASS  slack        36 of 36 items passed
    top   PASS  clocks       16 of 16 items passed

Figures of trial 3 against R25, sign-off at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - R25
     - R28, trial 3
   * - Tile setup, hold (ps)
     - +40.5, +7.1
     - +38.2, +6.2
   * - Top setup, hold (ps)
     - +37.6, +8.3
     - +53.5, +9.1
   * - Flat setup at SS, hold at FF, functional mode (ps)
     - +20.4, +7.9
     - +44.3, +6.8
   * - Power at full load, quarter rate, idle (mW, ``make power``)
     - 32.51, 12.44, 2.85
     - 32.93, 12.74, 2.72
   * - Gated flops of the block
     - 98.42%
     - 98.43%

Most of the 0.42 mW at full load was the tiles' spare flops behind the root gate,
which trial 4 moved onto the context gates. The flat setup figure moves from run to run
by more than the spares do (run R27).

The checks of the spares
------------------------

``make spares`` was seen to fail on a planted DEF of the routed tile with one spare
NAND left unfixed and one spare NOR input taken off its tie net::

    FAULT: spare_root0_nand0 is PLACED, not fixed
    FAULT: spare_root0_nor1/B is on no net, not spare_root0_low
    Spare faults 2

and on the true tile with a reach bound of 10 um. The gate watch and the sampled-input
check skip spare gates by name and by their open output, and the sampled-input check
still reports every one of its 11 planted failures.

Not checked
-----------

No trial used a spare: the ECO stages' metal-only mode is for the next release. Trial
4's top was not signed off on its own, since its flow is that of release run R29, which
signs off both levels.
