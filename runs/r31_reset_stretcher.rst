R31: the reset stretcher in metal, built and rehearsed
======================================================

R31 carried the reset stretcher of release 1.5 (review case RV-4) onto release 1.4's
routed top and rehearsed its sign-off with one ``make signoff THREADS=8 CPUS=0-7`` on a
working build, at commits ``f83b1ea`` to ``51aa7d6``.

The change
----------

``reset_sync`` now holds its second stage low until it has been low for five cycles.
Four flops (``held``) fill with ones while the synchronized reset is asserted and clear
in the cycle after it ends, and the second stage may rise only once the last of them is
set. The RTL instantiates only kinds that the spare groups hold: four flops, three
NAND2, two NOR2 and an inverter. Synthesis kept them and sized the inverter up to
INVx11, which the patch stage maps on an ``inv`` spare like any inverter.

The start first
---------------

The trial patches of R30 (``ECO_PATCH_DIR``, applied to a copy for the ECO's
synthesis) are gone. Now the sources hold the change and the patches in ``eco/`` go the
other way, to the start (``START_PATCH_DIR``).

``eco/release_1_4.patch`` takes a copy of the sources back to release 1.4, and
``make final LEVEL=prs_top`` lays it out again in ``build/prs_top_start`` before the
ECO. The first rebuild differed from R29 from global placement on. Its log gave the
cause::

    R29:      [INFO GPL-0023] Placement target density:       0.6000
    rebuild:  [INFO GPL-0023] Placement target density:       0.5000

``make signoff`` builds the top from a make whose ``LEVEL`` is the tile's, and that
make exports the tile's settings. The top's make set ``PLACE_DENSITY``,
``SETUP_MARGIN`` and ``HOLD_SETUP_MARGIN`` with ``?=``, so it kept the tile's values
from its environment:

.. list-table::
   :header-rows: 1

   * - Setting
     - ``flow/top/top.mk``
     - What ``make signoff`` gave the top (R22 to R29)
   * - ``PLACE_DENSITY``
     - 0.50
     - 0.60
   * - ``SETUP_MARGIN``
     - 20
     - 5
   * - ``HOLD_SETUP_MARGIN``
     - 35
     - 0

So the releases' tops were placed at 0.60 and repaired with the tile's margins, and
R27's hold-repair margin of 35 ps at the top reached only the runs that called the top
directly. R29's flat setup of +34.6 ps came without it. The levels now set these three
with ``:=``, the stage stamps hash their values, and the start sets R29's values with
the reason in ``flow/eco/eco.mk``. The second rebuild gave R29's ``final.def`` and
``final.v`` byte for byte, and the tile's ``final.def`` equals R29's too.

The ECO
-------

The connection list moved one pin (``u_reset_sync.u_stage2/D``) and found ten new
cells. Every one went on a spare in the two reset groups::

    ECO: new cell u_reset_sync.u_stage2_nor (NOR2x1_ASAP7_75t_R) goes on spare_reset0_nor0, 4.2 and 0.8 um from its 2 neighbours
    ECO: new cell u_reset_sync.u_held3 (DFFHQNx1_ASAP7_75t_R) goes on spare_reset1_flop0, 0.8 um from its 1 neighbours
    ECO: new cell u_reset_sync.u_held0 (DFFHQNx1_ASAP7_75t_R) goes on spare_reset0_flop0, 10.9 and 5.2 um from its 2 neighbours

The patch stage listed 15 nets, detailed route started with 12 violations and ended
with none after one iteration, and no hold miss needed a delay spare:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (R29)
     - After the ECO
   * - Setup WNS at SS (flow, ps)
     - +34.6
     - +34.5
   * - Hold WNS at FF (flow, ps)
     - +6.8
     - +6.8
   * - Hold on the new endpoints at FF (flow, ps)
     - \-
     - +31.6 to +211.5
   * - Sign-off setup and hold of the top (ps)
     - +43.8, +6.8
     - +43.8, +6.8
   * - Sign-off ``frozen``
     - \-
     - 0 cells added, removed, resized or moved; 20 nets rerouted

What failed on the way
----------------------

* **Crossings.** The rehearsal gave ``SIGNOFF FAIL prs_top`` with 29 checks passed::

      fail reset/rst_n: rst_n to u_reset_sync.u_stage1: logic between stage 1 (u_reset_sync.u_stage1) and u_reset_sync.u_stage2 takes spare_reset1_flop0, u_reset_sync.u_stage2 (a clear or an enable goes under gated_by)

  The stretcher's NOR sits between the stages by design, and its other input comes
  from the second stage and the last stretcher flop, both on ``core_clk``. The reset's
  ``[[crossing]]`` now lists them under ``gated_by``, and ``crossings`` passes (4 of
  4). The first stage still feeds only the second.
* **The power-up length (RS-1).** The first draft of the interface let ``rst_n`` be 2
  cycles at any time. The four-state reset check from an unknown start then failed
  with 534 unknown output samples and every tile's ``req_valid`` unknown to the end,
  because the stretcher's flops start unknown and the second stage takes their value.
  The review found the same case in silicon terms. The power-up minimum stays 8 cycles
  and the check passes there. At 4 and 5 cycles it gives 32 and 16 unknown samples,
  and at 6 none.
* **The bench at 2 cycles.** With ``CORE_RESET_CYCLES`` at 2, ``resets``, ``cutwrite``
  and ``bist`` failed with 40 errors each, because the bench counted the reset's edges
  only while ``rst_n`` was low. It now counts from the fall with the interface's edge
  numbers.

Tests
-----

The ``shortreset`` run holds ``rst_n`` low for exactly 1 to 7 cycles and for a glitch
over one edge, alone and with a 2-cycle AXI reset, each with a register read and a
table write in the first AXI cycle after the reset, plus back-to-back resets and reads
that wait through a reset (56 resets in mid-traffic). It checks at the ports that the
first beat taken is the one at E(M+3), that counters, BIST status and ``parse_enable``
are clear, that the access is answered as stated, and that 40 windows at once parse as
the model gives after the enable, without rewriting the tables. It passes on the RTL
and on the synthesized netlists of both levels. Planted faults in copies of the
synchronizer fail it:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - no stretcher (release 1.4's synchronizer)
     - ``BENCH FAIL (213 errors)``
   * - ``u_fill2`` input B tied high
     - ``BENCH FAIL (138 errors)``
   * - one flop fewer
     - ``BENCH FAIL (135 errors)``
   * - ``u_fill3`` or ``u_fill1`` input A tied high
     - ``BENCH FAIL (8 errors)``, only since the back-to-back cases

Sign-off's mutants drew one mutant in ``reset_sync`` (``held[3]`` stuck at 1), and the
``resets`` run killed it.

What was not checked
--------------------

* The clock-gate watch judges gates only after 8 low edges of ``rst_n``, so it never
  checks them during a short reset.
* No short reset falls inside the synchronizer's window, and none is applied in shift
  or capture or ends a BIST started by ``test_mode``.
* The planted open gate of ``make gate-checks-netlist`` needs the final tile netlist's
  instance names, so it fails on the synthesized netlists; that part runs at
  ``STAGE=final``.
