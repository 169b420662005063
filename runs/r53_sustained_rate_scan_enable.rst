R53: the sustained rate without loss, and scan_en in the layout's timing
========================================================================

R53 covers the studies behind release 1.10's two design changes: the RTL study of
windows dropped at an offered 1.2 packets a cycle, and four trial layouts of the top
that settled how the flow times ``scan_en`` once its setup cut is gone. Neither part
was a sign-off run.

Windows dropped at 1.2 packets a cycle
--------------------------------------

The study used a scratch copy of the bench's generator that offers 3,000 64-byte
three-lookup packets evenly paced at 1.2 a cycle, packet ``k`` at segment position
``floor((4k + phase) / 1.2)``, and a scratch copy of ``dispatch`` that printed the
number of busy contexts in every cycle and each context's hold time, from the edge
that sets its busy bit to the edge that clears it. Neither copy was committed. The
bench's own paced phase (``saturate`` run, ``FIGURE sustained_drops``) came afterwards
and gives the same figures on each RTL.

On release 1.9's RTL a context was held 29.4 cycles a packet, 35.2 of the 40 contexts
were busy on average, and all 40 were busy a few times a run. Every drop came with 39
or 40 contexts busy, so neither the dispatch rule for two windows in one cycle nor the
bank load was the cause: there were too few free contexts. Uncontended, a packet held
its context 26 to 30 cycles, the spread being the retire command's column delay, since
the busy bit cleared only when the command reached the tile.

.. list-table:: Windows dropped of 3,000, and the hold time
   :header-rows: 1

   * - RTL
     - Phase 0
     - Phases 1, 2, 3
     - 1.25 a cycle
     - 8,000 at 1.2
     - Hold (cycles)
     - Most busy
   * - release 1.9
     - 5
     - 8, 5, 5
     - \-
     - \-
     - 29.4
     - 40
   * - context freed from the wave's first stage
     - 1
     - 0, 0, 0
     - 12
     - 1
     - 28.1
     - 40
   * - and ``ctx_done`` one cycle earlier after a final hit
     - 0
     - 0, 0, 0
     - 0
     - 0
     - 27.1
     - 38

The first change alone took 1.2 cycles off the hold time and left a drop in two of the
five runs, so the second went in as well. With both, a lone packet holds its context 25
cycles in the west columns and 26 in the east, the saturate run rises from 1,270 to
1,290 packets per kcycle, and at 1.3 packets a cycle, close to the banks' bound of
1.33, 39 of 3,000 windows are dropped against 85 with the first change alone. The review of the change is
HT-1 to HT-5 in the review record.

``scan_en`` in the layout's timing
----------------------------------

The trials laid the top out to global routing from the working tree, on the tile of
release 1.9's RTL built from ``215a0ac`` (the top reads only its views), with
``make grt LEVEL=prs_top THREADS=8 CPUS=7-14``. T4's layout inputs equal commit
``a9a4955``. T1 to T3 were working-tree states that no commit holds.

.. list-table:: Trials of the top
   :header-rows: 1

   * - Trial
     - ``scan_en`` in the flow
     - Result
   * - T1
     - setup cut dropped, the functional constraints' 470 ps input budget
     - worst setup -513 ps at the tree stage's repair, 7,757 endpoints failing, all
       behind ``scan_en``; after one pass still -341 ps. Stopped.
   * - T2
     - no functional budget, an input delay set by the flow's settings
     - the floorplan stage failed on 136 unconstrained clock-gate SE pins, because the
       stages before placement read no settings
   * - T3
     - input delay of the functional period less 7 ns (-6,111 ps), set where each
       stage frees ``scan_en``
     - the timer took a minimum of 0 over a maximum of -6,111 ps as swapped (STA-3438),
       so hold read -6,127 ps at the tree stage. Stopped.
   * - T4
     - input delay 0 where each stage frees ``scan_en`` (``a9a4955``)
     - setup +20.3 ps and hold +8.4 ps after the tree, +28.4 and +8.4 ps at global route;
       no ``scan_en`` path among the worst

T1 shows that ``scan_en`` cannot reach about 42,000 scan-enable pins across the die
within 470 ps of a functional cycle, and nothing asks it to, since it changes only in
shift. T4 times it within one functional period, which the flow meets, and sign-off
times it in shift with its 3.0 ns budget at 10 ns.

Flat timing of T4 at the tree stage, with both levels' wires estimated from placement,
reports ``scan_en`` in shift into every scan-enable pin::

    SS  setup  flops  top      9027 pins,   9027 timed, worst   6239.1 ...; 0 spare pins tied off
    SS  setup  flops  tiles   33240 pins,  33240 timed, worst   6137.2 ...; 0 spare pins tied off
    SS  setup  gates  top       128 pins,    128 timed, worst   6231.2 ...; 31 spare pins tied off
    SS  setup  gates  tiles     160 pins,    160 timed, worst   6151.5 ...; 128 spare pins tied off
    FF  hold   flops  top      9027 pins,   9027 timed, worst     40.3 ...
    FF  hold   gates  tiles     160 pins,    160 timed, worst    198.5 ...

With release 1.9's shift constraints, which held ``scan_en`` at 1, the same check
fails::

    shift at SS: scan_en reaches none of the 9027 SE pins of the top's flops
    shift at SS: scan_en reaches none of the 33240 SE pins of the tiles' flops
    ...
    FAIL

The first form of the check counted the spare clock gates, whose SE pins are tied off,
as untimed, so it now counts them apart.

What was not checked
--------------------

The trials stopped at global routing and ran no sign-off. The drop figures at other
rates and phases come from the scratch bench only.
