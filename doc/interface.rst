Spearfish-PRS interface
=======================

This note defines what is seen at the ports and registers of ``prs_top`` and at the
ports of the hardened tile ``prs_tile``. The bench and the reference model are written
from it. Sizes are given for ``CONTEXTS = 5``, the value the block is built with. Byte ``k`` of any bus is bits
``[8k+7:8k]``, and byte 0 is the first byte on the wire.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1,125 MHz (888.9 ps) at most. The block also runs at the
       requirements' 1,062.5 MHz (941 ps), with the same behaviour in cycles.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous. Synchronized inside the block on both
       edges.
   * - ``s_axi_aclk``
     - in
     - AXI clock, half of ``clk``: 562.5 MHz at 1,125 MHz. Divided from ``clk`` outside
       the block, so its rising
       edges coincide with every other rising edge of ``clk``.
   * - ``s_axi_aresetn``
     - in
     - AXI reset, active low, synchronous to ``s_axi_aclk``.

The synchronizer takes ``rst_n`` as data on both edges of the reset, so the core
enters reset and leaves it only on rising edges of ``clk``. Edges are counted where
``rst_n`` reaches the synchronizer, less than 50 ps after the pin in the routed block.
We call E0 the first rising edge of ``clk`` at which the synchronizer samples ``rst_n``
low, and N the number of edges in a row at which it samples it low. An edge that
``rst_n`` crosses inside the setup or hold window may be sampled either way.

The synchronized reset asserts at E1 and lasts M cycles, where M is N or 5,
whichever is larger. A stretcher behind the synchronizer holds it for the five cycles
that the core needs, so every low level that is sampled at all gives a full core reset.
This holds whenever the synchronized reset was deasserted at E0, which is the case at
any time after the block has left a reset. At power-up the stretcher's flops start at
random and may count cycles of a reset that the synchronizer's second stage only
seems to have begun, so there M may be as short as N (see the minimum lengths).
The top's registers take the reset at the M edges from E2 to E(M+1). The tiles take it
through two registers in the top and one in the tile, and the last tile registers sit
behind the tile's root clock gate, which opens one edge after the tile's reset
register falls. They take the reset at the edges from E6 to E(M+4). At E6 the whole
core is in reset at once, which no part leaves before that edge.

Every clock gate is held open while the registers behind it take the reset, whatever
state the block starts from. For any low level that gives a reset, a glitch and the
first reset after power-up included, the gates pass these edges of ``clk``:

.. list-table:: Clock gates held open by a core reset
   :header-rows: 1

   * - Gates
     - Edges passed
   * - In the top, outside the AXI slave
     - E2 to E(M+1)
   * - In a tile, all behind the root gate
     - E6 to E(M+4)
   * - The root gate of each tile
     - E6 to E(M+4)
   * - In the AXI slave
     - none

Two edges next to these spans may also open. A gate in a tile has its enable set at
E5 already, when the root gate passes no edge, and the root gate also passes E(M+5),
one edge after the tile's reset register rises. The gates of the AXI slave are held
open instead at every edge of ``s_axi_aclk`` at which ``s_axi_aresetn`` is low. On an
idle block, with no beat on the receive bus and no AXI transfer, every gate is closed at
each other edge, before the reset reaches it and after it.

.. list-table:: Synchronized reset for each low level of ``rst_n``
   :header-rows: 1

   * - Low level of ``rst_n``
     - Edges sampled low (N)
     - Synchronized reset (M cycles)
     - Outcome
   * - Spans no rising edge
     - 0
     - none
     - Ignored. The block runs on.
   * - Spans one edge (a glitch shorter than a period, or a one-cycle pulse)
     - 1, or 0 when the edge falls in the window
     - 5, or none
     - A full core reset, or none
   * - L cycles, 2 to 5
     - L - 1 to L + 1
     - 5 or 6
     - A full core reset
   * - L cycles, 6 or more
     - L - 1 to L + 1
     - N
     - A full core reset, as in release 1.4

