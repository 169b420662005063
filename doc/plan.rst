Spearfish-PRS design plan
=========================

Spearfish-PRS is the ingress header parser of one 800GbE switch port. It takes the
MAC's 1,024-bit segmented receive bus at 1,125 MHz, cuts a 64-byte window at every
packet start, walks each window through a programmable parse graph and delivers one
208-bit header vector per packet on two output ports, in arrival order. The switch
carries 64 copies, one per port.

The block is built in ASAP7 as a top level (``prs_top``) that holds eight hardened
copies of one parser tile (``prs_tile``), four replicated lookup banks with 16 SRAMs in
all, and the shared logic. Ports, registers, formats and the outcome of requests that
meet are defined in *Spearfish-PRS interface*, and this plan specifies how the block
is built and checked.

.. list-table:: Main figures
   :header-rows: 1

   * - Item
     - Value
   * - Core clock (``core_clk`` on ``clk``)
     - 1,125 MHz, 888.9 ps (speed grade of release 1.6); the same layout must also
       meet the requirements' 1,062.5 MHz, 941 ps
   * - AXI clock (``axi_clk`` on ``s_axi_aclk``)
     - 562.5 MHz, 1,777.8 ps, related to ``core_clk``
   * - Sign-off corner
     - SS, 0.63 V, 100 C with OCV, and FF for hold
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold
   * - Sustained throughput
     - at least 1.2 three-lookup packets per cycle
   * - Lookup round trip
     - at most 7 cycles without contention, planned 5
   * - Contexts per tile (``CONTEXTS``)
     - 5, chosen at the first synthesis (accepted 4 to 5)
   * - Size, planned
     - about 24,000 placed instances per tile and 17,000 in the top's own logic,
       209,000 in all, plus 16 SRAMs
   * - Size, synthesis (``CONTEXTS = 5``)
     - 13,085 cells per tile and 25,851 in the top's own logic, plus 16 SRAMs
   * - Size, detailed placement (run R02)
     - 15,984 per tile and 65,296 in the top, taps included, 193,168 in all

Data flow
---------

Data moves west to east along a central spine, and the tiles hang off the spine on
both sides.

1. **Ingress** (``rx_ingress``). The receive beat is registered at the west pins and
   packet framing is tracked for each 32-byte segment. A window that starts in segment
   0, 1 or 2 is cut from its own beat. A start in segment 3 keeps its 32 bytes in a
   held register, which loads on valid beats only, and the window is completed by the
   next valid beat. An idle beat therefore neither corrupts nor delays a window. At
   most two windows leave per cycle.
2. **Dispatch** (``dispatch``). Each window is given to the next tile in round-robin
   order that has a free context, with an allocation sequence number. The top keeps the
   busy map of all contexts (set on load, cleared on retire), so no free-context signal
   returns from the tiles. A window that finds no free context is dropped and counted.
   The tile's ``wake`` is raised one cycle ahead of its load.
3. **Window broadcast**. Both windows go out on two 512-bit buses to all eight tiles,
   with one load strobe per context. The two eastern tile columns take them through
   one repeater stage at the middle of the spine, and their load strobes and ``wake``
   pass the same stage as the data.
4. **Parse** (in each tile). A loaded context forms a 24-bit key from its state and
   the 16-bit field at its offset, issues a lookup, and on each result extracts up to
   8 bytes into its vector, moves its offset and takes the next state. When the parse
   ends, the context raises ``ctx_done``.
5. **Lookup** (``lookup_xbar`` and four ``tcam_bank``). Requests from the eight tiles
   cross an 8-to-4 crossbar to four identical banks. Any bank serves any tile. Up to
   four requests from four different tiles are granted each cycle, in round-robin
   order. A tile gets at most one grant per cycle because it takes at most one result
   per cycle.
6. **Retire** (``retire``). The top retires contexts in allocation order, up to two per
   cycle from two different tiles. The tile drives the vector on ``hv_data`` in the
   cycle after ``ret_valid``. Two 208-bit retire lanes run east along the spine with
   one merge stage per tile column and end in the ``hv0`` and ``hv1`` output registers.
   The retire command to column ``c`` (column 0 at the west end) is delayed by ``c``
   cycles, so the vectors retired in one cycle travel east as one wave and leave
   together, in order. ``ctx_done`` comes straight from each tile's register to a
   register in front of the retire pick, and the commands do not pass the window
   repeater. A context is freed for dispatch from the wave's first stage, before its
   command has reached the tile. With the pick in cycle P, the first stage holds it in
   P+1 and the busy bit clears at the end of P+1, so dispatch can pick the context
   again in P+2. That window's load strobe is on the tile's pins in P+4 in columns 0
   and 1 and, through the repeater, in P+5 in columns 2 and 3, while the command is on
   the pins of column c in P+1+c. Every column thus sees the load at least one cycle
   after the command, as the tile requires. Until the tile has dropped the old
   ``ctx_done``, the retire pick reads the freed context as not done, so a window
   loaded into it again is never retired on its predecessor's flag.
7. **Configuration** (``axi_regs`` on ``axi_clk``, ``cfg_ctrl``, ``counters`` and
   ``mbist`` on ``core_clk``). The AXI4-Lite slave writes the tables into all four
   banks, reads counters and status, and starts BIST.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Contents
   * - ``prs_top``
     - ``rx_ingress``
     - pin registers, framing per segment, held segment, two window cutters
   * - ``prs_top``
     - ``dispatch``
     - context busy map, round-robin tile pick, sequence numbers, drop counts, ``wake``
       and load strobes
   * - ``prs_top``
     - ``lookup_xbar``
     - request queues with credits (one per tile), 8-to-4 allocator, key muxes,
       return muxes
   * - ``prs_top``
     - ``tcam_bank`` (x4)
     - three ``sram_256x32``, one ``sram_32x46``, AND, priority encoder, table-write
       port, BIST mux
   * - ``prs_top``
     - ``retire``
     - allocation-order scheduler, delayed retire commands, two retire lanes, ``hv``
       output registers
   * - ``prs_top``
     - ``axi_regs``, ``cfg_ctrl``, ``counters``, ``mbist``
     - AXI4-Lite slave, table-write engine and ``parse_enable``, event counters, March
       test of all 16 SRAMs
   * - ``prs_tile``
     - ``win_capture``
     - window select into the loaded context
   * - ``prs_tile``
     - ``context`` (x ``CONTEXTS``)
     - 512-bit window, 192-bit vector, state, offset, lookup count, status
   * - ``prs_tile``
     - ``key_issue``
     - context pick, 16-bit field select, request register, credit count
   * - ``prs_tile``
     - ``result_apply``
     - result register, next state and offset, 8-byte extract, vector append
   * - ``prs_tile``
     - ``retire_port``
     - vector output register, loaded with the retired vector and with zero in every
       other cycle

Kit cells appear only inside the wrappers ``sram_256x32`` (fakeram7_256x32),
``sram_32x46`` (fakeram_32x46), ``clock_gate`` (ICG cell with test enable),
``reset_sync`` and ``sync_cell``.

Lookup loop
-----------

The round trip from a tile's request register to its result register is at most 7
cycles without contention. We plan 5.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register or macro input
     - Place
   * - 0
     - request register (key, context)
     - tile
   * - 1
     - head of the tile's request queue (4 entries, credit based)
     - spine, crossbar
   * - 2
     - allocation and key mux done, match SRAM address sampled (three 256x32)
     - bank
   * - 3
     - AND of the three match vectors and priority encode, action SRAM address sampled
       (32x46)
     - bank
   * - 4
     - action word, hit and tag registered, return mux
     - spine
   * - 5
     - result register
     - tile

The next key is formed from the result register and the context's window in the same
cycle, so an uncontended context issues every 6 cycles. The two cycles under the limit
are not a throughput margin (see Throughput). The loop stays at 5 cycles, a stage that
cannot close is retimed within the loop, and no cycle is added unless the saturate run
still shows at least 1,200 packets per kcycle with it (DR-20).

An assertion in the crossbar checks that a request granted in the cycle after its push
reaches its tile three cycles later, which is the 5-cycle loop. The testbench sees only
the ports, so it measures the difference in latency between packets of two and three
lookups and subtracts the one key-forming cycle.

Throughput
----------

The target is 1.2 three-lookup packets per cycle. Line rate with 64-byte packets is
800 Gb/s over 84 bytes per packet on the line, 1.19 Gpackets/s, which is 1.12 packets
per cycle at 1,062.5 MHz and 1.06 at the 1,125 MHz grade. The benches count line rate
in packets per cycle at 1,062.5 MHz, so at the grade they send 5.9% more than the
line carries, which only makes them harder.

Four banks serve at most 4 lookups per cycle, so the banks bound the block at
4 / 3 = 1.33 packets per cycle. They are 90% busy at 1.2 and 84% busy at line rate.

The other bound is the number of contexts. By Little's law the throughput is the
number of contexts divided by the time that a packet holds one.

.. list-table:: Context hold time, three lookups
   :header-rows: 1

   * - Step
     - Cycles
   * - Pick, load strobes and the window repeater, first key
     - 3 to 4
   * - Three lookups of 6 cycles (5-cycle loop and key forming)
     - 18
   * - ``ctx_done``, its register in the top, retire pick and the wave's first stage
     - 4
   * - Uncontended total (25 and 26 measured in the west and east columns)
     - 25 to 26
   * - Crossbar wait and waiting for older packets to retire, at 90% bank load
     - about 2
   * - Total under load (27.1 measured at 1.2 packets a cycle)
     - about 27

.. list-table:: Throughput bound of the contexts
   :header-rows: 1

   * - ``CONTEXTS``
     - Contexts in the block
     - Little's law
     - Bound
   * - 4
     - 32
     - 32 / 27 = 1.19
     - contexts, just under 1.2
   * - 5
     - 40
     - 40 / 27 = 1.48
     - banks, 1.33

Four contexts are marginal. Each added loop cycle adds 3 cycles per packet, so at the
7-cycle limit four contexts would reach only about 32 / 33 = 0.97, under line rate. For
this reason the loop is held at 5 cycles (DR-05).

``CONTEXTS`` is chosen at the first synthesis from two facts. Among the values 4 and
5 for which the saturate run sustains at least 1,200 packets per kcycle and the
workload run at line rate drops nothing, we take the one whose tile comes nearest
24,000 cells. If only 5 passes, 5 is used and the planned sizes are corrected. Note
that the first synthesis puts the tile at under half of 24,000 cells, so if both values
pass, the rule picks the larger.

