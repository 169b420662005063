R43: power recovery, first attempt
==================================

The five changes of *Power recovery at release 1.8* in the plan, as R42's breakdown
gave their causes, on top of release 1.7's sources:

* each bank's gate opens when the crossbar can grant that bank, counted from the queue
  heads and the bank's place in the grant order, rather than whenever any queue holds a
  request;
* a retire-lane stage takes the clock only for a vector from its own column or one west
  of it;
* the top's control state (retire order queue, done flags and command wave; dispatch
  busy map, pick and load strobes; the repeater's strobes; the crossbar's queue pointers,
  credits and grant count) moves behind four gates that open on its events and while a
  strobe among it is still to be cleared;
* the tile's context select holds between uses;
* each context's vector is written in three 64-bit groups behind gates of their own,
  below the context's vector gate.

Both benches passed on the RTL with their figures unchanged (1,270 packets per kcycle,
a 5-cycle round trip, 197 drops in the mixed run), and so did ``make gate-checks``. The
crossbar asserts that the bank wake equals the bank's grant, and the retire unit that no
lane stage west of its vector's column takes the clock, stated from the retire pick two
cycles before. The first draft of that assertion counted one cycle short and failed in
every run; the tile's group assertion first failed because the simulator's ``$past`` of a
net declared inside a generate loop read zero, so it takes the expression itself.

Results
-------

Both levels were laid out (``make handoff``, 5 minutes) and measured with ``make power
STAGE=final POWER_PERIOD=941``.

.. list-table:: Standard cells at TT, 941 ps, routed netlists (mW)
   :header-rows: 1

   * - Run
     - Full
     - Quarter
     - Idle
     - Top's own, quarter share
     - Tiles, full
   * - R41
     - 32.47
     - 12.34 (38.0%)
     - 2.79
     - 42.3%
     - 15.61
   * - R43
     - 31.11
     - 11.69 (37.6%)
     - 2.53
     - 43.8%
     - 14.69

The vector groups (1.79 to 1.25 mW), the held select (key issue logic 2.03 to 1.37 mW)
and the lane stages (retire registers 2.30 to 1.69 mW) gave what the plan expected. Two
items did not:

* The banks still took 65% of their full-load clock at a quarter rate. Each bank's
  gate also stays open for the three cycles of its pipeline, so a bank that takes a
  lookup every other cycle is open all the time, and its SRAMs' clocks with it.
* The 449 control flops left the free clock (0.91 to 0.24 mW), but the top's clock root
  grew from 0.73 to 1.04 mW. The buffers that fed them became the root's branches to the
  new gates, so the top's idle power fell only 0.48 mW.

The tiles' tree grew by 56 buffers, and their free branch from 0.25 to 0.46 mW, because
the group gates under the vector gate made the tree deeper and the free flops were
balanced against it. The top took 7,522 hold cells against R41's 5,899. Setup at
888.9 ps on each level's own views was +37.8 ps at the top and +26.5 ps at the tile.

The attempt's RTL was laid out from the working tree and not committed by itself. Its
changes are in ``53729e1``, but for the vector groups, which R45 took out again.
