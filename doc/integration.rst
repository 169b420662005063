Spearfish-PRS integration notes
===============================

``prs_top`` is the header parser of one 800GbE port, a hard block in ASAP7 with eight
hardened parser tiles (``prs_tile``) inside, and the chip places 64 copies of it, one
per switch port. These notes give what the chip team needs around each copy. Ports and
registers are defined in *Spearfish-PRS interface*, and the derivations are in
*Spearfish-PRS design plan*. Every measured figure names the run it comes from, and the
runs are listed in *Runs*.

Hand-off set
------------

``make handoff`` routes both levels, writes their views and copies the set into
``build/handoff``, one folder per level. ``MANIFEST.tsv`` lists every file with its
SHA-256, its size, the file it was copied from and the command that wrote it, and
``SHA256SUMS`` can be checked with ``sha256sum -c``. The target fails, naming each
file, when any of them is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, streamed from the final DEF; the top's GDS holds the tiles' own
   * - ``LEVEL.v``, ``LEVEL.def``
     - final netlist and DEF, scan chains stitched
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views at each corner, from the routed database and its extracted wires
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - extracted wires, one extraction for each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the two modes

In release 1.6 both levels are laid out afresh from the RTL at the 1,125 MHz grade. The
outlines, the pin edge and pin layers, the routing layers, the grid and the bumps are
those of release 1.5, so a chip floorplan made with 1.5's abstracts stands, while the
pin positions of the new abstracts must be taken again. Releases 1.2 and 1.5 were
metal-only ECOs on the release before them.

The kit has one set of extraction rules, so the three SPEF files of a level hold the
same values until rules of a corner's own are given (``RC_RULES_SS``, ``RC_RULES_TT``,
``RC_RULES_FF``). The top's abstract and timing views are written by the same rule as
the tile's, one corner in each session.

Floorplan and pins
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Block outline
     - 413.586 x 214.92 um (88,888 um²)
   * - Tiles
     - eight, 95.904 x 57.51 um each, two rows of four facing a central spine
   * - Spine
     - 413.586 x 99.9 um, from y = 57.51 to 157.41 um, holding the top's logic and the
       16 SRAMs
   * - Supply
     - one VDD and one VSS, no power domains

.. list-table:: Block pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West, spine part
     - ``clk``, ``rst_n``, ``rx_valid``, ``rx_data``, ``rx_sop``, ``rx_eop``
     - 1,035
     - M4 and M6
   * - East, spine part
     - ``hv0_*``, ``hv1_*``, ``s_axi_*``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``mbist_done``, ``mbist_fail``
     - 562
     - M4 and M6
   * - North and south
     - none
     - 0
     -

The pins sit along the 95.9 um of each spine edge that starts 2 um in from its corners,
clear of the M6 supply straps. The receive bus should come from a MAC west of the block
and the header vectors should leave toward the match-action pipeline east of it,
because the port budgets below assume those neighbours.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Functional
     - Shift
   * - ``clk``
     - ``core_clk``
     - 1,125 MHz (888.9 ps); 1,062.5 MHz (941 ps) also met
     - 100 MHz (10 ns)
   * - ``s_axi_aclk``
     - ``axi_clk``
     - 562.5 MHz (1,777.8 ps); 531.25 MHz (1,882 ps) with the slower core clock
     - 100 MHz (10 ns)

``s_axi_aclk`` must be divided from the same source as ``clk`` outside the block, with
its rising edges on every other rising edge of ``clk`` at the block's pins. The block
times the two as related clocks and has no synchronizer between them, so they must
never come from unrelated sources. In the worst phase a path between them gets one
core period, and any offset between the two clocks at the pins comes out of those
paths. Inside, the AXI tree is delayed to 15 ps before the core tree's mean arrival.

From release 1.9 the top's core clock runs from ``clk`` along a designed trunk on the
spine's centre line, on M6 and M7 at double width and spacing: a root buffer beside the
pin, a feeder, a centre node and two half nodes, and under each tile column a tap for
the two tiles' clock pins and a tap for the top's own registers, with the tool's tree
below the latter (*Clock distribution* in the plan). The tiles' clock pins see the clock
at about 221 ps at SS, and the top's registers at about 393 ps, 55 ps ahead of the
tiles' registers on purpose, because the deep paths run into the tiles.

