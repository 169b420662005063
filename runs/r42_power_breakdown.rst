R42: power breakdown and activity of release 1.7
================================================

Release 1.7 (R41) meets every target but release 1.3's power at 941 ps: 32.47 mW of
standard cells at full load against 30.0, a quarter rate at 38.0% against 36%, and the
top's own cells at 42.3% against 40%. R24's eight attempts changed settings of the
top's flow and moved none of it by more than the spread between runs. This run reads
R41's routed netlists again, with the locked bench's three workloads, to find causes
that only the RTL can reach.

Nothing was laid out. ``make power STAGE=final POWER_PERIOD=941`` and ``make
power-breakdown`` ran on R41's build, and the new ``make power-activity`` reran the
same three bench runs, on the final netlists for the flops and on the RTL for the
named lanes and muxes, whose steady windows and summaries equal the gate runs'.

Breakdown
---------

Excerpt of ``make power-breakdown STAGE=final POWER_PERIOD=941`` (mW):

.. code-block:: text

   TOP'S OWN CELLS              kind         full  quarter  share     idle  share
   clock root                   clock       0.726    0.726 100.0%    0.726 100.0%
   g_bank                       clock       0.592    0.431  72.8%    0.002   0.3%
   g_bank                       register    0.375    0.262  70.0%    0.000   0.0%
   g_bank                       logic       1.723    0.820  47.6%    0.039   2.3%
   u_dispatch                   register    0.960    0.386  40.2%    0.196  20.4%
   u_retire                     clock       1.111    0.442  39.8%    0.193  17.4%
   u_retire                     register    2.303    0.843  36.6%    0.264  11.5%
   u_retire                     logic       2.488    0.768  30.9%    0.012   0.5%
   u_rx_ingress                 register    1.572    0.417  26.6%    0.023   1.4%
   total                                   16.857    7.133  42.3%    2.366  14.0%

   CLOCK NETWORK                   cells     full  quarter  share     idle  share
   top root to gates                  66    0.726    0.726 100.0%    0.726 100.0%
   top ungated branches               79    0.571    0.571 100.0%    0.571 100.0%
   top flops, ungated clock          622    0.910    0.831  91.4%    0.803  88.3%
   tiles ungated branches             64    0.246    0.246 100.0%    0.246 100.0%

The ten largest items at full load all follow the load: the retire registers (2.30),
the repair buffers of the tiles' result extract (2.02) and of the retire lanes (1.93),
the tiles' context vectors (1.79), the receive registers (1.57), the tiles' key issue
logic (1.46), the tiles' result registers (1.31), the banks' repair buffers (1.18), the
dispatch registers (0.96) and the retire lanes' clock below their gates (0.90). At idle
the largest are the top's clock root (0.73), the retire registers (0.26), the tiles'
ungated branch to the credit count (0.25), the dispatch registers (0.20) and the ungated
branches of retire and dispatch (0.18 and 0.14), none of which follow the load.

The banks take 56% of their full-load power at a quarter rate, where the rest of the
top takes about a third. All four bank gates open while any request queue holds a
request, and the bank pipeline keeps them open for three more cycles, so at a quarter
rate they are open most of the time. The SRAMs' outputs change at every edge that
reaches them, and the AND and priority encoder with them.

Activity
--------

``make power-activity STAGE=final POWER_PERIOD=941`` counts, over each run's steady
window, the edges at each flop's clock pin and those at which it loaded a new value,
the data toggles of named lanes in cycles whose valid is low, and the toggles of named
wide muxes in cycles with no use. Excerpts (edges and toggles summed over bits, tiles,
banks and lanes):

.. code-block:: text

   register group (indices removed)            flops full edges   empty  quarter  idle
   top u_retire.g_lane.g_column.stage           1664    1835392   88.1%    25.0%  0.0%
   tiles g_context.u_context.vector             7680    1707264   90.8%    25.0%  0.0%
   top u_rx_ingress.pin_data                    1024    1145856   99.2%    24.9%  0.0%
   tiles g_context.u_context.u_window.window   20480    1143808   98.7%    25.0%  0.0%
   tiles u_retire_port.hv_data                  1664     917904   81.5%    25.1%  0.0%
   top g_bank.u_bank.result_action               100     198950   79.7%    76.3%  0.0%
   top u_retire.wave_slot                         54     108054   75.1%   126.7% 133.1%
   top u_dispatch.busy                            40      80040   94.4%   104.4% 105.8%

   output, use                                 full all   unused  quarter of full
   selected_window, used at issue or hit         613088   294970            69.1%
   extract_pair, used at result hit              282362    98524            54.5%
   res_action route, used with res_valid          60002    20414            62.4%
   bank key, used with its lookup valid           46384     5082           152.9%

Each vector append of up to 8 bytes clocks all 192 flops of the context's vector, and
each vector clocks all four stages of its retire lane, though the stages west of its
column load only zeros. The tile's selected window follows the round-robin pick every
cycle and falls to zero whenever no context is ready, so it swings twice per use and
the key field and the extract's first stage with it. The bank's result registers load
at every edge of the bank clock. At idle, every edge at the retire order queue, done
flags and command wave, the dispatch busy map and load strobes, the repeater strobes
and the crossbar's queue pointers loads nothing (about 620 flops), nor do the
controller and write engine flops of the BIST and configuration units.

Items that are the block's function and stay: the window and receive registers, which
load whole windows in which the bench's data changes few bits, and the tile's
``hv_data``, whose return to zero in the cycle after a retire the tile's port states
and the locked tile bench checks.

What follows
------------

The plan's power section (*Power recovery at release 1.8*) takes from this record the
causes of its changes: a gate for each bank that opens only for a grant, a lane stage
clocked only for a vector from its column or one west of it, the top's control state
behind gates that open on its events, a context select that holds between uses, and
the vector in groups behind their own gates. R43 and the runs after it are the
attempts.