Until the synchronized reset asserts the block runs on: beats are taken, and header
vectors may still leave, each for the next packet in order. Packets that have not left
by then are lost, and no header vector leaves for them. ``rst_n`` acts only while
``clk`` runs.

Minimum reset lengths:

* ``rst_n`` must stay low for at least 8 cycles of a running ``clk`` at power-up. The
  whole core must be in reset at once before any part of it leaves reset, and the last
  tile registers take the reset four edges after the top's, so the synchronized reset
  must last 5 cycles. At power-up the stretcher may not add to a low level of N edges,
  and N is at least L - 1 for a level of L cycles, so 6 cycles of ``rst_n`` are needed
  and 8 leave two in hand. A scan test that starts from power-up needs this reset too,
  or the core reset stays unknown in a four-state simulation.
* After the block has left a reset, a low level that the synchronizer samples at one
  edge is enough. A level of 2 cycles always holds one edge that is clear of the
  synchronizer's window, so it always gives a full reset, and a shorter one gives a
  full reset or none, never a partial one. Five cycles is exactly what the core needs,
  with none in hand, because the stretcher uses the four flops that the spare cells
  beside the synchronizer hold. A level of 6 cycles or more gives the same reset as in
  release 1.4, so the 8 cycles that release 1.4 asked for at every reset still serve.
* ``s_axi_aresetn`` must stay low for at least 2 cycles of ``s_axi_aclk``.

A core reset alone clears every context, queue, window, lane and counter, the open
packet and the BIST controller, and sets the registers in the core domain to their
reset values (``parse_enable`` is cleared). The SRAM contents are kept, so software
sets ``parse_enable`` again without writing the tables. There are three exceptions:

* A table write that the reset cuts is answered SLVERR, and may have reached some banks
  and not others.
* A table write whose response an AXI reset dropped, shortly before a core reset, may
  also have reached only some banks. Software writes again every table write that it
  has not seen answered OKAY.
* A BIST that the reset stops leaves the tables partly overwritten, and a BIST started
  by ``test_mode`` at the release zeroes them.

The receive bus is ignored while the core is in reset. The synchronized reset ends at
E(M+1), and the first beat taken is the one sampled at E(M+3). When the stretcher sets
the end, that edge does not depend on when ``rst_n`` rises. Otherwise it is the fourth
rising edge of ``clk`` at which ``rst_n`` is high, or the fifth when ``rst_n`` rises
within the setup or hold window of the first of those edges. Earlier beats are ignored.

While the AXI side sees the core in reset, ``s_axi_awready`` and ``s_axi_arready`` are
low, and a transfer that was already accepted is answered with SLVERR. A table write
answered SLVERR because of a core reset may have reached some banks and not others, so
the word can differ between banks. Software must write it again before it sets
``parse_enable``. Because ``parse_enable`` is clear after a core reset, no lookup sees
the difference.

An AXI reset alone returns the AXI slave to idle and drops any transfer in progress
without a response. A register or table write that the core has already taken is
completed in all four banks, and its response is discarded. Parsing goes on.

Each side sees the other's reset through a register clocked in the source domain. The
AXI slave reads ``core_in_reset``, a core-domain register that is set while the
synchronized core reset is asserted. The core never samples ``s_axi_aresetn`` and sees
an AXI reset alone only as the slave's request to it (``hs_req``) falling.

A reset that the stretcher lengthens looks to the AXI side like a reset of 5 cycles.
``core_in_reset`` is set from E2 to E(M+2), so the slave sees it at two or three of its
edges, and only the top's logic stands behind the slave. During that time no transfer
is accepted, and a transfer accepted before it is answered SLVERR, as for any core
reset. Two resets with one cycle between them are two resets to the slave, and a
transfer that it accepts in the gap is answered SLVERR. An access that starts in the first AXI cycle in which the slave sees the core
out of reset is accepted and answered as after a reset of full length. A register
read returns the reset value, and a table write is answered OKAY once all four banks
hold the word.

