Spearfish-PRS design review
===========================

The plan was reviewed by reviewers who had no part in it. They were given only the
requirements and the plan, and worked concrete cases through it. DR-01 to DR-11 come
from the review of the first plan, and DR-12 to DR-14 from a second review of the plan
with those fixes in. DR-15 comes from the trial route of run R03. DR-16 onward come
from a review of the plan after the first placement, by a reviewer who had no part in
it and got only the requirements and the plan. Every fix below is in *Spearfish-PRS
design plan* and, where it shows at the ports, in *Spearfish-PRS interface*. Tests and
run records cite the IDs.

One case below cannot be built at the ports: the younger of two windows meeting a
tile with two free contexts (DR-23), which round-robin dispatch from an idle block never
produces. An assertion in ``dispatch`` covers it in every run.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - high
     - From a random start state, a tile whose busy and retire flags come up at 0 keeps
       its root gate closed through reset. Its stale request valid and credit count
       survive, so it issues a phantom request or never issues again. Retire then stops,
       every context fills and every later window is dropped. A stale result valid in a
       bank does the same.
     - Every gate's enable is forced on while its domain's reset is asserted. The
       minimum reset lengths cover the synchronizer, the reset registers to the tiles,
       the enable register of the tile's root gate and the first edge through it.
     - sign-off gatesim (random and all-ones starts), four-state reset simulation,
       ``resets`` run; the gate watch over each domain's reset span in every reset,
       glitches and the power-up reset included, and every gate closed on an idle
       block, in ``shortreset`` on the RTL and both netlists (R36)
   * - DR-02
     - high
     - A reset of one domain alone leaves the AXI-to-core handshake half done. With the
       core in reset, the slave still takes a table write, which is lost while the host
       waits for its response, or lands unseen after the reset. With the AXI side in
       reset, the core keeps a stale acknowledge, so the next access completes against
       old data or a table write is done twice.
     - Each domain sees the other's reset state through a register. While the core is
       in reset, the slave holds ``awready`` and ``arready`` low and answers an open
       transfer with SLVERR. A reset of either domain returns both ends of every
       handshake to idle.
     - ``resets`` run (each reset alone and both, in mid-traffic and in each cycle of a
       transfer, access in the first cycle after), sign-off crossings; ``shortreset``
       rows with both resets at their minimum lengths in each cycle of a register read
       and a table write, with an access in the first AXI cycle after (R36)
   * - DR-03
     - high
     - Idle beats are routine, because 800 Gb/s fills 800 of the bus's 1,088 Gb/s. If
       the held beat loads every cycle, a segment-3 start followed by an idle beat takes
       its bytes 32 to 63 from a stale beat. If it loads on valid beats only and every
       window is cut from it, each window waits for the next packet, without limit on
       a quiet link.
     - A window that starts in segment 0, 1 or 2 is cut from its own beat. Only a
       segment-3 start keeps its 32 bytes, loaded on valid beats only, and is completed
       by the next valid beat. The interface allows ``rx_valid`` to fall inside a
       packet.
     - ``errors`` run (gaps inside packets and after a segment-3 start), ``latency``
       run (lone packet on a quiet link)
   * - DR-04
     - high
     - Retire lanes with one register stage per column reorder and collide. Two packets
       retired in one cycle from columns 0 and 3 leave three cycles apart, the younger
       first. A packet retired two cycles later from column 2 meets the column-0 vector
       in the same lane stage, and one of them is lost.
     - The retire command to column ``c`` is delayed by ``c`` cycles, so the vectors of
       one retire cycle move east as one wave. A context is freed from the wave's first
       stage, and its next load reaches the tile after the command in every column
       (HT-1).
     - ``order`` run, ``saturate`` run
   * - DR-05
     - high
     - Once crossbar wait is counted, four contexts fall short of 1.2 packets per
       cycle. A context holds a packet about 27 cycles at 90% bank load, and
       32 / 27 = 1.19. Each margin cycle spent in the loop adds three cycles per
       packet, and at the 7-cycle limit four contexts fall under line rate.
     - The loop is held at 5 cycles. ``CONTEXTS`` is chosen at the first synthesis as
       the value in 4 to 5 nearest 24,000 cells per tile among those that sustain 1,200
       packets per kcycle and drop nothing at line rate. Only 5 passes, and 5 is used.
     - ``saturate`` and ``workload`` runs on the RTL, recorded with the first cell
       count, ``latency`` run, sign-off goals
   * - DR-06
     - high
     - 68 mW of SRAM packed in about 100 x 84 um puts about 20 mW under each VDD bump.
       The first grid also joined the M5 straps over the SRAMs to M7 only where an M8
       strap crossed, so the static drop at the banks exceeds the budget.
     - The banks are spread over the middle two tile columns. The top has an M5, M6 and
       M7 mesh over the SRAMs and a finer M8 and M9 pitch over the banks. The 2.4% at
       full load is shared out as 2.0% for the top and 0.4% for each tile.
     - IR estimate on the placed top floorplan with the plan's SRAM power, sign-off ir
       at both levels fed at the bump sites, IR summed script
   * - DR-07
     - high
     - The clock gates as first planned cover about 80% of flops, not 90%. About
       26,000 gated tile flops stand against about 6,800 free-running top flops (pin and
       held beats, windows, retire lanes, queues), which alone would burn about 16 mW
       at idle.
     - The top's data registers are gated (held segment and windows on valid,
       repeaters, retire stages and ``hv`` registers on lane valid, queue entries on
       push). Only the pin registers and control run free, for about 95%.
     - gated-flop share script on the final netlists, power ratios (``idle`` and
       ``quarter`` against ``workload``)
   * - DR-08
     - medium
     - ``wake`` skips the window repeater that the load strobes pass. In a far idle
       tile the gate opens one cycle before the load arrives and closes again, so the
       window is lost. Its context never raises ``ctx_done``, retire stops and every
       later window is dropped until reset.
     - ``wake`` passes every repeater stage that the load strobes pass. The tile
       asserts that no load strobe arrives while its gate is closed.
     - tile assertion in every run, ``quarter`` and ``idle`` runs (tiles woken from
       idle)
   * - DR-09
     - medium
     - A table write held all four banks, and the action SRAM is read one cycle after
       the grant. Writes every 4 core cycles leave 3 lookup slots per cycle, 1.0 packet
       per cycle, and an action write in cycle ``t`` meets the read of the lookup
       granted in ``t-1`` on the single port.
     - Each bank is written in a cycle that the allocator leaves it idle, and an action
       SRAM only in a cycle with no read. The response follows once all four banks hold
       the word. The interface states what an overlapping lookup sees and how software
       changes a live entry.
     - ``tablewrite`` run (every vector against the table version in force, lookup
       rate)
   * - DR-10
     - medium
     - A slow packet at the retire head holds every younger context. At line rate a
       packet that loops to 8 lookups holds the head about 30 extra cycles, while about
       34 windows arrive for 3 free contexts, and about 31 good packets are dropped.
     - No change to the retire order, which must follow allocation order. The lookup
       count is bounded in hardware by ``MAX_LOOKUPS``, the drop rule is stated, and
       the drops are counted.
     - ``mixed`` run, which reports its drop count
   * - DR-11
     - note
     - The 424 ps output budget was first taken to include the clock's insertion delay.
       Sign-off counts port budgets from the mean clock arrival at the port registers,
       so it does not. The west and east port registers must then stay within the clock
       check's window of that mean.
     - The port registers at both ends form one balanced group in the clock tree.
     - sign-off clocks and sdc on the routed top
   * - DR-12
     - high
     - Eight-lookup headers at line rate keep every bank busy, so a table write that
       waits for an idle bank can wait without limit and hang the AXI port.
     - The write engine writes each bank in a cycle that bank is idle. After 8 cycles
       of waiting it holds the banks still to be written idle for one cycle, so a write
       finishes within 16 core cycles of its acceptance.
     - ``tablewrite`` run
   * - DR-13
     - high
     - An AXI reset in the middle of a table write stops it after some banks are
       written, and the four replicated banks then disagree. A lookup's result depends
       on the bank it is granted.
     - The core finishes a write that it has taken in all four banks and discards the
       response. It takes no new request until the handshake is idle.
     - ``resets`` run
   * - DR-14
     - medium
     - BIST started from AXI runs under live lookups. Contexts in flight parse on
       tables that the March test is overwriting, and parsing goes on afterwards on
       tables that software never wrote.
     - ``parse_enable`` (``CTRL`` bit 0) is cleared by a core reset and by BIST start.
       While it is clear, new windows are dropped and counted in ``DROP_DISABLED``.
       BIST waits until every context has retired and no table write is in progress,
       table writes during BIST get SLVERR, and BIST leaves every SRAM at zero, so
       lookups miss until software reloads the tables and sets ``parse_enable``.
     - ``bist`` run
   * - DR-15
     - high
     - A tile mirrored in Y cannot have both its M3 and its M5 pins on the top's
       tracks. The M3 tracks lie at 0.009 + 0.036k um and the M5 tracks at
       0.012 + 0.048k um, and no mirror axis fits both. A trial route of a mirrored
       tile's nets gave 12,387 router violations against 5,985 for the same tile
       unmirrored.
     - Every tile is placed unmirrored, north R0 and south MX. The west tiles' lookup
       pin group is then at the end away from the banks, and the placed top's setup WNS
       moved from +37.9 ps to +52.3 ps.
     - floorplan check (orientation by row), the top's routing check
   * - DR-16
     - high
     - The column pitch of 108.054 um is not a whole number of M3 or M5 tracks, so the
       tiles of columns 1 to 3 would have their pins off the top's tracks.
     - The layout already avoids it. The floorplan script shifts every tile by less
       than one M5 track so that its M5 and its M3 pins are on track, and reports any
       residual. The tile origins are at x = 0.024, 108.024, 216.144 and 324.144 um,
       and the channels are 9.94 to 10.06 um. The plan no longer claims that the tile
       width alone makes the tracks repeat.
     - residual report of the floorplan stage (none for unmirrored tiles), the top's
       routing check
   * - DR-17
     - medium
     - A core reset in the middle of a table write stops it after some banks are
       written. The banks then hold different words, and a lookup's result depends on
       the bank it is granted.
     - No hardware change. ``parse_enable`` is clear after a core reset, so no lookup
       runs until software sets it. The interface requires software to write again
       every table word answered SLVERR because of a core reset before it sets
       ``parse_enable``.
     - ``resets`` run: a core reset 1 to 28 cycles after a live action write, then the
       rewrite, then 32 packets that must all show the new action whichever bank
       serves them
   * - DR-18
     - medium
     - Read literally, the plan gated the ``hv`` registers and the tile's ``hv_data``
       register on lane valid or the retire command. They would then keep a stale
       vector while valid is low, where the interface requires zero.
     - The RTL already clears them. The output registers' gate is enabled by lane
       valid or by the register's own valid, and the tile's register runs on the root
       clock, which stays open for the cycle after a retire. Both load zero in the
       cycle after a vector, and the plan now says so.
     - bench check that ``hv0_data`` and ``hv1_data`` are zero whenever their valid is
       low, in every run (all pass)
   * - DR-19
     - medium
     - If ``parse_enable`` and the busy summary each passed an extra register, a window
       taken just before the ``bist_start`` write would not yet show as busy, and BIST
       could start with it in flight.
     - None needed. Dispatch reads ``parse_enable`` from ``cfg_ctrl`` in the same cycle
       over one full-cycle path, and ``contexts_busy`` is a register of
       ``|busy | pick | commands``, the last being retire commands on their way. In the first cycle after ``bist_start`` is taken it is already
       1 for a window picked in the cycle before. The plan now says so.
     - ``bist`` run: BIST started under traffic, and a lone window placed in each
       cycle from three before to four after the ``bist_start`` write is taken
   * - DR-20
     - medium
     - The plan called the two loop cycles under the limit a margin. With five
       contexts a context is held about 40 / 1.27 = 31.5 cycles, and one more loop
       cycle gives 40 / 34.5 = 1.16 packets per cycle, under 1.2.
     - The loop stays at 5 cycles. A stage that cannot close is retimed within the
       loop, and no cycle is added unless the ``saturate`` run still shows at least
       1,200 packets per kcycle.
     - ``saturate`` run, ``latency`` run
   * - DR-21
     - medium
     - ``scan_out`` is zero in the RTL and is driven by the last flop of each chain in
       the stitched netlist, so an equivalence or reset check that compares it fails
       on a correct netlist.
     - Equivalence compares with the scan outputs removed and ``scan_en`` held at 0.
       Sign-off lists ``scan_in*`` and ``scan_out*`` as inserted ports, and the
       four-state reset check does not watch ``scan_out``. The interface leaves
       ``scan_out`` undefined while ``scan_en`` is 0.
     - equivalence check, sign-off logic, four-state reset simulation
   * - DR-22
     - low
     - The plan's ``resets`` row still said that the receive bus is ignored in the
       first cycle only. Because ``rst_n`` is asynchronous, a release inside the first
       synchronizer stage's setup window moves the first beat taken to the fifth edge.
     - The interface gives the fourth rising edge of ``clk`` at which ``rst_n`` is
       high, or the fifth when ``rst_n`` rises within the setup or hold window of the
       first of those edges. The plan's row is corrected.
     - ``resets`` run (traffic from the fourth edge after release), and the same run
       with ``rst_n`` released in the first stage's hold window and that stage forced
       to each outcome (``make reset-window``, in Verilator and the simulator). The
       synchronized reset rises one edge later when the stage resolves low, and the
       bench's checks pass with the traffic one cycle later. ``shortreset`` levels of
       1, 2 and 8 cycles whose fall or rise lies inside the window, sampled each way,
       on the RTL and both netlists (R36).
   * - DR-23
     - low
     - Two windows arrive in one cycle and only one tile has free contexts, two of
       them. The plan did not say whether the younger window may share the older's
       tile.
     - The younger window always goes to a different tile from the older. If no other
       tile has a free context, it is dropped and counted in ``DROP_NO_CONTEXT``. The
       interface states it under requests that meet.
     - ``order`` run: one free context left in one tile, then a pair of windows,
       with ``DROP_NO_CONTEXT`` at 2; an assertion in ``dispatch`` that both windows
       of a cycle never go to one tile, in every run. The tile that takes the younger
       window is not visible at the ports.
   * - DR-24
     - low
     - A window dropped while ``parse_enable`` is clear and no context is free could be
       counted in both drop counters.
     - It counts in ``DROP_DISABLED`` only, and every window counts in exactly one of
       ``WINDOWS``, ``DROP_NO_CONTEXT`` and ``DROP_DISABLED``. The interface states it.
     - ``bist`` run, and the bench's check in every run that the two drop counters sum
       to the windows it saw dropped
   * - DR-25
     - low
     - A ``CTRL`` write with both ``bist_start`` and ``parse_enable`` set had no stated
       outcome, nor had the moment at which ``mbist_done`` and ``mbist_fail`` clear.
     - Such a write starts BIST, when none is waiting or running, and leaves
       ``parse_enable`` clear. ``mbist_done`` and ``mbist_fail`` clear when the March
       test starts, after the wait for idle. The interface states both.
     - ``bist`` run (``CTRL`` written with both bits set)
   * - DR-26
     - low
     - The table-write bound of 16 core cycles counts from the core's acceptance, which
       cannot be seen at the ports.
     - The interface bounds ``s_axi_bvalid`` at 24 core cycles (12 AXI cycles) after
       the cycle in which ``AW`` and ``W`` are taken, or after the end of the hold that
       follows an AXI reset, whichever is later, under any lookup load, of which the
       core takes at most 16.
     - ``tablewrite`` run, ``FIGURE table_write_response_cycles`` (16 core cycles under
       saturating load, 6 on a quiet block)
   * - DR-27
     - low
     - The plan's layer table gave the top's straps as M5 and M6 at 5.4 um and M7 at
       10.8 um, against its grid and IR sections.
     - The placed grid is right: M5 at 2.7 um, M6 and M7 at 5.4 um, an SRAM mesh of M5
       at 1.44 um, M6 at 2.7 um and M7 at 2.0 um, and bump straps 2.0 um wide on M8 and
       6.0 um wide on M9. The table now gives these.
     - none needed, the grid is unchanged
   * - DR-28
     - low
     - The interface gave its sizes for ``CONTEXTS = 4``, while the design uses 5
       (``load0``, ``load1`` and ``ctx_done`` are 5 bits wide).
     - The interface now gives its sizes for ``CONTEXTS = 5``.
     - none needed
   * - DR-29
     - low
     - The plan did not say in which domain each side's view of the other's reset is
       registered, or whether the core samples the AXI reset.
     - Each side sees the other's reset through a register clocked in the source
       domain. ``axi_regs`` reads ``core_in_reset``, a core-domain register set while
       the synchronized core reset is asserted. The core never samples
       ``s_axi_aresetn``, and sees an AXI reset alone only as ``hs_req`` falling.
     - ``resets`` run, sign-off crossings