.. list-table:: Choice of CONTEXTS (run R01)
   :header-rows: 1

   * - ``CONTEXTS``
     - Tile cells after synthesis
     - Saturate run (packets per kcycle)
     - Workload run drops
     - Mixed run drops
   * - 4
     - 11,522
     - 1,084
     - 148 of 2,240
     - 392
   * - 5
     - 13,085
     - 1,270
     - none
     - 197

Four contexts miss on both runs, as DR-05 foresaw, and five pass, so we use 5. It is
set once in ``prs_pkg``, so the top instantiates the hardened tile without a parameter
override. With five contexts the banks are the bound, and the saturate run reaches 95%
of their 1.33 packets per cycle.

Five contexts leave little room either. At 1,290 packets per kcycle a context is held
about 40 / 1.29 = 31.0 cycles. One more loop cycle would make that 34.0 cycles and the
bound 40 / 34.0 = 1.18, under 1.2 (DR-20).

The receive bus has no backpressure, so the rate is sustained only where nothing is
dropped at it. The saturate run therefore also offers 3,000 64-byte three-lookup
packets evenly paced at 1.2 a cycle, packet ``k`` starting at segment position
``floor(k x 4 / 1.2)``, and prints the windows that found no context as ``FIGURE
sustained_drops``, which must be 0. Two rules keep the hold time down to what that
needs. A context is freed from the retire wave's first stage rather than when the
delayed command reaches its tile (Data flow, step 6), and ``ctx_done`` rises with the
final result's status, one cycle before the extract writes the last bytes, since the
retire command reaches the tile two cycles later at the earliest. Before these two
rules a context was held 29.4 cycles a packet at 1.2, about 35 of the 40 contexts were
busy on average, and 2 to 8 of 3,000 windows were dropped at each start phase. With
them it is held 27.1 cycles, at most 38 contexts were busy at once, and none was
dropped at 1.2 or at 1.25.

Contexts retire in allocation order, so a long parse at the head holds every younger
context. At line rate a packet that loops to 8 lookups holds the head about 30 extra
cycles, and about 31 later windows find no context and are dropped (DR-10). We keep the
context as the unit of retire. ``MAX_LOOKUPS`` bounds the parse in hardware, dropped
windows are counted in ``DROP_NO_CONTEXT``, and the mixed run reports the drop count.

Memories
--------

Each bank emulates a 32-entry TCAM over the 24-bit key with three 256x32 match SRAMs
and one 32x46 action SRAM.

* Match SRAM ``j`` is addressed by key byte ``j``. Bit ``e`` of the word read is set
  when entry ``e`` accepts that byte value.
* The three words are ANDed into the match vector. The lowest set bit wins, and its
  index addresses the action SRAM in the next cycle. An all-zero vector is a miss.
* The action word holds next state, shift, extract offset, length and final. The rest
  of its 46 bits are reserved and written as zero.

An SRAM is enabled only in a cycle with a granted lookup, a table write or BIST. The
kit's model drives X on its output when not enabled, so read data is used only in the
cycle after an enable, and every register that takes it is loaded only then. The SRAM
clocks come from the bank's stage gates: the match SRAMs' from the match gate, the
action SRAM's from the action gate.

Table writes
~~~~~~~~~~~~

One AXI write updates the same word in all four banks. The core's write engine
(``cfg_ctrl``) takes the request from the AXI side and writes each bank in a cycle that
the allocator leaves idle. A match SRAM can be written in any cycle with no grant to its
bank. An action SRAM is read one cycle after the grant, so it is written in the cycle
after a grant cycle that left its bank idle.

Under lookup load the idle cycles can fail to come. Headers of eight lookups at line
rate keep every bank busy, and a plain wait for an idle cycle would then never end and
hang the AXI port (DR-12). The engine therefore counts the cycles it has waited. After 8
cycles it tells the allocator to hold the banks that are still unwritten idle for one
cycle, and writes them then. The hold flag crosses the spine through one register in the
crossbar, so the engine raises it after seven cycles of waiting. A write thus finishes
within 16 core cycles of its acceptance by the core, and the write response is sent once
all four banks hold the word. At line rate with three-lookup headers each bank is idle
in about 16% of cycles, so most writes finish without a forced idle cycle, and a forced
one costs at most four lookup slots.

A lookup that overlaps a table write may see the old or the new word, independently in
each bank. The interface note gives the order in which software changes a live entry.

BIST and parse_enable
~~~~~~~~~~~~~~~~~~~~~

BIST overwrites the tables, so it must never run under live lookups (DR-14).
``parse_enable`` (``CTRL`` bit 0) is cleared by a core reset and when BIST starts.
While it is clear, dispatch drops every new window and counts it in
``DROP_DISABLED``. BIST then waits until every context has retired and no table write
is in progress, and only then runs. A table write while BIST waits or runs is answered
SLVERR, and a ``CTRL`` write cannot set ``parse_enable`` until BIST has ended (run
R04). A write with both bits set starts BIST and leaves ``parse_enable`` clear. The
March test ends with every SRAM at zero, so every lookup misses until software reloads
the tables and sets ``parse_enable`` again.

No window can slip past the wait. Dispatch reads ``parse_enable`` from ``cfg_ctrl`` in
the same cycle, over one full-cycle path with no extra register, so every window is
dropped from the first cycle after the ``CTRL`` write is taken. ``contexts_busy`` is a
register that includes the window picked in the same cycle and the retire commands
still on their way to their tiles (``|busy | pick | commands``), so in that first cycle
it is already 1 for a window picked in the cycle before (DR-19), and BIST waits until
the last command has reached its tile.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Feeds
   * - ``core_clk``
     - ``clk``
     - 888.9 ps
     - 10 ns
     - every register but the AXI slave, the 16 SRAMs, the tiles
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 1,777.8 ps
     - 10 ns
     - ``axi_regs`` only

``axi_clk`` is divided from ``core_clk`` outside the block, and its rising edges
coincide with every other rising edge of ``clk`` at the ports. The two clocks are timed
as related clocks. In the worst phase a path between them gets one core period, and
every transfer between them is a handshake that works in either phase, so no
synchronizer and no timing exception sits on those paths.

The periods are those of the 1,125 MHz speed grade (see `Speed grade at 1,125 MHz`_).
The same layout must also meet the requirements' 941 ps, and the checks time it there
too.

``core_clk`` enters on the west edge. One tree feeds the spine's registers, the 16
SRAMs and the eight tile clock pins, each at the middle of its tile's spine edge. Each
tile builds its own tree, and the top's tree is built from a trunk that follows the
floorplan (see `Clock distribution`_). Flat timing across both levels is the judge. The
``axi_clk`` tree is balanced against ``core_clk`` for the transfers between them.

Clock distribution
~~~~~~~~~~~~~~~~~~

Up to release 1.8 the top's tree was the tool's own, built with sink clustering from
the clock pin, and a loop then moved the receive pin gate up one buffer at a time. It
spread widely from one layout to the next (R43 to R45), and a bank's result stage
gate came out 37 ps after the mean of the top's registers (R46). From release 1.9 the upper part of the tree is a
trunk designed from the floorplan, and the tool builds only the trees below its taps.
The tree stage finds every object by query (the clock pin, the tiles' clock pins, the
gates and the registers) and types in no coordinate.

The trunk runs from the west clock pin to the middle of the spine and then as a
balanced tree to one node under each tile column. The four columns' clock pins sit at
the same x in both rows, 50.3 um from the spine's centre line on either side, so a tap
on that line reaches the north and the south pin with equal wire.

.. list-table:: Trunk of ``core_clk``, planned arrival at the output at SS and FF
   :header-rows: 1

   * - Level
     - Cells and place
     - Drives
     - SS, FF (ps)
   * - Root
     - BUFx16f beside the ``clk`` pin
     - the feeder
     - 46, 26
   * - Feeder
     - BUFx16f every at most 110 um (``TRUNK_SPAN``) on the way to the centre node,
       one at the midpoint
     - the centre node
     - 83, 51
   * - Centre node
     - BUFx16f on the spine's centre line, midway between the two half nodes
     - the west and east half nodes, 106 um each way
     - 126, 77
   * - Half nodes
     - BUFx16f midway between the clock pins of columns 0 and 1, and of 2 and 3
     - the taps of two columns, 53 um each way
     - 170, 105
   * - Tile taps
     - BUFx12f on the centre line at the column's clock-pin x
     - the column's two tile clock pins, 50.3 um north and south
     - 205, 126
   * - Register taps
     - delay buffers (BUFx4) and then a tap buffer beside the tile tap
     - the tool's tree for the gates and free registers whose nearest column this is
     - 230, 142
   * - Receive tap
     - a buffer beside the west tile tap, on the west half node
     - the receive pin gate alone
     - 202, 125

The trunk's nets, from the root to the tile taps, are routed on M6 and M7 at twice the
width and spacing, and they and the trunk's cells are kept from later repair. Each
level is buffer-bound (about 40 ps at SS), because a BUFx16f drives 110 um of wide M6 in
about 8 ps. The tile clock pins arrive at about 215 ps at SS.

Every clock gate is moved to the centroid of the registers and SRAM clock pins that it
feeds before the tree is built, so that a gate's branch is short and its enable is timed
against an arrival close to its registers'. The tool then builds the tree from each
register tap down, through the gates, and balances it there.

Planned latencies
~~~~~~~~~~~~~~~~~

