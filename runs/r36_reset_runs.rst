R36: reset runs of the top's bench
==================================

R36 closes the reset items that releases 1.5 and 1.6 left open in the bench: the
clock-gate watch during short core resets, short levels of ``rst_n`` with an edge in
the synchronizer's window, and both resets together at their minimum lengths in each
cycle of an AXI transfer. No RTL, constraint or layout script changed, and no layout
stage ran. The netlists are those of R35 (``build/prs_top`` and ``build/prs_tile``,
``1_synth.v`` and ``final.v``).

The gate watch
--------------

Until now the watch judged a gate "in reset" only once ``rst_n`` had been low at 8
rising edges. A short reset never got that far, so the watch checked nothing during
one, and it checked the power-up reset at a single edge. The expected spans were not
written down either. They are now in *Clocks and resets* of the interface, derived
from the edge numbers there:

* the top's registers take the reset at E2 to E(M+1), so its gates must pass those
  edges, and the enable sampled after E(k) decides the edge E(k+1);
* every gate in a tile but the root gate sits behind the root gate, and the registers
  behind them take the reset at E6 to E(M+4), so these gates and the root gate must
  pass those edges;
* the tile's reset register is low from E4 to E(M+4), so the gates behind the root
  gate have their enables set at E5 already, and the root gate's enable register,
  one edge later, lets the root gate pass E(M+5) as well;
* a core reset alone opens no gate of the AXI slave.

A gate closed at an edge of its span is a fault in any run. The two edges next to the
spans are allowed, not required.

The watch now takes E0, N and M from the bench's own edge count, the same that the
synchronized reset's watch uses. While N is not known, M is the least it can be, and
every edge counted so far is still inside the reset. The power-up reset is counted
too (N = M = 8), so the first reset from a random start is judged over its whole span.
The synchronized reset's watch skips only E0 of the power-up reset, where the second
stage starts at random.

On an idle block the watch also checks that every gate is closed at each other edge,
from E0 to E(M+8), and that the AXI slave's gates stay closed while its reset is high.
A first draft of the watch required the root gate to pass E(M+5) in every reset. That
edge clocks no register in reset, so the watch now allows it and does not require it.
The tile's assertion ``root_open_in_reset`` still requires it on the RTL.

New rows of ``shortreset``
--------------------------

All rows are in ``shortreset``, which runs in the extra bench of both levels and in the
gate checks. The design bench keeps its 12 runs, and ``resets`` is unchanged.

.. list-table::
   :header-rows: 1

   * - Rows
     - Cases
     - What is checked
   * - Power-up minimum in mid-traffic
     - ``rst_n`` low 8 cycles, alone and with the AXI reset, with a read and with a
       table write after, and one read that waits through the reset
     - as for the shorter lengths (first beat at E(M+3), counters, access after)
   * - Idle block
     - glitch, 1, 2, 4 and 8 cycles, each alone and with a 2-cycle AXI reset
     - every gate open over its span and closed at every other edge, through E(M+8)
   * - Both resets together
     - core level of one edge (glitch or 1 cycle) and AXI reset of 2 AXI cycles, 0 to
       11 cycles after a register read is queued and 0 to 15 after a table write
     - the cut transfer is dropped or answered, and the access in the first AXI cycle
       after both is answered as after a core reset alone
   * - Edge in the window
     - 1, 2 and 8 cycles, fall or rise 1 ps from a clock edge, sampled low or high
     - N is L or L - 1, the outcome is the interface's (none for N = 0), and the first
       beat follows M
   * - Access after power-up
     - the first write starts in the first AXI cycle in which the slave sees the core
       out of the power-up reset
     - it starts by E(M+4) and is answered OKAY

