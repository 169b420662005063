R30: a metal-only ECO on the spare cells
========================================

R30 tried the ECO stages' metal-only mode on a routed top that holds the spare groups.
The start's ``final.odb``, ``final.def``, ``1_synth.v`` and ``5_gpl.chains`` were
copied into ``build/eco_start``, and the tile's views and GDS into ``build/prs_tile``.
The change was a trial held as a patch outside the repository and is not part of the
design. Every tool ran at 4 threads on three cores.

How the mode works
------------------

With ``ECO_MODE=metal`` the connection list also carries the new cells of the change.
Starting from each changed pin inside ``ECO_SCOPE``, the new netlist's cone is walked
back until it reaches a net that the start also has (a port, a register or macro pin,
or a gate whose cone matches to six cells). Every cell passed on the way is a new cell,
and it is given the spare kind of its function regardless of size and flavor
(``NAND2xp5`` goes on a ``nand``, ``DFFHQNx1`` on a ``flop``). A cell with no spare
kind stops the stage and is named.

The patch stage takes the cells in that order, so each one finds the spares of its
loads already taken. A cell goes on the free spare of its kind with the least wire to
its neighbours. A start net counts with every buffered copy of it, and an input joins
the nearest copy. A flop must also have the new flop's clock source (the port, or the
same design gate). A spare farther than ``ECO_SPARE_REACH`` (60 um, the top's reach bar
in ``make spares``) from all of its neighbours stops the stage, and the error names the
cell. Only the spare's used pins leave the tie net. A flop keeps its clock, scan enable
and scan input, and its ``QN`` keeps the chain's net, which the new loads join.

Nothing is placed, moved or sized, and dead start cells are left in place. We chose no
sizing at all. In this kit another drive strength has another width, and the only
swap within a footprint is to another threshold flavor, which changes the implant
layers. A hold miss on
a changed endpoint takes the nearest free delay spare instead of a new buffer. The
wires of the touched nets are destroyed between ``global_route -start_incremental``
and ``-end_incremental``, and detailed route then routes only them.

The trial
---------

``reset_release.patch`` delays the release of the core reset. ``u_stage2`` now loads
``stage1 & held1 & held2``, where the two new flops hold the first stage's last two
samples, so the reset releases two cycles later and still asserts at the second edge.
The gates are instantiated as spare kinds. Synthesis added two inverters of its own.
The commands were::

    make final LEVEL=prs_top TOP_FLOW=eco ECO_MODE=metal ECO_START=build/eco_start \
      ECO_SCOPE=u_reset_sync ECO_PATCH_DIR=SCRATCH CPUS=12-14 THREADS=4
    signoff run SCRATCH/prs_top.toml --only frozen,equiv,routing -j 4 --out SCRATCH/so

The configuration was ``signoff/prs_top.toml`` with a ``[frozen]`` table added, with
``start = "build/eco_start/final.def"`` and ``keep = ["placement", "base_layers"]``.

.. list-table:: New cells and the spares that they took
   :header-rows: 1

   * - New cell
     - Spare
     - Distance to its neighbours (um)
   * - ``u_stage2_nor`` (NOR2x1)
     - ``spare_bank20_nor1``
     - 4.6 (buffered copy of ``stage1_qn``), 26.6 (``u_stage2``)
   * - ``u_release_inv`` (INVx1)
     - ``spare_bank20_inv0``
     - 0.2
   * - ``u_release_nor`` (NOR2x1)
     - ``spare_bank20_nor0``
     - 1.1
   * - ``_33370_`` (INVx1, from synthesis)
     - ``spare_bank20_inv1``
     - 1.9
   * - ``held1_qn`` (DFFHQNx1)
     - ``spare_reset0_flop1``
     - 32.5, 27.4
   * - ``_33371_`` (INVx1, from synthesis)
     - ``spare_bank30_inv0``
     - 13.5
   * - ``held2_qn`` (DFFHQNx1)
     - ``spare_reset0_flop0``
     - 29.5, 42.8