Review of the gating change
---------------------------

The change of the clock-gating scheme for quarter-rate power (run R12) was reviewed
in the same way, by one reviewer who had no part in it and got only the requirements
and the plan. The rows below are that review, with our answer to each.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - GR-1
     - note (raised as high)
     - The root gate opens for a result only from the credit two cycles ahead. With a
       loop of six cycles, or a credit sent one cycle early, the result meets a closed
       gate, the context never finishes, and retire in order stops every later window.
     - No change to the design. The credit is the grant registered once and the result
       comes three cycles after every grant, contended or not, so the distance is fixed
       by the frozen loop of five cycles. The plan now states that a change to the loop
       must change the enable with it.
     - crossbar assertion on every grant, tile assertion ``result_with_gate_open``, in
       every bench run including ``saturate``
   * - GR-2
     - medium (gap)
     - Valid, strobe and wake bits behind gates that open only on their load event would
       stay at 1: a request pushed every cycle, a result applied twice, an OR merge of
       a stale lane stage, a wake lost on a repeater, a start cut twice from a held beat.
     - The valid and strobe bits sit on the root or free clock, or their gate also opens
       on their own valid, as for ``hv0`` and ``hv1``. Every read of the receive beat
       registers is qualified by ``pin_valid``.
     - every bench run (scoreboard of every vector, ``order`` and DR-03 gap runs)
   * - GR-3
     - medium
     - The idle rule "wake low for 64 cycles, so every enable is 0" fails after a burst
       of deep headers, whose lookups run on well past 64 cycles after the last wake.
     - The rule now requires no context busy and no table write as well.
     - gate checks in the ``idle`` run
   * - GR-4
     - medium (gap)
     - The enables of the root gate, the receive gates and the bank gates are timed
       against an early clock, and the plan gives no insertion delay to check them by.
     - Every gate's enable is timed by sign-off at SS with the routed tree and extracted
       wires, which the plan's budgets cannot replace. The worst are the top's receive
       gate at +110 ps and the tile's ``hv_data`` gate at +177 ps (R12).
     - sign-off slack at both levels and flat timing (R15)
   * - GR-5
     - medium
     - The plan's floorplan figures were those of the old tile, which with the new
       width would give channels over 12 um.
     - The floorplan derives the column pitch from the tile's abstract. The routed top
       is 413.586 x 214.92 um with 9.99 um channels (R15), and the plan's figures are
       updated.
     - floorplan check in CI, sign-off goals
   * - GR-6
     - low
     - A reset repeater on the tiles' path alone would let the first load reach a tile
       still in reset, which the top already counts busy.
     - No repeater is used. The earliest load reaches a tile one edge after its reset
       ends, and the ``resets`` run starts traffic in the first cycle after reset.
     - ``resets`` run, DR-22 release runs
   * - GR-7
     - low
     - If the gates' forced enable came from the asynchronous reset, a fall of ``rst_n``
       in a latch's setup window could give a runt clock pulse to an SRAM.
     - Closed in release 1.2. The synchronizer takes ``rst_n`` as data on both edges,
       so the forced enables and every SRAM input change only after a clock edge.
       Until then software had to rewrite the tables after every core reset. No
       simulation can show a clipped pulse, so the netlist check of what every gate
       enable and SRAM input is launched from is the test of this fault.
     - ``make sampled-inputs``: fails on the 1.1 top (107 gate enables in each mode),
       passes on 1.2 (R20, R22); ``resets`` run, tables kept
   * - GR-8
     - low (gap)
     - "Waits on a lookup" was not defined for a context that holds a key but no credit.
     - Defined in the plan: a context waits from the cycle its request is taken until
       its result is taken. One that holds a key without a credit is ready.
     - bench figures unchanged (R12)
   * - GR-9
     - low
     - The design version behind the power and share figures was unclear, and the list
       of free flops left out the tile's own free registers.
     - The figures name their runs, and the plan lists the six free flops of a tile.
     - power check, gating check (R15)