The bench reports the coverage of the new rows::

    short resets on an idle block, by length (+AXI: with an AXI reset): 0 0+AXI 1 1+AXI 2 2+AXI 4 4+AXI 8 8+AXI
    both resets in a register read, cycles from its queueing: 0 1 2 3 4 5 6 7 8 9 10; 1 after it ended
    both resets in a table write, cycles from its queueing: 0 1 2 3 4 5 6 7 8 9 10 11 12; 3 after it ended
    short resets with an edge in the window: fall sampled high 3, low 3; rise sampled high 3, low 3; 2 levels sampled at no edge
    after the power-up resets: write of 00000002 to 0004 started at E12, answered 0

The bench fails when a row is missing, when a gap is left in the transfer's cycles, or
when no case comes after the transfer has ended.

The window rows do not force the first stage, as the ``reset-window`` runs of DR-22 do.
A zero-delay simulation samples the level from before the clock edge, so the bench puts
the fall or rise 1 ps before or after the clock edge to have that edge sample the level
low or high as the case asks, inside the 20 ps window that the bench takes for the
synchronizer. This runs unchanged on the netlists, with no force of a netlist node. The
generator writes the outcome of each case: a level of one cycle sampled high is a
level that no edge samples, and the block must run on without losing a packet.

Results
-------

The rows pass on the RTL in Verilator, with both watches bound, and on the synthesized
and final netlists in the simulator. The netlists' ``shortreset`` ends with::

    after the power-up resets: write of 00000002 to 0004 started at E12, answered 0
    windows 6463, delivered 4660, dropped 132, lost in resets 1671, cycles 43930
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make gate-checks reset-window STAGE=final THREADS=3``
     - ``resets``, ``idle``, ``workload``, ``cutwrite``, ``shortreset``: pass;
       window runs at stage1 0 and 1 in Verilator and the simulator: pass
   * - ``make gate-checks-netlist STAGE=1_synth THREADS=3``
     - the five runs pass, and the planted open gate is reported
   * - ``make gate-checks-netlist STAGE=final THREADS=3``
     - the five runs pass, and the planted open gate is reported
   * - ``signoff run signoff/prs_top.toml --only design,bench -j 3``
     - ``PASS design 14 of 14``, ``PASS bench 16 of 16``
   * - ``signoff run signoff/prs_tile.toml --only design,bench -j 3``
     - ``PASS design 14 of 14``, ``PASS bench 12 of 12``

The planted open gate of ``gate-checks-netlist`` failed at ``STAGE=1_synth`` before,
because synthesis puts each pin of the gate on a line of its own and the plant looked
for ``.ENA`` on the instance's line. The plant now edits the instance from its name to
its closing bracket, and the check passes at both stages.

Bad inputs
----------

Each new check was seen to fail. None of the bad copies is committed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Where
     - Result
   * - ``reset_sync`` without the stretcher (``u_stage2_nor`` input B tied low)
     - RTL, ``make gate-checks``
     - ``resets``, ``cutwrite`` and ``shortreset`` fail, ``shortreset`` with 238
       errors when every fault is printed
   * - the same, as ``u_held3`` input D tied low in a copy of the top netlist
     - ``final.v`` and ``1_synth.v``, ``shortreset``
     - ``BENCH FAIL (238 errors)`` at both stages
   * - root gate's enable from the tile's input reset, one edge early
     - RTL, ``make gate-checks``
     - every run fails on the tile's assertion ``root_open_in_reset``; the watch
       fails ``shortreset`` on the idle rows
   * - the access after both resets expected to read 1
     - patched generator
     - ``BENCH FAIL (14 errors)``
   * - the both-resets rows without the case queued 5 cycles after the transfer
     - patched generator
     - ``BENCH FAIL (2 errors)``
   * - window cases all expected at N = L
     - patched generator
     - ``BENCH FAIL (8 errors)``

