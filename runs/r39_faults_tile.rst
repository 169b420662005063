R39: planted faults for the tile's own checks
==============================================

Release 1.6 signed off with the faults check not applicable at the tile, because
``signoff/prs_tile.toml`` listed no fault. Each of the tile's own checks now has at
least one ``[[fault]]`` entry there, and the floorplan and scan check that CI runs has
all four of its entries at the tile as well. Sign-off plants each fault in a copy of
the project and of release 1.6's build (R35), runs the check there and on a clean copy,
and requires the clean run to pass and the planted one to fail with the message given.

Most faults damage a built file of the copy in place, with a script under
``tests/faults/``. The netlist scripts share a small helper (``tile_netlist.py``), and
every script stops with an error when the instance, pin, net or line that it is meant
to damage is not there, so that a fault never plants nothing. Two faults are patches,
one for the RTL of the context and one for the tile's layout settings. No check,
bench or flow file was changed.

Faults
------

The times are those of the planted run in the faults check, with the copy left out.
The commands are those of ``make checks STAGE=final``, and the floorplan check is
called as ``make ci`` calls it, on the placed DEFs and chains.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Check
     - Message
     - Time (s)
   * - ``tile_scan_link_swapped``
     - Scan inputs of flop 100 of chain 0 and flop 300 of chain 1 swapped in the
       final netlist
     - ``make scan-sim LEVEL=prs_tile``
     - chain 0: the pattern came out after None cycles, expected 518
     - 3
   * - ``tile_scan_link_broken``
     - Scan input of flop 259 of chain 2 tied low
     - ``make scan-sim LEVEL=prs_tile``
     - chain 2: the pattern came out after None cycles, expected 519
     - 3
   * - ``tile_status_without_reset``
     - The reset inputs of the cell at the D pin of context 0's ``status[0]`` tied
       to their inactive level
     - ``make reset-sim``
     - ctx_done unknown in 64 cycles
     - 2
   * - ``tile_context_gates_bypassed``
     - The 15 window, vector and parse-state gates left open at their outputs, and
       their clock nets driven from ``clk``
     - ``make gating LEVEL=prs_top``
     - flops behind a clock gate under 90%
     - 11
   * - ``tile_parse_gate_as_and``
     - Context 0's parse-state gate replaced by an AND2 of its clock and enable
     - ``make gating LEVEL=prs_tile``
     - clock traced to other AND2x2_ASAP7_75t_R g_context[0].u_context.u_parse_gate.u_icg
     - 2
   * - ``tile_slvt_share``
     - Every RVT logic cell moved to its SLVT twin (95.9% SLVT)
     - ``make gating LEVEL=prs_tile``
     - tile: SLVT over 28% of cells
     - 2
   * - ``tile_gate_enable_from_clock``
     - Enable of context 0's window gate connected to ``clk``
     - ``make sampled-inputs``
     - FAIL prs_tile func g_context[0].u_context.u_window.u_window_gate.u_icg ENA:
       clock port clk used as data
     - 24
   * - ``tile_parse_gate_open``
     - Patch: ``parse_enable`` tied to 1 in ``tile_context``
     - ``make parse-gate-proof``
     - lookups_hold: proof FAIL, expected PASS
     - 15
   * - ``tile_spare_unfixed``
     - ``spare_root0_gate0`` PLACED instead of FIXED in the final DEF
     - ``make spares``
     - FAULT: spare_root0_gate0 is PLACED, not fixed
     - 9
   * - ``tile_spare_input_floating``
     - Input B of ``spare_root0_nand0`` taken off ``spare_root0_low``
     - ``make spares``
     - FAULT: spare_root0_nand0 is partly used: A still on spare_root0_low
     - 9
   * - ``floorplan_pin_off_spine_edge``
     - ``wake`` moved halfway up the tile's west edge in the placed DEF
     - floorplan and scan check
     - FAIL  every tile pin is on the spine edge
     - 1
   * - ``floorplan_chain_over_length``
     - The last 12 flops of chain 1 moved to the end of chain 0 in the placed chain
       listing
     - floorplan and scan check
     - FAIL  tile chain lengths balanced (507 to 530)
     - 1
   * - ``floorplan_tile_layer_above_top``
     - Patch: the tile's signal routing let up to M7 in its layout settings
     - floorplan and scan check
     - FAIL  tile signal routing ends at M6
     - 1
   * - ``floorplan_tile_turned``
     - ``g_tile[1]`` turned from N to S in the top's placed DEF
     - floorplan and scan check
     - FAIL  g_tile\\[1\\].u_tile (west, north) is S, expected N
     - 2

