R27: setup into the bank SRAMs in flat timing
=============================================

In R25 the flat timing check gave +20.4 ps for functional setup at SS. The worst
path runs from ``u_lookup_xbar.pointer[1]`` to
``g_bank[1].u_bank.g_match[1].u_sram.u_ram/addr_in[2]``. The top timed alone gave
+37.6 ps at sign-off, and R22 gave +31.3 ps flat. Release 1.3 needs at least +30.0 ps
flat. This run finds the cause and changes one setting of the top's flow (commit
``e2f9ebb``).

Cause
-----

The path goes from the round-robin pointer through the distance and rank adders, the
bank select, ``|select`` (``lookup_valid``) and the address mux in ``tcam_bank`` to the
SRAM. That is 24 cells. In R25 the last net in front of the pin carries a delay cell
and a buffer that were added by hold repair on global routes::

    rebuffer29526/Y (BUFx3_ASAP7_75t_L)      30.7  1179.8
    hold55829/Y     (HB2xp67_ASAP7_75t_R)    58.6  1241.6
    hold56528/Y     (BUFx2_ASAP7_75t_R)      46.9  1288.6
    ...u_ram/addr_in[2] (fakeram7_256x32)     0.5  1289.1
                            1309.5   data required time
                              20.4   slack (MET)

The pin holds at FF with +80.4 ps, so it would still hold without the two cells. The
twelve flat paths under 40 ps all end at SRAM address or write-data pins. Each carries
2 or 3 hold cells worth 81 to 150 ps at SS. In R22 the same pin is driven by an INVx2
beside the mux, with no hold cell, and reaches +79.9 ps.

We replayed the global-route stage on R25's own ``7_cts.odb``. Before hold repair,
every SRAM input met hold by 13.6 ps or more, against a margin of 6 ps. Hold repair
still pads ends that meet hold narrowly. It was called without a setup margin, so it
could spend all the setup that setup repair had just kept in hand::

    before  ...g_match[1]...addr_in[2]  setup 104.4  hold  23.2
    after   ...g_match[1]...addr_in[2]  setup  19.0  hold  61.0
    before  ...g_bank[0]...wd_in[19]    setup 138.0  hold 173.5
    after   ...g_bank[0]...wd_in[19]    setup  57.3  hold 217.5

The write data of all banks shares one net behind the BIST and table-write mux.
Padding there for bank 3's pins, which hold by 14 ps, delays bank 0's long path from
``u_mbist.element``. The delay cells from R24 are not the cause. With buffers only,
the same replay padded the same pins, to 57.9 ps of hold on ``addr_in[2]``.

How much is lost depends on the run. A clean rebuild of R25's sources at THREADS=4
gives +47.3 ps flat, where the SRAM class is at +58.7 ps and a path inside a tile is
worst.

The 17 ps between flat timing and the top's sign-off on this top-only path come from
the wires. The launch clock agrees to 0.2 ps and the required time to 1.6 ps. The derates
are the same, and the flow's own report on the top alone also gives +20.4 ps. Timed
with the sign-off SPEF, the same session gives +36.7 ps. The flow's extraction gives
6 to 11% more capacitance per net (``net29526``: 6.42 fF against 5.78 fF), with
resistance within 1%. R22 has an offset of the same kind (+31.3 flat against +39.0 at
sign-off), so it was left as it is.

Fix
---

Hold repair on global routes now leaves ``HOLD_SETUP_MARGIN`` of setup. It is 35 ps on
the top: the flat target of 30 ps plus 5 ps for the change from global routes to
extracted wires. The default of 0 keeps the tile as it was. The setting goes to
``repair_timing -hold`` as ``-setup_margin``. Hold repair at the tree and setup repair
are unchanged.

Attempts
--------

Attempts 1 to 3 restart from R25's ``7_cts.odb`` and run global routing, detailed
routing and the final stage at THREADS=4. The replay runs the same steps with the old
setting. Flat figures are from ``make flat-timing STAGE=final``. Sign-off figures are from
``signoff run signoff/prs_top.toml --only slack``.

.. list-table:: Top (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Case
     - Hold repair's setup margin
     - Flat setup
     - Flat hold
     - SRAM class, flat
     - Top's flow setup / hold
     - Top's sign-off setup / hold
   * - R25 as released (THREADS=8)
     - 0
     - +20.4
     - +7.9
     - +20.4
     - +20.4 / +8.7
     - +37.6 / +8.3
   * - Replay of R25 from the tree
     - 0
     - +15.9
     - +7.9
     - +15.9
     - +15.9 / +8.6
     - not run
   * - Attempt 1
     - 20 (SETUP_MARGIN)
     - +20.4
     - +7.9
     - +20.4
     - +20.4 / +8.5
     - not run
   * - Attempt 2
     - 35
     - +38.3
     - +7.9
     - +39.2
     - +38.3 / +8.6
     - +49.4 / +8.2
   * - Attempt 3
     - 30, with SETUP_MARGIN 30
     - +29.4
     - +7.9
     - +29.4
     - +29.4 / +8.5
     - not run
   * - Full top from rtl/ with the fix (THREADS=4)
     - 35
     - +47.3
     - +7.4
     - +58.7
     - +57.1 / +7.4
     - +69.2 / +7.0

In attempt 1 hold repair stopped at 20 ps, as set, and the SRAM paths came out of
routing at that figure (``u_mbist.element[0]`` to ``wd_in[8]``). Attempt 3 also raised
setup repair to 30 ps. The padding then stopped at 30 ps and routing took 0.6 ps
more. In attempt 2 the worst flat paths are ``fill[5][0]`` to ``pointer[0]`` in the
crossbar (+38.3 ps) and ``fill[1][0]`` to a bank 0 address pin (+39.2 ps). Hold cells
went from 7,466 in the replay to 7,479.

The full top from ``rtl/`` gave the same netlist as the unchanged flow at THREADS=4.
In that run the padding never came down to 35 ps, so the setting changed nothing. Its
flat figure is limited by a path inside a tile
(``g_context[3].u_context.status[1]`` to ``u_key_issue.req_key[13]``, +47.3 ps). The
tile in all cases is R25's (+40.5 / +7.1 at sign-off).

Commands
--------

The build folder held R25's ``prs_tile``, which ``make final LEVEL=prs_tile THREADS=4``
found current. The attempts ran the top's stage scripts 8 to 10 by hand on copies of
R25's ``7_cts.odb``, with the make settings in the environment. The full run was::

    make final LEVEL=prs_top THREADS=4
    make flat-timing STAGE=final THREADS=4
    signoff run signoff/prs_top.toml --only slack -j 4

Each attempt took about 3 minutes to the final stage, the full top 7 minutes, and
the slack check 7.5 minutes.

Not checked
-----------

* ``make signoff`` and the release runs were not made, so DRC, LVS, power, IR and the
  views of the new top are unchecked. Power was not measured. The hold cell count
  hardly moved (7,479 against 7,466).
* R25's own conditions (THREADS=8) were not repeated, because runs here are pinned to
  THREADS=4. A run at 4 threads is a different layout, as the replay shows.
* The tile was laid out again from R25's placement only (``make final LEVEL=prs_tile
  THREADS=4`` in a separate checkout of ``e2f9ebb``). Its routed netlist equals R25's,
  but its sign-off was not run again.
* Only functional mode at SS and FF was read in the attempts. Shift mode stayed at
  +888 ps setup, and TT was not looked at.
* The gap between the flow's extraction and sign-off's was explained, not closed.
