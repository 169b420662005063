Spearfish-PRS design review
===========================

The plan was reviewed by reviewers who had no part in it. They were given only the
requirements and the plan, and worked concrete cases through it. DR-01 to DR-11 come
from the review of the first plan, and DR-12 to DR-14 from a second review of the plan
with those fixes in. Every fix below is in *Spearfish-PRS design plan* and, where it
shows at the ports, in *Spearfish-PRS interface*. Tests and run records cite the IDs.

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
       ``resets`` run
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
       transfer, access in the first cycle after), sign-off crossings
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
       one retire cycle move east as one wave. A context's busy bit clears when its
       delayed command reaches the tile.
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
