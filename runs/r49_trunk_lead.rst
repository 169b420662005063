R49: the second attempt, the top's registers ahead of the tiles'
================================================================

R49 is the layout of commit ``c27eac5`` from a clean clone with an empty build folder,
both levels (``make handoff THREADS=8 CPUS=0-6``), with flat timing at both periods,
power at 941 ps and the clock-tree report. It is R48's flow with the top's registers
55 ps ahead of the tiles' registers at SS (``TILE_LEAD``), and the receive pin gate on
its own tap beside the west tile tap. It gives trial T5 of R48's figures exactly, as the
same inputs should.

.. list-table:: Routed top of the second attempt
   :header-rows: 1

   * - Figure
     - R46 (release 1.8)
     - R48 (first attempt)
     - R49
   * - Mean insertion at the top's registers, SS
     - 409.8 ps
     - 450.6 ps
     - 391.3 ps
   * - Top's own clock power at 941 ps, full, quarter, idle
     - 4.25, 2.16, 1.09 mW
     - 4.10, 2.10, 1.01 mW
     - 3.98, 2.03, 0.97 mW
   * - Hold cells in the top (receive bus)
     - 5,708 (1,187)
     - 5,100 (1,414)
     - 5,425 (1,360)
   * - Top's own setup and hold
     - +17.9, +7.0 ps
     - +8.8, +8.3 ps
     - +28.6, +7.9 ps
   * - Flat setup at 888.9 and 941 ps
     - +8.6, +60.7 ps
     - +8.6, +60.7 ps
     - +6.0, +58.1 ps
   * - Flat hold at FF
     - +4.9 ps
     - +4.9 ps
     - +4.9 ps
   * - Standard cells at 941 ps, full, quarter, idle
     - 29.67, 10.38, 1.91 mW
     - 29.66, 10.40, 1.90 mW
     - 29.25, 10.15 (34.7%), 1.72 mW
   * - Top's own quarter share
     - 39.5%
     - 39.6%
     - 39.1%

The lead did what the plan gives it. The worst path into a tile now has +36.9 ps flat (a
parse setting into tile 4's context), against +8.6 ps, and the worst out of a tile
+54.6 ps. The top's own setup rose to +28.6 ps, and the mean insertion fell by 18.5 ps,
because the top's registers no longer wait for the tiles'.

Flat setup is worse all the same. Its worst path, +6.0 ps, is ``test_mode`` into the
BIST address register, which has +49.9 ps at sign-off of the top. Flat timing counts
the port budgets from the mean arrival of both levels' registers, and with the tiles'
33,240 registers 55 ps later that mean is about 45 ps after the top's own, which the
top's repair does not see. The path's cells took 241 ps here, against 198 ps in trial
T2, so the offset met a slow draw of the path.

The idle load fell by 10% against release 1.8 (1.72 against 1.91 mW), mostly the clock
above the gates, which runs at every load. The power check's band of 5% around
release 1.8's figures therefore fails on idle, which is what the band is for; the
third attempt takes new reference figures.

The third attempt repairs the top's test input paths against flat timing's offset, and
keeps more setup and hold margin at the top (*Planned latencies* in the plan). Its
layout is that of the release (R51).

Not run: sign-off, the benches on the netlists and the IR checks.
