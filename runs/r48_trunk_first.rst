R48: the designed trunk, trials and the first attempt
=====================================================

R48 built the trunk of *Clock distribution* in the plan into the top's tree stage and
judged it on layouts of the top, on release 1.8's RTL, tile and top placement inputs.
Nine trial layouts (T1 to T9) came first, laid out from the working tree of the clock
stage with its settings given on make's command line and no commit of their own. They
are listed here because each decided something, but they are not reproducible from a
commit, which the job asked of every layout. The first attempt proper is the layout of
commit ``d0fa365`` from a clean clone with an empty build folder, both levels (``make
handoff THREADS=8 CPUS=0-6``), with ``TILE_LEAD`` at 0 ps, so that the top's registers
are balanced to the tiles' registers.

Trials
------

Before the trials, three runs of the tree stage alone settled how the tool builds below
the taps. Named as the trees' roots (``-clk_nets``), the register taps and the gates'
nets each got a tree balanced on its own, and the registers spread from 226 to 496 ps.
Left out of the build (``set_cts_config -skip_nets``), the trunk was taken down and
built again. Kept from change (``set_dont_touch`` on its cells and nets) while the tool
built the clock from its source, the trunk stayed, and the tool built and balanced the
trees below the taps through the gates, with the registers at 370 to 406 ps. The stage
uses the last.

Each trial changed the one thing named in its row against the row above, all at
THREADS=8. Figures are from the routed, extracted top (stage report) and flat timing at
888.9 ps.

.. list-table:: Trials of the trunk, routed top
   :header-rows: 1

   * - Trial
     - Change
     - Mean insertion, SS
     - Top setup, hold
     - Flat setup, hold
     - Hold cells (receive bus)
   * - T1
     - trunk, taps and delay buffers, registers balanced to the tiles, release 1.8's
       pin-gate loop moved onto the west delay chain
     - 459.2
     - +3.6, +8.5
     - +3.3, +3.6
     - 6,214 (2,233)
   * - T2
     - registers lead the tiles by 40 ps, each tap's size trims its column
     - 416.0
     - +25.8, +6.3
     - +25.5, +4.9
     - 5,696 (1,899)
   * - T3
     - lead 55 ps, the tree builder held to 25 ps of skew
     - 402.4
     - +30.5, +9.8
     - +34.1, +3.9
     - 7,132
   * - T4
     - lead 55 ps, the receive pin gate on a tap of its own placed at the gate
     - \-
     - \-
     - \-
     - \-
   * - T5
     - as T4 with the receive tap beside the west tile tap
     - 391.0
     - +28.6, +7.9
     - +6.0, +4.9
     - 5,425 (1,360)
   * - T6
     - repair against 60 ps more input delay on ``test_mode``
     - 391.0
     - +25.3, +7.8
     - +25.3, -2.6
     - 5,452
   * - T7
     - and against 25 ps less minimum delay on the test outputs
     - 389.6
     - +5.2, +7.7
     - +4.9, +4.9
     - 5,456
   * - T8
     - top repair keeps 35 ps of setup
     - 389.0
     - +35.1, +6.9
     - +39.8, +4.9
     - 5,407 (1,365)
   * - T9
     - and 8 ps of hold
     - 388.7
     - +35.6, +8.3
     - +39.9, +4.9
     - 5,405 (1,381)

What each trial decided:

* T1: with the top balanced to the tiles, the paths into the tiles bind (+3.3 ps flat,
  a bank's result registers into tile 4), while the paths out of the tiles keep
  +104.7 ps and the top's own paths about +90 ps. Hence the lead.
* T2 to T3: the lead moves slack from the paths out to the paths in as planned
  (+25.5 and +76.7 ps at 40 ps). Holding the tree builder to 25 ps of skew kept 55 ps
  back for routing (CTS-0911), left the column taps without delay buffers and gave
  7,132 hold cells, so it was dropped.
* T4: the receive tap at the pin gate's place, among the receive bus's pins, left 31
  routing violations after 13 minutes of detailed routing, which we stopped. Beside the
  west tile tap (T5) it routed clean in the usual time.
* T5: the lead puts flat timing's reference 45 ps after the top's own (the tiles'
  registers count there), so ``test_mode`` into the BIST address, at +49.9 ps at the
  top, came out at +6.0 ps flat. T6 repaired it against that offset, and T6's scan
  output from an AXI spare flop then missed flat hold at FF by 2.6 ps for the same
  reason, which T7 repaired.
* T7: the same settings as T6 gave a placement whose bank result path into tile 4 ended
  at +4.9 ps, against +39.8 ps in T6, with repair at 20 ps. The top's paths into the
  tiles lose up to 30 ps between the tree stage and extraction, so T8 and T9 raise the
  margins.

The trials' trunk repeats exactly where the placement does. T5 and T6, whose inputs to
the tree stage were the same, gave the same latency at every tap, and T5 to T9 kept the
mean insertion within 2.3 ps, the clock power within 0.004 mW (3.98 mW full, 2.03 mW
quarter) and the hold cells within 51, against spreads of 0.41 mW on the clock root and
2,058 hold cells over R43 to R45 with the tool's tree.

First attempt (``d0fa365``)
---------------------------

.. list-table:: Routed top of the first attempt against R46
   :header-rows: 1

   * - Figure
     - R46 (release 1.8)
     - First attempt
   * - Mean insertion at the top's registers, SS
     - 409.8 ps
     - 450.6 ps
   * - Tile clock pins, SS
     - 182.2 to 193.2 ps
     - 212.9 to 213.7 ps
   * - Top's own clock power at 941 ps, full, quarter, idle
     - 4.25, 2.16, 1.09 mW
     - 4.10, 2.10, 1.01 mW
   * - Hold cells in the top (receive bus)
     - 5,708 (1,187)
     - 5,100 (1,414)
   * - Top's own setup and hold
     - +17.9, +7.0 ps
     - +8.8, +8.3 ps
   * - Flat setup at 888.9 and 941 ps
     - +8.6, +60.7 ps
     - +8.6, +60.7 ps
   * - Flat hold at FF
     - +4.9 ps
     - +4.9 ps
   * - Standard cells at 941 ps, full, quarter, idle
     - 29.67, 10.38, 1.91 mW
     - 29.66, 10.40, 1.90 mW
   * - Top's own quarter share
     - 39.5%
     - 39.6%

The flat figures equal R46's by chance, on another path: ``g_bank[3].u_bank.result_tag[3]``
into tile 5's result fields, whose launch clock now has 361.1 ps unshared below the
centre node and the capture 286.0 ps, 32.3 ps of derate. The late result gate of R46 is
gone (the bank branches sit within the column's tree), but with the registers balanced
the deep paths into the tiles keep no margin. The trunk's routed latencies came within
9 ps of the plan at every tap (root 43.6, centre 128.4, half nodes 177.2, tile taps 211
to 213 ps), and each column's registers within 4 ps of its target after the tap's size
was chosen.

The first attempt misses the flat target and the top's own setup of release 1.8. Its
clock power and hold cells meet theirs. The second attempt (R49) takes the lead of
55 ps.

Not run on the trials: sign-off, the benches on the netlists and the IR checks. The
trials' power was measured on T2, T5, T8 and T9 only.
