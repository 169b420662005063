Runs
====

One row for each run that decided something. Slack is at SS (setup) and FF or SS
(hold, as noted) in ps; area is standard-cell area with taps in um². A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - R01
     - ``516e7f3``
     - both
     - RTL bench, synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,146 (tile, synthesis)
     - r01_contexts.rst
   * - R02
     - ``5d96dc3``
     - ``prs_tile``
     - detailed placement
     - +94.3
     - 0
     - +34.9 (SS, ideal clock)
     - \-
     - \-
     - 2,658
     - r02_first_placement.rst
   * - R02
     - ``5d96dc3``
     - ``prs_top``
     - detailed placement
     - +37.9
     - 0
     - +19.9 (SS, ideal clock)
     - \-
     - \-
     - 8,279
     - r02_first_placement.rst
   * - R03
     - ``8a30a22``
     - ``prs_top``
     - detailed placement
     - +52.3
     - 0
     - +20.0 (SS, ideal clock)
     - \-
     - \-
     - 8,342
     - r03_unmirrored_tiles.rst
   * - R04
     - ``3ae98d8``
     - ``prs_top``
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r04_bist_parse_enable.rst
   * - R05
     - ``99c50b9``
     - both
     - floorplan check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r05_floorplan_check.rst
   * - R06
     - ``522550a``
     - ``prs_tile``
     - sign-off, SIGNOFF PASS (``b59f90e``)
     - +74.9
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 2,698
     - r06_tile_first_signoff.rst
   * - R07
     - ``5e1d902``
     - both
     - project checks on the routed netlists
     - -93.5 (flat, rst_n)
     - -186.9
     - +6.9 (FF, flat)
     - \-
     - \-
     - \-
     - r07_project_checks_final.rst
   * - R08
     - ``b59f90e``
     - ``prs_top``
     - sign-off of the routed top, SIGNOFF FAIL (drc, lvs)
     - +16.3
     - 0
     - +8.1 (FF)
     - 0
     - 17
     - 8,783
     - r08_top_signoff.rst
   * - R09
     - ``fe267dc``
     - ``prs_top``
     - drc, lvs, ir, grid, slack of the rerouted top
     - pass
     - 0
     - pass
     - 0
     - 0
     - \-
     - r09_top_m9_bumps.rst
   * - R13
     - ``7f422bb``
     - both
     - RTL bench with clock-gate checks, sign-off design, bench, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r13_gate_checks.rst
   * - R14
     - ``3a029aa``
     - both
     - final netlists, memory BIST clean and planted, hand-off set
     - +16.0 (top), +65.2 (tile)
     - 0
     - +9.5 (top), +6.9 (tile), stage reports
     - \-
     - \-
     - \-
     - r14_bist_final.rst
   * - R10
     - ``b4e773c``
     - ``prs_tile``
     - sign-off, SIGNOFF FAIL (record only)
     - +34.2
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 2,735
     - r10_tile_outline_lvs.rst
   * - R10
     - ``b4e773c``
     - ``prs_top``
     - routed on the routed tile's views, lvs 0 shorts (pending row left)
     - -28.2
     - -147.2
     - +6.7
     - 0
     - \-
     - \-
     - r10_tile_outline_lvs.rst
   * - R11
     - ``63d7e79``
     - ``prs_top``
     - ir and grid of the top on the 95.904 x 57.51 um tile, fed over the bump pads
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r11_top_ir.rst
   * - R11
     - ``63d7e79``
     - both
     - flat timing of the top rebuilt on the routed tile's views
     - -18.5 (flat)
     - -85.9
     - +5.9 (FF, flat)
     - \-
     - \-
     - \-
     - r11_top_ir.rst
   * - R12
     - ``ff4d241``
     - ``prs_tile``
     - routed, views, power and gating checks
     - +46.3
     - 0
     - +8.2
     - \-
     - \-
     - \-
     - r12_quarter_power.rst
   * - R12
     - ``ff4d241``
     - ``prs_top``
     - routed, flat timing, power and gating checks
     - +29.4 (flat +16.6)
     - 0
     - +7.5 (flat +7.0, FF)
     - \-
     - \-
     - \-
     - r12_quarter_power.rst
   * - R15
     - ``55fa9c1``
     - ``prs_tile``
     - make signoff, SIGNOFF PASS
     - +51.3
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 2,718
     - r15_first_make_signoff.rst
   * - R15
     - ``55fa9c1``
     - ``prs_top``
     - make signoff, SIGNOFF FAIL (routing, end-of-line keep-out at the tile pins)
     - +7.7 (flat -3.3)
     - 0
     - +5.8 (FF)
     - 0
     - 20,474
     - 8,794
     - r15_first_make_signoff.rst
   * - R16
     - ``3d7fa19``
     - ``prs_tile``
     - make signoff, SIGNOFF PASS
     - +44.7
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 2,739
     - r16_pin_runs_result_budget.rst
   * - R16
     - ``3d7fa19``
     - ``prs_top``
     - make signoff, SIGNOFF FAIL (crossings, constrained)
     - +9.7 (flat -8.7)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 8,887
     - r16_pin_runs_result_budget.rst
   * - R17
     - ``f29b63d``
     - ``prs_tile``
     - make signoff, SIGNOFF PASS; release FAIL (mutants control 65%)
     - +39.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 2,715
     - r17_signoff.rst, r17_release.rst
   * - R17
     - ``f29b63d``
     - ``prs_top``
     - make signoff, SIGNOFF PASS
     - +39.0 (flat +31.3)
     - 0
     - +8.2 (FF, flat +5.7)
     - 0
     - 0
     - 8,816
     - r17_signoff.rst, r17_release.rst
   * - R18
     - ``56aa596`` with the tile bench of ``729e636`` merged (scratch, not kept)
     - ``prs_tile``
     - make signoff, SIGNOFF FAIL (mutants: a stale pending row); own bench 75% control
     - +39.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 2,715
     - r18_tile_bench.rst
   * - R18
     - same
     - ``prs_top``
     - make signoff, stopped after SIGNOFF FAIL (gatesim, tile check before reset)
     - +39.0
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 8,816
     - r18_tile_bench.rst
   * - R19
     - ``93ab325``
     - ``prs_tile``
     - make signoff, SIGNOFF PASS; release SIGNOFF PASS
     - +39.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 2,715
     - r19_release.rst
   * - R19
     - ``93ab325``
     - ``prs_top``
     - make signoff, SIGNOFF PASS; release SIGNOFF PASS
     - +39.0 (flat +31.3)
     - 0
     - +8.2 (FF, flat +5.7)
     - 0
     - 0
     - 8,816
     - r19_release.rst
   * - R20
     - ``4ad713f``
     - ``prs_tile``
     - make signoff, SIGNOFF PASS (rehearsal of 1.2; layout from unchanged inputs)
     - +39.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 2,715
     - r20_eco_reset.rst
   * - R20
     - ``4ad713f``
     - ``prs_top``
     - ECO on the rebuilt 1.1 top, make signoff, SIGNOFF PASS (rehearsal of 1.2)
     - +39.0
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 8,816
     - r20_eco_reset.rst
   * - R21
     - ``7540677``
     - both
     - make signoff, stopped in the hand-off script after both levels and the ECO
       were routed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r22_release.rst
   * - R22
     - ``c484205``
     - ``prs_tile``
     - make signoff, SIGNOFF PASS; release SIGNOFF PASS (layout from unchanged inputs)
     - +39.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 2,715
     - r22_release.rst
   * - R22
     - ``c484205``
     - ``prs_top``
     - ECO on the rebuilt 1.1 top, make signoff, SIGNOFF PASS; release SIGNOFF PASS
     - +39.0 (flat +31.3)
     - 0
     - +8.2 (FF, flat +5.7)
     - 0
     - 0
     - 8,816
     - r22_release.rst
   * - R23
     - ``23c7155``
     - ``prs_top``
     - timing views of the R22 top written again with port offsets, view-timing PASS
       (view 1.2 to 4.3 ps below the top, was 6.8 to 29.7 ps above)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r23_top_views.rst
   * - R24
     - ``6d22d97`` with one setting changed
     - ``prs_top``
     - clock tree, eight power attempts (32.07 mW at the start, best 31.61 mW)
     - +29.1 (start)
     - 0
     - +6.8 (FF, start)
     - \-
     - \-
     - \-
     - r24_power.rst
   * - R24
     - ``ab4e8bd``
     - both
     - routed candidate with delay cells for hold and the top's slower clock leaves
       (32.36 mW full, 38.2% quarter, 2.82 mW idle)
     - top +53.1
     - 0
     - top +6.9 (FF)
     - 0
     - 0
     - \-
     - r24_power.rst
   * - R25
     - ``4c70a78``
     - ``prs_tile``
     - make signoff, SIGNOFF PASS; release SIGNOFF PASS
     - +40.5
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 2,714
     - r25_release.rst
   * - R25
     - ``4c70a78``
     - ``prs_top``
     - full layout from rtl/ with 1.2's pins, make signoff, SIGNOFF PASS; release
       SIGNOFF PASS; view-timing PASS
     - +37.6 (flat +20.4)
     - 0
     - +8.3 (FF, flat +7.9)
     - 0
     - 0
     - 8,665
     - r25_release.rst
   * - R26
     - ``7bf909a`` on R25's netlists
     - ``prs_top``
     - ``cutwrite`` run (RV-3) passes on the RTL, synthesized and final netlists (8 of
       36 cuts leave banks that differ); sign-off function group PASS, own bench's
       mutants 93.3% and 90.0%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r26_rv3_bench.rst
   * - R27
     - ``e2f9ebb``
     - ``prs_top``
     - hold repair on global routes leaves 35 ps of setup; from R25's tree flat +38.3
       (replay +15.9); full top from rtl/ routed, flat timing and sign-off slack only
     - +69.2 (flat +47.3)
     - 0
     - +7.0 (FF, flat +7.4)
     - 0
     - 0
     - \-
     - r27_sram_path.rst
   * - R28
     - ``574b1ef``
     - both
     - spare cells, four trials to routed layouts; sign-off of trial 3 fails only
       ``record`` (tile) and ``levels`` (top)
     - tile +38.2, top +53.5 (flat +44.3)
     - 0
     - tile +6.2, top +9.1 (FF, flat +6.8)
     - 0
     - 0
     - 2,756 and 8,813
     - r28_spares.rst
   * - R29
     - ``4e0ac63``
     - ``prs_tile``
     - make signoff, SIGNOFF PASS; release SIGNOFF PASS; spare cells
     - +39.2
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 2,755
     - r29_release.rst
   * - R29
     - ``4e0ac63``
     - ``prs_top``
     - make signoff, SIGNOFF PASS; release SIGNOFF PASS; view-timing PASS; spare cells
     - +43.8 (flat +34.6)
     - 0
     - +6.8 (FF, flat +7.3)
     - 0
     - 0
     - 8,738
     - r29_release.rst
   * - R30
     - ``8227c8d`` on R28's trial 4
     - ``prs_top``
     - metal-only ECO on the spares (two flops, five gates): frozen with placement and
       base layers kept, equiv and routing PASS; timing, DRC and bench not run
     - +34.4 (flow)
     - 0
     - +9.3 (flow)
     - 0
     - 0
     - \-
     - r30_metal_eco.rst
   * - R31
     - ``f83b1ea`` to ``51aa7d6``
     - ``prs_top``
     - 1.4's top rebuilt (equal to R29), metal-only ECO of the reset stretcher on ten
       spares, make signoff rehearsal: tile SIGNOFF PASS, top FAIL on crossings only
       (fixed), every project check passes
     - +43.8
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 8,738
     - r31_reset_stretcher.rst
   * - R32
     - ``5639379``
     - both
     - make signoff, SIGNOFF PASS (top with ``frozen``); release SIGNOFF PASS (28, 31);
       view-timing PASS; release 1.5, the reset stretcher in metal
     - +43.8 (flat +34.5)
     - 0
     - +6.8 (FF, flat +7.3)
     - 0
     - 0
     - 8,738
     - r32_release.rst
   * - R33
     - ``e5c71db``
     - both
     - release 1.5's layouts timed flat at 888.9 ps (27 endpoints fail, six groups);
       trial layout of both levels from the unchanged RTL at 888.9 ps, routed
     - +34.1 (flat; R32 at 888.9 ps -17.6)
     - 0 (R32 at 888.9 ps -175.1)
     - +7.1 (FF, flat)
     - 0
     - 0
     - 8,777 (flow)
     - r33_grade_timing.rst
   * - R34
     - ``847261f``
     - both
     - make signoff at 888.9 ps, SIGNOFF PASS (27, 29), every project check passes;
       rehearsal of release 1.6
     - +44.3 (flat +34.1, at 941 ps +86.2)
     - 0
     - +6.9 (FF, flat +7.1)
     - 0
     - 0
     - 8,603
     - r34_grade_rehearsal.rst
   * - R35
     - ``faadaa2``
     - both
     - make signoff at 888.9 ps, SIGNOFF PASS (27, 29); release SIGNOFF PASS (28, 30);
       view-timing PASS; release 1.6, the 1,125 MHz grade
     - +44.3 (flat +34.1, at 941 ps +86.2)
     - 0
     - +6.9 (FF, flat +7.1)
     - 0
     - 0
     - 8,603
     - r35_release.rst
   * - R36
     - ``71d17a6``
     - prs_top
     - bench: short core resets with the gate watch bound over each domain's reset span,
       edges in the synchronizer's window, both resets at their minimum in each cycle of
       a transfer; RTL, synthesized and final netlists; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r36_reset_runs.rst
   * - R37
     - ``2660817``
     - prs_top
     - scan and BIST checks: short core resets in shift, at a capture and in the last
       cycles of BIST; RTL, synthesized and stage netlists; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r37_scan_bist_resets.rst
   * - R38
     - ``436f8cc``
     - both
     - mutants at the release bars (tile 28/30 and 15/20, top 28/30 and 18/20), seven
       tile-bench gaps closed from sixteen more draws; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r38_mutants.rst
   * - R39
     - ``9cf4ed1``
     - prs_tile
     - sign-off faults check on R35's build: 14 of 14 caught, later 17 of 17; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r39_faults_tile.rst
   * - R40
     - ``b1fc30d``
     - prs_top
     - sign-off faults check on R35's build: 14 of 14 caught, the IR fault at the
       release; later 15 of 15; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r40_faults_top.rst

   * - R41
     - ``91af181``
     - both
     - make signoff at 888.9 ps, SIGNOFF PASS (28, 30) with faults at both levels;
       release SIGNOFF PASS (29, 31); view-timing PASS; release 1.7, DEFs equal R35's
     - +44.3 (flat +34.1, at 941 ps +86.2)
     - 0
     - +6.9 (FF, flat +7.1)
     - 0
     - 0
     - 8,603
     - r41_release.rst
   * - R42
     - ``91af181``
     - both
     - power breakdown and activity of R41's routed netlists at 941 ps; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r42_power_breakdown.rst
   * - R43
     - ``44be862`` with uncommitted RTL
     - both
     - power recovery, first attempt, routed: 31.11 mW full load, quarter 37.6%, idle
       2.53 mW at 941 ps; 7,522 hold cells in the top
     - +37.8 (top's views)
     - 0
     - +9.4 (FF, top's views)
     - 0
     - 0
     - not recorded
     - r43_power_first.rst
   * - R44
     - ``c231ba0`` with uncommitted RTL
     - both
     - power recovery, second attempt, routed: 30.93 mW, quarter 35.8%, idle 2.05 mW;
       SRAM clocks 150 ps late; 6,865 hold cells
     - +28.3 (top's views)
     - 0
     - +9.3 (FF, top's views)
     - 0
     - 0
     - not recorded
     - r44_power_second.rst
   * - R45
     - ``53729e1``, ``3cda119`` (step G)
     - both
     - power recovery, third attempt in seven steps, routed: 29.67 mW, quarter 35.0%,
       idle 1.91 mW, top's own 39.5%; 5,708 hold cells in the top
     - +8.8 (flat +8.6)
     - 0
     - +7.6 (FF, flat +4.9)
     - 0
     - 0
     - 8,917 (flow)
     - r45_power_third.rst
   * - R46
     - ``247d804``
     - both
     - make signoff at 888.9 ps, SIGNOFF PASS (28, 30) with faults at both levels;
       release SIGNOFF PASS (29, 31); view-timing PASS; release 1.8, release
       1.3's power targets met at 941 ps
     - +17.9 (flat +8.6, at 941 ps +60.7)
     - 0
     - +4.8 (FF, flat +4.9)
     - 0
     - 0
     - 8,743
     - r46_release.rst
   * - R47
     - ``b52fdc0`` on R46's build
     - top
     - clock tree of release 1.8 measured: insertion by group, levels, wire, power split,
       clock paths of the worst flat paths; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r47_clock_measure.rst
   * - R48
     - ``d0fa365``, trials T1 to T9 on the working tree
     - both
     - designed trunk, first attempt routed (registers balanced to the tiles): clock
       4.10 mW at 941 ps, 5,100 hold cells; nine trials listed
     - +8.8 (flat +8.6, at 941 ps +60.7)
     - 0
     - +8.3 (FF, flat +4.9)
     - 0
     - 0
     - 8,931 (flow)
     - r48_trunk_first.rst
   * - R49
     - ``c27eac5``
     - both
     - designed trunk, second attempt routed (registers 55 ps ahead of the tiles'):
       clock 3.98 mW at 941 ps, 5,425 hold cells; flat bound by ``test_mode``
     - +28.6 (flat +6.0, at 941 ps +58.1)
     - 0
     - +7.9 (FF, flat +4.9)
     - 0
     - 0
     - 8,888 (flow)
     - r49_trunk_lead.rst
   * - R50
     - ``5b37706``
     - both
     - first release try of 1.9: tile SIGNOFF PASS (28); top stopped, a trunk net and
       its buffer of one name in the netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r50_release_try.rst
   * - R51
     - ``916d8c5``
     - both
     - make signoff at 888.9 ps, SIGNOFF PASS (28, 30) with faults at both levels;
       release SIGNOFF PASS (29, 31, the top's run made again after a full disk);
       view-timing PASS; release 1.9, designed clock trunk, clock 3.98 mW, 5,405 hold
       cells
     - +56.4 (flat +39.9, at 941 ps +92.0)
     - 0
     - +4.8 (FF, top +7.8, flat +4.9)
     - 0
     - 0
     - 8,727
     - r51_release.rst
   * - R52
     - ``916d8c5`` with a scratch change
     - top
     - metal-only ECO rehearsal on R51's top: six cells on spares, 14 nets routed
       again, trunk untouched; frozen, equiv and routing PASS
     - +35.6 (final stage)
     - 0
     - +8.3 (FF, final stage)
     - 0
     - 0
     - \-
     - r52_metal_eco_trunk.rst
   * - R53
     - working tree, ``a9a4955`` for T4
     - top
     - RTL study of drops at 1.2 packets a cycle (5 of 3,000 before, 0 after); four
       trial tops to global route for ``scan_en``'s timing in the flow, T4 kept
     - +28.4 (T4, global route)
     - 0
     - +8.4 (FF, T4)
     - 0
     - \-
     - \-
     - r53_sustained_rate_scan_enable.rst
   * - R54
     - ``c98a71c``
     - both
     - first attempt at 1.10, make signoff: SIGNOFF FAIL at both levels on the second
       bench's ``shortreset``, an unlisted reset crossing in shift and the view's
       ``test_mode`` hold 0.3 ps above the top; every layout check passed
     - +53.2 (tile +28.2, flat +41.7, at 941 ps +93.8)
     - 0
     - +7.5 (FF, top +8.3, flat +7.8)
     - 0
     - 0
     - 8,790
     - r54_first_attempt_1_10.rst
   * - R55
     - ``896c537``
     - both
     - make signoff at 888.9 ps, SIGNOFF PASS (28, 30) with faults at both levels;
       release SIGNOFF PASS (29, 31); view-timing PASS; release 1.10, the layout of
       R54 byte for byte
     - +53.2 (tile +28.2, flat +41.7, at 941 ps +93.8)
     - 0
     - +7.5 (FF, top +8.3, flat +7.8)
     - 0
     - 0
     - 8,790
     - r55_release.rst
