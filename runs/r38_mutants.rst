R38: mutants at the release bars, and the tile bench's gaps
===========================================================

R38 ran sign-off's mutants check at both levels on release 1.6's sources (``96d38b3``)
and R35's build, to answer the survivors that release 1.6 left. ``signoff run
--release`` runs every check and refuses ``--only``, so we ran ``--only mutants`` at the
sign-off bar. That check also gives what the design's own bench kills alone, which is
the figure that binds at a release. Each level ran with ``-j 5``.

Survivors of the release draw
-----------------------------

The draw is that of R35, and the survivors are the same changes. Two of the top's have
other numbers than in the review record of release 1.6 (101 and 104 for 103 and 106).

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Own bench (bar)
     - With the second bench
     - Survivors of the own bench
   * - Tile, all
     - 28 of 30, 93.3% (26)
     - 29 of 30
     - 2, 13
   * - Tile, control
     - 15 of 20, 75.0% (14)
     - 18 of 20
     - 92, 95, 106, 107, 108
   * - Top, all
     - 28 of 30, 93.3% (26)
     - 30 of 30
     - 16, 18
   * - Top, control
     - 18 of 20, 90.0% (14)
     - 19 of 20
     - 101, 104

Four survivors at the tile (107, 108, 13) and the top (104) are the parse-state mutants
of ``tile_context.sv`` line 126. ``make parse-gate-proof`` (72 s) gave::

    lookups_hold: proof PASS as expected
    fill_taken: proof PASS as expected
    truncated_hold: proof PASS as expected
    truncated_taken: proof PASS as expected
    planted: proof FAIL as expected

The other seven are clock-gate enables: the ``hv_data`` gate held open (2, 95), the
reset term of a window, extract or output gate (92, 106, 16, 101), and the request gate
held open (18). None of them changes a tile port that the interface fixes, because the
registers behind these gates either reload the value that they hold or are written
before they are read. The clock-gate watch of the second benches kills each one in the
idle run, for example::

    tile 2:  gate prs_tb.dut.g_tile[0].u_tile.u_retire_port.u_output_gate.u_icg.u_gate_watch open on an idle block
    tile 92: gate prs_tb.dut.g_tile[0].u_tile.g_context[3].u_context.u_window.u_window_gate.u_icg.u_gate_watch closed in reset
    top 18:  gate prs_tb.dut.g_tile[6].u_tile.u_key_issue.u_request_gate.u_icg.u_gate_watch open on an idle block

We also wrote a gate watch for the design's own benches, bound to the gate cell like the
second benches' watch. In the tile's bench it required every gate to be open at each
edge that followed two edges of ``rst_n`` low, and shut after eight quiet cycles with no
window held. In the top's bench it took the second bench's windows, for the gates inside
the tiles. It passed every run of both benches on the RTL. It killed the tile's four in
every tile run, the top's 16 and 101 in every top run, and 18 in the top's idle run, for
example::

    tile 2:  cycle 61: gate prs_tile_tb.dut.u_retire_port.u_output_gate.u_icg.u_tile_gate_watch open on a tile quiet for 8 cycles (enable 1)
    tile 92: cycle 2: gate prs_tile_tb.dut.g_context[3].u_context.u_window.u_window_gate.u_icg.u_tile_gate_watch closed in reset (enable 0)
    top 16:  cycle 8: gate prs_tb.dut.g_tile[5].u_tile.u_retire_port.u_output_gate.u_icg.u_top_tile_gate_watch closed in reset (enable 0)

