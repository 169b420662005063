R37: short core resets during scan and at the end of BIST
=========================================================

R37 adds bench runs for a short core reset while the block is in scan and in the last
cycles of a memory BIST, and runs them on the RTL and on the netlists of release 1.6
(run R35). The RTL has not changed since R35, so these netlists are the current
design's. No layout stage ran. The expected outcomes were written into *Memory BIST*,
*Scan* and the ``STATUS`` and ``BIST_FAIL_MAP`` rows of *AXI4-Lite port* in the
interface note first (commits ``01f9a1c`` and ``07bafae``), and the checks followed
(``ff4bb49``, ``741897a``, ``aed8e02`` and ``0fc8b51``). Every simulation went through
the simulator on two cores with two threads, from the project root.

A short reset is a low level of ``rst_n`` sampled at 1, 2 or 5 edges after the block
has left a reset. The bench drives ``rst_n`` on falling edges of ``clk``, so N equals
the length in cycles, M is 5 for every case and E0 is known exactly.

BIST
----

``scripts/bist_sim.py --resets`` runs a new sequence of the BIST bench. With
``test_mode`` held high from power-up, a one-cycle reset after the first BIST must clear
``mbist_done`` at E2 and start BIST again at E7. The edges from E0 to the new
``mbist_done`` give D for every later case, because a March from the same start takes
the same number of edges. The power-up reset is sampled low 8 times, so BIST starts at
E10 there, and the check requires the short reset's count to be the power-up count plus
4. Each case then places a level of 1, 2 or 5 cycles so that E2 is D - 1, D or D + 1,
reads ``STATUS`` and ``BIST_FAIL_MAP`` 16 edges after E0, and lets the BIST that the
reset starts again be the next case's. The AXI sequence does the same with
``test_mode`` low, each case started by a write of ``bist_start``. A last BIST from each
side runs to its end.

With the planted fault (``BIST_FAULT = 9:17:5:1``) the stopped BIST has already found
the fault, so the reads show that the reset clears ``BIST_FAIL_MAP``. The clean run
cannot show that. The reads in the ``test_mode`` cases fall in the first March element,
which only writes, so a new BIST has found nothing by then.

``--rtl designs/prs_top.json`` runs the same bench on the RTL with the kit's cell models
and the SRAM models. The existing clean and planted runs are unchanged and pass on the
RTL too. Lines from the planted run on the final netlists::

    a one-cycle reset after BIST: mbist_done fell at E2, BIST from test_mode done 2569 edges after E0
    BIST from the AXI port done 2571 edges after the write
    1-cycle reset with E2 at D-1 in BIST from test_mode: mbist_done rose at none, fell at none, STATUS 0x00000001, BIST_FAIL_MAP 0x00000000
    1-cycle reset with E2 at D+1 in BIST from test_mode: mbist_done rose at 0, fell at 1, STATUS 0x00000001, BIST_FAIL_MAP 0x00000000
    5-cycle reset with E2 at D+0 in BIST from axi: mbist_done rose at none, fell at none, STATUS 0x00000000, BIST_FAIL_MAP 0x00000000
    BIST from test_mode after the resets: done after 2569 edges, mbist_done 1, mbist_fail 1, STATUS 0x00000006, BIST_FAIL_MAP 0x00000200
    BIST from axi after the resets: done after 2571 edges, mbist_done 1, mbist_fail 1, STATUS 0x00000006, BIST_FAIL_MAP 0x00000200
    PASS

All 18 cases gave the same result on every level:

.. list-table::
   :header-rows: 1

   * - E2
     - ``mbist_done`` against D
     - ``STATUS[2:0]``, from ``test_mode``
     - ``STATUS[2:0]``, from ``CTRL``
     - ``BIST_FAIL_MAP``
   * - D - 1
     - never high
     - ``001``
     - ``000``
     - ``0x0000``
   * - D
     - never high
     - ``001``
     - ``000``
     - ``0x0000``
   * - D + 1
     - high at D, low from D + 1
     - ``001``
     - ``000``
     - ``0x0000``

