R40: faults for the top's own checks
====================================

R40 adds fifteen ``[[fault]]`` entries to the top's sign-off configuration, so that
sign-off's ``faults`` check shows each of the top's own checks below failing on a
planted copy and passing on a clean one. The sampled-input check and the parse-gate
proof have no entry here. Every fault is planted by a script or a patch
under ``tests/faults``, which damages one built file of the copy in place, or patches
one RTL file, and exits non-zero when the thing it damages is not there. The entries
were run on release 1.6's build (R35) with the RTL unchanged::

    signoff run signoff/prs_top.toml --only faults -j 2 --out build/so_faults_top

Results
-------

::

    PASS  faults       14 of 14 items passed, 443 s
            note: 1 faults are planted only at a release

The IR fault is release-only. We ran it alone, with its ``release`` key taken out in
a scratch configuration that was not kept, and it was caught in 19 s::

    PASS  faults       1 of 1 items passed, 19 s

.. list-table:: Faults of the top
   :header-rows: 1

   * - Fault
     - Damage in the copy
     - Check
     - What the check printed
   * - ``top_scan_link``
     - flop 1001 of chain 8 takes flop 1000's scan input in the final netlist
     - ``make scan-sim LEVEL=prs_top STAGE=final``
     - chain 8: the pattern came out after 2963 cycles, expected 2964
   * - ``top_reset_rtl``
     - the AXI slave's ``reply`` flop left out of its reset (RTL patch)
     - ``make reset-sim STAGE=final``
     - s_axi_rvalid unknown in 64 cycles
   * - ``top_reset_netlist``
     - the same flop loads its own output in the final netlist
     - ``make reset-sim STAGE=final``
     - s_axi_rvalid unknown in 64 cycles
   * - ``top_flat_slow_input``
     - the tile's ``res_valid`` input net with 200 times its resistance and 0.1 pF
       more in the tile's SPEF
     - ``make flat-timing STAGE=final``
     - func at SS: WNS -223.9 ps, on paths from the banks into the tiles
   * - ``top_gates_bypassed``
     - every clock gate of the top, the four bank gates among them, replaced by a
       buffer
     - ``make gating LEVEL=prs_top STAGE=final``
     - flops behind a clock gate under 90% (78.59%)
   * - ``top_bank_gate_open``
     - bank 1's clock gate enabled by a constant 1 in the final netlist
     - ``make gate-checks-netlist STAGE=final``
     - final netlists, idle: FAIL, with the watch of bank 1's gate reporting it open
       on an idle block
   * - ``top_slvt``
     - every cell of the top named in its SLVT flavour
     - ``make gating LEVEL=prs_top STAGE=final``
     - block: SLVT over 28% of cells
   * - ``top_sram_enable``
     - the match SRAMs also enabled on the bank's wake (RTL patch)
     - the design's bench
     - the SRAM enable assertion of ``tcam_bank`` fails in the workload run
   * - ``top_ir_tile_pin``
     - tile 3's pin reading in the kept top VDD report set to 0.6835 V
     - ``make ir-sum SIGNOFF_DIR=build/checks/ir-reports``
     - tile 3 VDD: 2.67% over 2.4%
   * - ``top_power_idle``
     - the idle run's cell power at 20% of full load (888.9 ps results)
     - ``make power-judge STAGE=final``
     - idle: 20.0% of full load, over 15%
   * - ``top_power_quarter``
     - the quarter run's cell power at 45% of full load
     - ``make power-judge STAGE=final``
     - quarter: 45.0% of full load, over 40%
   * - ``top_bist_compare``
     - the compare flop of bank 2's second match SRAM loads 0 in the final netlist
     - ``make bist-sim STAGE=final``
     - BIST_FAIL_MAP is 0x00000000 after BIST from test_mode, expected 0x0200
   * - ``top_reset_window``
     - the stretcher takes its hold from the third of its four flops (RTL patch)
     - ``make reset-window``
     - verilator, stage1 0: FAIL, with the synchronized reset rising one edge early
   * - ``top_spare_unfixed``
     - spare flop ``spare_axi0_flop0`` left PLACED in the final DEF
     - ``make spares STAGE=final``
     - FAULT: spare_axi0_flop0 is PLACED, not fixed
   * - ``top_view_faster``
     - every output arc of the top's SS view 40 ps faster
     - ``make view-timing``
     - hv setup at SS: the view gives 39.5 ps more than the top