When both resets come together, a transfer in progress is dropped without a response,
or answered OKAY or SLVERR if its response leaves before the AXI reset. The first
access that starts in the first AXI cycle in which the slave sees the core out of
reset, with the AXI reset ended, is answered as after a core reset alone.

After either reset ends, the first access may start in the first AXI cycle. After an
AXI reset alone the slave passes no request to the core for 12 AXI cycles, so the first
response comes no earlier than that, except for a transfer refused for its alignment or
strobes.

Receive bus
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``rx_valid``
     - in
     - The beat is valid. Data and flags are ignored when it is low.
   * - ``rx_data[1023:0]``
     - in
     - 128 bytes, four 32-byte segments. Segment ``i`` is bytes ``32i`` to ``32i+31``.
   * - ``rx_sop[3:0]``
     - in
     - A packet starts at the first byte of segment ``i``.
   * - ``rx_eop[3:0]``
     - in
     - A packet ends inside segment ``i``.

The bus has no backpressure. ``rx_valid`` may be low inside a packet, and between a
start in segment 3 and the rest of that packet. A legal packet is at least 64 bytes
long, so a legal beat holds at most two starts.

Window rules:

* A start in segment 0, 1 or 2 takes its 64-byte window from segments ``s`` and
  ``s+1`` of the same beat.
* A start in segment 3 keeps that segment, and its window is completed by segment 0
  of the next valid beat. Invalid beats in between change nothing.
* A start whose end flag is in the same segment is a runt. It is dropped and counted
  in ``DROP_RUNT``. It opens no packet and takes its own end flag with it.
* Starts after the second in one beat are dropped and counted in ``DROP_EXTRA_START``
  only, runts among them. Such a start opens no packet and takes its end flag with it.
* A start while a packet is open, a runt included, counts in ``ERR_FRAMING`` and closes
  the open packet. A start that is not a runt is then taken as a normal start. An end
  flag with no open packet counts in ``ERR_FRAMING`` and is ignored.
* A held window with two new starts in segments 0 to 2 of the completing beat can only
  come from illegal traffic. The held window and the older new start are kept, and the
  younger is dropped and counted in ``DROP_EXTRA_START``.
* Every window holds 64 valid bytes.

At most two windows are formed in one cycle. A window completed from a held segment 3
is older than the windows of the beat that completes it, and within a beat the lower
segment is older.

Header-vector ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``hv0_valid``
     - out
     - A header vector is on ``hv0_data``.
   * - ``hv0_data[207:0]``
     - out
     - Header vector. Zero when ``hv0_valid`` is low.
   * - ``hv1_valid``
     - out
     - A header vector is on ``hv1_data``. Never high unless ``hv0_valid`` is high.
   * - ``hv1_data[207:0]``
     - out
     - Header vector. Zero when ``hv1_valid`` is low.

Vectors leave in the order in which their windows were dispatched. When both ports are
valid, port 0 carries the older packet. A dropped window never gives a vector.

.. list-table:: Header vector
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[191:0]``
     - ``vector``
     - Extracted bytes, appended in order from byte 0. Bytes not written are zero.
   * - ``[199:192]``
     - ``state``
     - Parse state when the parse ended.
   * - ``[203:200]``
     - ``lookups``
     - Lookups performed (results received, hits and misses).
   * - ``[206:204]``
     - ``end``
     - 0 final state, 1 miss, 2 offset past the window, 3 lookup limit.
   * - ``[207]``
     - ``truncated``
     - An extraction did not fit in the 24 bytes of ``vector``.

Parse rules
-----------

A window is parsed in a context. It starts with ``state = START_STATE``,
``offset = START_OFFSET``, no lookups and an empty vector.

1. If ``offset > 62`` the parse ends with ``end = 2``.
2. Otherwise a 24-bit key is formed. Key byte 0 (bits ``[7:0]``) is the state, key
   byte 1 (bits ``[15:8]``) is window byte ``offset`` and key byte 2 (bits ``[23:16]``)
   is window byte ``offset + 1``.
