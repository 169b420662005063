R07: the project's own checks on the routed netlists
====================================================

``make checks`` ran on the final netlists of both levels (tile ``final.v`` of 06:29,
top ``final.v`` of 06:32, commit ``5e1d902``), with the extracted SPEF where a check
reads one.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - Flops behind clock gates (``make gating``)
     - 96.0% (40,187 of 41,849)
     - at least 90%
     - pass
   * - SLVT share, without fill, taps and decaps
     - tile 0.16%, top 10.75%, block 3.95%
     - at most 28%
     - pass
   * - Scan shift through every chain (``make scan-sim``)
     - every chain at its length and polarity
     - \-
     - pass
   * - Four-state reset, no unknown control output (``make reset-sim``)
     - 0 unknown outputs in 64 cycles after release
     - \-
     - pass
   * - Flat timing, func, SS setup
     - -93.5 ps (TNS -186.9)
     - at least 0
     - fail
   * - Flat timing, func, FF hold
     - +6.9 ps
     - at least 0
     - pass
   * - Flat timing, shift, SS setup
     - -2,623.5 ps
     - at least 0
     - fail
   * - Standard-cell power at TT, full load (``workload``)
     - 39.7 mW (SRAMs 47.8 mW shown apart)
     - \-
     - \-
   * - Idle against full load
     - 4.73 mW, 11.9%
     - at most 15%
     - pass
   * - Quarter rate against full load
     - 19.8 mW, 49.9%
     - at most 40%
     - fail
   * - IR sum, top drop at a tile's pins plus the tile's own
     - worst 1.81% (1.61% + 0.20%, VSS)
     - at most 2.4%
     - pass

Both flat-timing misses are the recovery check of ``rst_n`` into ``reset_sync``. The
input delay on ``rst_n`` was counted from the mean clock arrival, which added the
tree's 453 ps to a path whose one-period bound already ignores clock latency; in
shift, ``rst_n`` also took the 3 ns input delay of the test inputs. The constraints
now give ``rst_n`` no input delay (commit after ``5e1d902``); the early check passes
sdc and constrained with it. The flat run has not been repeated on a layout made
with the new constraints.

The quarter-rate miss is open. Clock power falls only from 9.25 to 6.11 mW and
sequential power from 15.45 to 8.65 mW between full and quarter load, while
combinational power falls to a third. At a quarter of the line rate each tile is
sent a window about every 29 cycles and holds a context about 25, because dispatch
is round-robin over the tiles, so every tile's root clock gate is open most of the
time. A fix must cut the clocking of registers under the root gate (the retire
register, the result register and the contexts' control registers run on the
root clock) or of the top's free-running receive pin registers. Neither has been
tried, and a per-instance breakdown is the first step.

Each check was seen to fail once on a bad input, all copies under the checks'
build folder:

* gating: every flop's clock moved from its gate to ``clk`` gave 0% gated.
* scan-sim: two links of tile chain 3 swapped made it come out after 315 cycles
  instead of 515, and one flop bypassed in top chain 9 gave 2,942 instead of 2,943.
* reset-sim: the reset of ``reply`` in ``axi_regs`` removed left ``s_axi_rvalid``
  unknown for all 64 cycles.
* flat-timing: the periods cut to 700 and 1,400 ps gave -188.7 ps at SS.
* ir-sum: a tile drop of 1.0% put four tiles over 2.4%.
* power: every clock gate's test enable forced to 1 in the idle window gave 239% of
  full load.