The tile's own tree takes 226.8 ps at SS from its clock pin to the mean of its
registers (``TILE_INSERTION``, the tile's final report in R46), so the tile's registers
sit at about 442 ps. The top's registers are not balanced to them. They lead them by 55
ps at SS (``TILE_LEAD``), because the paths into the tiles (results, windows, parse
settings) are the deep ones, while the paths out (requests, done, vectors) had over
100 ps in hand on the first layout with the trunk and no lead (R48). After the tree is
built, each register tap gets delay buffers ahead of it until its column's registers
are within half a buffer (24 ps, ``DELAY_STEP``) of that target, and the tap buffer's
size is then chosen from BUFx8 to BUFx16f to come closest, which left each column
within 5 ps of the target in the trials (R48). The top's registers so sit at about 387
ps at SS, against 409.8 ps in R46.

The lead costs the paths into the tiles hold in the same measure. Their shortest is
the tile's reset register, fed from ``tile_rst_n``, and its flat hold slack at FF fell
from +47.0 ps in R46 to +12.9 ps in the trials, while the paths out of the tiles gained
(+29.0 to +48.9 ps). The window, result and settings paths into the tiles pass several
levels of logic inside the tile and took no hold cells. In shift, hold does not depend
on the period, and the links from the top's chains into the tiles hold the same figures
as in functional timing.

One reference serves the port budgets. The constraints count every core clock budget
from the register whose clock arrives nearest the mean arrival of all the core clock's
registers of the netlist that is timed, the top's own at sign-off of the top. Apart
from that, sign-off checks that the port registers stay within 44 ps of their own mean,
which is a window and no reference.

``axi_clk`` keeps its own pin at the east end. Delay buffers at its root bring the mean
of its registers to within 8 ps of 15 ps before the core registers' mean, as before.

The lead moves that reference in flat timing, where the timed netlist holds both
levels' registers and the 33,240 tile registers put the mean about 45 ps later at SS
and 27 ps later at FF. Flat timing therefore gives ``test_mode``'s paths 45 ps less
setup slack than sign-off of the top does, and the test outputs 27 ps less hold slack
at FF. Flat timing checks hold at FF only, where the 25 ps below and the 8 ps hold
margin cover it. The tree and
route stages repair ``test_mode``'s paths against its 470 ps budget raised by 60 ps
(``FLAT_INPUT_MARGIN``, the offset and the flat target over the repair margin), and
the test outputs' hold against a minimum delay of -25 ps (``FLAT_HOLD_MARGIN``). The
receive bus and the vector ports keep over 60 ps of setup and 40 ps of hold in hand on
sign-off's reference, and the AXI ports count from the AXI clock's own mean.

Repair at the top keeps 35 ps of setup (``SETUP_MARGIN``) and 8 ps of hold
(``HOLD_MARGIN``) at the tree and route stages. The top's paths into the tiles lost up
to 30 ps between the tree stage and the routed, extracted layout in the trials with 20
ps, and its AXI address inputs ended at 6.3 ps of hold with 6 ps.

Receive pin registers
~~~~~~~~~~~~~~~~~~~~~

The receive bus has no hold time of its own, and its budget counts from the register
nearest the mean clock arrival of the top's registers. That register shares only the
trunk down to the west half node with the receive pin registers. The derate on the two
unshared branches (about 215 ps each at SS) costs about 21 ps of hold at SS and 13 ps at
FF, which with the 8 ps hold uncertainty is the cause of the receive bus's hold cells
(1,187 in R46, about one a bit, counted with those on the paths from the pin registers
on). The pin gate therefore has a tap of its own on the west half node, whose buffer
size, and delay buffers if needed, are chosen so that the pin registers lead the mean
of the top's registers by at most 40 ps at SS (``PIN_LEAD``), while the core clock's
port registers stay within 32 ps of their own mean (``PORT_SPREAD``), against the 44 ps
of sign-off's window. The 1,033 pin registers are about 12% of the top's registers, so
they move the reference by about 5 ps, and 70% of the port registers, so a lead of 40
ps puts the east port registers about 28 ps after the port registers' mean. The lead
shrinks with the trunk to about 25 ps at FF, which covers the 21 ps.

The lead does not remove the hold cells. It moves them one stage in, onto the paths
from the pin registers to the held segment and window registers, which stay on their
column's register tap and so see the lead as skew (about 68 ps of hold needed at SS and
45 ps at FF, against about 29 and 21 ps at the port). This is what release 1.8's loop
showed when it moved the held registers too (R45). The trials counted about 1,360 hold
cells on the receive bus and its first stage, against 1,187 in R46, while the top's
hold cells fell in all (R48). The tap replaces the loop of release 1.8, which could only
move the gate within the tool's tree.

Shared and unshared clock paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path's clock paths share the trunk down to the last node that both pass. The table
gives the expected common node and the unshared parts for the flows that set the worst
paths, from the planned latencies. The derate takes 5% of each unshared part, so
about 0.05 times their sum from the slack. On R46 the worst flat path lost 30.3 ps in
this way (336.8 and 271.8 ps unshared), and about 35 ps more because its launch came
from the late result gate (R47).

.. list-table:: Expected common node and unshared clock paths at SS
   :header-rows: 1

   * - Flow
     - Common node (arrival)
     - Unshared, launch and capture
     - Derate
   * - Results into the tiles (banks in columns 1 and 2)
     - half node (170 ps) for a tile in the same half, centre node (126 ps) otherwise
     - 217 and 270 ps, or 261 and 314 ps
     - 24 to 29 ps
   * - Parse settings and windows into the tiles
     - as results
     - as results
     - 24 to 29 ps
   * - The banks' results, SRAM to result registers
     - inside the register tap's tree, 230 ps or later
     - at most 157 ps each
     - at most 16 ps
   * - Crossbar grant count into the counters
     - half or centre node
     - 217 to 261 ps each
     - 22 to 26 ps
   * - Retire pick, within ``u_retire``
     - inside the east register tap's tree
     - at most 157 ps each
     - at most 16 ps
   * - Counters, within ``u_counters``
     - inside a register tap's tree
     - at most 157 ps each
     - at most 16 ps
   * - Handshakes between ``axi_clk`` and ``core_clk``
     - none, since the clocks enter at their own pins
     - about 370 and 387 ps
     - about 38 ps

The transfers between the two clocks share no clock path and carry the largest
derate. They are handshakes that register on both sides, each with a full core period
(see `Clocks`_). In the release candidate (trial 9 of R48) the worst hold between the
clocks was +22.0 ps at FF (AXI write data into a parse setting) and the worst setup
+54.4 ps (an AXI spare flop at the end of a scan chain into ``scan_out``), so we leave
them as they are. Among the paths
of one clock, those into the tiles keep the largest share, because the tile's own tree
(226.8 ps) is unshared with anything outside the tile. A shallower tile tree would need the tile laid
out again, and the tile's outline, pins and clock pin stay as released, so we leave it.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``,
both clocks run at 10 ns. ``scan_en`` is 1 while the chains shift, which also opens
every clock gate, and falls for the capture edge. Shift timing takes it as data with
the 3.0 ns budget of every port in that mode, so its paths into the scan flops and the
clock gates are timed at both levels and flat. The layout's repair works in one mode at the
functional period, so it times ``scan_en``'s paths within one such period from an
input delay of 0, well inside the 7 ns that shift leaves them.

Resets
------

Functional flops use synchronous reset, because ASAP7's scan flops have no
asynchronous reset. The reset synchronizer (``reset_sync``) is two kit flops with
asynchronous pins, which are tied off. ``rst_n`` enters the first as data, so the
synchronized reset asserts and releases on the second ``core_clk`` edge, and every
clock-gate enable and SRAM input behind it changes only after a clock edge (GR-7). The
top passes the reset to the tiles through two registers, the second placed beside each
tile, and each tile registers it once more. ``s_axi_aresetn`` is synchronous to
``axi_clk`` at the port and needs no synchronizer. Data registers that no control
output depends on have no reset.

In release 1.1 the synchronizer's flops took ``rst_n`` on their asynchronous clear, so
the reset asserted at once. A fall close to a rising edge could then change a gate's
forced enable inside its latch's setup window and clip a pulse on an SRAM clock. We
weighed two ways to close this:

* Forcing the enables from a register after the synchronizer keeps the reset lengths,
  but needs new flops on a scan chain beside each group of gates, and so new cells in a
  routed top.
* Taking ``rst_n`` as data needs only three connection changes to the two synchronizer
  flops and a tie that is already placed, so it is carried onto the routed top of 1.1
  in metal alone. The core then enters reset two edges later, which the minimum length
  below still covers.

We chose the second, as an ECO of release 1.2.

Every clock gate's enable is forced on while its domain's reset is asserted, so a
synchronous reset reaches the flops behind a gate that was closed when reset began
(DR-01).

What one reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain sees the other's reset through a register clocked in the source domain,
which is a timed path because the clocks are related. ``axi_regs`` reads
``core_in_reset``, a core-domain register set while the synchronized core reset is
asserted. The core never samples ``s_axi_aresetn``, and sees an AXI reset alone only as
``hs_req`` falling (DR-29).

* **Core reset alone.** Every context, queue, window, lane, counter and the BIST
  controller is cleared, the core registers take their reset values and
  ``parse_enable`` is cleared. Packets in flight are lost. The SRAMs keep their
  contents. The AXI slave sees the core in reset, takes no new transfer and answers a
  transfer that it has already accepted with SLVERR, so no write is lost silently
  (DR-02). A table write cut by the reset may have reached only some banks. Software
  writes it again before it sets ``parse_enable``, which the reset has cleared, so no
  lookup sees banks that differ (DR-17). The same holds for a write whose response an
  AXI reset dropped just before the core reset, so software writes again every table
  write that it has not seen answered OKAY. Other words need no rewrite.
* **AXI reset alone.** The slave returns to idle and drops the open transfer without a
  response. A register or table write that the core has already taken is finished in
  all four banks and its response is discarded, so the four replicated banks never
  differ (DR-13). Parsing goes on.

After an AXI reset the core may still be finishing the write it took, and its late
acknowledge must not be taken for the answer to a new transfer. The slave therefore
raises no request for 12 AXI cycles after the reset, which covers the 16 core cycles of
the longest table write. A transfer can still be accepted in the first AXI cycle after
the reset, and it is answered after that hold, except for a transfer refused for its
alignment or strobes, which the slave answers without the core.

Minimum lengths
~~~~~~~~~~~~~~~

*Spearfish-PRS interface* requires ``rst_n`` low for at least 8 ``clk`` cycles at
power-up and for one sampled edge after that, and ``s_axi_aresetn`` low for at least 2
``s_axi_aclk`` cycles.

The whole core must be in reset at once before any part of it leaves reset. A tile
that took the reset late, while the top was already running again, would bring stale
requests and credits to an empty request queue.

.. list-table:: Core reset, edges of clk after rst_n falls
   :header-rows: 1

   * - Edge
     - Takes the reset
   * - 1
     - the synchronizer's first stage, or nothing when the fall is inside its setup or
       hold window, and every row below then moves one edge later
   * - 2
     - the second stage, so the synchronized reset asserts and every top gate's forced
       enable rises
   * - 3
     - every top flop, gated ones included, and the first tile reset register
   * - 4
     - the reset register beside each tile
   * - 5
     - the tile's own reset register
   * - 6
     - the enable register of the tile's root gate, forced on
   * - 7
     - every flop behind the root gate and the context gates, whose enables follow the
       tile's reset register directly