3. The lookup returns a hit and an action word, or a miss. Either counts as a lookup.
4. On a miss the parse ends with ``end = 1``. The state is left as it was.
5. On a hit, ``length`` bytes starting at window byte ``offset + extract_offset`` are
   appended to the vector. Window bytes past byte 63 read as zero. Bytes that do not fit
   in 24 bytes are lost, and ``truncated`` is set. Then ``state = next_state`` and
   ``offset = offset + shift``.
6. The parse ends with ``end = 0`` if ``final`` is set, else with ``end = 3`` if the
   lookup count has reached the limit, else it continues at step 1.

The lookup limit is ``MAX_LOOKUPS``, taken as 1 when it is 0 and as 8 when it is over 8.
``START_STATE``, ``START_OFFSET`` and ``MAX_LOOKUPS`` are read when a window is loaded
into its context.

Lookup tables
-------------

Each of the four banks emulates a 32-entry TCAM over the 24-bit key. Match SRAM ``j``
(``j`` = 0, 1, 2) has 256 words of 32 bits, and bit ``e`` of word ``v`` is set when
entry ``e`` accepts the value ``v`` in key byte ``j``. An entry matches when its bit is
set in all three words that the key addresses. The lowest matching entry wins and
selects its action word. No matching entry is a miss.

.. list-table:: Action word (32x46 SRAM)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - ``next_state``
     - State after this lookup.
   * - ``[13:8]``
     - ``shift``
     - Bytes added to the offset.
   * - ``[19:14]``
     - ``extract_offset``
     - First byte to extract, counted from the current offset.
   * - ``[23:20]``
     - ``length``
     - Bytes to extract, 0 to 8. Values over 8 are taken as 8.
   * - ``[24]``
     - ``final``
     - The parse ends after this lookup.
   * - ``[45:25]``
     - reserved
     - Written as zero, not used.

To write a ternary entry (``value``, ``mask``) for key byte ``j``, software sets bit
``e`` in every word ``v`` of match SRAM ``j`` with ``v & mask == value & mask``, and
clears it in the others.

Tables are written through the AXI port. One AXI write updates the same word in all
four banks. Each bank is written in a cycle in which the lookup allocator has left it
idle. After 8 cycles of waiting, the remaining banks are held idle for one cycle and
written then. The write response is sent after all four banks hold the word.
``s_axi_bvalid`` rises at most 24 core cycles (12 AXI cycles) after the cycle in which
``AW`` and ``W`` are taken, or after the end of the hold that follows an AXI reset,
whichever is later. This holds under any lookup load, and the core takes at most 16 of
those cycles.

A lookup that overlaps a table write may see the old or the new word, independently in
each bank. To change an entry that is in use, software first clears the entry's bit in
one match word, which disables it, then rewrites its action word and other match words,
and sets the bit last. Each step is complete in all banks when its response arrives.

AXI4-Lite port
--------------

The slave has 32-bit data and a 16-bit byte address. It has no ``AxPROT`` inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     - Write address channel.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - Write data channel.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - Write response channel.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     - Read address channel.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - Read data channel.

The slave handles one transfer at a time. A write waits, and can be taken, once both
``AW`` and ``W`` are valid. When a write and a read are both waiting in the same
cycle, the write goes first. The slave raises ``awready`` and ``wready`` together for
one cycle when it takes a write, and ``arready`` for one cycle when it takes a read. It
keeps every ready low until the response of the previous transfer has been taken.