The whole check took 443 s at two cores. The gate watch on the netlists is the
longest (132 s planted, 187 s clean), then the bench fault (76 s) and flat timing
(73 s planted, 70 s clean). No fault takes a layout stage.

Order of the sign-off
---------------------

A copy of the build for a fault holds each sign-off run folder's ``report.json`` alone.
We first planted the IR fault in the top's sign-off report, and its clean copy failed
with no IR report of either level. The power results under ``build/checks`` are
copied. ``make signoff`` now runs in this order:

#. the hand-off of both levels;
#. ``make power STAGE=final``, so that the power faults judge this layout's results;
#. sign-off of the tile and then of the top, both with ``--record``;
#. ``make ir-reports``, which copies the voltage reports of both runs to
   ``build/checks/ir-reports`` and fails if one is missing;
#. ``make checks STAGE=final``, the power tables, the IR maps and the picture, as in
   release 1.6.

The top's IR reports are written by the same run as its faults check, so the IR
fault can only judge them once that run is over. It therefore takes ``release =
true`` and reads the kept copies in the release run that follows ``make signoff``.
Running the top's power and IR checks a second time ahead of its sign-off would have
cost about 13 minutes at eight cores in every sign-off (R35). The power runs at
888.9 ps are now made twice in ``make signoff``, which adds about five minutes (their
simulations and power take 311 s in R35's build).

Not covered
-----------

* A bypass of the four bank gates alone leaves the block's share at about 98%, so
  ``make gating`` could not see it. Its fault removes every gate of the top instead, and
  a bank gate held open is left to the gate watch on the netlists. The gating check
  now also holds each bank's four SRAM clocks to its bank gate (see below).
* The SRAM enable rule is an RTL assertion. It is not in the netlist runs, so a
  netlist-only fault of an enable is left to equivalence.
* The power faults judge the 888.9 ps results. The 941 ps band against release 1.5
  has no fault.
* The view fault makes the view faster. A view more than 10 ps slower than the
  layout has no fault.
* The kept IR reports are those of the last ``make signoff``. A release run after a
  new layout without it would judge the old reports.
* ``make signoff`` was not run from a clean checkout with these changes, so the new
  order has not been seen end to end.

Later entries
-------------

Five entries were added after this run, on the same build, for the new gating rule
and for the reset runs of R36 and R37:

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage in the copy
     - Check
     - What the check printed
   * - ``top_bank_sram_ungated``
     - one match SRAM of bank 2 clocked from its bank gate's input
     - ``make gating LEVEL=prs_top STAGE=final``
     - bank 2: 3 of 4 SRAMs clocked through g_bank[2].u_bank.u_gate.u_icg
   * - ``top_bist_reset_map``
     - a core reset no longer clears ``BIST_FAIL_MAP`` (RTL patch)
     - ``make bist-resets STAGE=final``
     - 1-cycle reset with E2 at D-1 in BIST from axi: BIST_FAIL_MAP is 0x00000200,
       expected 0x0000
   * - ``top_scan_reset_one_stage``
     - the synchronizer's second stage takes ``rst_n`` from the pin (RTL patch)
     - ``make scan-resets STAGE=final``
     - 1-cycle reset first sampled at C-1: mbist_done 0 after C, expected 1
   * - ``top_window_gate_reset``
     - every window gate without its reset term (RTL patch)
     - ``make gate-checks``
     - shortreset: FAIL
   * - ``top_no_stretcher``
     - the stretcher's hold taken off the second stage (RTL patch)
     - the design's bench
     - the ``resets`` run fails