The block is signed off at the 1,125 MHz grade. It may run at any slower core clock
down to the requirements' 1,062.5 MHz with the same behaviour in cycles, and the same
layout timed flat at 941 ps has +93.8 ps of setup slack (R55). Every latency is a
count of core cycles: the lookup round trip is 5
cycles (4.44 ns at 888.9 ps), and the BIST takes 2,562 cycles. The AXI clock is half
the core clock, 562.5 MHz at the grade.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Minimum low time
   * - ``rst_n``
     - active low, asynchronous, synchronized inside on both edges
     - 8 ``clk`` cycles at power-up, with ``clk`` running; after the block has left a
       reset, a low level sampled at one edge (2 cycles always are)
   * - ``s_axi_aresetn``
     - active low, synchronous to ``s_axi_aclk``
     - 2 ``s_axi_aclk`` cycles

Either reset may be asserted alone. A core reset clears the parser but keeps the table
contents, so after a core reset alone software only sets ``parse_enable`` again. The
core enters reset at the second or third ``clk`` edge after ``rst_n`` falls, and until
then vectors may still leave, in order. From release 1.5 the synchronized reset lasts
at least 5 cycles, the length that the whole core needs, however short the low level
was, so a glitch on ``rst_n`` gives a full reset or none. At power-up the stretcher's
flops start at random, which is why the first reset still needs 8 cycles. An AXI reset alone leaves parsing running. The first AXI access may start
in the first AXI cycle after either reset ends. After an AXI reset the slave holds back
its request to the core for 12 AXI cycles, so the first transfer is answered no earlier
than that, except for a transfer refused for its alignment or strobes. After ``rst_n``
rises, the beat at the fourth ``clk`` edge is the first taken, or the one at the fifth
when ``rst_n`` rises within the setup or hold window of the first edge. A table write
answered SLVERR because of a core reset, or left without a response by an AXI reset
just before a core reset, must be written again before ``parse_enable`` is set, because
the banks may differ. Every other word is kept. ``test_mode`` must be low when ``rst_n``
is released in functional use, because ``test_mode`` high at release starts BIST.

Port timing
-----------

Budgets are the delay outside the block, counted from the mean clock arrival at the
block's port registers, so the block's clock insertion delay is not part of them. The
port registers of the top sit within 15.9 ps of that mean (R17).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Driver or load assumed
     - Registers at the port
   * - ``rx_valid``, ``rx_data``, ``rx_sop``, ``rx_eop``
     - ``core_clk``
     - 376 ps input
     - ``BUFx4_ASAP7_75t_R`` driver
     - receive pin registers of the ingress, one per bit, free-running
   * - ``hv0_*``, ``hv1_*``
     - ``core_clk``
     - 424 ps output
     - 20 fF
     - output registers of the two retire ports
   * - ``s_axi_*``
     - ``axi_clk``
     - 941 ps input and output
     - ``BUFx4_ASAP7_75t_R`` driver, 10 fF
     - the AXI slave's control, ready, response and read data registers
   * - ``test_mode``
     - ``core_clk``
     - 470 ps input
     - ``BUFx4_ASAP7_75t_R`` driver
     - BIST controller, sampled in the first cycle after reset
   * - ``mbist_done``, ``mbist_fail``
     - ``core_clk``
     - 470 ps output
     - 10 fF
     - BIST controller's done and fail-map registers
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 470 ps input and output
     - ``BUFx4_ASAP7_75t_R`` driver, 10 fF
     - first and last flop of each chain
   * - ``scan_en``
     - ``core_clk``
     - none in functional use, where it is held at 0; 3.0 ns input in shift, at 10 ns
     - ``BUFx4_ASAP7_75t_R`` driver
     - the scan-enable pins of every scan flop and clock gate, at both levels
   * - ``rst_n``
     - none
     - asynchronous, no input delay, bounded to one core period (888.9 ps) into the
       synchronizer
     - ``BUFx4_ASAP7_75t_R`` driver
     - reset synchronizer
   * - every port, in shift
     - both
     - 3.0 ns input and output at 10 ns
     - ``BUFx4_ASAP7_75t_R`` driver, 10 fF
     -

``test_mode`` and ``scan_en`` are held at 0 in functional use. ``scan_en`` is a
constant in the functional mode's timing and changes only in shift, where sign-off and
flat timing time it as data, from its last shift edge to the capture edge and back,
into every scan flop and clock gate of the top and the tiles. Software reaches the
block only through the AXI port.

.. list-table:: Registers behind the AXI port
   :header-rows: 1

   * - Address
     - Name
     - Use at bring-up
   * - ``0x0000``
     - ``ID``
     - reads ``0x50525331``
   * - ``0x0004``
     - ``CTRL``
     - ``parse_enable`` and ``bist_start``
   * - ``0x0008``
     - ``PARSE_CFG``
     - start state, start offset and lookup limit
   * - ``0x000C``
     - ``STATUS``
     - BIST state and result, busy contexts, table write in progress
   * - ``0x0010``
     - ``BIST_FAIL_MAP``
     - one bit for each SRAM
   * - ``0x0040`` to ``0x006C``
     - counters
     - packet, drop, error and lookup counts
   * - ``0x1000`` to ``0x207C``
     - ``MATCH0`` to ``MATCH2``, ``ACTION``
     - lookup tables, write only