Scan
----

The reset items are at the top, which holds the synchronizer and the stretcher. The
tile's ``rst_n`` comes from a register in the top, so they do not run at the tile
level, and ``scripts/scan_sim.py`` refuses them there. Three new runs are at the top:

* ``--resets`` gives a functional power-up reset, then a shift of two chain lengths with
  ``test_mode`` high and levels of 1, 2 and 5 cycles one chain length in. A flop that a
  reset disturbs then spoils a pattern bit that still leaves the chain before the end.
  Length and polarity are judged as in the shift check. The output is known from the
  start after the power-up, so the first known cycle is not.
* ``--capture`` loads two random patterns, captures each at one edge C with
  ``scan_en`` low and ``test_mode`` high, and unloads them. It runs 20 simulations that
  differ only in ``rst_n``: a reference, a capture in reset (``rst_n`` low from the first
  load on), levels of 1, 2 and 5 cycles first sampled at C, C - 1, C - 2 and in the middle
  of the first load. Then the chain of ``u_reset_sync.u_held3`` (the last stretcher
  flop) is filled with 0, and with 1, for a reference, a capture in reset and a one-cycle
  level in the middle of the load. Each unload must equal the reference or
  the capture in reset in every bit, as the interface's table gives. The capture in
  reset must differ from the reference, and only on chains 8 to 10.
* ``--functional`` is for the RTL and the synthesized netlist, which have no chains.
  There a capture is a functional edge with ``scan_en`` low and ``test_mode`` high. After
  a finished BIST, ``mbist_done`` must still be high after C for a level first sampled at
  C or C - 1, and low for one at C - 2.

From the capture run on the final netlists::

    u_reset_sync.u_held3 is at position 921 of chain 10
    20 capture runs of 12470 cycles took 119 s
    capture 1: 3342 bits differ between the reference and the capture in reset
    1-cycle reset one edge before the capture: capture 1 without reset, capture 2 without reset
    5-cycle reset two edges before the capture: capture 1 in reset, capture 2 without reset
    2-cycle reset in the middle of the load: capture 1 without reset, capture 2 without reset
    1-cycle reset in the middle of the load, fill 0: capture 1 in reset
    1-cycle reset in the middle of the load, fill 1: capture 1 without reset
    PASS

The last two lines show what the block does with a reset in the shift, which the
interface had left at "should be held high". The chains are untouched. With random fill
the reset ends within a few edges, but with a 0 in the last stretcher flop it lasts
through the whole load, and the top captures in reset. All 3,342 differing bits are on
chains 8 to 10. The tiles and the AXI flops (chain 11) capture the same with and without
the reset. The *Scan* section now says so.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - RTL
     - ``1_synth.v``
     - ``5_gpl.v``, ``6_dpl.v``, ``7_cts.v``
     - ``final.v``
   * - BIST clean and planted, as before
     - PASS (under 1 s)
     - PASS (2 s)
     - PASS (2 to 3 s)
     - PASS (4 s)
   * - BIST with resets, clean and planted
     - PASS (1 to 2 s)
     - PASS (2 to 3 s)
     - PASS (4 to 6 s)
     - PASS (4 s)
   * - Scan shift, as before
     - no chains
     - no chains
     - PASS (4 to 5 s)
     - PASS (13 s)
   * - Scan shift with resets
     - no chains
     - no chains
     - PASS (6 s)
     - PASS (14 s)
   * - Scan capture runs (20 simulations)
     - no chains
     - no chains
     - PASS (94 to 117 s)
     - PASS (130 s)
   * - Capture edge without chains
     - PASS (under 1 s)
     - PASS (2 s)
     - PASS (4 to 5 s)
     - PASS (4 s)

