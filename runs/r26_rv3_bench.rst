R26: bench run for a table write cut by an AXI reset and then a core reset
==========================================================================

R26 adds the top bench's ``cutwrite`` run for review case RV-3 and plays it on the RTL
and on release 1.3's synthesized and final netlists (R25's files, unchanged). The bench
and its cases are those of commit ``7bf909a``. From this commit on, the top bench reads
its cases from ``tests/cases``, as the tile bench does, and the copy to
``build/eco/tests/cases`` with ``make cases`` is gone.

The case
--------

The interface states that a table write whose response an AXI reset dropped, shortly
before a core reset, may have reached only some banks. No SLVERR is sent for it, so
software writes again every table write that it has not seen answered OKAY, before it
sets ``parse_enable``. Until R26 the ``resets`` run had both resets together and an AXI
reset in each cycle of a table write, but not this sequence.

Each trial of the run does the following:

* A table write of the VXLAN entry is queued under traffic at 90% of line rate, so
  that the banks take the word in different cycles. It is taken at the ports four
  cycles later.
* An AXI reset comes 2, 4 or 6 cycles after the handshake, and a core reset 2 to 7
  cycles after the AXI reset (3 to 12 cycles after the handshake).
* After the core reset, the parse settings and ``parse_enable`` are written without the
  rewrite, and 32 packets at two starts a beat probe the banks as the cut left them.
  Sixteen of them are VXLAN packets, whose third lookup uses the entry, and the others
  are TCP, ARP and MPLS packets that use other entries.
* ``parse_enable`` is cleared, the word is written again and answered OKAY,
  ``parse_enable`` is set, and the same 32 packets probe the banks again.

Eighteen trials cut the entry's action word (old and new action in turn), and eighteen
cut its match word for key byte 2 (entry enabled and disabled in turn). Enabling
parsing before the rewrite breaks the rule for software on purpose, because the bench
sees the banks only through lookups.

The run fails on any of these:

* a write response after the AXI reset while no write is open (the cut write answered)
* an AXI reset that finds the write not yet taken at the ports, or already answered
* a vector before the rewrite that is neither the old nor the new version, so that a
  word other than the cut one differs
* a vector after the rewrite that is not the new version, or a probe with no vector
  that the entry decides
* no trial in which the probe before the rewrite saw both versions, which would mean
  that no core reset came before every bank held the word

Results
-------

The design does what the interface states. Every run passes, with the same figures::

    cut write 0: AXI reset 2, core reset 3 cycles after the handshake; wrote 100, saw 101 in 16 vectors, 100 in 16 after the rewrite
    cut write 5: AXI reset 2, core reset 8 cycles after the handshake; wrote 001, saw 001 in 16 vectors, 001 in 16 after the rewrite
    cut write 18: AXI reset 2, core reset 3 cycles after the handshake; wrote 010, saw 011 in 16 vectors, 010 in 16 after the rewrite
    table writes cut by an AXI reset and then a core reset: 36, 36 reached a bank, 8 left banks that differ, 0 answered
    BENCH PASS

Banks differed after 7 of the 18 cuts of the action word, with the core reset 3 to 7
cycles after the handshake, and after 1 of the 18 cuts of the match word. From 8 cycles
on, every bank held the word. No cut write was answered, and after every rewrite all
16 VXLAN vectors gave the written version.

.. list-table::
   :header-rows: 1

   * - Design
     - Simulator and set-up
     - Result
     - Time
   * - RTL
     - Verilator, bench alone
     - pass (19,954 cycles)
     - 0.3 s
   * - RTL
     - Verilator, with the clock-gate watch (``make gate-checks``)
     - pass
     - 20 s for the target, build and four runs
   * - R25 ``1_synth`` netlists of top and tile
     - the simulator (``make gate-checks-netlist STAGE=1_synth``)
     - pass
     - 17.7 s
   * - R25 ``final`` netlists of top and tile
     - the simulator (``make gate-checks-netlist STAGE=final``)
     - pass
     - 18.8 s
   * - R25 synthesized top, sign-off's gate-level build
     - Verilator, from three random starts and all ones
     - pass from all four
     - 0.5 to 0.8 s each
   * - R25 final top, sign-off's gate-level build
     - Verilator, from three random starts and all ones
     - pass from all four
     - 5.0 to 5.4 s each

The last two rows ran the programs that sign-off's gatesim built in the run below, with
``+test=cutwrite`` in place of a run of the design's bench.

Sign-off
--------

On the R25 files, with ``signoff run signoff/prs_top.toml --only function -j 4 --out
build/signoff_bench/prs_top`` (9 min 16 s), where ``function`` is the group of design,
bench, gatesim, coverage and mutants::

    PASS  design       14 of 14 items passed, 36 s
    PASS  bench        16 of 16 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  gatesim      24 of 24 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 553 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - R25 release
     - R26
     - Release bar
   * - Mutants, all, by the design's own bench
     - 93.3% (28 of 30)
     - 93.3%
     - 85%
   * - Mutants, control, by the design's own bench
     - 90.0% (18 of 20)
     - 90.0%
     - 70%
   * - Mutants with both benches (all, control)
     - \-
     - 100% (30 of 30), 95% (19 of 20)
     - \-
   * - Coverage, lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%
     - 90%

With both benches the only survivor is mutant 106 (``result`` stuck at 1 in
``tile_context``), which R25's release run also left. The bench figures equal R25's (1,270 per kcycle, 5-cycle round trip).

Unchecked and missed
--------------------

* The design's bench already holds the twelve runs that sign-off takes, so
  ``cutwrite`` stands in the second bench of ``signoff/prs_top.toml``. There it counts
  for coverage and mutants but not at a release, and sign-off's gatesim does not play
  it. ``make checks`` runs it on the RTL and on the stage netlists
  (``gate-checks``, ``gate-checks-netlist``).
* The planted open gate of ``make gate-checks-netlist STAGE=1_synth`` fails: the
  synthesized tile writes the gate's ``ENA`` pin on a line after the instance name,
  and the target's edit finds only the layout netlists' form. The four runs passed on
  the synthesized netlists, and the planted gate is reported on the final ones.
* Which bank serves a lookup cannot be seen at the ports. Each probe sends 32 packets
  at two starts a beat, which keeps all four banks busy, but a bank that no VXLAN lookup
  reached would go unseen.
* With these delays every cut write reached at least one bank. An AXI reset before the
  core takes the write is covered by the ``resets`` run.
