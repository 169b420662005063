R02: first placement of both levels
===================================

Both levels were synthesized from the five-context RTL and placed on their designed
floorplans at 941 ps, SS, with scan flops, clock gates, 5% derates and 30 ps of setup
uncertainty, clocks ideal (``make place`` at commit ``5d96dc3``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Cells placed
     - Utilization
     - Setup WNS
     - Hold WNS
   * - ``prs_tile``
     - 13,085
     - 15,246 and 738 taps
     - 48.9%
     - +94.3 ps
     - +34.9 ps
   * - ``prs_top``
     - 25,875
     - 59,331 and 5,965 taps
     - 9.0% of the block
     - +37.9 ps
     - +19.9 ps

The tile's worst paths are its registered outputs into their port budgets
(``hv_data[198]``, ``req_key[17]``). The top's worst path is a tile scan input, and then
the lookup crossbar's round-robin pointer and the bank 0 SRAM address pins, which
agrees with a synthesis estimate of the lookup logic alone, about 630 ps on that
path.

The top grows from 25,875 to 59,331 cells in placement, mostly buffers on the two
512-bit window buses, which cross the whole spine. The size check counts synthesized
cells, so it is not affected.

The IR estimate of the placed top (``make ir LEVEL=prs_top``), fed at the bump sites
only, with the specification's SRAM power and every tile at a full-load estimate,
read 1.52% (VDD) and 1.80% (VSS) at full load, under the top's 2.0%. At the tiles'
supply pins the drop is 0.95% and 1.61%. The estimate takes each tile as 24,000
instances at the top's power per instance, which is high for a 13,085-cell tile.

Not run: clock tree, routing and every check after them.
