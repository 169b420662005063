R44: power recovery, second attempt
===================================

R43 left the banks open at a quarter rate and the top's control flops only half saved.
The second attempt added, on top of R43:

* stage gates in each bank: one for the three match SRAMs and the match tag, opened by
  the bank's wake, a table write or BIST; one for the action SRAM and its tag, opened by
  a valid match word, a table write or BIST; one for the result registers, opened by a
  valid action word. The bank gate keeps the valid bits, the write flag and the BIST
  compare, and stays open while a lookup is anywhere in the pipeline;
* gates for the BIST controller (open for a start and while a test runs or drains) and
  for the configuration unit's handshake, settings and write engine;
* the vector groups as three gates of each context straight from the root clock,
  in place of groups under the vector gate.

The first layout failed in the top's clock-tree stage. The stage hangs each SRAM's clock
pin beside the leaf of registers nearest it after the tree is built, and with the match
gate driving only six flops there was no leaf buffer above which to hang it. Where the
leaf hangs off a gate, the SRAM now hangs on the gate's output. The BIST and
configuration gates first failed the gate watch: the first cycle after reset and the
handshake's armed flag opened them on an idle block, so those two flags stayed on the
free clock.

Results
-------

.. list-table:: Standard cells at TT, 941 ps, routed netlists (mW)
   :header-rows: 1

   * - Run
     - Full
     - Quarter
     - Idle
     - Top's own, quarter share
     - Tiles, full
   * - R43
     - 31.11
     - 11.69 (37.6%)
     - 2.53
     - 43.8%
     - 14.69
   * - R44
     - 30.93
     - 11.07 (35.8%)
     - 2.05
     - 39.9%
     - 14.96

The stage gates brought the banks' clock at a quarter rate from 0.41 to 0.20 mW and
their registers from 0.24 to 0.12 mW. The SRAMs' own power in their Liberty view fell
from 32.8 to 11.8 mW at a quarter rate, because their clocks now tick only for a read or
a write. That figure is outside the standard-cell target but counts at the switch.

Two things came out worse:

* The SRAM clocks arrived 150 ps after the registers' mean at SS (R41: 16 ps). The
  single gate cell drives three SRAM buffers and a tree buffer, and took 187 ps to do
  it. The worst setup path became a match SRAM address (+28.3 ps) and hold repair padded
  the address pins.
* The vector groups straight from the root cost the tiles 58 clock buffers each, as
  much as they saved: the tiles' full load rose from 14.69 to 14.96 mW, with the root
  gate's subtree at 0.66 mW against R41's 0.21.

The top took 6,865 hold cells, 611 of them at the tiles' inputs after the tiles' deeper
tree.

As in R43, the RTL was laid out from the working tree. What of it stayed is in
``53729e1``.