Timing views of the top
-----------------------

The chip times its 64 copies of the top by the Liberty views, and ``make view-timing``
holds the views against the routed top. It times the top under the functional
constraints and then a wrapper that holds one copy of the view, setup at SS and hold at
FF, and gives the worst slack of the paths that start or end at each port group. The
wrapper has no registers to count the budgets from. Its input delays are therefore
raised, and its output delays lowered, by the mean clock arrival at the top's registers
as the layout session measures it from the clock source, with the SDC's driver:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS
     - Mean arrival at FF
   * - ``core_clk``
     - 388.7 ps
     - 237.3 ps
   * - ``axi_clk``
     - 368.2 ps
     - 211.2 ps

The Insertion line of the view report is not this mean, because it also takes the SRAM
and tile clock pins and leaves out the driver. The SDC's derates apply
to the wrapper as to the top. The view's delay arcs are written without derates and
its setup and hold arcs with them. The chip must keep its 5% derates on the view's
delays and put none on its checks.

The SDC counts each budget from one reference register near the mean, and the timer
takes that register's late arrival for an input's setup and its early arrival for an
input's hold, and the reverse for an output, where the common part of the two clock
paths is credited back. Counted from the mean, the unmoved view gave 7 to
30 ps more than the top at every port group (R22). The views are therefore written
with each port's arcs moved by its offset, the difference between its worst slack
counted from the mean and from the reference register, both timed on the routed top in
the view's own session:

* an input's setup and hold arcs grow by its setup and hold offsets
* an output's late clock-to-output arcs grow by its setup offset, and its early ones
  shrink by its hold offset
* a port that no functional path passes takes the largest offset of the check

Each move is the offset plus 3 ps and 6% of its size (``VIEW_OFFSET_GUARD`` and
``VIEW_OFFSET_SHARE``), so that neither the 5% derate on the moved delays nor the
driver's delay into a model pin, up to 2.3 ps off its delay into the routed net, can
leave the view above the top. The chip must
count the budgets from the mean arrival as in the table above, and it needs no margin
of its own for this.

``make view-timing`` fails where the view gives more slack than the top at any port
group, corner and check, or more than 10 ps less.

.. list-table:: Worst port slack of the top and of its view at 888.9 ps (R55)
   :header-rows: 1

   * - Ports
     - Corner
     - Check
     - Layout (ps)
     - View (ps)
     - Difference (ps)
   * - ``rx_*``
     - SS
     - setup
     - 123.7
     - 119.0
     - -4.7
   * - ``hv*``
     - SS
     - setup
     - 143.6
     - 138.5
     - -5.1
   * - ``s_axi_*``
     - SS
     - setup
     - 412.0
     - 407.4
     - -4.6
   * - test ports
     - SS
     - setup
     - 35.7
     - 30.6
     - -5.1
   * - ``rx_*``
     - FF
     - hold
     - 15.7
     - 11.6
     - -4.1
   * - ``hv*``
     - FF
     - hold
     - 41.1
     - 38.1
     - -3.0
   * - ``s_axi_*``
     - FF
     - hold
     - 10.6
     - 6.9
     - -3.7
   * - test ports
     - FF
     - hold
     - 20.3
     - 18.6
     - -1.7

