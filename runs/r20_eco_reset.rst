R20: the reset synchronizer ECO
===============================

R20 built the ECO of release 1.2 and rehearsed its sign-off. The change closes review
case GR-7: ``reset_sync`` takes ``rst_n`` as data, so the core reset asserts on a clock
edge and no clock-gate enable or SRAM input can change inside a setup window when
``rst_n`` falls. Its first runs were made on a working build, and the rehearsal is one
``make signoff THREADS=8 CPUS=0-7`` from a clean clone of ``4ad713f`` with an empty
build folder.

The check first
---------------

The new sampled-input check (``make sampled-inputs``) traces every clock-gate enable
and every SRAM input that is sampled at a clock edge back to its launch points. On
release 1.1's routed top, rebuilt from the 1.1 commit, it fails, and this run is the
check's bad input::

    FAIL prs_top func g_bank[0].u_bank.u_gate.u_icg ENA: asynchronous launch u_reset_sync.u_stage2 (RESETN from port rst_n)
    ...
    prs_top func: 109 clock gates (218 pins), 16 SRAMs (716 pins), 1088 launch points, 107 pins failing, 1 distinct problem
    prs_top shift: 109 clock gates (218 pins), 16 SRAMs (716 pins), 1088 launch points, 107 pins failing, 1 distinct problem
    SAMPLED INPUTS FAIL

The 107 enables, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate enables that follow ``rst_n``
   * - ``tcam_bank`` (bank gate, which clocks the four SRAMs)
     - 4
   * - ``rx_ingress``
     - 4
   * - ``dispatch``
     - 2
   * - ``win_repeater``
     - 2
   * - ``lookup_xbar``, queue entries
     - 32
   * - ``retire``
     - 50
   * - ``cfg_ctrl``
     - 1
   * - ``counters``
     - 12

No SRAM input fails, because every one is launched by a register of the bank. The
hazard reaches the SRAMs through their clock, the bank gate. The tile passes (20
gates, 49 launch points), since its reset comes through registers. A planted netlist
must fail on exactly its 11 listed pins, and does.

The change and its ECO
----------------------

``eco/core_reset.patch`` ties the synchronizer flops' asynchronous pins high and feeds
``rst_n`` to the first stage's D pin. Synthesis of the patched copy maps the two flops
to the same kit cells. ``flow/eco/netlist_diff.py`` compares the pins of every register
and macro in the start's synthesized netlist and the new one::

    compared 28170 register, macro and output pins; 3 changed inside u_reset_sync; 2067 mapped differently outside, left to the equivalence check
    u_reset_sync.u_stage1/D: const 1 -> port rst_n, net of u_reset_sync.u_stage1 RESETN in the start database
    u_reset_sync.u_stage1/RESETN: port rst_n -> const 1, net of u_reset_sync.u_stage1 D in the start database
    u_reset_sync.u_stage2/RESETN: port rst_n -> const 1, net of u_reset_sync.u_stage1 D in the start database

Synthesis of the patched RTL maps 2,067 cones outside the synchronizer in other,
equivalent ways, mostly other thresholds and sizes. Only pins inside the changed
instance are carried, and the sign-off equivalence checks prove the rest. The tie
that fed the first stage's D pin now holds both asynchronous clears, so no cell is
left without a load. The stages then gave::

    11_eco_patch: connections moved 3, cells removed 0, cells added 0, nets to route again 2 (net3, net36549)
    12_eco_route: router violations 0 (detailed route 2.5 s)
    13_eco_final: setup WNS +31.3 ps, hold WNS +7.9 ps, wire length 1,670,302 um, as at the start

Sign-off ``frozen`` passed with ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 2, keeping ports, pins,
pin order, outline, placement, clock tree and base layers. ``equiv`` (against the
resynthesized patched RTL) and ``rtl`` passed.

What failed on the way
----------------------

* **An input delay on rst_n.** The flow's report first counted the first stage's D pin
  as unconstrained, since it has no clocked arrival. A first fix gave ``rst_n`` the
  input budget against the mean clock arrival. That adds the tree's latency to a path
  that the one-period bound takes without it. Sign-off then failed ``slack`` by
  36.3 ps (``rst_n`` to ``u_reset_sync.u_stage1/D`` at SS) and ``constrained``. Without
  the input delay, as in 1.1, sign-off passed ``slack``, ``constrained`` and ``sdc``.
  The flow's report now counts an endpoint that only a maximum delay bounds apart and
  fails only on one with no timed path.
* **The tile's assertions in the simulator.** The reworked ``resets`` run, in the
  simulator as well as in Verilator, showed 160 failures of the tile's gate-rule
  assertions at every core reset, at the edge where the tile's reset ends. They come
  from the 1.1 RTL too (7,360 in the 1.1 run). The simulator reads ``disable iff`` at
  its current value, as the language standard says, and Verilator samples it.
  ``make reset-window`` had passed because it read only Verilator's form of the error
  message. The patch adds the sampled reset to each property, and the target now reads
  the simulator's exit status. The tile's sign-off reads the patched copy too, so that
  both levels read one RTL. The tile's layout is built from ``rtl/`` as before.
* **The scan chain listing.** ``make checks`` read the top's chains from the ECO's
  folder, which had none. The patch stage now copies the start's listing, since the
  ECO moves no flop.
* **GDS checksums.** The tile's GDS from the rehearsal differed from the rebuild of the
  1.1 commit in 882 bytes, all in the write dates of the library and its structures.
  With those set to zero (``scripts/gds_digest.py``) the two are the same.

Tests
-----

The ``resets`` run now lets ``rst_n`` fall at random offsets in the cycle, a third of
them 1 to 8 ps before a rising edge and a third 1 to 8 ps after. It covers 16 core
resets in mid-traffic and core resets in each cycle of a table write to an action
word and to a match word. After every core reset it sets ``parse_enable`` again
without writing the tables, apart from the word whose write was answered SLVERR (29
such rewrites). Every header vector is checked against the table in force. Vectors
that leave between the fall and the core entering reset must come in order (72 in the
run). A planted core reset that clears one match word fails the run
(``BENCH FAIL (4462 errors)``), and so do a bench that skips the rewrite and a
synchronizer one stage longer. No simulation can show a clipped clock pulse. The
sampled-input check is the test of that fault, and the ``resets`` run tests the
promise that the tables are kept.

Rehearsal
---------

All stages of both levels and the ECO ran from a clean clone of ``4ad713f`` in one
``make signoff``. The tile's netlist and abstract are the same files as the rebuild of
the 1.1 commit, and its GDS digest without dates is the same. R19's own files were not
kept, so the comparison with R19 is by its figures. The start's netlist and DEF are the
same files as that rebuild, and the top's abstract after the ECO is the same file as
the start's. CI (``.ci/run``, empty HOME, a clean clone of ``4ad713f``, on seven other
cores) passed in 13 minutes 9 seconds.