Assertion and release pass the same registers, so what counts is how long the
synchronized reset lasts. The top's flops take it at edge 3 and the last tile flops at
edge 7, so it must last 5 cycles. A low level of N cycles on ``rst_n`` gives at least
N - 1, since the edge at either end may resolve either way, so ``rst_n`` needs 6 cycles.
The interface's 8 leave two in hand at power-up.

From release 1.5 a stretcher holds the second stage low until it has been low for 5
cycles, so a low level sampled at one edge gives the whole reset. It is a thermometer
of four flops (``held``) that fills with ones while the synchronized reset is asserted
and clears in the cycle after it ends, and the second stage may rise only once the
last of them is set. It counts only from the cleared state, and at power-up its
flops start at random with the second stage perhaps already low, so the first reset
still needs its full length. The 5 cycles leave none in hand, so a register added to
the reset path to the tiles now needs a fifth flop in the stretcher. Release 1.5 added
the stretcher to the routed top in metal, on the four free-running spare flops beside
the second stage (*Spearfish-PRS integration notes*, *Spare cells*). From release 1.6
the top is laid out from the RTL, so its flops are placed like any other.

On release, the ingress takes the synchronized reset through one more register, so the
beats at the first three edges after ``rst_n`` rises are ignored and the fourth is the
first taken. ``rst_n`` is asynchronous, so when it rises inside the setup or hold window
of the first synchronizer stage the first beat taken is at the fifth edge (DR-22).

``s_axi_aresetn`` is synchronous, so the first ``axi_clk`` edge at which it is low
resets the slave's control flops, and the slave's two gates open with it. One cycle is
enough, and the second is in hand.

Clock gating
------------

Gates sit at three levels, and the top's data registers are gated as well.

* **Tile.** One gate at the tile's clock root. It is open for ``wake``, for a context
  that is ready or done, for the request, result and extract registers while they hold
  a lookup, and for the edges that take a result and apply it. A context that waits on
  a lookup takes no clock. The tile asserts that no load strobe and no result arrives
  while this gate is closed (DR-08).
* **Context.** One gate for each context's window, one for its vector and one for its
  parse state. The tile's request register, result fields, extract stage and
  ``hv_data`` register have gates of their own, so the key wires to the spine hold
  still between requests.
* **Bank.** In each bank, one gate for the pipeline's valid bits, the write flag and the
  BIST compare, and stage gates for the match SRAMs, the action SRAM and the result
  registers.
* **Top data.** The receive beat registers on ``rx_valid``, the held segment and
  window registers on valid, the repeaters and each retire-lane stage on lane valid,
  each request-queue entry on push, and each counter on its event. The ``hv0_data``
  and ``hv1_data`` registers load only with a vector, and each port shows its register
  ANDed with its valid flag, so it reads zero in every other cycle. The tile's
  ``hv_data`` register does the same behind its own gate, enabled by ``ret_valid``,
  with a flag set in the cycle after a retire (DR-18).
* **Top control.** The control state of retire, dispatch, the repeater, the crossbar,
  the counters' event register, the BIST controller and the configuration unit's
  handshake and write engine, each behind a gate that opens on its events.

Every enable is 1 while its domain's reset is asserted, as *Resets* requires, from
the seventh ``clk`` edge after ``rst_n`` falls, or the eighth when the first is missed
(the table under *Minimum lengths*) and from
the first ``axi_clk`` edge at which ``s_axi_aresetn`` is low. A gate is closed whenever
its registers have nothing to load. On an idle block, with no context busy, no
table write, no beat, no AXI transfer and no BIST for 64 ``clk`` cycles, every enable
is 0, the tile's root gate included. No gate is excepted.

The rules are checked in two ways (GR-3):

* The tile's RTL carries assertions of them, stated from the tile's ports and context
  status: the root gate is open in the cycle after a reset cycle and shut in the cycle
  after one with every context free and no ``wake``, the request gate opens only for an
  edge that raises ``req_valid``, the result, extract, parse and vector gates only after
  a result or with a load, the output gate only in the cycle of a retire, and every leaf
  gate is open in reset. The crossbar, retire unit and banks assert the bank wake, the
  lane stages and the bank's stage gates in the same way. They run in every run of both benches on the
  RTL, the tile's own bench included.
* The gate watch is bound to every gate cell and checks both rules at the cell's
  enable pin, in the ``resets``, ``idle``, ``workload``, ``cutwrite`` and
  ``shortreset`` runs of the top's bench, on the RTL (``make gate-checks``) and on the
  synthesized and final netlists in the simulator (``make gate-checks-netlist``). The
  ``idle`` run starts from a block with every context free. Each gate is judged open
  over its domain's reset span as *Clocks and resets* in the interface gives it, in
  edges from E0 and for every length of reset, glitches and the power-up reset
  included, and closed on an idle block outside that span.

A bench may not reach inside the design, so the watch is a second bench, which a
release does not count. The top's control gates are checked by the watch alone, because
an assertion beside them could only restate each enable. Netlists carry no assertions,
and the sign-off mutant runs simulate a rewrite of the RTL that leaves them out, so on
those the watch is the only gate check.

Only ``pin_valid``, the receive unit's framing state and event counts, the parse
settings, the crossbar's bank order, the reset and valid flags named above and the
tile's credit count run free. A gate near
the clock root sees the clock early, so its enable comes straight from a register
placed beside it. The leaf gates take their enables from the tile's ports or from
registers, with the ports' input delay leaving most of a cycle.

The tile's root gate enable is a register, so every event must be known one cycle
before the edge that needs the clock. The crossbar returns every result exactly three
cycles after its grant, contended or not, and the tile's credit is the grant
registered once, so the credit always comes two cycles before the result. That gives
the warning for a lookup. The distance is fixed by the loop of five cycles, and a
change to the loop must change the gate's enable with it (GR-1). The crossbar asserts
the result three cycles after every grant, and the tile asserts that no result meets a
closed root gate. A context waits on a lookup from the cycle its request is taken
until its result is taken, and a context that holds a key without a credit counts as
ready (GR-8). The table counts from the grant in cycle G.

.. list-table:: Root gate openings for one lookup
   :header-rows: 1

   * - Cycle
     - Seen at the tile
     - Root enable in the next cycle from
     - Edge that needs the clock
   * - G+1
     - ``req_credit``
     - nothing (counted on the free clock)
     - none
   * - G+2
     - ``credit_returned``
     - ``credit_returned``
     - end of G+3, result register takes ``res_valid``
   * - G+3
     - ``res_valid``
     - ``res_valid``
     - end of G+4, status, next request and extract stage one
   * - G+4
     - ``result_select``
     - ``result_select``
     - end of G+5, vector append, ``req_valid`` falls

A context that issues in a cycle whose edge the root gate holds back is not taken, and
the credit count is decremented only when the root enable is high in that cycle. A
load beside a waiting context also holds the root gate open for the edge after the
load, as the old enable did, so that contexts issue in exactly the same cycles as
before and the bench's throughput and order figures are unchanged.

.. list-table:: Gated-flop share on the routed netlists of release 1.8, from the gating check (DR-07, R45)
   :header-rows: 1

   * - Level
     - Flops
     - Behind a gate
     - Share
   * - Tile, each
     - 4,155
     - 4,149
     - 99.9%
   * - Tiles, 8
     - 33,240
     - 33,192
     - 99.9%
   * - Top
     - 8,985
     - 8,900
     - 99.1%
   * - Total
     - 42,225
     - 42,092
     - 99.7%

The six free flops in each tile are its reset register, its root gate enable, the
registered credit and the three-bit credit count. The 85 free flops of the top are the
reset synchronizer and the tiles' reset registers, the flags named above, the parse
settings, the crossbar's bank order and the receive unit's event counts. Release 1.7
had 614, and without the top's data gates the share would be about 80%, under the 90%
target.

Scan and memory BIST
--------------------

We use full scan with muxed-D flops (``SDFHx1``), with separate chains for each clock,
stitched by location after the first global placement. ``SDFHx1`` has only an inverted
output, so the chains invert from flop to flop. The reset synchronizer's flops are not
on a chain. ``scan_en`` reaches the test enable of every clock gate.

Spare flops (see *Spare cells* in the integration notes) close the chains of their
clock, so that no functional flop takes its scan input from one. A spare flop has no
twin in the RTL, and equivalence cannot decide a compared register that it feeds.

``scan_out`` is zero in the RTL and is driven by the last flop of each chain in the
stitched netlist. Equivalence therefore compares with the scan outputs removed and
``scan_en`` held at 0, sign-off lists ``scan_in*`` and ``scan_out*`` under
``[[inserted]]``, and the four-state reset check leaves ``scan_out`` out of the outputs
it watches (DR-21).

.. list-table:: Scan chains, as stitched after global placement
   :header-rows: 1

   * - Top chain
     - Clock
     - Contents
     - Length
   * - 0 to 7
     - ``core_clk``
     - chain ``i`` of each tile in turn, 518 or 519 flops per tile
     - 4,144 to 4,152
   * - 8 to 10
     - ``core_clk``
     - the top's core flops
     - 2,962 to 2,963
   * - 11
     - ``axi_clk``
     - the AXI slave
     - 92

At 10 ns a full load of the longest chain takes 41.5 us.

Memory BIST (``mbist``) runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
r0) with solid data on all 16 SRAMs at once, through the BIST mux of each bank. It
makes one access per cycle, so the ten operations on 256 words take 2,560 core cycles
(2.28 us at 888.9 ps), and two more cycles bring in the last compare. The 32x46 SRAMs take part at
addresses 0 to 31 of each element. Each SRAM has its own compare, and a fault in bank
``b``, SRAM ``j`` sets bit ``4b + j`` of ``BIST_FAIL_MAP``. BIST is started by
``bist_start`` once no context is busy, or in the first cycle after reset when
``test_mode`` is high, and reports on ``mbist_done``, ``mbist_fail`` and ``STATUS``.

Floorplan
---------

The outline follows the data flow. Two rows of four tiles face the spine, which runs
west to east. The receive bus enters on the spine's west edge. The header-vector ports,
AXI and test ports leave on its east edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Tile
     - 5:3, 95.904 x 57.51 um, core margin 1.08 um
   * - Tile pins
     - 1,348 for ``CONTEXTS = 5``, all on the spine edge, on M3 and M5
   * - Channels between tiles
     - 9.936 to 10.08 um (at most 12)
   * - Spine
     - 413.586 x 99.9 um
   * - Block
     - 413.586 x 214.92 um (88,888 um²)