Review of the reset synchronizer change
---------------------------------------

The change of release 1.2, in which ``reset_sync`` takes ``rst_n`` as data so that
the core reset asserts on a clock edge (GR-7), was reviewed by one reviewer who had no
part in it and got only the requirements, the plan and the change. The reviewer looked
for faults at reset, at mode changes and at the limits of the reset lengths. The rows
below are that review, with our answer to each.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - RV-1
     - medium
     - The first draft of the new minimum length left out the top's two reset
       registers and claimed that 4 cycles of ``rst_n`` were enough. With 4, a fall
       inside the first edge's setup window lets the top's flops leave reset at edge 7
       while the flops behind the tiles' root gates take the reset only at edge 8, and
       the cleared request queue samples stale requests.
     - The interface and the plan derive the length from the whole core being in
       reset at once: the last tile flops take the reset four edges after the top's,
       so the synchronized reset must last 5 cycles and ``rst_n`` 6. Eight leave two
       in hand.
     - ``resets`` run at 8 cycles with falls just before an edge; ``make reset-sim``
   * - RV-2
     - medium
     - The plan still said that the reset asserts at once and that every gate is open
       from the sixth edge. The root gate's enable is now forced from edge 7, or 8 when
       the first edge is missed, so a gate watch built from the plan fails.
     - The plan's reset table and gating section give the new edges, and the gate
       watch judges from the eighth edge at which ``rst_n`` is low.
     - ``make gate-checks``, ``gate-checks-netlist`` on the ``resets`` run; since R36
       the watch judges each gate from its domain's span in edges E(k) and M
   * - RV-3
     - medium
     - A table write taken by the core loses its response to an AXI reset, and a
       core reset follows before all four banks hold the word. No SLVERR is sent, so
       software following the first draft would set ``parse_enable`` with banks that
       differ.
     - The interface and the plan add the exception: software writes again every table
       write that it has not seen answered OKAY.
     - ``cutwrite`` run (R26): no response to the cut write, only the cut word differs
       between banks, and the rewrite gives the new word in all four
   * - RV-4
     - low
     - A glitch on ``rst_n`` that spans one clock edge gives a one-cycle synchronized
       reset, which resets part of a tile and may not reach the AXI side.
     - Closed in release 1.5. A stretcher of four flops behind the synchronizer holds
       the synchronized reset for at least 5 cycles, built in metal on the spares of
       groups ``reset0`` and ``reset1`` (RS-1 to RS-4 below).
     - ``shortreset`` run on the RTL and on the synthesized and final netlists (R31,
       R32, R36)
   * - RV-5
     - low
     - The entry and release edges were stated at the pin, while the constraints let
       ``rst_n`` reach the synchronizer up to one period later.
     - Edges are counted at the synchronizer, and the interface gives the routed delay
       from the pin (under 50 ps).
     - ``resets`` run at random offsets; routed timing of the path
   * - RV-6
     - low
     - ``test_mode`` is sampled in the core's first cycle out of reset, not as ``rst_n``
       rises, so dropping it one cycle after the rise starts no BIST. The change did
       not cause this.
     - The interface gives the edge at which it is sampled.
     - ``bist`` run, which holds ``test_mode`` until BIST has started
   * - RV-7
     - note
     - A release with ``test_mode`` high runs BIST, which zeroes the tables, a third
       exception to tables kept.
     - Added to the interface's exceptions.
     - ``bist`` run
   * - RV-8
     - note
     - With no asynchronous path, ``rst_n`` does nothing while ``clk`` is stopped.
     - The interface and the integration notes count the 8 cycles with ``clk``
       running.
     - ``make reset-sim``, which starts with ``clk`` running
   * - RV-9
     - note
     - The change joins unlike pins, so the layout's logic is not frozen. The ECO
       freezes the start database and its netlist, while the RTL moves on and is what
       the patched netlist is proved against. The new path into the first stage's D pin
       needs its bound.
     - ``[frozen]`` keeps ports, pins, pin order, outline, placement, clock tree and
       base layers of the start. The equivalence checks compare the patched netlist
       with the changed RTL, synthesized again. The existing bound from ``rst_n``
       covers the D pin, with 880 ps to spare.
     - sign-off ``frozen``, ``equiv``, ``rtl``, ``slack``, ``constrained`` (R20, R22)