The test ports are ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` and the
``mbist_*`` outputs, and ``rst_n`` is left out because it has only its bound.

TT, the shift mode, hold at SS and setup at FF were not compared. The views and the
hand-off SDC are at the grade's 888.9 ps. The views' arcs and offsets do not depend on
the period, so a chip that runs the block at 1,062.5 MHz takes the same views under its
own clocks, and ``CORE_PERIOD=941`` gives the block's SDC at that clock.

Bumps and power grid
--------------------

The top's grid is built from a bump array that the chip must provide over every copy.
The sites are those that the sign-off IR check feeds (``signoff/prs_top.bumps.toml``,
written by ``make ir LEVEL=prs_top``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Pitch
     - First bump centre from the block's lower left corner
     - Array
   * - VDD
     - 50 um in x and y
     - 6.793, 7.460 um
     - 9 columns x 5 rows, 45 bumps
   * - VSS
     - 50 um in x and y
     - 31.793, 32.460 um, half a pitch off VDD in x and y
     - 8 columns x 4 rows, 32 bumps

Each bump column has three 2 um M9 straps of its rail under it, 6.25 um apart, and each
bump row a 2 um M8 strap. Over the banks M9 has further straps of each rail between
the bump columns. The VDD pads of the first column and row overhang the die, so only
the straps inside it are fed there. The IR figures assume a feed at every bump site
above and none at the block's edges.

IR drop
-------

The static drop is limited to 3% per rail at 1.25 times full-load power, which is 2.4%
at the full-load workload, measured from the bump sites. The block takes all of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at full load
     - Measured
   * - Top, worst
     - 2.0% (14 mV at 0.7 V)
     - VDD 0.79%, VSS 1.68% (11.8 mV)
   * - Top, at a tile's supply pins
     -
     - VDD 0.21%, VSS 0.36%
   * - Each tile, its own
     - 0.4% (2.8 mV)
     - VDD 0.18%, VSS 0.18% (1.27 mV)
   * - Sum at a tile's pins
     - 2.4% (16.8 mV)
     - VDD 0.39%, VSS 0.54% (``make ir-sum``)

The figures are those of the sign-off IR checks of run R55 at the 888.9 ps grade, with
every 256x32 at 5.294 mW and every 32x46 at 2.118 mW (the specification's 5 and 2 mW
scaled by 1,125 / 1,062.5), and each tile at its own sign-off power from the workload
run of the tile's own bench (2.27 mW). Release 1.7 gave the top VDD 0.81% and VSS
1.80%, and the sum 0.66%. The shares are at full load, so at 1.25 times full load the
top's worst is 2.10% and the sum 0.68%, against 3%. ``make ir-maps`` draws the maps below, red at each level's
share.

.. image:: img/ir_prs_top_VSS.png
   :width: 400

.. image:: img/ir_prs_top_VDD.png
   :width: 400

Because 2.4% at full load is the whole 3% at 1.25 times that load, no share of the
block's budget is left for the chip. The drop of the chip's grid, bumps and package
ahead of the bump sites must be carried by the chip's own budget.

Power
-----

Full load is 64-byte packets at line rate with three-level headers. All eight tiles
switch together at line rate, so the load steps with the traffic. The figures are at
the grade's 888.9 ps unless 941 ps is named, and the benches run at the period given.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Block at TT over the workload window, sign-off power
     - 102.2 mW, of which SRAMs 86.7 mW in the sign-off setting
     - R55
   * - Standard cells of the top and all tiles at TT, full load
     - 31.37 mW at 888.9 ps and 29.64 mW at 941 ps, with the SRAMs' 42.7 and 40.4 mW
       (Liberty) apart
     - R55
   * - One tile at TT over the workload window, sign-off power
     - 2.27 mW, from the workload run of the tile's own bench
     - R55
   * - Idle against full load (cells)
     - 5.6% (1.76 mW), limit 15%; 5.7% (1.68 mW) at 941 ps
     - R55
   * - Quarter rate against full load (cells)
     - 34.5% (10.83 mW), limit 40%; 34.6% (10.25 mW) at 941 ps, where release 1.3's
       target is 36%, and 39.2% for the top's own cells against 40%
     - R55

Release 1.8 recovered power in the RTL (runs R42 to R45, and *Power recovery at release
1.8* in the plan). At 941 ps the full load fell from 32.47 to 29.67 mW, the quarter rate
from 12.34 to 10.38 mW and idle from 2.79 to 1.91 mW. The SRAMs' own power at a quarter
rate fell from 35.7 to 11.8 mW in their Liberty view, because their clocks now tick only
for a read or a write. The figures for IR (5 and 2 mW each when read every cycle) are
the requirements' and did not change.

The tables below, of power per block and for the 64 copies, are generated by ``make
power-table`` from the power runs on the routed netlists of run R55, at each clock.

.. include:: power_table_888.9.rst

.. include:: power_table_941.rst

Layers and tracks left free
---------------------------

The top routes signals on M2 to M7 and uses M8 and M9 for its supply straps only, so
the chip must route no signal over the block. The top's abstract closes every layer
from M1 to M9 over the whole die. Its signal pins lie on the west and east edges, on
M4 and M6, and are reached from outside the die. Its supply pins are its 2 um M9
straps, which run north-south, 29 of VDD and 28 of VSS, three under each bump column
and more over the banks. The bump pads land on them (see `Bump pads`_).

The tile's abstract, which the top uses, blocks M1 to M6 over the die with these
openings, and leaves M7 and above free.

.. list-table::
   :header-rows: 1

   * - Layer
     - Left open in the tile's abstract
   * - M3, M5
     - a 0.72 um strip along the pin edge, where the pins are reached on their tracks
   * - M6
     - eight bands parallel to the pin edge, 2.45 um wide at a pitch of 7.36 um, with
       half bands at the two long edges, 306 tracks of 0.064 um in each tile
   * - M7 to M9
     - the whole tile

Bump pads
---------

The package must give every supply bump a pad at least 16 um across, centred on its
site, that contacts the block's M9 over its whole area. Under each bump the block has
three 2 um M9 straps of the bump's rail, 6.25 um apart, and the IR figures take the
bump's current into all three at nine points spread over the pad. M9 straps are
limited to 2 um, so a pad that lands on one strap alone would put the bump's whole
current into it. A smaller pad reaches fewer straps, and the drop figures above then
no longer hold.

Scan
----

.. list-table:: Scan chains, as stitched after global placement
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - ``scan_in[7:0]`` to ``scan_out[7:0]``, through the eight tiles in turn
     - ``clk``
     - 4,144 to 4,152
   * - ``scan_in[10:8]`` to ``scan_out[10:8]``, the top's core flops
     - ``clk``
     - 2,962 to 2,963
   * - ``scan_in[11]`` to ``scan_out[11]``, the AXI slave
     - ``s_axi_aclk``
     - 92

Scan is full, with muxed-D flops. In shift, both clocks run at 10 ns. ``scan_en`` is 1
while the chains shift, which also opens every clock gate, and 0 at the capture edge. A full load of the longest chain takes
41.5 us. The scan flops have only an inverted output, so the data inverts along each
chain, and pattern tools must take the chain contents from the final netlist. Each
``scan_out`` is driven by the last flop of its chain, so it follows that flop in
functional use too. The reset synchronizer's flops are not on a chain. Shift through
every chain at its length and polarity was checked on the final netlists (R17, R19, R22,
R29). Each chain ends with the spare flops of its clock, two a spare group.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix after tape-out can be a
metal-only change. The groups are placed after global placement by
``flow/common/spares.tcl``, at points found by query: the centres of each unit's
registers, and then the register farthest from any group until every register has one
within 25 um in the tile and 50 um in the top (Manhattan). They are fixed after the first
legalization and no later stage moves them. Instances are named
``spare_GROUP_KINDn``.

.. list-table:: One group (17 cells, 2.2 um²)
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - For
   * - ``flop``
     - SDFHx1_ASAP7_75t_R
     - 2
     - new state: a counter bit, a stretched pulse, a retimed bit. The kit's scan flop
       has no reset pin, and the design's synchronous reset is a gate ahead of D.
   * - ``gate``
     - ICGx1_ASAP7_75t_R
     - 1
     - a new gated branch, the clock gate that the design uses
   * - ``nand``, ``nor``
     - NAND2x1, NOR2x1 (R)
     - 2 each
     - general logic, reset and enable terms
   * - ``inv``
     - INVx1 (R)
     - 2
     - polarity, the mux's select
   * - ``ao``, ``oa``
     - AO21x1, OA21x2 (R)
     - 1 each
     - set and clear terms, hold with enable
   * - ``xor``
     - XOR2x1 (R)
     - 1
     - compare, parity, toggle
   * - ``mux``
     - AO22x1 (R)
     - 1
     - 2:1 select with one ``inv`` (the kit has no mux cell)
   * - ``buf``, ``delay``
     - BUFx2, HB2xp67 (R)
     - 1 each
     - drive after a reconnection, hold on a changed path
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1 (R)
     - 1 each
     - constants for the change; ``tielo`` drives every unused spare input

Every spare input is tied to its group's ``tielo`` and every output is open, except
that the flops' clock, scan enable and scan input are wired. The spare flops are extra
sinks of the nearest design clock gate on their clock, so they load their tied input
only when that gate opens. In the tile that is a context's window, vector or parse gate,
which open once a packet; the tile's root gate, open in most cycles at full load, is
left out. The reset groups' flops take ``clk`` with no gate, as the synchronizer's own
flops do, and the AXI slave's group is behind an AXI gate. Spare flops close the scan
chains of their clock, so no functional flop takes its scan input from a spare. Gates,
inverters, buffers and ties are dont_touch, so repair leaves them. The flops are not,
because the tree builder rewires their clock pins.

.. list-table:: Spares by level (run R55)
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - Farthest register from a spare of every kind
   * - ``prs_tile``
     - 16: 12 over the contexts, one each for key issue, extract, result and the root
     - 272, 1.7% of the instances
     - 34.5 um², 53.7% of the rows in cells with spares and 53.0% without
     - 24.7 um
   * - ``prs_top``
     - 27: window cut 5, dispatch 2, repeaters 2, crossbar 2, one a bank, retire 5,
       AXI slave 1, table and counters 1, BIST 1, reset 2 at the synchronizer's second
       stage, and 2 for reach (4 in release 1.9, whose placement differed)
     - 459, 0.6% of the instances
     - 58.3 um², 0.2% of the rows
     - 49.0 um

``make spares`` prints the list with every group's place and fails on a loose, untied
or incomplete group, or on reach beyond 30 um in the tile and 60 um in the top. The
cost is small: the tile's power at its own workload rose from 2.34 to 2.35 mW, the
chains grew by two flops a group, and the spare flops count among the gated ones.

A metal-only change uses the spares as follows:

* Each new cell of the change goes on the nearest free spare of its kind. Its pins are
  taken off the ``tielo`` net and wired to the change's nets, and unused inputs stay
  tied.
* A spare flop keeps its clock and its place in the chain. Where the change needs the
  flop under another enable, the clock pin moves to that gate's leaf net, which changes
  the tree at that leaf. A used spare gate gets a real enable, never a tie to 1: the
  timer passes no edge through a gate whose enable is held at 1, and its registers would
  go untimed in the flow.
* Only the touched nets are routed again. The router also moves neighbouring wires and
  clock trunks, so a metal-only change is signed off again in full, clock tree included.
* The designed trunk of the top (cells ``clock_trunk_*``, ``clock_tap_*`` and
  ``clock_receive_*``, and the nets that they drive) is not for a metal-only change.
  A change may connect a clock pin to a leaf net of the tool's tree below a register
  tap, as a spare flop's move to another gate does, but never to a trunk or tap net,
  whose latencies the plan sets. It may not move, resize or rewire a trunk cell, and a
  change to the trunk needs the top laid out again from its tree stage. The metal-only
  mode carried R30's reset change onto release 1.9's top with the trunk's 18 cells and
  18 nets left exactly as they were, and sign-off's ``frozen``, ``equiv`` and
  ``routing`` passed on the result (R52).

Release 1.5 took ten spares for the reset stretcher, all in the two reset groups. In
release 1.6 the top is laid out from the RTL, which holds the stretcher, so every spare
of both levels is free again.

.. list-table:: Spares used by the reset stretcher (run R32)
   :header-rows: 1

   * - Cell of the change
     - Spare
     - Farthest cell on its nets (um)
   * - ``u_held0`` to ``u_held3`` (four flops)
     - ``reset0_flop0``, ``reset0_flop1``, ``reset1_flop1``, ``reset1_flop0``
     - 11.2
   * - ``u_fill1`` to ``u_fill3`` (NAND2)
     - ``reset0_nand0``, ``reset1_nand1``, ``reset1_nand0``
     - 50.9, the copy of the second stage's output
   * - ``u_hold_nor``, ``u_stage2_nor`` (NOR2)
     - ``reset1_nor1``, ``reset0_nor0``
     - 39.9, the copy of the first stage's output
   * - the inverter of the second stage's output
     - ``reset1_inv0``
     - 43.9

Left in ``reset0``: the gate, a NAND2, a NOR2, both inverters, the AO21, OA21, XOR2,
mux, buffer, delay cell and the ties. Left in ``reset1``: the gate, a NOR2, an
inverter and the same single cells. The other 28 groups were whole, and every
register had a free spare of each kind within 52.6 um.

The change was made as follows. A later one can follow it with the start given as a
kept release build (``ECO_START``), since release 1.6 has no start rule or patch.

1. The sources take the change (here ``rtl/reset_sync.sv``), written with only the cell
   kinds that the spare groups hold, and the specification and bench take it too.
2. In release 1.5, ``eco/`` held a patch that took a copy of the sources back to the
   routed release, and make laid that copy out again, which gave the release's DEF
   byte for byte. Make then synthesized the sources and ran the ECO stages on the
   start (``TOP_FLOW=eco``, ``ECO_MODE=metal``, ``ECO_SCOPE`` the changed instances).
3. The patch stage maps each new cell on the nearest free spare of its kind and stops
   by name on a cell with no spare kind or no spare within 60 um. Only the touched nets
   are routed again.
4. The top's sign-off configuration carries a ``[frozen]`` table against the start's
   DEF that keeps placement, base layers, ports, pins, pin order, outline and clock
   tree. ``make signoff`` then signs off the changed top in full, and ``make spares``
   lists the spares used and the reach of those left.

Memory BIST
-----------

BIST runs a March C- test on all 16 SRAMs at once. It is started in either of two ways:

* by releasing ``rst_n`` with ``test_mode`` high, in the first cycle after reset;
* by writing 1 to ``bist_start`` (``CTRL`` bit 1) over the AXI port.

BIST first waits until every context has retired and no table write is in progress.
The March test then takes 2,562 core cycles (2.28 us at 888.9 ps). It leaves every SRAM at zero, so
software must reload the tables and set ``parse_enable`` before traffic is parsed
again.

.. list-table:: Results
   :header-rows: 1

   * - Where
     - Clean
     - Fault in bank ``b``, SRAM ``j``
   * - ``mbist_done``
     - 1
     - 1
   * - ``mbist_fail``
     - 0
     - 1
   * - ``STATUS[2:0]``
     - ``3'b010``
     - ``3'b110``
   * - ``BIST_FAIL_MAP``
     - 0
     - bit ``4b + j`` set (``j`` = 3 is the action SRAM)

``mbist_fail`` is valid only while ``mbist_done`` is high. Both starts were simulated
on the final netlists of the top and its tiles (R14, and again in R17, R19 and R22, ``make bist-sim
STAGE=final``).
The clean run ended with ``mbist_done`` 2,565 core cycles after ``rst_n`` rose and
2,562 core cycles after the edge at which ``s_axi_bvalid`` of the ``CTRL`` write rose,
with ``BIST_FAIL_MAP`` at 0. With
one cell of bank 2's match SRAM 1 stuck at 1, both starts gave ``STATUS`` ``0x6`` and
``BIST_FAIL_MAP`` ``0x0200``, which is bit 9 alone.

Tests of the tile
-----------------

The tile has a bench of its own (``tb/prs_tile_tb.sv``), which is the tile's bench in
its design description. It drives the tile's ports as the spine does, by the rules of
*Tile port timing* in the interface: loads with ``wake`` one cycle ahead, a request
queue whose grants the run chooses, credits at G+1 and results at G+3 from a model of
the banks, and retire commands in load order. Inputs that no strobe qualifies carry
random values outside the workload run. The expected records and keys come from the
reference model (``tests/gen_tile_cases.py``, cases ``tests/cases/tile_*.hex``).

In every run the bench checks each retired record and each lookup key against the
model, that the tile never requests without a credit, that ``req_ctx`` and
``req_key`` hold between requests and are zero after reset, that ``hv_data`` is zero
except in the cycle after a retire, the cycle in which ``ctx_done`` rises after each
ending, and the pick order among ready contexts. The tile's RTL asserts its gate rules
in the same runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
   * - ``workload``
     - three-lookup windows about every 7 cycles, one tile's share of line rate; its
       activity gives the tile's power and IR drop at sign-off
   * - ``traffic``
     - mixed depths 1 to 4 on both windows, paired loads
   * - ``busy``
     - deep headers with all five contexts busy
   * - ``credits``
     - grants withheld until the request queue is full and a ready context waits for
       a credit, then credits back one at a time
   * - ``order``
     - directed pick-order cases and interleaved results with grant waits of 0 to 8,
       credit-starved groups in which every context is ready again at a contested pick,
       and two resets whose first loads put contexts 0 and 1 in together
   * - ``slots``
     - first and last context on both windows, start offsets 0, 62 and 63, limits 1
       and 8, a load in the cycle after the same context's retire
   * - ``endings``
     - every end code, truncated vectors, extracts past byte 63, parses that reach
       limit 8, vectors overflowed or filled to exactly 24 bytes and then missed, and
       offsets moved to exactly 62 and 63
   * - ``resets``
     - resets of 3 to 11 cycles in mid-traffic, a load in the first cycle allowed
       after each
   * - ``idle``
     - long quiet stretches with the clock running, each ended by a burst

The runs take under a second on the RTL and pass on the synthesized and final
netlists from random and all-ones starts (sign-off gatesim). By this bench alone they
reach 98.8% of the tile's lines and 98.4% of its branches, and kill 28 of 30 of the
full mutant draw and 15 of 20 of the control draw at the release bars (runs R19, R22
and R38). Sixteen more draws in R38 showed seven gaps at the tile's ports, each closed
by the cases above. The
lines not reached are the branch of the checks' reset counter that a reset shorter
than three edges would take. The top's bench still tests all eight copies in place.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - SRAM timing
     - The SRAM views are typical only, so paths through the SRAMs carry 10% derates
       either way and their slack is an estimate (flat +41.7 ps at SS, 888.9 ps, the
       grade's worst path).
     - R55
   * - Margin of the grade
     - The grade's worst flat path runs from the crossbar into a bank's SRAM (+41.7 ps
       at 888.9 ps), and the worst without an SRAM from ``test_mode`` into the BIST
       controller's gate (+43.0 ps), then the crossbar's own (+43.6 ps) and a tile's
       key former (+49.0 ps, R55). The RTL retiming for each group is kept in the plan
       for a later grade. Two of the six groups, the SRAM match addresses and the
       results into the tiles, have no retiming within the loop's 5 cycles that the
       plan could estimate.
     - R33, R55
   * - The reset stretcher's length
     - 5 cycles, exactly what the core needs, so a further register on the tiles'
       reset path needs a fifth flop in the stretcher.
     - R31
   * - The ECO stages' paths for new cells
     - the metal-only mode maps a change onto spares and carried release 1.5 and a
       change onto release 1.9's top; a new flop behind another clock gate than its
       spare's is not handled, spares are chosen one cell at a time, and the connection
       list follows a changed pin's cone six cells deep, of which the reset
       stretcher's path to the second synchronizer stage already takes five
     - R30, R31, R52
   * - Layout spread of the top's paths
     - The designed trunk repeats exactly where the placement does, and its figures
       stayed within 2.3 ps of mean insertion, 0.004 mW of clock power and 51 hold
       cells over five layouts (R48). The data paths still spread: one draw put a
       bank's result path into a tile at +4.9 ps, against +39.8 ps for the next, with
       repair at 20 ps. The top's repair now keeps 35 ps, and a change that lays the
       top out again must still check flat setup, the hold cells (5,298 against
       5,708) and the top's 40% quarter share (39.2%).
     - R48, R55

Limits of the verification
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset runs, the mutants and the faults of release 1.7 and the power changes of
release 1.8 left these limits, found by probes, by review or by reading the checks.
None of them hides a fault that a run has shown.

* Gate-enable mutants survive the design's own bench, because sign-off does not let
  that bench bind a checker into the design. The gate watch, which kills them, runs in
  the second benches and counts only at the sign-off bar (R38).
* The gate watch reads only a gate's enable pin, so a fault on its test enable is not
  seen, and nothing checks that the tile's root gate shuts while every busy context
  waits for a result (R38).
* The parse-state proof covers the four mutants of R32's draw. Other changes of the
  same hold path (``offset``, ``state``, ``end_code``) are not proved (R38).
* The top's bench does not see a context's limit reloaded on every parse-state edge,
  which the tile's bench kills, and the crossbar's round-robin pointer mutants of one
  further draw were not worked out (R38).
* The window rows of ``shortreset`` put the edge 1 ps on either side of a clock edge,
  so the first stage samples it each way in a zero-delay simulation. How the stage
  resolves inside its window is forced only in ``make reset-window`` (R36).
* The gate watch checks gates closed only on the idle rows, and assigns each gate to
  its domain by its instance path (R36).
* The scan and BIST reset runs measure the edge at which ``mbist_done`` would rise in
  the same simulation, put no ``rst_n`` edge inside the synchronizer's window, and do
  not check the end of a reset held through ``scan_en`` (R37). The RTL copy without a
  stretcher passes the capture-edge run and fails the BIST reset run.
* The four-state reset simulation watches the control outputs for 64 cycles after
  reset (R39).
* The scan reset runs (``make scan-resets``) leave the 124 registers in the SRAMs'
  read cones out of the capture comparison. They take SRAM read data, and whether a
  bank's stage gate lets the first capture's edge through to its SRAMs depends on the
  reset under test, so their captured values differ from the reference run in a way
  that says nothing about the reset. A fault on those registers' reset is left to the
  design's bench and the four-state reset simulation (R46).
* The floorplan check reads the top routing layer of each level from its layout
  settings, not from the routed DEF, and compares chain lengths with each other (R39).
* The SRAM enable rule is an assertion in ``tcam_bank``, so it runs on the RTL only.
  The power faults judge the 888.9 ps results, and the view fault makes the view
  faster, not slower (R40).
* The IR sum's fault reads the IR reports that the last ``make signoff`` kept, so it
  runs only at a release (R40).
* The power changes of release 1.8 decide no value that a port reads, so their
  enables are checked only by the design's assertions in the RTL runs (the bank wake
  against the grant, the lane stages, the bank's stage gates, the tile's vector
  register) and by the gate watch. Each failed once with its gate held open (R45), but
  the mutant runs leave the assertions out, so a mutant of these enables survives the
  design's own bench.
* Sign-off's routing check holds the trunk's nets to the LEF's spacing, not to the
  double width and spacing of their rule, so nothing checks that the router kept the
  rule (R51). The trunk's latencies, which the rule serves, are measured by ``make
  clock-tree`` on every layout.
* The sustained rate without loss is shown by one paced pattern at 1.2 packets a
  cycle, starting at segment 0 (``saturate``). Other start phases, 1.25 packets a cycle
  and a run of 8,000 packets dropped nothing either, but only in a scratch copy of the
  bench (R53).
* The capture edge is timed only at the shift clock's 10 ns, so nothing times a capture
  at the functional clock.
* No bench case starts BIST over AXI while a context is busy and then leaves the
  receive bus quiet, the case of review row PS-2. ``contexts_busy`` runs on the free
  clock, which the RTL shows and no run checks.