Tile size
~~~~~~~~~

Synthesis of the tile with five contexts gives 13,085 cells and 4,116 flops in
2,145.9 um². Detailed placement adds about a quarter (scan flops, port buffers, taps
and repair). The routed tile of run R06 holds 2,698 um² of cells with taps, and we size
the core for that area at 52%, 5,188 um². A 5:3 outline with a 1.08 um core margin
gives 95.904 x 57.51 um, with a core of 93.744 x 55.35 um (205 rows). The die is
5,515 um², inside the goal of 5,550 um². The width is a multiple of 0.432 um, a whole
number of sites and of M3 and M5 tracks, so that the pins keep one pattern inside the
tile. The routed tile sits at 52.7% of that core (run R10).

52% is low for ASAP7 because the window byte muxes are bound by wiring, not by cells.
The planned 24,000 instances per tile is half again the placed count, so the outline
follows the synthesis rather than the planned figure.

Tile pins
~~~~~~~~~

The tile has 1,348 pins for ``CONTEXTS = 5`` (1,024 of them for the two windows and
208 for ``hv_data``), and had 1,345 for 4. They all sit on the south edge of the tile in
R0, on the vertical layers M3 and M5. Slots are every third M3 track and every second
M5 track, inside the core margin and clear of the M5 supply straps and of the clock
pin.

.. list-table::
   :header-rows: 1

   * - Layer
     - Track pitch
     - Slot pitch
     - Slots
   * - M3
     - 0.036 um
     - 0.108 um
     - 859
   * - M5
     - 0.048 um
     - 0.096 um
     - 853
   * - Total
     -
     -
     - 1,712

The 1,347 signal pins fill 79% of the slots and are spread evenly over them, so every
pin keeps free tracks beside it for the top's wires. From west to east in R0 come the
lookup request and result, control and retire, both windows interleaved bit by bit,
the header vector and scan. The clock pin sits at the middle of the edge on M5.

Orientation
~~~~~~~~~~~

North tiles are placed R0 and south tiles MX, so every pin edge faces the spine. Every
tile keeps its lookup group at its west end.

We first flipped the west half about the vertical axis as well, so that their lookup
groups faced the banks. The M3 and M5 track grids have no common mirror axis, so a
mirrored tile cannot have both its M3 and its M5 pins on the top's tracks. A trial route
of a mirrored tile's nets gave 12,387 router violations against 5,985 unmirrored (run
R03), and the placed top's setup slack at SS rose from +37.9 ps to +52.3 ps without the
flip. The longer lookup wires of the west tiles cost less than the pin access (DR-15).

Spine
~~~~~

The spine height follows from the SRAM row and the buses that run along it.

A 256x32 SRAM is 8.36 x 42 um and a 32x46 is 6.08 x 11.2 um, both with their pins on
one long side on M4. They stand with the long side north-south, centred on the middle
line of the spine. Each bank is two pairs of SRAMs with their pin edges facing a logic
column 8 um wide, match 0 (MY), logic, match 1 (R0), then 2 um on, match 2 (MY), logic,
action (R0). A bank is 49.2 um wide.

The SRAMs block M1 to M4, so over the SRAM row only M6 carries east-west wires. The
busiest cut is at the middle of the spine.

.. list-table:: East-west wires at the middle of the spine (estimate)
   :header-rows: 1

   * - Bus
     - Wires
   * - Window bits not carried over the tiles (1,024 less 2 x 306)
     - 412
   * - Retire lanes, 2 x 209
     - 418
   * - Requests and results of the tiles on the far side of their banks, 4 x 58
     - 232
   * - Table-write and configuration buses
     - about 80
   * - Total
     - about 1,140

Giving long buses half of the M4 and M6 tracks beside the SRAM row (about 18 wires per
um) and half of the M6 tracks over it (about 8 per um), the spine needs
42 + (1,140 - 328) / 18.2 = 87 um. We take 99.9 um (370 rows), which leaves about 13%
for the bank logic, the crossbar and congestion. Global routing on the placed top
confirms it.

The banks sit along the middle of the spine, where they are nearest on average to all
eight tiles. Packed, 68 mW of SRAM in one 100 um square would
overload the bumps above it (DR-06). Four banks of 49.2 um with 8 um between them need
220.6 um, while the middle two columns span 201.9 um, so the row reaches about 9 um
into each outer column (placed from x = 96.5 to 317.1 um). The SRAMs stand from
y = 86.4 to 128.4 um, near the middle of the spine, which runs from y = 57.51 to
157.41 um.

The column pitch is the tile width and a 9.99 um channel (185 sites), 105.894 um. The
block is 3 x 105.894 + 95.904 = 413.586 um wide and 2 x 57.51 + 99.9 = 214.92 um tall,
88,888 um², inside the goal of 89,500 um².

105.894 um is not a whole number of M3 or M5 tracks, so a tile placed at its column's
x would have its pins off track in columns 1 to 3. The floorplan script shifts
every tile by less than one M5 track so that its M5 pins are on track and its M3 pins
are on track too, and reports any M3 residual. None is reported for unmirrored tiles.
The placed tile origins are at x = 0, 105.84, 211.824 and 317.664 um, so the
channels are 9.936 to 10.08 um wide (DR-16).

The channels carry no signals, since every tile pin faces the spine. Their rows and
taps are removed, so no cell is placed there, and they carry the top's supply straps.

The receive registers sit at the west end beside their pins. The retire lanes, the
``hv`` registers, the AXI slave, the counters and the BIST controller sit toward the
east end, next to their pins.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - Tile
     - M2 to M6 (clock M4 to M6), with a third of M6 left free for the top
     - M1 and M2 rails, M5 straps at 5.4 um, one M6 strap pair between each two bands,
       pins on M6
   * - Top
     - M2 to M7 (clock M4 to M7)
     - M1 and M2 rails, M5 straps at 2.7 um, M6 and M7 at 5.4 um, M8 (2 um wide) and M9
       (6 um wide) under the bumps, and over the SRAMs a mesh of M5 at 1.44 um, M6 at
       2.7 um and M7 at 2.0 um

The free third of the tile's M6 is eight bands parallel to the spine edge, at a pitch
of 7.19 um and 2.40 um wide, with half bands at the two long edges so that a mirrored
tile keeps the same bands. That is 299 tracks of 0.064 um in each tile, 598 over both
rows. The window buses run east on M4 and M6 in the spine and in these bands, and taps
drop to the tile pins on M5 and M7.

Block pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West (spine)
     - ``clk``, ``rst_n``, ``rx_valid``, ``rx_data``, ``rx_sop``, ``rx_eop``
     - 1,035
   * - East (spine)
     - ``hv0_*``, ``hv1_*``, ``s_axi_*``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``mbist_done``, ``mbist_fail``
     - 562

The pins sit on M4 and M6 along the spine's edges, 2 um in from the spine's corners,
and are placed after the power grid so that no pin lands under an M6 supply strap.
That is 95.9 um of edge with 1,997 M4 and 1,498 M6 tracks, and the straps cover about
an eighth of the M6 tracks, so the receive bus takes 31% of the free tracks on the west
edge.

Power
-----

Grid
~~~~

The tile's grid has M1 and M2 rails, M5 straps at 5.4 um, and an M6 strap pair between
each two bands, which carries its supply pins.

The top's grid is built from the bumps down. VDD and VSS bumps each sit on a 50 um
array, VSS half a pitch off VDD in x and y, and the combined array is centred on the
block. The combined array has an odd number of columns and rows (17 x 9 over the
413.6 x 214.9 um block), and VDD takes the outer ones, so VDD gets 45 bumps and VSS
32. An offset that gives VSS more bumps takes them from VDD, so we keep the array and
give the VSS side of the grid the extra metal instead.

Each bump column has a group of three 2 um M9 straps of its rail, 6.25 um apart, and
each bump row a 2 um M8 strap. All three straps of a group lie under the bump's pad
(*Spearfish-PRS integration notes*, section Bump pads), so the pad feeds them
together. Over the banks, M9 gets a fourth strap of each rail between the groups, so
that M9 there alternates four VDD and four VSS straps every 6.25 um, and the SRAM
row gets M8 straps every 6.25 um, so that even the short action SRAM lies under both
rails. Below that are M7 straps at 5.4 um, which also drop to the tiles' M6 pins, M6
straps at 5.4 um and M5 straps at 2.7 um outside the tiles, and a finer M5, M6 and M7
mesh over the SRAMs, whose supply pins are on M4. The cell grid's M6 straps are kept
off the tiles, because over a tile they would take the bus bands and meet the tile
grid's vias. Every strap position is taken from the die outline and the SRAM
placement in the layout, so the grid follows the tile size.

The sign-off IR run is fed at the bump pads, nine points on the M9 under each bump,
never over all straps.

IR budget
~~~~~~~~~

The limit is 3% static drop per rail at 1.25 times full-load power, so 2.4% at the
full-load workload. The drops of the two levels add, so we share the 2.4% out.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at full load
     - At 0.7 V (typical corner)
   * - Top
     - 2.0%
     - 14 mV
   * - Each tile
     - 0.4%
     - 2.8 mV
   * - Sum
     - 2.4%
     - 16.8 mV

The banks are the hot spot, so the top's drop was first estimated on the placed
floorplan, fed at the bump sites, with every SRAM read in every cycle, each tile at the
top's power per instance for 24,000 instances, and a vectorless activity of 0.2.

.. list-table:: Static drop of the placed top (estimate, run R02)
   :header-rows: 1

   * - Item
     - VDD
     - VSS
   * - Worst drop at full load
     - 10.6 mV (1.52%)
     - 12.6 mV (1.80%)
   * - Worst among the top's cells
     - 1.52%
     - 1.55%
   * - Worst at an SRAM
     - 1.34%
     - 1.80%
   * - Worst at a tile's supply pins
     - 0.95%
     - 1.61%

The estimate takes 28.2 mW for the top's cells, 68.0 mW for the SRAMs and 91.3 mW for
the tiles, 187.5 mW at full load. Each tile is taken as 24,000 instances at the top's
power per instance, which is high for a tile of 13,085 cells. A tile's own drop adds to
the drop at its pins, so the worst tile stands at 1.61% plus its own, against 2.4% in
all.