Only the two reset groups hold flops that run on ``clk`` with no gate, so the flops
went there. The gates went to the bank group nearest the buffered copy of
``stage1_qn``. The old inverter ahead of ``u_stage2`` (``_33427_``) lost its load and
stays in place. The patch stage listed 12 nets to route again: the 5 new nets, the two
flops' chain nets, the three groups' low nets, the copy of ``stage1_qn`` and the old
net of ``u_stage2/D``.

Results
-------

The stages took 15 s (patch), 15 s (route, of which detailed route 2 s) and 44 s
(final). Detailed route started with 15 violations and ended with none after one
iteration. The final stage gave::

    Hold on u_reset_sync.u_stage2/D    76.8 ps
    Hold on spare_reset0_flop1/D       166.9 ps
    Hold on spare_reset0_flop0/D       71.9 ps

and the sign-off run::

    PASS  equiv        6 of 6 items passed, 112 s
    PASS  frozen       2 of 2 items passed, 284 s
    PASS  routing      6 of 6 items passed, 770 s
    SIGNOFF PARTIAL prs_top (not signed off): 3 passed; not run: ...

``frozen`` gave ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 19. ``equiv`` proved 8,929 registers,
461 outputs and 9,524 macro inputs equal to the patched netlist. A comparison of the two DEFs agrees with ``frozen``. The 7 reroutes
beyond the 12 listed nets are neighbours that the router moved.

.. list-table:: Start and ECO
   :header-rows: 1

   * - Figure
     - Start
     - After the ECO
   * - Instances (DEF components)
     - 958,368
     - 958,368, none moved or resized
   * - Signal nets
     - 69,008
     - 69,013
   * - Setup WNS at SS (flow, ps)
     - +34.4
     - +34.4
   * - Hold WNS at FF (flow, ps)
     - +9.3
     - +9.3
   * - Router violations
     - 0
     - 0

The stops were tried too, and the full mode was run again:

* The first trial filtered ``rst_n`` at the first stage with a new flop, an inverter
  and a NAND. ``u_stage1`` sits at the die's left edge, and the nearest free-running
  spare flop lies about 240 um away, so the patch stage stopped with ``no free spare
  of kind flop within 60 um of any of the 2 neighbours of new cell
  u_reset_sync.sample_qn$_DFF_P_ (DFFHQNx1_ASAP7_75t_R), clocked from port clk``.
* The second trial with an ``OR2x2`` in place of the NOR and inverter stopped in the
  connection list with ``FAULT new cell u_reset_sync.u_release_or (OR2x2_ASAP7_75t_R)
  has no spare kind``.
* With ``HOLD_MARGIN=100`` the patch stage gave ``u_stage2/D`` and
  ``spare_reset0_flop0/D`` the delay spares ``spare_reset0_delay0`` and
  ``spare_reset1_delay0`` and listed 15 nets. It was not routed.
* A connection-only change (``u_stage2``'s ``RESETN`` onto ``rst_n``) in the full mode
  moved one pin and listed 2 nets, as before.

What was not checked
--------------------

* Only ``frozen``, ``equiv`` and ``routing`` ran. Sign-off timing, antenna, DRC, LVS,
  ``structure`` and ``crossings`` were not run. The trial's ``stage1`` now feeds two
  more flops, which the synchronizer scheme of ``crossings`` will likely reject, and
  the dead inverter may show in ``structure``.
* The bench, the scan shift and the netlist simulations were not run on the result.
* A new flop behind a new or another clock gate is not handled, because the spare
  flop's clock pin does not move. The stage stops on it.
* Spares are chosen one cell at a time. Here the gates went to ``bank20`` and the flops
  to ``reset0``, about 30 um apart, where a joint choice could have kept them together.
* The first trial shows that the first reset stage has no free-running spare flop in
  reach.