Two faults were found while testing the change, outside the review:

* The tile's gate-rule assertions (release 1.1) read the disable condition at its
  current value. The simulator does so, as the language standard says, and reported 160
  failures at each core reset in the simulator leg of ``make reset-window``, where
  the tile's reset ends. Verilator samples it, and passed. The target read only
  Verilator's form of the error message, so it passed too. Each assertion now also
  requires the reset as sampled at the edge to be released, and the target reads the
  simulator's exit status.
* With ``rst_n`` entering a D pin and no input delay, the flow's own report counted
  that pin as unconstrained, though the maximum delay bounds it. The report now counts
  such endpoints apart, and fails only on an endpoint with no timed path.

Review of the spare-cell plan
-----------------------------

The spare cells of release 1.4 were planned first and the plan was read by one
reviewer who had no part in it, reading only the plan, the flow scripts, the checks and
a trial build. The rows below are the serious findings, with our answer to each. SP-11
was found while testing the answer to SP-2.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - SP-1
     - high
     - The plan's own clock gate for each group's flops was to be dont_touch. The tree
       builder moves a gate's clock pin onto a leaf net, and the database refuses to
       rewire a pin of a dont_touch cell, so the clock-tree stage stops.
     - The group has no gate of its own for its flops (SP-2). The flops are never
       dont_touch, and the group's spare clock gate has its clock pin tied, so the tree
       builder never reaches it.
     - clock-tree stage of both levels (R28)
   * - SP-2
     - high
     - With the flops' gate enable tied low, a spare flop holds its power-up value and
       has no twin in the RTL. On the trial tile, equivalence left 19 spare flops
       undecided, those whose output fed a functional flop's scan input, and failed.
     - Spare flops are extra sinks of the nearest design clock gate on their clock,
       so they load their tied input whenever that gate opens, and they close the
       scan chains, so no functional flop takes its scan input from one.
     - sign-off ``equiv`` and ``constrained`` at both levels (R28, R29)
   * - SP-3
     - high
     - The gate watch of ``make gate-checks-netlist`` binds to every ICG and requires
       its enable high in reset. Spare gates have their enables tied low, so the
       ``resets`` run fails.
     - The watch skips instances named ``spare_``. A spare gate that an ECO puts into
       use is renamed by that ECO or gets a real enable that meets the rule.
     - ``make gate-checks-netlist``
   * - SP-4
     - high
     - The sampled-input check traces every ICG's clock. A spare gate's clock pin is
       tied, so the check reports four failing pins per group.
     - The check skips spare gates whose output drives nothing and prints their count.
     - ``make sampled-inputs``
   * - SP-5
     - medium
     - Groups placed at the centres of one unit's flops stack up where units share an
       area: the five contexts of the tile gave five groups within 0.5 um of each
       other, and the farthest register was 43 um from a group in the tile and 77 um
       in the top.
     - The tile's contexts form one region, and groups are added at the register
       farthest from any group until every register has one within 25 um in the tile
       and 50 um in the top at placement. ``make spares`` holds the routed levels to
       30 and 60 um.
     - ``make spares`` (R28, R29)
   * - SP-6
     - medium
     - An ECO that ties a clock gate's enable high leaves the registers behind it
       untimed in the flow's timing, whose timer passes no edge through such a gate,
       and the ECO stages then fail on unclocked pins.
     - No spare gate enable is tied high. The integration notes tell an ECO to drive a
       used spare gate's enable from a real signal, and spare flops already sit behind
       design gates.
     - integration notes, *Spare cells*
   * - SP-7
     - medium
     - The planned reset group beside ``rst_n`` pushed the synchronizer's first stage
       away from the pin, and a stretcher behind the second stage found only two spare
       flops within 250 um.
     - The pin group is gone. Two groups sit side by side at the second stage, with four
       flops.
     - ``make spares``; the reset groups' places in the integration notes
   * - SP-8
     - medium
     - The AXI slave's region was merged with the table logic and its spare flops ran
       on the core clock, so a fix in the AXI domain had no flop on its own clock.
     - The AXI slave has its own group, whose flops sit behind an AXI clock gate and
       close chain 11.
     - ``make spares``, ``make scan-sim``
   * - SP-9
     - low
     - The plan gave a group 6.3 um² and the tile one point of utilization. The cells'
       LEF sizes give 2.4 um² and under half a point.
     - Area and utilization come from the LEF and the DEF in ``make spares``.
     - ``make spares``
   * - SP-10
     - low
     - A metal-only ECO does not route only the touched nets: the router also moves
       neighbouring wires and clock trunks, and can stop on untouched nets.
     - No fix in this release, which only places the spares. The integration notes say
       that a metal-only change is signed off again in full, clock tree included.
     - next release
   * - SP-11
     - high
     - Found in the trial for SP-2: with spare flops behind gates whose enables are
       tied low, the timer sees no clock edge at them, so the scan inputs that they
       feed are unconstrained endpoints in both modes (19 in the tile).
     - Spare flops sit behind design gates (SP-2).
     - sign-off ``constrained`` at both levels (R28, R29)