Responses are OKAY (0) or SLVERR (2). SLVERR is returned, with no effect, for an
address outside the map, a read of a write-only address, a write to a read-only
address, a write whose ``wstrb`` is not ``4'b1111``, an address that is not a multiple
of 4, a table write while BIST runs or waits to run, and a transfer open while the
core enters reset. A read with SLVERR returns zero data.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x50525331``.
   * - ``0x0004``
     - ``CTRL``
     - RW
     - ``[0]`` ``parse_enable`` (reset 0). ``[1]`` ``bist_start``: writing 1 starts BIST;
       reads as 0.
   * - ``0x0008``
     - ``PARSE_CFG``
     - RW
     - ``[7:0]`` ``START_STATE`` (reset 0), ``[13:8]`` ``START_OFFSET`` (reset 12),
       ``[19:16]`` ``MAX_LOOKUPS`` (reset 4).
   * - ``0x000C``
     - ``STATUS``
     - RO
     - ``[0]`` BIST waiting or running, ``[1]`` BIST done, ``[2]`` BIST fail, ``[3]`` a context is
       busy, ``[4]`` a table write is in progress. Bits 1 and 2 read as ``mbist_done`` and
       ``mbist_fail``. A core reset clears bits 0 to 2, and bit 0 is set again when
       ``test_mode`` starts BIST after the reset.
   * - ``0x0010``
     - ``BIST_FAIL_MAP``
     - RO
     - Bit ``4b+j`` is set when BIST found a fault in bank ``b``, SRAM ``j`` (``j`` = 3
       is the action SRAM). Reset 0, and cleared by every core reset.
   * - ``0x0040``
     - ``RX_STARTS``
     - RO
     - Starts seen on valid beats, runts and extra starts included.
   * - ``0x0044``
     - ``WINDOWS``
     - RO
     - Windows dispatched to a context.
   * - ``0x0048``
     - ``DROP_NO_CONTEXT``
     - RO
     - Windows dropped because no tile had a free context.
   * - ``0x004C``
     - ``DROP_DISABLED``
     - RO
     - Windows dropped because ``parse_enable`` was clear, whether or not a context was
       free.
   * - ``0x0050``
     - ``DROP_RUNT``
     - RO
     - Runt starts dropped.
   * - ``0x0054``
     - ``DROP_EXTRA_START``
     - RO
     - Starts dropped because two starts came before them in the beat.
   * - ``0x0058``
     - ``ERR_FRAMING``
     - RO
     - Starts inside an open packet and ends outside one.
   * - ``0x005C``
     - ``VECTORS``
     - RO
     - Header vectors delivered.
   * - ``0x0060``
     - ``LOOKUPS``
     - RO
     - Lookups granted to a bank.
   * - ``0x0064``
     - ``END_MISS``
     - RO
     - Vectors delivered with ``end = 1``.
   * - ``0x0068``
     - ``END_OVERRUN``
     - RO
     - Vectors delivered with ``end = 2``.
   * - ``0x006C``
     - ``END_LIMIT``
     - RO
     - Vectors delivered with ``end = 3``.
   * - ``0x1000`` to ``0x13FC``
     - ``MATCH0``
     - WO
     - Match SRAM 0 (key byte 0, the state), word ``(address - 0x1000) / 4``.
   * - ``0x1400`` to ``0x17FC``
     - ``MATCH1``
     - WO
     - Match SRAM 1 (key byte 1).
   * - ``0x1800`` to ``0x1BFC``
     - ``MATCH2``
     - WO
     - Match SRAM 2 (key byte 2).
   * - ``0x2000`` to ``0x207C``
     - ``ACTION``
     - WO
     - Action word ``(address - 0x2000) / 4``, bits ``[24:0]``. Bits ``[31:25]`` of
       the data are ignored and the reserved SRAM bits are written as zero.

Bits not named read as 0.

Every window formed is counted once, in ``WINDOWS``, ``DROP_NO_CONTEXT`` or
``DROP_DISABLED``. A window that arrives while ``parse_enable`` is clear and no context
is free counts in ``DROP_DISABLED`` only.

Counters are 32 bits, wrap, and are cleared by a core reset. Counter and status reads
return the value in the core domain at the time the core takes the read.