The times are wall-clock times of each script, with the counts of scan flops and the
simulator's compile included. The synthesized netlist is ``build/prs_top/1_synth.v``
with ``build/prs_tile/1_synth.v``, and the first netlist with chains is ``5_gpl.v``.
Every netlist run used the chain listing ``5_gpl.chains``, as ``make checks`` does.
Before this run none of these cases had a run, and the interface gave no outcome for a
reset at the end of BIST, for a reset asserted in shift or for the value of
``BIST_FAIL_MAP`` after a core reset.

Bad inputs
----------

Each check was seen to fail once. The copies were made by hand in a work folder outside
the repository, and each differs from the source in the one place given.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Failing line
   * - RTL copy without the stretcher (the second stage takes the first directly)
     - BIST with resets
     - ``after a one-cycle reset BIST from test_mode was done 2565 edges after E0,
       expected 2569 (a start at E7)``
   * - Final netlist copy without the stretcher (the last stretcher flop's input to
       the second stage tied to 1)
     - BIST with resets
     - the same line
   * - RTL copy of ``mbist.sv`` whose reset keeps ``bist_fail_map``
     - BIST with resets
     - ``1-cycle reset with E2 at D-1 in BIST from axi: BIST_FAIL_MAP is 0x00000200,
       expected 0x0000``, for all nine AXI cases
   * - RTL copy of ``mbist.sv`` whose reset loads ``mbist_done`` from the end of the March
     - BIST with resets
     - ``1-cycle reset with E2 at D+0 in BIST from test_mode: mbist_done rose at 0 and
       fell at 1, expected none and none``, for all six cases at D
   * - Copy of ``bist_sim.py`` expecting ``STATUS[0]`` low after a reset from ``test_mode``
     - BIST with resets
     - ``1-cycle reset with E2 at D-1 in BIST from test_mode: STATUS[2:0] is 001,
       expected 000``
   * - Final netlist copy with the scan enable of ``u_retire.count[0]`` on the
       synchronized reset
     - Scan shift with resets
     - ``chain 8: the pattern came out after None cycles, expected 2964``
   * - Final netlist copy without the stretcher
     - Scan capture runs
     - ``with chain 10 filled, capture 1 is without reset for 0 and without reset for 1,
       expected in reset for one fill and without reset for the other``
   * - Final netlist copy whose second stage samples ``rst_n`` itself
     - Scan capture runs
     - ``1-cycle reset one edge before the capture: capture 1 in reset, expected without
       reset``, for all three lengths
   * - The same netlist copy, and an RTL copy of ``reset_sync.sv`` with the same change
     - Capture edge without chains
     - ``1-cycle reset first sampled at C-1: mbist_done 0 after C, expected 1``
   * - Copy of ``scan_sim.py`` expecting ``mbist_done`` low for a level at C - 1
     - Capture edge without chains
     - ``1-cycle reset first sampled at C-1: mbist_done 1 after C, expected 0``

Open and unchecked
------------------

* The existing shift check fails on the netlist copy with the disturbed scan enable
  too, but only because the core reset is unknown there without a power-up reset. With
  resets, the power-up comes first, so the failure above is the level's own.
* The RTL copy without the stretcher passes the capture edge without chains, because
  the rule at E2 does not depend on the stretcher. On the RTL the stretcher is seen only
  by the BIST run with resets.
* D is measured in the same simulation, not derived from the interface. Only the start
  at E7 and the rise of ``mbist_done`` at D in the D + 1 cases tie it to the interface.
* No level of ``rst_n`` crosses the synchronizer's setup or hold window in these runs.
* The end of a reset asserted in shift at most 5 cycles after ``scan_en`` falls is not
  checked, because each capture is a single edge.
* A reset in the middle of the load is judged as either outcome with random fill. Only
  the filled runs fix which one.
* The BIST bench still runs its clock at 0.941 ns. The runs have no delays, so only the
  number of cycles counts.
* ``make checks`` does not run the new cases until the lines for ``scan-sim`` and
  ``bist-sim`` are added to the project checks.