Sign-off's design check refuses a bind in the design's own bench, at both levels (the
tile's line)::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/tile_gates.sv:63 bind ICGx1_ASAP7_75t_R

so the trial watch was not kept, the gate watch stays in the second benches, and these
seven stay in the review record's survivor table. We planted two of them in a copy of
the RTL, with the RTL's assertions removed as the mutants check removes them, and ran
the tile's bench from a start of zeros and of ones. The request gate held open fails
every run at the tile's ports::

    ERROR cycle 13 (11 ns): req_ctx or req_key moved without a request: 0 000000, last request 4 ec0301

The output gate's reset term inverted passes all 18 runs.

Other draws at the tile
-----------------------

With the release draw giving nothing that the ports can reach, we drew sixteen more at
the tile (``--seed 2`` to ``17``) to look for gaps before the bench is locked. Seven
survivors changed the tile's ports, each in a way that *Spearfish-PRS interface*
(*Tile port timing*) rules out, and the bench now kills each one:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Seed, mutant
     - Change
     - What the bench lacked
     - Failing line now
   * - 3, 9
     - ``ctx_done`` held back after any result, so one cycle late after a miss
     - The check allowed ``ctx_done`` up to 16 cycles late. It now requires the
       stated cycle.
     - ``ctx_done[2] not raised in cycle 411, after the last miss``
   * - 5, 12
     - Bit 3 of context 0's lookup limit stuck at 0
     - The table's chains reach their final entry by the eighth lookup, so no parse
       ended at limit 8. The endings run now ends three in each context there.
     - ``request for context 0 in the cycle after a hit that ended the parse of
       context 0``
   * - 7, 27
     - Context 3's truncated flag cleared by a miss
     - No parse missed after overflowing the vector. The endings run now has three
       in each context.
     - ``window 284 retired as truncated 0 end 1 lookups 8 ..., expected truncated
       1 end 1 lookups 8 ...``
   * - 8, 29
     - The pick after context 0 forgets that 0 was picked last
     - No context was ever ready again at a contested pick after being picked. The
       order run now has 80 credit-starved groups and requires it for every context.
     - ``pick order: context 0 issued while context 4 was ready and comes first
       after 0``
   * - 10, 17
     - The window limit at 63 instead of 62
     - No hit moved the offset to exactly 62 or 63. The endings run now has both.
     - ``request for context 1 in the cycle after a hit that ended the parse of
       context 1``
   * - 15, 2
     - Context 1 picked with context 0 when both are preferred, which happens only at
       the first pick after a reset
     - No run had two contexts ready at that pick. The order run now ends with two
       resets followed by a load of contexts 0 and 1 together, and requires the case.
     - ``context 1, window 823, lookup 0: key bb0251, expected 3a0251``
   * - 16, 104
     - Context 4's truncated flag taken from the action bits of a miss
     - No vector was full to the byte when a miss came, with noise on its action. The
       endings run now has three in each context.
     - ``window 302 retired as truncated 1 end 1 lookups 4 ..., expected truncated 0
       end 1 lookups 4 ...``

The two new order requirements failed on the order cases before their cases went in::

    ERROR cycle 5361 (4765 ns): context 0 was never ready again at a contested pick after being picked
    ERROR cycle 13442 (11949 ns): contexts 0 and 1 were never ready together at the first pick after a reset

The other survivors of these draws reach no port at a time that the interface defines:

- Parse-state registers take a wrong value on the hold path in reset or on a miss,
  which ends the parse (``offset``, ``state``, ``fill``, ``lookups``, ``end_code`` and
  ``truncated`` in seeds 4 to 6, 8, 10 to 13 and 15 to 17). The next load writes them
  again.
- Gate enables, and the status compares that feed the root gate's busy term, change
  only power. The second bench's gate watch kills those that hold a gate open on an
  idle block or shut in reset.
- A reset lost on ``req_valid`` or on the result register's hit flag (seeds 11, 13 and 16)
  is made good before the reset ends, because no context is ready and the spine sends
  no result while the reset holds.
- Without the load term of the root gate's busy signal (seed 12, mutant 104), a context
  loaded beside a waiting one can issue one cycle later, which the interface allows.
- A fill count clamped at 26 instead of 24 (seed 17, mutant 24) writes nothing, because
  every byte from position 24 on falls outside the vector.

A draw of the top (``--seed 2``) left three survivors of both benches. Mutant 102 loads
a context's limit on every parse-state edge in tile 2. Planted in every context, the
same change fails seven of the tile bench's nine runs at the tile's ports, from both
starts. The other two are an inverted test pin of a gate (15) and the lookup crossbar's
round-robin pointer (26).

On the unmutated RTL the bench and case changes pass the design, bench and coverage
checks (lines 98.8%, branches 98.4%, as before), and gatesim (18 of 18) on the tile's
synthesized and final netlists. The release draw's figures stay as above. The draws
whose survivors the bench now kills, as the design's own bench alone scores them:

.. list-table::
   :header-rows: 1

   * - Seed
     - Draw
     - Before
     - After
   * - 3
     - all
     - 90.0%
     - 93.3%
   * - 5
     - all
     - 83.3%
     - 86.7%
   * - 7
     - all
     - 93.3%
     - 96.7%
   * - 8
     - all
     - 86.7%
     - 90.0%
   * - 10
     - all
     - 70.0%
     - 73.3%
   * - 15
     - all
     - 83.3%
     - 86.7%
   * - 16
     - control
     - 80.0%
     - 85.0%

The nine tile runs took 0.147 s together before and 0.157 s after (sign-off's
``rtl_simulation_s``, which moved between 0.143 and 0.192 s over R38's runs),
and the tile's mutants check on the release draw 49 s before and 57 s after.

What was not checked
--------------------

- No full release run was made, since that runs every check. The top's mutants were not
  run again after the change, because neither of its benches reads the tile's cases.
- We did not work out seed 12's mutant 6 (a vector gate's clock pin inverted) or the
  top's 15 and 26.
- The other draws left survivors that only power shows and that no watch sees. A status
  compare stuck so that a waiting context counts as busy keeps the tile's root gate open
  while the context waits (seed 4, mutant 0; seed 5, mutant 9). The gate watch judges
  only an idle block, and no check asks for the root gate to shut while every context
  with a window waits.
- The parse-state proof covers the four changes above. Others of the same kind are drawn
  in other seeds and are not proved: ``offset`` taking a result's value on the hold path
  (seed 4, mutant 101) and one ``offset`` bit inverted on a miss (seed 5, mutant 7).
