R22: release 1.2
================

R22 is the release run of 1.2: one ``make signoff THREADS=8 CPUS=0-7`` from a clean
clone of commit ``c484205`` with an empty build folder, then on the same build::

    signoff run signoff/prs_tile.toml --release -j 8 --out build/release/prs_tile
    signoff run signoff/prs_top.toml --release -j 8 --out build/release/prs_top
    make view-timing THREADS=8 CPUS=0-7

``make signoff`` took 76 minutes. No commit came between the run and the release but
this record.

R21 was the first try, on ``7540677``. Both levels and the ECO were built, and it
stopped after 11 minutes in the hand-off script, which still called the function that
lists a level's files with its old arguments. The fix (``c484205``) changes only that
script, and R22 started again from an empty build folder.

Verdicts
--------

::

    SIGNOFF PASS prs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prs_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    release:
    SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS prs_top: 31 passed; not applicable: antenna, rebuilt, faults

The verdict lines are in ``runs/signoff_prs_*.txt`` and ``runs/release_prs_*.txt``.
The top's release run passed ``record`` against the figures that ``make signoff``
wrote, and its ``levels`` check read the tile's release PASS.
Every project check of ``make checks STAGE=final`` passed, the new sampled-input check
among them::

    prs_top func: 109 clock gates (218 pins), 16 SRAMs (716 pins), 1088 launch points, 0 pins failing, 0 distinct problems
    prs_top shift: 109 clock gates (218 pins), 16 SRAMs (716 pins), 1088 launch points, 0 pins failing, 0 distinct problems
    SAMPLED INPUTS PASS

The ECO against its start
-------------------------

The start is release 1.1's top, rebuilt in the same run from the 1.1 RTL and scripts
(``TOP_FLOW=base``). Its own configuration, ``signoff/prs_top_start.toml``, ran the
size, placement, routing and slack groups:

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (1.1)
     - R22 start
     - R22 after the ECO
   * - Synthesized cells of the top
     - 25,875
     - 25,875
     - 25,881 (the patched RTL, synthesized again)
   * - Placed cells of the top, with taps
     - 67,122
     - 67,122
     - 67,122
   * - Cell area with taps (um²)
     - 8,815.97
     - 8,815.97
     - 8,815.97
   * - Setup slack, SS (ps)
     - +39.0
     - +38.958
     - +38.958
   * - Hold slack, FF (ps)
     - +8.2
     - +8.238
     - +8.238
   * - Wire length (um)
     - 1,670,300 (recorded to five places)
     - 1,670,304.8
     - 1,670,302.9

Sign-off ``frozen`` compared the final layout with the start's DEF::

    PASS  frozen       7 of 7 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

and the goals of no added, removed or moved cell passed. ``equiv`` proved the ECO's
netlist against the resynthesized patched RTL and ``rtl`` against the patched RTL.
The routed top's setup and hold slack did not move. Its timed endpoints fell from
55,811 to 55,809, since the two clears of the synchronizer, which had recovery and
removal checks, are now tied.

``make eco-record`` gave::

    ced58310545b293ba7d94ceec6082b108672ebcb96b7209416a9e6270d7b39b8  build/prs_tile/final.v
    04c58137d7c68ce7a3176c8f51e17754c1448727f4bf1b0f366998a67db49f3a  build/prs_tile/views/prs_tile.lef
    a4d003c8f4a9d8c2e929aeb67b455253b54cbedba6f4fa655cfaa32b0ceeee65  build/prs_top_base/final.v
    4be1dd13000c92d75c1cb9cc9a41c312c1f873041ebc922b7c2febe45f745776  build/prs_top_base/views/prs_top.lef
    60cfa90c04f756637ce70e95427bbd8c9ba19e3f687c3702708bddc16820ab0d  build/prs_top/final.v
    4be1dd13000c92d75c1cb9cc9a41c312c1f873041ebc922b7c2febe45f745776  build/prs_top/views/prs_top.lef
    3f21a644d1c6f433eac9087c636a965a9a8c9cd6e14a99be6b651fc9e892614e  build/prs_tile/final.gds (write dates set to zero)
    top abstract: the same file before and after the ECO

The tile's netlist, abstract and dated-free GDS digest are the same as those of a
rebuild of the 1.1 commit ``aa9e16e`` made in R20, and of the R20 rehearsal. R19's
own files were not kept, so R19 is matched by its figures, which the tile repeats
(setup +39.3 ps, hold +5.2 ps, 2,715.38 um², 13,239 synthesized cells). The
comparison of the top's abstracts was seen to fail once, on a copy of the ECO's
abstract with the block's height changed by 54 nm (``top abstract: CHANGED by the
ECO``).

Figures against R19
-------------------

Every layout figure repeats R19's. Flat timing across both levels: func setup +31.3 ps
at SS and hold +5.7 ps at FF, shift setup +884.8 ps (``rst_n`` into the
synchronizer's D pin, bounded to one period) and hold +5.7 ps. Power: full load
33.32 mW of cells, quarter rate 38.2% and idle 8.6% of it, block 108.38 mW at sign-off.
IR: top 0.76% (VDD) and 1.68% (VSS), tile 0.20% and 0.25%, summed at the tiles' pins
0.42% and 0.63%. Gated flops 98.42% of the block, SLVT 4.33%.

Bench and mutants: with both benches, the top's mutants are 30 of 30 and 19 of 20
(control), the tile's 29 of 30 and 18 of 20. By each level's own bench alone, which
binds at a release, they are 28 of 30 and 18 of 20 at the top and 28 of 30 and 15 of
20 at the tile, as in R19, with the same survivors, which *Spearfish-PRS design review*,
*Mutation survivors*, explains. Coverage by the own bench alone: top 99.7% of lines and
99.6% of branches, tile 98.8% and 98.4%.

View timing
-----------

``make view-timing`` ran again and gives R17's figures, since the top's ports and
their registers did not move::

    ports  corner check   layout ps   view ps  view - layout
    rx     SS     setup       196.9     223.7           26.8
    hv     SS     setup       201.7     223.5           21.8
    axi    SS     setup       511.5     541.2           29.7
    test   SS     setup        46.4      72.9           26.5
    rx     FF     hold         23.4      43.0           19.6
    hv     FF     hold         32.4      39.2            6.8
    axi    FF     hold          7.9      24.6           16.7
    test   FF     hold         34.3      44.7           10.4

What was not checked
--------------------

* The ECO stages' paths for new cells (dead-logic removal, delay cells for hold on new
  paths, placement with the start cells locked) did not run, because this change adds
  and removes no cell.
* The top laid out again from the patched RTL (``TOP_FLOW=full``) was built only
  through global placement, in CI.
* No bench run plays a table write whose response an AXI reset drops, followed by a
  core reset (review case RV-3).