We tried each fault by hand first, in a scratch copy of the files that its check
reads, and took the message from that run. The parse-gate patch makes all four
mutant proofs fail, because the hold path of the parse-state register then takes a
clock in every cycle. The planted proof still fails as it should.

Results
-------

``signoff run signoff/prs_tile.toml --only faults -j 3`` on commit ``03645f2``, pinned
to three cores, took 94 s::

    PASS  faults       14 of 14 items passed, 93 s
            note: the project is over 3 GB, so its copies lack 118 built files of over 1 MB; a fault's needs = [paths] adds some
    SIGNOFF PARTIAL prs_tile (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Level
     - Faults check, R35
     - Faults check, R39
   * - ``prs_tile``
     - not applicable, no entry
     - PASS, 14 of 14 caught, 93 s

The clean run of the parse-gate proof takes 67 s and is the longest part. No fault
needs ``release = true``.

What the checks do not see
--------------------------

Probes on the scratch copy and a reading of the checks found these gaps. None of them
was changed in this run. The second and the fifth were closed afterwards, as the last
section says.

* ``make gating LEVEL=prs_tile`` sets no bar on the tile's gated share. With the
  context gates taken out, the tile reports 10.65% gated and passes. Only the block's
  90% (``LEVEL=prs_top``) catches it.
* The gating check counts a flop as gated when any gate lies on its clock path. A
  context gate taken out with its flops left on the root gate's clock passes at both
  levels (block 98.41%, as before), and the root gate alone holds 33 flops of each
  tile, too few to move the block's share. Gating at context level is therefore
  checked only as far as the block share shows it.
* The floorplan check compares chain lengths with each other and sets no maximum, so
  chains that grow evenly pass.
* The floorplan check reads the top layer of signal routing from each level's layout
  settings, not from the routed DEF.
* Only the tiles' orientations are checked. An SRAM turned from N to S in the top's
  placed DEF passes the floorplan check.
* The reset simulation of the tile watches ``req_valid``, ``ctx_done`` and
  ``hv_data`` for 64 cycles, so a register without reset whose unknown value does not
  reach them in that time is not seen.

The floorplan entries repeat the check's command line from ``make ci``, and must be
changed with it. The ``says`` texts depend on these messages as the checks print them
today: the chain line of the scan shift simulation, the unknown-output line of the
reset simulation, the gated-share, clock-trace and SLVT lines of the gating check, the
FAIL line of the sampled-input check, the proof line of the parse-gate proof, the
FAULT lines of the spare report and the FAIL lines of the floorplan check. The chain
lengths in them (518, 519, 507 and 530) are release 1.6's.

Gating levels and SRAM orientation
----------------------------------

After this run the gating check was given the three gating levels by structure, and
the floorplan check the orientation of every SRAM, to close the second and the fifth
gap above:

* every gate of the tile other than the root gate must take its clock from the root
  gate;
* the window and vector registers of each context must be clocked by that context's
  own gates;
* the four SRAMs of each bank must take their clock through the bank's gate;
* each bank's SRAMs must be FN, N, FN and N from west to east, so that each pair's pin
  edges face its logic column.

Both pass on R35's netlists and DEFs (``tile level: 19 of 19 gates behind
u_root_gate.u_icg``). Three faults were added at the tile for them, and one at the top
(R40):

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Check
     - Message
   * - ``tile_window_gate_removed``
     - context 0's window gate taken out, its clock net driven from the root gate
     - ``make gating LEVEL=prs_tile``
     - context 0: 0 of 512 window registers behind
       g_context[0].u_context.u_window.u_window_gate.u_icg
   * - ``tile_gate_ahead_of_root``
     - the request gate clocked from the root gate's input
     - ``make gating LEVEL=prs_tile``
     - tile: 1 gates not behind the root gate
   * - ``floorplan_sram_turned``
     - match SRAM 0 of bank 1 turned from FN to N in the top's placed DEF
     - floorplan and scan check
     - FAIL  bank 1 SRAMs west to east are N N FN N, expected FN N FN N

With them the tile's faults check passed with 17 of 17 caught in 128 s at three cores.