Memory BIST
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``test_mode``
     - in
     - When high as ``rst_n`` is released, BIST starts after reset. It is sampled in
       the core's first cycle out of reset, at E(M+2) in the terms of the reset section
       (the third rising edge of ``clk`` after ``rst_n`` rises when the reset is not
       stretched, the fourth when the rise falls in the synchronizer's setup or hold
       window), and must be held high until then. Holding it high afterwards
       starts no further BIST. Held low in functional use.
   * - ``mbist_done``
     - out
     - The last BIST has finished. Cleared by a core reset and when the March test
       starts, after the wait for idle.
   * - ``mbist_fail``
     - out
     - The last BIST found a fault. Valid while ``mbist_done`` is high, else 0.

BIST runs a March C- test (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with
solid data on all 16 SRAMs at once. Starting BIST clears ``parse_enable``, so new
windows are dropped and counted in ``DROP_DISABLED``. BIST waits until every context
has retired and no table write is in progress, then runs, and leaves every SRAM at
zero: every lookup then misses until the tables are written again. A ``bist_start``
written while BIST waits or runs is ignored, and so is a write of 1 to ``parse_enable``,
which stays clear until BIST has finished. A ``CTRL`` write with both ``bist_start`` and
``parse_enable`` set starts BIST, when none is waiting or running, and leaves
``parse_enable`` clear. A table write during BIST, or while it waits, is
answered SLVERR. Register and counter accesses go on during BIST.

A core reset stops BIST and clears its controller at E2, the first edge at which the
top's registers take the reset. We call D the edge at which ``mbist_done`` would rise
without the reset:

.. list-table:: Core reset in the last cycles of BIST
   :header-rows: 1

   * - Reset reaches the top
     - ``mbist_done``
   * - E2 before D
     - Stays low.
   * - E2 at D
     - Stays low. The reset wins over the end of the March.
   * - E2 after D
     - High from D to E2 - 1, low from E2.

``mbist_fail`` follows ``mbist_done`` as always, so a fault that the stopped BIST found
is not reported. ``STATUS[2:1]`` and ``BIST_FAIL_MAP`` read as zero after the reset,
until a new BIST reports. When ``test_mode`` is still high at E(M+2), a new BIST starts
there and runs a whole March, which ends as after any start from ``test_mode``, and
``STATUS[0]`` reads 1 until then. Otherwise no BIST starts and ``STATUS[0]`` reads 0
until software writes ``bist_start``. This holds for a BIST started from either side.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Shift enable, 0 in functional use. Also opens every clock gate.
   * - ``scan_in[11:0]``
     - in
     - Chain inputs. Chains 0 to 7 pass chain ``i`` of each tile in turn, chains 8 to
       10 hold the top's ``core_clk`` flops, chain 11 its ``axi_clk`` flops.
   * - ``scan_out[11:0]``
     - out
     - Chain outputs. Not defined while ``scan_en`` is 0.

In shift mode both clocks run at 10 ns and ``scan_en`` is 1. The chains are stitched
after placement. The reset synchronizer's two flops are not on a chain, and the
stretcher's four flops are. The chain listing of the layout gives their places, and in
release 1.6 they are on chains 9 and 10.

With ``rst_n`` high, the reset that reaches the core in shift and in capture is
deasserted, as in functional use. The stretcher's flops then hold pattern data, but
they act on the synchronized reset only while it is asserted, so no pattern shifted
through them resets the core. ``rst_n`` should be held high while ``scan_en`` is 1. A
reset asserted then ends only when the shifted value in the last stretcher flop reads
as four cycles held, so its length is not defined until ``scan_en`` falls. Counted from
that fall, it ends at most 5 cycles after ``rst_n`` is high. The stretcher clears its flops at the
first edge with ``scan_en`` low at which the synchronized reset is deasserted, so a
low level of ``rst_n`` after a scan test acts as at any time after a reset.

A low level of ``rst_n`` while ``scan_en`` is 1 leaves the chains as they are. Every
chain flop takes its scan input, so the pattern shifts through with the length and
polarity that it has with ``rst_n`` high. The synchronized reset asserts at E1 as in
functional use, and the top's registers take it only at capture edges. For a capture
of one edge C with ``test_mode`` high:

.. list-table:: Core reset at a capture
   :header-rows: 1

   * - Low level of ``rst_n``
     - Capture at C
   * - First sampled at C or at C - 1
     - As without the reset, because E2 is a shift edge.
   * - Sampled at C - 2, so that E2 is C
     - The top captures in reset.
   * - Ended before C - 2, in the load
     - In reset or not, as the pattern decides. The reset lasts until the last
       stretcher flop holds the value that reads as four cycles held. A pattern that
       keeps the other value in that flop keeps the reset through the whole load.

The top captures either as without a reset or with every register that takes the
core reset at its reset value, never a mix, and the chains unload the capture
unchanged. Only chains 8 to 10 hold such registers. The tiles take their reset from
the top's tile reset registers, which are on those chains too, so a tile captures as
the pattern loads these registers and not as ``rst_n`` is. The next capture after a
level in the first two rows falls under the third row.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two windows in one cycle
     - The older goes to the next tile in round-robin order that has a free context, the
       younger to the next such tile after it. The younger never goes to the older's
       tile, even when that tile has two free contexts. A window that finds no tile is
       dropped and counted in ``DROP_NO_CONTEXT``.
   * - Two vectors retire in one cycle
     - They come from different tiles. Port 0 carries the older one.
   * - Table write against a lookup
     - The lookup sees the old or the new word in each bank. Lookup load does not delay
       the write response past its bound.
   * - ``parse_enable`` or ``PARSE_CFG`` written against windows
     - A window whose beat is sampled before the edge at which ``AW`` and ``W`` are
       taken uses the old value. One sampled at or after the edge at which
       ``s_axi_bvalid`` rises uses the new. Windows in between take either.
       ``parse_enable`` splits them at one point, and windows of one beat or of
       neighbouring beats may take a ``PARSE_CFG`` change out of order.
   * - AXI read and write in the same cycle
     - The write goes first.
   * - BIST against traffic
     - New windows are dropped while BIST is pending or running; windows already in
       contexts finish and retire before BIST starts. The vectors of the last of them
       may still leave on the header-vector ports after BIST has started.
   * - BIST against AXI
     - Table writes get SLVERR; register reads and writes go on.
   * - Core reset in mid-transfer
     - The open AXI transfer gets SLVERR. A table write may then differ between banks
       until it is written again.
   * - AXI reset in mid-transfer
     - No response. A write that the core has taken completes in all banks.

Tile ports (``prs_tile``)
-------------------------

The tile is a hardened partition, instantiated eight times. All its signal pins sit on
the spine edge. ``C`` is ``CONTEXTS`` and ``K`` is 3 (context index width).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock; synchronous reset, active low, registered in the top.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - Eight scan chains. ``scan_out`` is zero in the RTL.
   * - ``wake``
     - in
     - Opens the tile's root clock gate one cycle ahead of a load.
   * - ``win0_data[511:0]``, ``win1_data[511:0]``
     - in
     - The two broadcast windows.
   * - ``load0[C-1:0]``, ``load1[C-1:0]``
     - in
     - One-hot: load window 0 or window 1 into that context in this cycle. The two
       never name the same context.
   * - ``cfg_start_state[7:0]``, ``cfg_start_offset[5:0]``, ``cfg_max_lookups[3:0]``
     - in
     - Parse settings, read on a load. ``cfg_max_lookups`` is already clamped to 1..8.
   * - ``req_valid``, ``req_ctx[K-1:0]``, ``req_key[23:0]``
     - out
     - Lookup request, straight from the request register. Only with a credit.
   * - ``req_credit``
     - in
     - One queue entry was freed in the top. The tile starts with 4 credits.
   * - ``res_valid``, ``res_ctx[K-1:0]``, ``res_hit``, ``res_action[24:0]``
     - in
     - Lookup result, taken into the result register. ``res_valid`` also steers the
       vector fill count in the same cycle.
   * - ``ctx_done[C-1:0]``
     - out
     - The context has ended its parse and waits for retire.
   * - ``ret_valid``, ``ret_ctx[K-1:0]``
     - in
     - Retire this context. Its vector is on ``hv_data`` in the next cycle, and the
       context is free from that cycle on.
   * - ``hv_data[207:0]``
     - out
     - Header vector of the retired context, one cycle after ``ret_valid``; zero in
       every other cycle.

Tile port timing
~~~~~~~~~~~~~~~~

The top drives the tile's inputs from registers and obeys the rules below. The tile's
own bench checks the tile against them, with a model of the spine in their place.

* **Reset.** ``rst_n`` low for at least 3 cycles resets every flop of the tile. The tile
  registers ``rst_n``, so its reset ends one cycle after ``rst_n`` rises, and loads,
  results and retire commands are taken from the second cycle in which ``rst_n`` is
  high. When the reset ends, ``req_valid``, ``ctx_done`` and ``hv_data`` are zero,
  ``req_ctx`` and ``req_key`` are zero until the first request, and the tile holds 4
  credits. Outputs are not defined while the reset is in effect.
* **Load.** ``wake`` is high in the cycle before every load strobe, and may stay high.
  A context is loaded only while it is free: after reset, and from the cycle after its
  ``ret_valid``. The parse settings are read in the cycle of the load.
* **Requests.** ``req_valid`` is high for one cycle for each request, with ``req_ctx``
  and ``req_key``. A request is made only while the tile holds a credit. It spends one,
  and each ``req_credit`` pulse returns one. In every cycle without a request,
  ``req_ctx`` and ``req_key`` keep the values of the last request, so the wires to the
  spine do not toggle.
* **Grants and results.** The top queues the requests of each tile in order and grants
  the head in some cycle G, no earlier than the cycle after its ``req_valid`` and at
  most one a cycle. ``req_credit`` is high in cycle G+1, and the result of that request
  is on ``res_valid``, ``res_ctx``, ``res_hit`` and ``res_action`` in cycle G+3. So the
  results come back in the order of the requests, each exactly two cycles after its
  credit, which the tile's root gate relies on. Without contention a request in cycle R
  is granted in R+1 and its result is in the result register at the end of R+5, the
  5-cycle lookup loop. ``res_action`` holds bits ``[24:0]`` of the action word and is
  read only on a hit.
* **Pick order.** A context is ready from the cycle after its load, and again after a
  result whose parse goes on when the tile could not issue its next key at once. In a
  cycle in which the tile holds a credit, a hit in the result register whose parse goes
  on issues that context's next key, and req_valid follows one cycle later. A hit whose
  parse ends issues nothing in that cycle. Otherwise the tile issues for a ready
  context in round-robin order: the lowest-numbered ready context above the last one
  issued in this way, else the lowest-numbered ready one. After reset the order
  starts at context 0. An issue from the result register does not move this order,
  and a miss in the result register does not hold back an issue from the ready
  contexts. After a load into a tile whose root gate is closed, the first issue can
  come one cycle later, while the gate opens.
* **Done and retire.** ``ctx_done`` rises when the parse ends: in the cycle after a
  load with start offset 63, and two cycles after the ``res_valid`` of the result that
  ends the parse, hit or miss. After a hit the vector takes its last bytes at the end
  of the cycle in which ``ctx_done`` rises, so ``ret_valid`` for that context must
  come in a later cycle. ``ctx_done`` stays high until the cycle of ``ret_valid`` and
  is low from the next cycle. The top retires done contexts in the order in which they
  were loaded, at most one a cycle, with ``ret_valid`` and ``ret_ctx``, at the
  earliest two cycles after ``ctx_done`` rises. The record of that context is on
  ``hv_data`` in the next cycle, in the format of the header vector, and ``hv_data`` is
  zero in every other cycle.
