R09: M9 strap width and IR fed at the bumps
===========================================

Run R08 failed DRC on 17 markers of rule M9.W.5 (maximum M9 width 2 um): the M9
straps under the bumps were 6 um wide. The flow now draws them 2 um wide
(``BUMP_M9_WIDTH``, commit ``fe267dc``), and the top was rerouted from its
grid onward (``make final LEVEL=prs_top``, 2 min 45 s).

R08's IR check was fed over every M9 pin shape of the top, not at the bump sites.
The configuration now includes the bump sites of both rails
(``signoff/prs_top.bumps.toml``, written by ``make ir LEVEL=prs_top``).

Checks run on the rerouted top (``--only drc,lvs,ir,grid,slack``, then ``--only ir``
with the bump sites):

.. list-table::
   :header-rows: 1

   * - Check
     - R08 (6 um M9, fed over the straps)
     - R09 (2 um M9)
   * - drc
     - FAIL, 17 markers of M9.W.5
     - PASS
   * - slack
     - PASS, +16.3 ps setup, +8.1 ps hold
     - PASS
   * - grid
     - PASS
     - PASS
   * - ir, fed over the M9 straps
     - PASS, 1.49%
     - PASS
   * - ir, fed at the bump sites
     - not run
     - **FAIL, VSS 2.38% (16.7 mV) at the action SRAM of bank 2, against 2.0%; VDD passes**
   * - lvs
     - FAIL, 61 shorts
     - FAIL, 61 shorts

The full sign-off run has not been repeated on this layout; the LVS shorts are open.

Fed at the 32 VSS bump sites, the worst drop is at bank 2's action SRAM, which sits
between two VSS bump columns. The grid over the SRAM row needs more VSS straps or
wider M8 there; that is the next step, with the IR map of the run to place them.