The failing lines, first from the RTL without the stretcher (the synchronized reset's
watch stops Verilator at its first error, so the gate watch was read from a run with
a higher error limit)::

    %Error: reset_watch.sv:29: Assertion failed in prs_tb.dut.u_reset_sync.u_reset_watch.judge: synchronized reset 1 after E5, expected 0 (N 4, M 5)
    %Error: gate_checks.sv:94: Assertion failed in prs_tb.dut.u_rx_ingress.u_pin_gate.u_icg.u_gate_watch.judge: gate prs_tb.dut.u_rx_ingress.u_pin_gate.u_icg.u_gate_watch closed in reset after E5 (M 5)

from the final netlist without the stretcher, in the simulator::

    ERROR: tb/gate_checks.sv:94: gate prs_tb.dut.g_bank[0].u_bank.u_gate.u_icg.u_gate_watch closed in reset after E5 (M 5)
    ERROR: tb/gate_checks.sv:94: gate prs_tb.dut.g_tile[1].u_tile.u_root_gate.u_icg.u_gate_watch closed in reset after E7 (M 5)

from the early root enable, first the tile's own assertion, which stops every run at
the power-up reset, and then the watch, in a run with a high error limit and a copy of
the watch that prints every fault, where it reported the root gates open after E4 in
all 10 idle cases of the 8 tiles::

    [13000] %Error: prs_tile.sv:286: Assertion failed in prs_tb.dut.g_tile[0].u_tile.root_open_in_reset: 'assert' failed.
    %Error: gate_checks.sv:82: Assertion failed in prs_tb.dut.g_tile[2].u_tile.u_root_gate.u_icg.u_gate_watch.quiet: gate prs_tb.dut.g_tile[2].u_tile.u_root_gate.u_icg.u_gate_watch open after E4 of a reset on an idle block (M 5)

and from the patched expectations::

    ERROR cycle 34245: read of 0008 gave 00040c00, expected 00000001 under mask ffffffff
    ERROR cycle 43740: no register read was cut by both resets 5 cycles from its queueing
    ERROR cycle 37047: port 0 gave 010f0000000000000000000000000000000000000000231d000a, which matches no window; next is window 5328 (expected 1100000000000000000000000000000000000000000000000000)

Bench times
-----------

Times are Verilator's, on one core, for the bench of the design (no watch bound) and for
the gate checks' bench (both watches bound):

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - design bench, 12 runs together
     - 2.02
     - 2.00
   * - ``resets``, design bench
     - 0.45
     - 0.46
   * - ``shortreset``, design bench
     - 0.47
     - 0.71
   * - ``shortreset``, gate checks
     - 1.14
     - 2.38
   * - ``resets``, gate checks
     - 1.17
     - 1.54
   * - ``cutwrite``, gate checks
     - 0.75
     - 1.14
   * - ``idle``, gate checks
     - 0.23
     - 0.34

``shortreset`` grew from 30,612 to 43,930 cycles, and the segment and script memories
of the bench from 8,192 to 16,384 entries to hold it. The watch now judges every gate
at every falling edge, which costs the gate checks' runs a third to a half more. Each
pair of figures was taken back to back, on a busy machine.

What was not checked
--------------------

* The ``resets`` run holds one case of both resets together in mid-traffic, at the
  run's core level of 2 cycles, which the generator counts as 3 edges, and a 2-cycle AXI
  reset. It is neither at the core's one-edge minimum nor in each cycle of a transfer,
  so the new rows are added rather than named.
* The window rows place the edge 1 ps from the clock edge and rely on a zero-delay
  simulation to resolve it. They do not force the first stage, so they test the block's
  response to each outcome, not the synchronizer's own resolution, which no simulation
  shows.
* The gate watch's idle check ends at E(M+8), and covers only the idle rows. In
  mid-traffic a gate may be open for traffic, so only its span is checked there.
* A gate is placed in a domain by its instance path (``u_tile``, ``u_root_gate``,
  ``u_axi_regs``, ``spare_``). A gate renamed out of these would be judged by the
  top's span, and the watch would report it.
* A random start is the power-up state of each run (Verilator's random values on the
  RTL, unknown values on the netlists). Only ``shortreset`` starts an access in the
  first AXI cycle after the power-up resets.