The first grid dropped 5.6% on VDD and 14% on VSS. The centred bump array, the wide M9
straps, the bank straps and M7 at 5.4 um brought that to 2.2% and 2.6%. The worst
points were then single high-drive cells between the SRAMs, fed over the M2 rails from
M5 straps 2.7 um away, and halving the M5 pitch brought both rails under the top's
2.0%.

Sign-off then fed the grid at one point per bump and found VSS at 2.38% (run R09). The
VSS bumps are fewer, and their rows lie 25 um from the SRAM row, so a bank's VSS
current reached the bumps through single 2 um M9 straps. Three M9 straps per bump
column, fed together by the bump's pad, brought VSS to 1.69% at sign-off (run R11),
with every 256x32 at 5 mW and every tile at its own sign-off power.

.. list-table:: Static drop at the full-load workload, sign-off (runs R19 and R22)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Share
   * - Top, worst (at bank 1's and bank 2's SRAMs)
     - 0.76%
     - 1.68%
     - 2.0%
   * - Top, at a tile's supply pins
     - 0.22%
     - 0.38%
     -
   * - Tile, its own worst
     - 0.20%
     - 0.25%
     - 0.4%
   * - Sum at a tile's pins
     - 0.42%
     - 0.63%
     - 2.4%

.. image:: img/ir_prs_top_VSS.png
   :width: 400

The picture is the top's VSS drop in R22, the same as in R19, red at the top's share
of 14 mV.
``make ir-maps`` draws both rails at both levels into ``doc/img``.

SRAM power for IR
~~~~~~~~~~~~~~~~~

For IR, a 256x32 takes 5 mW and a 32x46 takes 2 mW when read every cycle at 941 ps,
and either takes 0.2 mW when disabled. At the 888.9 ps grade these scale by
1,125 / 1,062.5 to 5.294 and 2.118 mW. Full load is defined with all banks busy, so
every SRAM is taken as read every cycle: 12 x 5.294 + 4 x 2.118 = 72.0 mW.

The sign-off macro power setting adds to what the Liberty view already gives. Both
SRAM views charge 1.345 pJ on each clock edge, whatever the enable, and 0.129 mW of
leakage, so an SRAM whose clock runs every cycle already shows 2 x 1.345 pJ x
1,125 MHz + 0.129 mW = 3.2 mW. For each macro we take the smallest power of its
instances in the sign-off power report of the full-load workload, and set the
difference to its figure for IR. Taking the smallest keeps every instance at or above
its figure. A setting cannot be negative, so a macro whose view already exceeds its
figure gets none.

.. list-table:: Macro power setting
   :header-rows: 1

   * - Macro
     - Figure for IR
     - Liberty view, clock every cycle
     - Smallest instance, full-load power report
     - Setting (``macro_mw``)
   * - fakeram7_256x32
     - 5.294 mW
     - 3.2 mW
     - 3.143 mW (of 12, largest 3.179 mW)
     - 2.152 mW
   * - fakeram_32x46
     - 2.118 mW
     - 3.2 mW
     - 3.144 mW (of 4, largest 3.179 mW)
     - none

The report is that of the top's sign-off run at 888.9 ps (run R34). The 256x32s then
stand at 5.295 to 5.331 mW for IR and the 32x46s at their Liberty figure, about 1 mW
above theirs, so the SRAMs total 76.3 mW against the 72.0 mW defined above. At 941 ps
(releases up to 1.5) the setting was 2.024 mW on a smallest instance of 2.976 mW.

Standard-cell power
~~~~~~~~~~~~~~~~~~~

Power is taken at the typical corner with the activity of the testbench's workloads,
over each run's steady window, on the routed netlists with extracted parasitics
(``make power STAGE=final``). ``make power-table`` writes the figures for chip
integration by part and by kind, with the SRAMs apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Routed netlists of release 1.9, 888.9 ps (R51)
   * - Full load
     - \-
     - 31.12 mW
   * - Idle (clock running, no packets), against full load
     - at most 15%
     - 1.85 mW, 5.9%
   * - Quarter of the full-load packet rate, against full load
     - at most 40%
     - 10.82 mW, 34.8%
   * - SLVT instances
     - at most 28%
     - 5.4% (tile 0.7%, top 14.8%)
   * - Flops behind clock gates
     - at least 90%
     - 99.7%
   * - SRAM enables outside BIST
     - only in a cycle with a granted lookup or table write
     - checked in every bench run on the RTL

At a quarter of the line rate each tile is sent a window about every 29 cycles and
holds a context for about 25, because dispatch is round-robin over the tiles. Power
that follows the tile's busy time rather than its lookups therefore does not scale
with the packet rate. We keep it small in two ways. The root gate shuts while every
busy context waits on a lookup, and the registers that stay on the root clock are
few. The retire register, each context's parse state and the result fields load only
behind leaf gates. The largest part left at a quarter of the rate is the top's clock
root (0.83 mW at 941 ps, all of its full-load figure, R45). Release 1.9's trunk took the
part above the gates to 0.90 mW at 941 ps, against 1.00 mW counted the same way (R47,
R51).

Power recovery at release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 misses release 1.3's power targets at 941 ps: 32.47 mW at full load
against 30.0, a quarter rate at 38.0% of that against 36%, and the top's own cells at
42.3% against 40%. The breakdown of R41's routed netlists (R42) puts the excess where
no flow setting reaches it, so the changes below are in the RTL. None changes a port,
a cycle at the ports or the round trip, so the bench's figures stay as they are.

The quarter rate is the harder target. A saving that is the same at every load lowers
the quarter share, and a saving that follows the packet rate raises it slightly. With
full load at 30.0 mW the quarter rate must be at most 10.8 mW, 1.5 mW under R41's. A
saving that follows the packet rate takes about a third as much off the quarter rate as
off full load, so about 1.1 mW of the 2.5 mW must be power that does not follow it.

.. list-table:: Changes, their cause in the breakdown and the attempt that added them
   :header-rows: 1

   * - Change
     - Cause in the breakdown
     - Attempt
   * - Each bank's gate opens only when the crossbar grants that bank, while its pipeline
       holds a lookup, for a table write and in BIST
     - All four bank gates open while any queue holds a request, so at a quarter rate the
       banks take 56% of their full-load power
     - first (R43)
   * - A retire-lane stage takes the clock only for a vector from its own column or a
       column west of it
     - Every vector clocks all four stages of its lane, and the stages west of its column
       load zeros
     - first
   * - The top's control state moves behind gates that open on its events, and while a
       one-cycle strobe or count among it is still to be cleared: the retire order queue,
       done flags, command wave and event counts; the dispatch busy map, pick, load strobes
       and event counts; the repeater's strobes; the crossbar's queue pointers, credits
       and grant count; the counters' event register
     - 614 flops and 79 branch buffers run on the ungated clock (1.48 mW at idle)
     - first, counts in the third
   * - The tile's context select holds between uses, so the 512-bit window mux, the key
       field mux and the extract's first stage move only for a request or a result
     - The select follows the round-robin pick every cycle and falls to zero while no
       context is ready, so the wide muxes swing twice per use
     - first
   * - Each bank has a stage gate for its match SRAMs and match tag (opened by a grant, a
       table write or BIST), one for its action SRAM and action tag (a match word, a table
       write or BIST) and one for its result registers (an action word). The bank gate
       keeps the valid bits, the write flag and the BIST compare
     - The bank gate stays open for the three cycles of its pipeline after each lookup,
       and the SRAMs' clocks with it
     - second (R44)
   * - The BIST controller and the configuration unit's handshake and write engine take
       the clock only while they work
     - About 60 flops that serve only BIST and AXI transfers run on the free clock
     - second
   * - The ``hv0_data`` and ``hv1_data`` registers, and the tile's ``hv_data`` register,
       load only with a vector, and the ports show the register ANDed with its valid flag
     - Each vector takes a second edge on 208 flops to return them to zero
     - third (R45)

Two changes were tried and taken out again. Vector groups of 64 bits behind their own
gates saved the 0.54 mW of vector clocking that they aimed at, but the tiles' clock
trees grew by as much, with the gates under the context's vector gate or beside it
(R43, R44). The parse settings behind the configuration unit's gate launched 38 ps late
into the longest wires to the tiles (R45), so they stay on the free clock.

What the changes do to the rest of the design:

* **Timing at 888.9 ps.** The bank wake counts the queue heads and compares the count
  with the bank's place in the grant order among the banks not held for a table write.
  That is the grant itself in a shorter form, off the grant path, and the crossbar
  asserts that the two agree in every cycle. It is logic of registers rather than a
  register beside the gate, as was the old enable (any queue holding a request). The
  other enables are ORs of registers. The held select adds one 2:1 mux on the context
  pick before the window mux, inside the tile, and the ANDs at the vector ports add a
  gate and the valid flag's buffer tree to the output paths. On R45's layout the top's
  ``hv*`` outputs keep +136.7 ps of setup at SS and +44.1 ps of hold at FF, and the
  tile's ``hv_data`` +17.5 ps against its budget (+25.2 ps before the AND). The result
  registers behind their stage gate launch later than the bank registers did, which
  takes 25 ps from the flat setup slack of the result path to the tiles (R45).
* **Round trip and cycles at the ports.** No register is added on a data path and no
  enable decides a value that is read, so the loop stays at five cycles and every port
  sees the same cycles as before.
* **Merging.** A lane stage takes either its column's vector or the stage west of it, by
  the wave's column, so a stage west of the column, which keeps an older vector, is
  never read. The control gates include each strobe and count register's own value in
  their enables, so one that is set is cleared at the next edge as before.
