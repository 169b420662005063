R18: first make signoff with the tile's own bench
=================================================

Release 1.0 missed one release bar. At the tile, ``signoff run --release`` counts the
design's own bench alone, and that bench was then the top's, which kills 65% of the
control mutant draw against 70% (R17). The tile got a bench of its own, written from
*Spearfish-PRS interface* (*Tile port timing*, stated for it first), with nine runs.
The RTL also gained assertions of the tile's gate rules, and the gate watch a run on
the stage netlists. Neither changes the netlist: synthesis of the tile gives the same
file as in R17.

R18 was one ``make signoff THREADS=8`` from a clean clone of a scratch merge of
``56aa596`` with the first version of the bench (``729e636``). It was stopped after
the top's sign-off run had reported its failure.

What it showed
--------------

The tile's layout and every other check reproduced R17. Its new bench passed on the
RTL and on both netlists from every start (gatesim 18 of 18), covered 100% of the
tile's lines and branches, and killed 75% of the control draw by itself. The mutants
check still failed, as expected at that commit::

    FAIL  mutants      2 of 3 items passed, 404 s
            fail pending/control: nothing fails under the pending row prs_tile:mutants:control: remove the row
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release

The top failed gatesim in every run, from one start::

    FAIL  gatesim      0 of 24 items passed, 358 s
            fail synth/test=workload: fails from seed3: %Error: prs_tile.sv:297: Assertion failed
            in prs_tb.dut.u_g_tile[2].u_tile.extract_gate_after_hit: 'assert' failed.

Cause
-----

The failure came at 1 ns, the first clock edge, before any reset had reached the
tile. The tile's checks waited for ``reset_seen``, which the first edge with the
tile's reset low sets. From seed 3 that edge found the root gate's enable register at
0, so the flops behind the gate kept their random values, among them a result valid
that opened the extract gate with no result before it. The older checks had the same
hole and passed only by chance. The design is right: after the minimum reset every
flop is reset, as the four-state reset check shows.

Fix
---

The checks now wait for three edges in a row with the tile's reset low, by which the
root gate has opened and every flop behind it has been reset (``a042a90``). The
synthesized tile is again the same file. On the R17 netlists the top's gatesim then
passed 24 of 24, and the tile's own checks passed with the second version of the
bench, whose ``ctx_done`` rule also kills the two early-done mutants that survived
here (28 of 30 of the full draw, 15 of 20 of the control draw).

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R18
     - after the fix
   * - Tile control draw by its own bench
     - 65%
     - 75%
     - 75%
   * - Tile full draw by its own bench
     - 90.0%
     - 86.7%
     - 93.3%
   * - Top gatesim
     - 24 of 24
     - 0 of 24
     - 24 of 24