Review of the reset stretcher
-----------------------------

The stretcher of release 1.5 (RV-4) was specified and written first, and the interface
text and the RTL were read by one reviewer who had no part in them, for faults in
ordinary operation, at limits and mode changes, and in the reset's edge budget. The
reviewer simulated the synchronizer with the top's and the tile's reset registers and
found every edge number of the interface to match the RTL from a defined state. RS-1
is the serious finding. RS-2 to RS-4 are smaller points, with our answer to each.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - RS-1
     - high
     - The first draft set the minimum low time of ``rst_n`` to 2 cycles. At power-up
       the stretcher's flops start at random. With the second stage low and the
       thermometer at 1110, a 2-cycle level releases the core at the third edge, and
       the top and the last tile registers share no reset edge. In a four-state
       simulation from an unknown start with 2 cycles, the core reset stays unknown
       (534 unknown output samples, every tile's ``req_valid`` unknown to the end).
     - The interface keeps 8 cycles (6 needed) for the first reset after power-up, and
       the one-edge minimum applies once the block has left a reset. The stretcher
       clears at the first edge with ``scan_en`` low after a reset ends. A fifth flop
       would be needed to count from ``rst_n`` itself, and the reset groups have none.
     - ``make reset-sim`` from an unknown start at 8 cycles (passes) and at 2 (fails,
       R31); ``shortreset`` run after a full first reset, and from the power-up
       minimum with an access in the first AXI cycle after (R36)
   * - RS-2
     - low
     - The interface gave the edges sampled by a level of L cycles as L or L - 1. A
       level whose ends fall in two windows can be sampled at L + 1.
     - The table gives L - 1 to L + 1.
     - interface only
   * - RS-3
     - low
     - The scan text said that the reset follows ``rst_n`` in shift as in functional
       use, while the stretcher's flops hold pattern data there.
     - The interface says that with ``rst_n`` high no pattern asserts the reset, and
       that a reset asserted in shift ends once ``scan_en`` has fallen.
     - scan shift simulation (``make scan-sim``) with ``rst_n`` high; short resets in
       shift and around a capture (``make scan-resets``, R37)
   * - RS-4
     - low
     - With no cycle in hand, a register added to the reset path to the tiles would
       move the tiles' first reset edge past the top's last. The plan still said that
       8 cycles leave room for a repeater stage.
     - The plan says that such a register needs a fifth stretcher flop.
     - plan only

Review of the 1,125 MHz grade
-----------------------------

The plan of release 1.6 (*Speed grade at 1,125 MHz* in the plan, with its clocks and
budgets) and the changed constraints and sign-off settings were read by one reviewer
who had no part in them, for faults in ordinary operation, at limits and mode changes,
and in the budgets. The grade changes no RTL. The reviewer found the trial's figures at
941 ps to be those of the same netlists and wires (every setup figure 52.1 ps above the
888.9 ps one, every hold figure equal), the recomputed port budgets to match, and the
timing exceptions to hold for their written reasons at the new period. GR16-1 to GR16-5
are the serious findings and GR16-6 to GR16-10 smaller points, with our answer to each.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - GR16-1
     - medium
     - The results' share, 47% of 888.9 ps (418 ps), is under the 430 ps at which R16
       saw results reach the farthest tile. A tile that uses its whole inside budget
       then misses flat by up to 12 ps, while both levels pass alone.
     - Flat timing is the judge of every such pair. ``make flat-timing`` now reports
       the top's side on the worst path through each tile's results and other
       inputs. On the trial they take 327 to 374 ps of the 418, and the worst result
       path is +55.6 ps flat. The share stays 47%, and the plan no longer calls it the
       largest.
     - ``make flat-timing`` at 888.9 and 941 ps (R33, R34)
   * - GR16-2
     - medium
     - The fallbacks for the SRAM match addresses and the results added a loop
       cycle. A context would then be held about 34.5 cycles a packet, 40 / 34.5 =
       1.16 packets a cycle, under the 1.2 of DR-20, and the result would move against
       the tile's credit, on which the tile's root gate relies.
     - The plan lists both as no fallback, and gives retiming inside the cycle
       instead (a one-hot pointer with precomputed masks, part of the offset worked
       out in the bank), with no estimated gain.
     - plan only; no fallback was needed
   * - GR16-3
     - medium
     - The power table named for 888.9 ps held R32's figures at 941 ps, and the
       table at 941 ps had no place in the documents.
     - ``make signoff`` writes both tables from the release layout, each titled with
       its clock, and the integration notes include both.
     - ``make power-table`` at both periods (R34, R35)
   * - GR16-4
     - medium
     - The trial's group figures for the counters, the retire pick and the results,
       and the claim that no failing path starts at an SRAM, could not be traced to
       the flat-timing logs, which split only failing paths and joined paths into
       and out of the SRAMs.
     - The script reports every group among the 20,000 worst endpoints with its split
       and the launching register's clock-to-output time, and puts paths into and out
       of the SRAMs apart. The run record quotes its lines. The counter's gain is 51 ps
       in cells, 23 ps in the launching flop and 6 ps in skew.
     - ``make flat-timing`` (R33 record)
   * - GR16-5
     - low
     - The IR setting for the 256x32 scaled the view's leakage with the clock, which
       left the smallest instance 7 µW under its 5.294 mW figure, and the plan's
       section and the top's IR estimate still used 941 ps figures.
     - The setting is 5.294 mW less the smallest instance of the 888.9 ps run (3.143
       mW), 2.152 mW. The plan and the estimate take 5.294 and 2.118 mW.
     - sign-off ``ir`` and ``power`` at the top (R35)
   * - GR16-6
     - low
     - The tile's sign-off port bars are fixed figures (0.311, 0.417, 0.533 ns) and
       do not follow ``CORE_PERIOD``.
     - The bars bind the release's period. A run at another grade must set them
       again.
     - sign-off ``sdc`` at the tile
   * - GR16-7
     - low
     - ``CORE_PERIOD`` was read from the environment but not hashed into the stage
       stamps, so a stray value could build a layout at another period without a
       rebuild.
     - The stamps hash it.
     - make only
   * - GR16-8
     - low
     - The counter fallback said a low-byte carry needs 37 events after the last. It
       needs 250 counted events, at least 36 cycles.
     - Corrected.
     - plan only
   * - GR16-9
     - low
     - Several documents still gave 1,062.5 MHz, BIST's 2.4 µs, the stretcher on
       spare flops, and a line rate in packets per cycle that is 5.9% above the line
       at 1,125 MHz.
     - The documents give the grade's clocks and the BIST time at 888.9 ps, the plan
       says that the benches' line rate is the harder 1.12 packets a cycle, and that
       the stretcher is placed from the RTL.
     - documents only
   * - GR16-10
     - low
     - The SLVT shares were quoted on different counts, none of them the limit's.
     - The README gives the share of ``make gating``, by the limit's count.
     - ``make gating`` (R35)

Reset coverage of release 1.7
-----------------------------

Releases 1.5 and 1.6 left five reset cases without a run. Each was first given its
outcome in *Spearfish-PRS interface* (*Clocks and resets*, *Memory BIST* and *Scan*),
then a run on the RTL and on the synthesized and final netlists, and each run was seen
to fail on a bad input (a synchronizer without its stretcher or with one stage, a gate
without its reset term, a BIST that keeps its fail map, or a patched expectation). No
run found a fault in the RTL, so the design and its layouts are release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - RC-1
     - medium (gap)
     - The gate watch took a gate to be in reset only from the eighth edge at which
       ``rst_n`` was low, so through a glitch or a reset of 1 to 5 cycles it judged
       nothing. A gate enable that lost its reset term showed only after long resets.
     - The interface gives the edges at which each gate must pass a core reset (the
       top's E2 to E(M+1), the tile's E6 to E(M+4), the AXI slave's none) and that every
       gate is closed on an idle block outside them. The watch judges each gate over its
       domain's span, also for the power-up reset.
     - ``shortreset`` (glitch, 1, 2, 4 and 8 cycles, mid-traffic and idle) in the extra
       benches of both levels, ``make gate-checks`` and ``gate-checks-netlist`` at
       ``1_synth`` and ``final`` (R36, and in the release run R41); fault ``top_window_gate_reset``
   * - RC-2
     - low (gap)
     - No run put the fall or the rise of a short ``rst_n`` level inside the
       synchronizer's sampling window.
     - ``shortreset`` rows of 1, 2 and 8 cycles with the fall or the rise 1 ps on
       either side of a clock edge, so that the first stage samples it each way. They
       test the block's answer to each outcome. How the stage itself resolves is forced
       only in ``make reset-window`` (DR-22).
     - ``shortreset`` on the RTL and both netlists (R36, and in the release run R41)
   * - RC-3
     - low (gap)
     - The one case of ``resets`` with both resets together uses a 2-cycle core level
       and a 2-cycle AXI reset at one point of a transfer. That is neither the core's
       one-edge minimum nor each cycle of a transfer, so no existing row is named here.
     - ``shortreset`` rows with a one-edge core level and a 2-cycle AXI reset in each
       cycle of a register read and of a table write, and an access in the first AXI
       cycle after. The interface states the outcome of an open transfer.
     - ``shortreset`` on the RTL and both netlists (R36, and in the release run R41)
   * - RC-4
     - medium (gap)
     - A short core reset in shift or at a capture with ``test_mode`` high had no run,
       and the interface said only that no pattern asserts it.
     - The interface states that a reset in shift leaves the chains as they are, and
       which captures take it, from where its first sampled edge lies against the
       capture edge. The top captures all of it or none.
     - ``make scan-resets`` (R37, and in the release run R41): shift and capture on the stage netlists with chains,
       the capture edge alone on the synthesized netlists and the RTL, which have no
       chains; fault ``top_scan_reset_one_stage``
   * - RC-5
     - medium (gap)
     - A short core reset in the last cycles of BIST had no run.
     - The interface gives ``mbist_done``, ``STATUS`` and ``BIST_FAIL_MAP`` by where
       E2 falls against the edge at which ``mbist_done`` would rise, from ``test_mode``
       and from the AXI port, and that BIST starts again only while ``test_mode`` is
       high.
     - ``make bist-resets`` on the stage netlists, the synthesized netlists and the RTL
       (R37, and in the release run R41); fault ``top_bist_reset_map``

Cases closed by the tile's own bench
------------------------------------

Three weaknesses that this record listed were closed when the tile got a bench of its
own (release 1.1, run R19). The tile's port rules that the bench needs were first
stated in *Spearfish-PRS interface*, *Tile port timing*.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - TB-1
     - medium (gap)
     - A tile that requests with no credit left was not tested, because the top's
       round-robin grants never let a tile's queue fill.
     - No change to the design. The bench withholds grants until the queue is full
       while a context is ready, and counts credits at the port.
     - tile bench, ``credits`` run and the credit check in every run
   * - TB-2
     - low (gap)
     - The order in which a tile's ready contexts issue was not stated, so a fault in
       the round-robin pick changed no vector and went unseen.
     - The interface states the pick order, after reset and past a miss as well.
     - tile bench, ``order`` run (context 1 picked last, 0 and 2 ready together) and
       the order check in every run
   * - TB-3
     - low (gap)
     - A gate rule broken in the tile was seen only by a second bench, which a release
       does not count, and not on netlists.
     - The tile's RTL asserts its gate rules from its ports and context status, and the
       gate watch also runs on the stage netlists, with a planted open gate.
     - tile RTL assertions in every RTL run of both benches; ``make gate-checks`` and
       ``gate-checks-netlist``. The mutants check simulates without the design's own
       assertions, so these kill no mutant (R38).
   * - TB-4
     - low (gap)
     - ``req_ctx``, ``req_key`` and ``hv_data`` between transfers and after reset
       were not checked, so a request register left out of reset or an ``hv_data``
       gate that never shut went unseen at the ports.
     - The interface states their values, and the bench checks them in every cycle.
     - tile bench, every run; ``resets`` run from random states

Review of the power recovery
----------------------------

The changes of release 1.8 (*Power recovery at release 1.8* in the plan) were written
into the plan before the RTL and read by one reviewer who had no part in them and got
only the requirements and the plan. The rows below are that review, with our answer to
each.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - PR-1
     - high
     - The bank gate as first worded opens only for a grant or a lookup in the
       pipeline. A table write on an idle block then gets no edge and is answered
       OKAY, and under load an action SRAM write can be lost in one bank. If the
       bank's place ignored the table-write hold, a granted bank could stay shut.
     - The enable keeps its table-write and BIST terms, as before. The wake counts
       the heads against the bank's place among the banks not held, which is the
       grant, and the crossbar asserts that wake and grant agree in every cycle.
     - the crossbar's assertion in every RTL run; the bench's table loads on an idle
       block and the ``cutwrite`` run (R43)
   * - PR-2
     - high
     - As first worded a column 0 vector would never reach stages 2 and 3, and with
       an OR merge a wave carrying only a column 3 vector would merge the older
       vector left in stage 2.
     - The wording is corrected, and the plan states that a stage takes either its
       column's vector or the stage west of it, by the wave's column, so a stage
       west of the column is never read. An assertion in the retire unit, stated
       from the retire pick, checks that no stage west of the column is clocked.
     - the assertion and the bench's scoreboard in every run, ``saturate`` with
       retires from every column pair (R43)
   * - PR-3
     - high
     - Control strobes that ran on the free clock cleared themselves. Behind a gate
       that opens only on the setting event, ``req_credit`` would stay high after a
       lone grant and overflow the tile's credit count, and a load strobe and
       ``wake`` would stay set on an idle block.
     - Each control gate's enable includes the strobe registers' own value: the
       credits in the crossbar, the pick valid and a flag for the load strobes in
       dispatch, a flag for the repeater's strobes, and the wave and done flags in
       retire.
     - the crossbar's queue assertion and the bench in every run; the gate watch
       and the tile's ``load_into_idle`` assertion in the ``idle`` run (R43)
   * - PR-4
     - medium
     - The plan's savings summed to 1.5 mW at full load, which gives 31.0 mW rather
       than 30.0, and its quarter-rate pair was itself over 36%. The share of the
       saving that must not follow the packet rate was understated.
     - Figures corrected in the plan. The measured savings of each attempt decide
       the next.
     - power at 941 ps on the routed netlists of each attempt (R43 onwards)
   * - PR-5
     - medium
     - The bank enable counts eight heads and compares the count with the bank's
       place across the spine, not a register beside the gate, with no slack given.
     - The old enable crossed the spine as well. The slack is read at placement and
       on the routed top, with a registered superset as the fallback.
     - the routed top's timing at 888.9 ps (R43)

Review of the later power changes
---------------------------------

The changes that the second and third attempts added (R44, R45) were written into the
plan after their layouts and read by a second reviewer who had no part in them and got
only the requirements and the plan. The reviewer worked each case from the plan's text
alone, and where the text left a choice open took the one that fails. The RTL had made
the other choice in each case, so no RTL changed, and the plan now states it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - PS-1
     - high as read
     - The BIST controller's gate, as the plan listed its terms, would be closed at the
       first edge after reset, so a BIST started by ``test_mode`` at reset release would
       never leave idle.
     - The gate opens for a start, which includes ``test_mode`` in the first cycle after
       reset, and that flag runs free. The plan now says so.
     - the bench's ``bist`` run and ``make bist-sim`` from ``test_mode`` on the final
       netlist; ``make bist-resets`` (R46)
   * - PS-2
     - high as read
     - If ``contexts_busy`` sat behind dispatch's gate, it would keep the busy map's
       last value after the last context retires on a quiet link, and a BIST started
       over AXI would wait for ever.
     - ``contexts_busy`` runs on the free clock. The plan now names it among the free
       flops.
     - none by run: no bench case starts BIST with a context busy and then a quiet
       link; listed in the integration notes' limits
   * - PS-3
     - medium
     - The plan gave no figure for the vector ports after their AND and its flag tree,
       with the pin registers' move shifting the port mean.
     - Measured on R45's layout: the top's ``hv*`` outputs +136.7 ps of setup at SS
       and +44.1 ps of hold at FF, the tile's ``hv_data`` +17.5 ps. The plan gives them.
     - sign-off slack and port budgets, ``make view-timing`` (R46)
   * - PS-4
     - low as read
     - If the banks' gates followed only the controller's running state, the compare of
       the last read would fall on a closed edge and a fault at the last address would
       escape.
     - The banks' gates take BIST's active flag, which covers the drain. The plan now
       says so.
     - ``make bist-sim`` with its planted stuck bit, and the ``top_bist_compare`` fault
       (R46)

Review of the clock distribution
--------------------------------

The plan's clock sections of release 1.9 (*Clock distribution*, *Planned latencies*,
*Receive pin registers*, *Shared and unshared clock paths* and *Port timing* in the plan)
were written after the trials on the working tree (R48) and read by a reviewer who had
no part in them and got only the requirements and those sections. The reviewer found no
fault that needs the flow to change. Each finding made the plan say what the flow does
and what the trials measured, and two of them (CK-2, CK-3) correct what the plan had
claimed for the receive pin tap.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - CK-1
     - medium as read
     - The clock table gives 888.9 ps where the requirements give 941 ps, so every
       budget would be 52 ps tight against a period that nobody signs off.
     - No fault: 888.9 ps is the speed grade of release 1.6, which the plan sets out in
       its own section and which sign-off uses, and the same layout is timed at 941 ps.
       The clock section now says so.
     - ``make flat-timing`` and the power runs at 941 ps in ``make checks`` (R50)
   * - CK-2
     - high as read
     - The plan named four references for the port budgets. Counted from the port
       registers' mean, of which the pin registers are 70%, a 40 ps lead of the pin
       registers gains only 12 ps, and no lead within the 44 ps window covers the derate.
     - The constraints count every budget from the register nearest the mean of all the
       clock's registers of the timed netlist, the top's alone at sign-off of the top, and
       the port registers' 44 ps window is a separate check. The plan now states the one
       reference, with the pin registers 12% of the top's registers and 70% of the port
       registers.
     - sign-off's clock and port checks, the tree stage's report of the pin registers'
       lead and the port window (R50)
   * - CK-3
     - medium
     - The leads move hold onto the next stage: the pin registers' lead onto the paths
       to the held registers (about 68 ps needed at SS), and the tiles' lead onto the
       paths into the tiles (85 to 92 ps at SS, 55 ps at FF), and into the tiles' scan
       links in shift.
     - Measured, not budgeted before. The receive bus and its first stage took about
       1,360 hold cells in the trials against 1,187 in R46, while the top's total fell.
       The paths into the tiles took none, their shortest (the tile's reset register) at
       +12.9 ps at FF against +47.0 ps. The plan now says both, and that the tap does not
       remove the receive bus's hold cells.
     - ``make clock-tree`` hold-cell counts and flat hold across the tile edge in both
       modes (R48, R50)
   * - CK-4
     - medium as read
     - The two clocks enter at opposite pins and share no clock path, so their
       transfers carry about 38 ps of derate, which the plan's table left out.
     - The table now has the row. The transfers are handshakes with a full core period
       each way. In the release candidate their worst hold was +22.0 ps at FF and their
       worst setup +54.4 ps. The integration notes already require the AXI clock's edges
       on the core clock's at the pins.
     - sign-off's timing between the related clocks, flat timing (R50)
   * - CK-5
     - low
     - The flat offset was given as 25 ps at FF, where the plan's own ratio gives 27 ps,
       and none at SS.
     - Flat timing checks hold at FF only. The plan now gives 45 ps at SS and 27 ps at
       FF, and the 25 ps margin with the 8 ps hold margin covers the FF figure.
     - flat hold on the test outputs (R50)
   * - CK-6
     - low
     - The register taps may end up to 24 ps from their target, which the port window
       and the lead do not allow for.
     - The tap buffer's size trims each column after the delay buffers, and the trials
       left every column within 5 ps of its target. The plan now says so. Sign-off's
       window check fails a layout whose port registers spread past 44 ps.
     - the tree stage's per-column report and sign-off's clock check (R48, R50)
   * - CK-7
     - low, conditional
     - The sections do not say what ``test_mode`` and ``rst_n`` are in shift, nor whether
       gate enables are forced during reset.
     - No fault: the plan's *Clocks*, *Resets* and *Scan and memory BIST* sections state
       them (``test_mode`` 0 in ``func``, every gate's enable forced during its domain's
       reset, the reset synchronizer's flops on no chain), outside the sections given to
       the reviewer.
     - ``make scan-sim``, ``make reset-sim`` and the reset runs (R50)
   * - CK-8
     - note
     - Figures disagreed: the top's registers at 387 against 384.8 ps, two or three hold
       cells a bit against one, 1,032 pin bits against 1,033, the FF case covered only in
       part, and 37 against 35 ps for the late result gate.
     - The tile pins sit at about 215 ps, which gives 387 ps. The other figures are
       corrected, and the plan says which quantity each late-gate figure is.
     - rereading

Review of the context release
-----------------------------

Release 1.10 frees a context for dispatch from the retire wave's first stage and raises
the tile's ``ctx_done`` one cycle earlier after a final hit, so that 64-byte packets
offered evenly paced at 1.2 a cycle find a context (*Data flow*, step 6, and
*Throughput* in the plan; *Done and retire* in the interface). The change was written
into the RTL and the plan first and then read by a reviewer who had no part in it and
got only the requirements and those parts of the plan and the interface. The reviewer
counted the release as usable in the cycle of the wave's first stage, which the plan
did not rule out, and found two faults that way. Neither is in the RTL. The plan now
gives the cycles, and each case has a check in the benches.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - HT-1
     - high as read
     - A context of column 3, freed in the cycle of the wave's first stage and picked
       again at once, gets its load strobe on the tile's pins in the same cycle as its
       retire command, which the tile does not allow.
     - No fault: the busy bit clears at the end of that cycle, so the pick comes one
       cycle later and column 3 sees the load one cycle after the command, columns 0 to
       2 two or three. The plan now gives the cycle of each step.
     - the tile's ``load_into_idle`` assertion in every run of the top's bench;
       ``saturate`` with its paced phase
   * - HT-2
     - high as read
     - A context is freed and loaded again while the tile still holds its old
       ``ctx_done``. If the new window reaches the head of the retire order in that
       time, the retire pick takes the old flag and retires the window before its parse.
     - Retire holds a freed context's done flag low until the tile has dropped the old
       ``ctx_done``. The plan now says so.
     - directed case in the ``order`` run for each tile column, seen to fail in columns
       2 and 3 with the rule removed from the RTL (in columns 0 and 1 the old flag has
       fallen before the new window can head the order)
   * - HT-3
     - note
     - ``ctx_done`` rises in the cycle at whose end the extract writes a final hit's last
       bytes. A gate enable taken from the done status would lose them.
     - No gate enable depends on the status: the vector's gate opens on a load or on the
       extract's write.
     - the tile's ``vector_gate_on_load_or_append`` and ``retire_after_extract``
       assertions; the tile bench's record compare with retires in the cycle after
       ``ctx_done`` (32 after a final hit)
   * - HT-4
     - note
     - The plan did not say how many registers ``ctx_done`` passes from the eastern
       columns, or whether the retire commands pass the window repeater.
     - ``ctx_done`` goes from each tile's register straight to a register in front of
       the retire pick, and the commands do not pass the repeater. The plan now says so.
     - rereading
   * - HT-5
     - note
     - The vectors of the windows that BIST waits for can leave on the header-vector
       ports after BIST has started.
     - As before this change. The interface now says so.
     - ``bist`` run

Mutation survivors
------------------

These mutants survive the design's own bench, which is all that a release counts. None
of them changes a port that the interface fixes. A watch on the gate cells' enable pins
would see the gate mutants, but sign-off does not let the design's own bench bind a
checker into the design, so that watch runs in the second bench of each level (the top's
bench with the clock-gate watch bound in), which counts at the sign-off bar and not at a
release. The numbers and figures are those of run R38.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Mutant
     - Why the ports cannot show it
     - Covered by
   * - Tile: ``lookups[0]`` inverted (107), ``result`` taken as 1 for ``fill`` (108)
       and ``truncated`` inverted (13) on the hold path of the parse-state register;
       top: ``result`` taken as 1 for ``truncated`` in tile 3 (104)
     - The parse-state gate opens without a load or a result only while reset forces
       it, and these registers have no reset and are written by the next load before
       anything reads them.
     - ``make parse-gate-proof``, which proves by k-induction that each mutant gives
       the context's outputs of the design from the next load on, under the tile's
       rules for loads, results, issues and retires. A planted change on the load path
       fails the same proof.
   * - Tile: the ``hv_data`` gate held open (2, 95)
     - The register then loads zero in every idle cycle, which is what it already
       holds. Only power shows it.
     - The clock-gate watch in the idle run of the tile's second bench, which kills
       both in the mutants check of ``make signoff``.
   * - Tile: the reset terms of the window gate (92) and the extract gate (106)
     - The registers behind these gates hold data with no reset and are written before
       they are read.
     - As above, the gate watch in the idle run of the second bench.
   * - Top: the reset term of the output gate in tile 5 (16) and of a window gate in
       tile 7 (101)
     - Inside a tile, and as at the tile, the registers behind these gates are written
       before they are read. The tile's own bench does not see the output gate's change
       either, from a start of zeros or of ones.
     - The gate watch in the idle run of the top's second bench, in the mutants check
       of ``make signoff``.
   * - Top, release 1.10: ``after_pick[3]`` inverted in tile 6's key former (29)
     - It changes the order in which one tile's ready contexts issue, so a packet
       leaves a cycle earlier or later. Vectors, their order and the ports' rules stay
       as they are, and the top's bench times the round trip on lone packets only.
     - The tile's bench checks the pick order at the tile's ports. With the same change
       in a scratch copy of ``key_issue``, six of its nine runs fail on the pick order
       (``traffic``, ``busy``, ``credits``, ``order``, ``resets``, ``idle``).
   * - Top, release 1.10: the reset value of retire's ``released`` flags inverted (99)
     - During reset the done flags are held low anyway, and the flags clear at the
       first edge after reset, since no tile holds ``ctx_done`` then. No state is
       reached in which the change shows.
     - none; the survivor is equivalent in every reachable state
   * - Top: the request gate's enable stuck at 1 in tile 6 (18)
     - The request register then loads in cycles without a request, and the spine
       reads ``req_ctx`` and ``req_key`` only with ``req_valid``.
     - At the tile's ports the same change moves ``req_ctx`` and ``req_key`` between
       requests, which fails every run of the tile's own bench. At the top, the gate
       watch in the idle run of the second bench.

At the tile, the design's own bench kills 28 of 30 of the full draw and 15 of 20 of
the control draw (bars 26 and 14). At the top it kills 28 of 30 and 18 of 20. With the
second benches, only the parse-state mutants survive: 29 of 30 and 18 of 20 at the
tile, 30 of 30 and 19 of 20 at the top.

Release 1.8's RTL draws the same kinds of change under other numbers (R46). At the tile
the survivors of the design's own bench are ``truncated`` inverted (12), ``lookups[0]``
inverted (107) and ``result`` taken as 1 for ``fill`` (108), all on the parse-state hold
path, and the reset terms of the window gate (92), the output gate (95) and the extract
gate (106), which the gate watch kills. At the top they are the request gate's enable
stuck at 1 in tile 6 (18) and the window gate's reset term in tile 7 (100), both killed
by the gate watch, while sign-off sets aside ``result`` taken as 1 for ``truncated`` in
tile 3 (103) by its own rule and draws another. In ``make signoff`` the own benches
kill 29 of 30 and 15 of 20 at the tile and 29 of 30 and 19 of 20 at the top, and with
the second benches 29 of 30 and 18 of 20, and 30 of 30 and 20 of 20. The release run
of the tile proved one control mutant equivalent and drew another, and its own bench
killed 16 of 20. Four mutants of the draw fell in the new
logic, and the own benches killed each: the BIST gate's reset term at the top (12), and
at the tile the vector port's flag stuck at 1 (2) or inverted at the AND (13) and the
held select's ready term stuck at 0 (18).

Release 1.9 has release 1.8's RTL, and its runs (R51) draw the same mutants and leave
the same survivors: 29 of 30 and 15 of 20 at the tile and 29 of 30 and 19 of 20 at the
top in ``make signoff``, and 16 of 20 in the tile's release run.

Release 1.10's runs (R55) leave the tile's survivors as they were, and the design's own
bench kills 29 of 30 and 16 of 20 at the tile's release. At the top it kills 27 of 30
and 17 of 20 at the release, and with the second benches 29 of 30 and 18 of 20 in
``make signoff``. Three survivors are new. Two are in the table above (29, 99). The
third, the second lane's release term held at 0 for tile 1's context 4 in dispatch
(10), leaves that context busy for good once it retires in a pair. The second bench's
``shortreset`` run killed it in ``make signoff``, and the design's own bench now reads
``STATUS`` after each heavy run drains, which kills it in four runs.