* **Reset span and the gate watch.** Every new enable includes the synchronized reset of
  its domain, so each gate is open over the reset span, and each is 0 on an idle block.
  Flags that must change in the first cycle after reset (the BIST controller's first
  cycle, the handshake's armed flag) stay on the free clock, and so does dispatch's
  ``contexts_busy``, which follows the busy map one cycle late and would otherwise be
  left set behind a closed gate. The tile's ``hv_data`` flag sits under the root gate,
  which is open in the cycle after a retire because the retired context was done. The watch binds to every
  gate cell and judges the new gates with the old ones.
* **Scan.** The new flops are ordinary scan flops on the chains, and the new gates take
  ``scan_en`` as test enable like the others.
* **BIST.** The bank's stage gates and its bank gate take BIST's active flag, which
  covers a test and the drain of its last compares. The controller's gate opens for a
  start, which is an AXI request or ``test_mode`` in the first cycle after reset (whose
  flag runs free), and stays open while a test runs or drains.
* **SRAM enables.** The SRAM enables and inputs are unchanged, and each SRAM's clock comes
  from its bank's stage gate. The clock tree takes the SRAMs as sinks under those gates,
  since the leaf buffer that the stage used to hang them beside no longer exists.

A gate that now closes in a new situation has an assertion beside it in the RTL, stated
from other signals than its enable, and each failed once with its gate held open (R45):
the bank wake against the grant, the lane stage against the retire pick two cycles
before, the match, action and result gates against the grant and the valid bits, and the
tile's vector register against ``ret_valid``. The top's control gates are judged by the
gate watch on an idle block.

.. list-table:: Standard cells at TT, 941 ps, routed netlists, from the locked bench's workloads (mW)
   :header-rows: 1

   * - Figure
     - Target
     - R41
     - Release 1.8 (R45)
     - Release 1.9 (R51)
   * - Full load
     - at most 30.0
     - 32.47
     - 29.67
     - 29.41
   * - Quarter rate against full load
     - at most 36%
     - 38.0%
     - 35.0%
     - 34.8%
   * - Top's own cells, quarter against their full load
     - at most 40%
     - 42.3%
     - 39.5%
     - 39.2%
   * - Each tile, quarter against its full load
     - at most 40%
     - 33.4%
     - 30.2%
     - 30.2%
   * - Idle
     - at most 2.79 and 15%
     - 2.79, 8.6%
     - 1.91, 6.4%
     - 1.76, 6.0%

Port timing
-----------

Port budgets count from the mean clock arrival of the clock's registers, so insertion
delay does not come out of them (DR-11, and `Planned latencies`_ for the reference).
The receive registers at the west end and the ``hv`` and AXI registers at the east end
must stay within the clock check's window of 44 ps around their own mean, and the tree
stage keeps them within 32 ps.

The receive bus has no hold time of its own, and its budget counts from the register
nearest the mean, which shares little of the tree with the pin registers. The derates
on the rest of both paths then cost each of the 1,033 pin bits about one hold cell.
The pin gate has a tap of its own, which lets the pin registers lead the mean of all
registers by up to 40 ps at SS while the core clock's port registers stay within 32 ps
of their own mean, against the check's 44 ps (see `Receive pin registers`_). The held
segment and window registers behind the pin registers keep their own gates' clock,
because moving them too only moved the hold cells to the dispatch's window registers
(R45).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Left inside, after 30 ps uncertainty
   * - ``rx_*``
     - ``core_clk``
     - 376 ps input
     - 483 ps
   * - ``hv*``
     - ``core_clk``
     - 424 ps output
     - 435 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 941 ps input and output
     - 807 ps
   * - ``test_mode``, ``scan_*``, ``mbist_*``
     - ``core_clk``
     - 470 ps input and output
     - 389 ps
   * - ``rst_n``
     - none
     - bounded to one core period (888.9 ps) into the synchronizer, no hold check
     -
   * - all, in ``shift``
     - both
     - 3.0 ns input and output
     - 6.97 ns

Tile ports
~~~~~~~~~~

A path between a top register and a tile register crosses the tile's edge once, and
its core period is split between the two levels. The tile's constraints give the split,
counted like the top's from the mean clock arrival. Inputs come from spine registers up
to two tile widths away, and outputs end at spine registers behind the request queue,
the retire lanes and the retire scheduler, so outputs get the larger share outside.
Results leave the bank's result register through the return mux, and in R16 they
reached the farthest tile 430 ps after the mean clock, so they get a larger share
outside than the other inputs. The shares are fractions of the core period (35%, 47%
and 60%), so the tile and the spine both lose time when the period shrinks. A share is
one figure for a whole group of pins, while the top's side differs from pin to pin.
``make flat-timing`` therefore reports the top's side on the worst path through each
tile's results and other inputs. On the trial layout at 888.9 ps (R33) the results'
worst paths took 327 to 374 ps of the 418, and the other inputs' 276 to 312 ps of the
311, except a parse setting into tile 0 (463 ps, +45.5 ps flat), whose path inside the
tile is short. Some pins take over 500 ps on paths with 90 ps of slack or more. The top must meet the outside
share on its side, and flat timing checks both together.

.. list-table:: Tile port budgets
   :header-rows: 1

   * - Ports
     - Far end in the top
     - Outside, max and min
     - Left inside, after 30 ps uncertainty
   * - inputs (``win*``, ``load*``, ``wake``, ``cfg_*``, ``req_credit``, ``ret_*``,
       ``rst_n``)
     - window repeater, parse settings, request queue, retire command, reset register
     - 311 ps (35%), 20 ps
     - 548 ps
   * - results (``res_*``)
     - bank result register and return mux
     - 418 ps (47%), 20 ps
     - 441 ps
   * - outputs (``req_*``, ``ctx_done``, ``hv_data``)
     - request queue, retire scheduler, retire lane
     - 533 ps (60%), 0 ps
     - 326 ps

Speed grade at 1,125 MHz
------------------------

Release 1.6 is release 1.5's function at 1,125 MHz (18 x 62.5 MHz), a core period of
888.9 ps with the AXI clock at half of it, on the same outlines, pin edge, layers, grid
and bumps. The same routed layout must also meet the requirements' 941 ps. The period
is one variable at the head of each level's functional constraints, and ``CORE_PERIOD``
(ps) in the environment times a layout at another grade. The port budgets stay the
requirements' absolute figures, so the time left inside shrinks with the period (see
`Port timing`_), while the tile's budgets are shares of the period (see `Tile ports`_).
Uncertainty, derates and the 10 ns shift clock are unchanged.

Where the time goes
~~~~~~~~~~~~~~~~~~~

We timed release 1.5's routed layouts (R32) flat at 888.9 ps, setup at SS with 5% OCV
and 30 ps uncertainty (run R33). 27 endpoints fail, with a WNS of -17.6 ps and a TNS of
-175.1 ps. Hold at FF (+7.3 ps) and both checks in ``shift`` pass. The failing
endpoints fall into six groups, each named by the unit of its endpoint. For the worst
path of each group the table splits the period into the logic after the launching
register (cells, with their levels, and wires) and the clock skew lost to the tree.
Clock-to-output and setup times make up the rest.

.. list-table:: R32 timed flat at 888.9 ps, failing groups (run R33)
   :header-rows: 1

   * - Class and group
     - Endpoints
     - Worst slack
     - Cells (levels)
     - Wires
     - Skew
   * - top, event counters (``u_counters``)
     - 1
     - -17.6 ps
     - 696 ps (22)
     - 5 ps
     - 62 ps
   * - top, retire pick (``u_retire.read_at``)
     - 10
     - -13.9 ps
     - 700 ps (20)
     - 8 ps
     - 58 ps
   * - into the SRAMs, match addresses from the allocator
     - 10
     - -9.4 ps
     - 701 ps (20)
     - 11 ps
     - 69 ps
   * - top, crossbar grant count (``lookup_grants``)
     - 3
     - -9.4 ps
     - 692 ps (24)
     - 7 ps
     - 63 ps
   * - top to tile, parse settings into a context's ``done``
     - 1
     - -7.2 ps
     - 579 ps (15)
     - 104 ps
     - 72 ps
   * - top to tile, results into ``result_apply``
     - 2
     - -6.0 ps
     - 596 ps (16)
     - 70 ps
     - 90 ps

No endpoint fails inside a tile (worst +11.6 ps), from a tile to the top (+43.3 ps),
between tiles, at the ports (+10.6 ps), or in the reset, BIST and test logic, and no
path out of an SRAM is among the 20,000 worst endpoints, so the SRAMs' own arcs take
none of the shortfall.
Every failing path is 15 to 24 levels of logic, and only the two into the tiles carry
much wire. The skew of 57 to 90 ps on each holds the 30 ps setup uncertainty, the 5%
derate on the branches that the two registers do not share, and the difference of their
mean arrivals. The derate is the larger part only on paths into a tile, whose own tree
adds to the top's (on R46's worst path 30.3 ps of 95 ps, run R47).

The cause is common to all six groups. At 941 ps the repair of each level stops once
every path meets the period with its margin (5 ps in the tile, 20 ps in the top), so
these deep paths were left mostly on small RVT cells, and release 1.5 had SLVT on 3.9%
of its instances. Synthesis and repair at 888.9 ps have 52 ps less to work with on
the same logic, which the depth of these paths leaves room for.

Plan
~~~~

Each group is first taken at its cause by synthesizing and repairing at the new period,
and judged on a trial layout of both levels from the unchanged RTL (run R33). The RTL
changes below are the fallbacks, kept for a group that the trial or the release layout
leaves short, because each costs flops, a loop cycle or a change of behaviour at the
registers that the bench would have to show is invisible.

.. list-table:: Fixes by group, with the trial layout's slack at 888.9 ps
   :header-rows: 1

   * - Group
     - First fix, measured on the trial (R33)
     - Fallback, with its expected gain and cost
   * - event counters
     - synthesis and repair at 888.9 ps: +62.1 ps (23 levels against 22, cells 51 ps
       faster, the launching flop 23 ps faster, 6 ps less skew)
     - hold ``count[31:8] + 1`` in a register of each counter and select it on the
       low byte's carry. A carry needs at least 250 counted events after the last,
       at least 36 cycles, so the register is always current. Exact values in every cycle, 24 flops a counter,
       about 300 ps less logic
   * - retire pick
     - +89.6 ps
     - the done flag of every queue entry in parallel, then one 40-way AND-OR at
       ``read_at``, in place of the head mux followed by the done mux. Same cycle
       behaviour, about 100 ps
   * - match addresses
     - +45.4 ps
     - retiming inside cycle 2 of the loop, such as a one-hot round-robin pointer
       with precomputed masks, or the key mux selected from registered queue heads;
       gain not estimated. A registered grant is no fallback: one more loop cycle
       holds a context about 34.0 cycles a packet (31.0 in the saturating run now),
       40 / 34.0 = 1.18 packets a cycle, under 1.2 (DR-20), and it moves the result
       against the tile's credit, which the tile's root gate relies on
   * - crossbar grant count
     - +34.1 ps, the trial's worst path
     - count the grants from the registered grant vector in ``counters``, one cycle
       later. The count is read only through AXI, whose reads take more than a cycle
       to cross, about 150 ps
   * - parse settings into ``done``
     - +45.5 ps
     - a copy of the settings register in each tile, one cycle behind the top's, about
       180 ps (the wire and 5 levels). A window loaded in the cycle after a settings
       write would then take the old settings, where the interface says that the
       settings are read at the load, so the interface and the bench would have to
       allow it
   * - results into ``result_apply``
     - +55.6 ps
     - part of the next offset and fill worked out in the bank before the result
       register, so that ``result_apply`` adds less after its pins; gain not
       estimated. A register at the tile's result pins is no fallback for the same
       reasons as a registered grant, and it changes the hardened tile

The trial meets 888.9 ps flat with +34.1 ps of setup slack and +7.1 ps of hold, and the
tile and the top each meet it alone (+19.0 ps and +34.1 ps). Timed at 941 ps, the same
layout gives +86.2 ps. We therefore change no RTL for the grade, and the fallbacks stay
in this plan.

The first fix leaves every cycle count of the design as it is: the lookup loop stays 5
cycles, retire order and the retire wave are unchanged, the reset lengths in cycles
(at least 8 at power-up, then M = max(N, 5)) and the stretcher's flops stay, BIST runs
the same March test in the same number of cycles, and scan shifts at 10 ns with the
same chains. The AXI clock stays related to the core clock at half its rate, so a
transfer between them still gets one core period in the worst phase, now 888.9 ps, and
flat timing checks it. The exceptions keep their reasons at the new period: ``scan_in``
reaches no register in ``func`` by the equivalence proofs with ``scan_en`` at 0, and
``rst_n`` is bounded to one core period into the synchronizer's first stage.

Its costs are in cells and power. The trial's top has SLVT on 10.4% of its rows'
instances, fill included, against 6.1% in R32, and 160 more cells in each tile's
synthesis. Power is measured at both clocks on the release layout. At 941 ps each load
must stay within 5% of R32's (32.41, 12.37 and 2.82 mW), and the IR budget is taken at
1.25 times the new full load with the SRAMs' figures scaled by 1,125 / 1,062.5.

Verification
------------

The interface note and a Python reference model come before the RTL. The model
(``model/``) takes the receive stream, the AXI writes and the table contents, and gives
the expected header vectors, counters and responses. The self-checking testbench is
written from the interface note, apart from the RTL. It drives the
receive bus and AXI, checks every header vector and response against the model, and
checks order on both ports. All runs together stay under 40 seconds in the simulator.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks and figures
   * - ``workload``
     - 2,240 64-byte packets of three lookups at line rate
     - no drops, every vector checked, and the activity for full-load power
   * - ``saturate``
     - 3,000 such packets, two starts in every beat; then 3,000 such packets evenly
       paced at 1.2 a cycle
     - ``FIGURE sustained_packets_per_kcycle``, at least 1,200; ``FIGURE
       sustained_drops``, 0
   * - ``latency``
     - lone packets of two and three lookups on a quiet link, from each segment, and
       segment-3 starts completed after gaps of 1, 2 and 5 beats
     - ``FIGURE lookup_round_trip_cycles``, at most 7
   * - ``quarter``
     - 560 packets at a quarter of line rate
     - activity for quarter-rate power, tiles woken from idle
   * - ``idle``
     - 2,000 cycles without packets, then a burst
     - activity for idle power, first windows after idle kept
   * - ``mixed``
     - 1,500 packets of mixed kinds, lengths and depths up to 8 lookups at line rate,
       with ``rx_valid`` gaps
     - every vector, ``FIGURE mixed_drops``
   * - ``tablewrite``
     - live changes of one entry under saturating traffic of deep headers, in-place
       rewrites of a live action word at line rate, and a stream of writes to an unused
       match word under saturation with eight-lookup headers
     - vectors of both the old and the new entry, each against the table version in
       force, ``FIGURE table_write_response_cycles``, at most 24
   * - ``resets``
     - each reset alone in mid-traffic, a core reset in each cycle of a transfer and
       of a table write, an AXI reset in each cycle of a table write, both together;
       ``rst_n`` falls at random offsets in the cycle, a few picoseconds before and
       after a rising edge among them, at minimum length and longer
     - SLVERR or no response as specified, the four banks equal after an AXI reset,
       vectors in order until the core enters reset, traffic taken again from the
       beat sampled at E(M+3) (*Clocks and resets* in the interface) without
       rewriting the tables (only a word whose write was cut), an access right after
       each reset
   * - ``errors``
     - runts, extra starts, framing errors, offset overrun, lookup limit, refused AXI
       accesses
     - drop and error counters, ``end`` codes, SLVERR cases
   * - ``axi``
     - every register, refused accesses, reads and writes in the same cycle, slow
       ``bready`` and ``rready``, counters through traffic
     - register map, reset values, write first, ready timing
   * - ``bist``
     - BIST from ``test_mode`` at reset (held high until the first BIST ends), then
       from ``CTRL`` under traffic, with table writes and register accesses while it
       waits and runs
     - ``DROP_DISABLED``, wait for retire, ``STATUS`` while running, SLVERR on table
       writes, register accesses served, every lookup misses afterwards
   * - ``order``
     - 2,600 packets of 1 to 8 lookups, so that retires come from every pair of
       columns in one cycle
     - allocation order on both ports, port 0 older, ``FIGURE order_dual_retires``
   * - ``cutwrite``
     - a table write of one entry under traffic, taken at the ports, whose response an
       AXI reset drops, with a core reset 3 to 12 cycles after the handshake; parsing
       enabled before the rewrite and again after it
     - no response to the cut write, only the cut word differs between banks, the
       rewrite gives the new word in every bank (review case RV-3)
   * - ``shortreset``
     - ``rst_n`` low for exactly 1 to 7 cycles and a glitch shorter than a period over
       one rising edge, each alone and with a 2-cycle AXI reset over it, in
       mid-traffic from a drawn start, with a register read or a table write starting
       in the first AXI cycle in which the slave sees the core out of reset; short
       resets right behind another; a read that waits through each short reset
     - the first beat taken is the one sampled at E(M+3), every counter cleared, BIST
       idle, ``parse_enable`` clear, the access answered as after a reset of full
       length, ready low while the slave sees the core in reset, then one window for
       each of the 40 contexts parsed with the tables kept
   * - ``shortreset`` (release 1.7 rows)
     - the power-up minimum of 8 cycles in mid-traffic and idle, a glitch and levels of
       1, 2, 4 and 8 cycles on an idle block, a one-edge core level with a 2-cycle AXI
       reset in each cycle of a register read and of a table write, levels of 1, 2 and
       8 cycles with the fall or the rise inside the synchronizer's window on either
       side of the edge, and a write in the first AXI cycle after the power-up resets
     - every gate open over its domain's span and closed on an idle block, the block
       running on when no edge samples the level, the first access after both resets
       answered as after a core reset alone

All fourteen runs pass on the RTL. Sign-off takes twelve runs from the design's
bench, so ``cutwrite`` and ``shortreset`` run in the second bench of both levels,
beside the clock-gate watch and, in ``make gate-checks``, a watch on the synchronizer's
output. ``make gate-checks-netlist`` runs them on the synthesized and final netlists.
A run that fails stands in ``tb/pending`` with its figure until it passes.

The tile has a bench of its own (``tb/prs_tile_tb.sv``), which drives its ports by the
rules of *Tile port timing* in the interface and is the tile's bench for sign-off. Its
nine runs are listed in *Spearfish-PRS integration notes*, *Tests of the tile*.

The project's own scripts cover what the sign-off command does not measure. They run
on the netlists of one stage of both levels, the routed ones for sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it checks
     - State
   * - Scan shift simulation
     - ``make scan-sim``
     - a random pattern through every chain in ``shift``, chains 0 to 7 through all
       eight tiles, with the length and polarity of the chain listing
     - passes
   * - Short core resets in scan
     - ``make scan-resets``
     - ``rst_n`` low for 1, 2 and 5 edges in shift and around a capture with
       ``test_mode`` high, against a reference capture, on the stage netlist with its
       chains; the capture edge alone on the synthesized netlists and the RTL
     - passes (R37)
   * - Short core resets in BIST
     - ``make bist-resets``
     - levels of 1, 2 and 5 cycles with E2 one edge before, at and after the rise of
       ``mbist_done``, from ``test_mode`` and from the AXI port, clean and with a
       planted fault, on the stage netlists, the synthesized netlists and the RTL
     - passes (R37)
   * - Four-state reset simulation
     - ``make reset-sim``
     - the top's RTL, then the tile and the top netlists, from an unknown state with
       both resets at minimum length, no control output unknown afterwards
     - passes
   * - Gated-flop and SLVT shares, gating levels
     - ``make gating``
     - flops behind a gate and SLVT cells over the tile and the top; every tile gate
       behind the root gate, each context's window and vector registers behind that
       context's gates, each bank's SRAM clocks through its stage gates
     - passes
   * - Floorplan and scan targets
     - ``scripts/check_floorplan.py``
     - utilization, keep-outs, pin sides, tile and SRAM orientations, channels, chains
       and routing layers, on the placed design
     - passes, and fails on a bad input (runs R05, R39)
   * - Flat timing
     - ``make flat-timing``
     - the top linked with every tile copy and each level's parasitics, setup at SS and
       hold at FF in both modes, with the worst paths across a tile's edge
     - passes
   * - Power ratios
     - ``make power``
     - idle and quarter-rate power against full load, at TT over each run's steady
       window on the top netlist with its tiles
     - passes
   * - IR summed
     - ``make ir-sum``
     - the top's drop at each tile's pins plus that tile's own drop, at most 2.4%, from
       the sign-off IR reports or the estimates where those are missing
     - passes
   * - Sampled inputs
     - ``make sampled-inputs``
     - every clock-gate enable and SRAM input that is sampled at a clock edge, traced
       to its launch points in each mode: a register or macro output of the same
       clock, an input timed against it, or a constant; an asynchronous port, also
       through a register's asynchronous pin, or a point it cannot classify fails
     - fails on the 1.1 top, passes on 1.2 and the tile; a planted netlist must fail on
       exactly its listed pins

The BIST simulation on the final netlist (``make bist-sim``), the gate watch, the reset
window runs, the parse-state gate proof, the spare report and the timing views of the
top (``make view-timing``) are the rest of ``make checks``. Each of these checks has at
least one ``[[fault]]`` entry in the sign-off configuration of its level, planted in a
copy of the project by a script or a patch under ``tests/faults``, so that sign-off's
``faults`` check shows it passing on a clean copy and failing on the planted one (runs
R39 and R40). The IR sum's fault reads the IR reports that ``make signoff`` keeps after
the top's run, so it runs only at a release.
