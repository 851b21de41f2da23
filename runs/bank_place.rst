Bank, first placement
=====================

The bank's first synthesis from the complete RTL was taken through scan flop swap, floorplan, power
grid, global and detailed placement (``make bank-place``). It fixed the outline and showed that the
RTL needs no pipelining at this stage.

Synthesis gave 14,629 cells: 1,289 buffers, 2 ties, 2,238 flops and one clock gate. Without buffers
and ties that is 13,338 cells against the planned 21,000 (-36%). The flops match the plan; the gap is
in the logic, which the mapper packs into ASAP7's compound AO and OA cells (38% of the cells), so a
cell averages 0.121 um2 against the planned 0.11, and the shortfall by area is 23%. The outline was
sized from this netlist at 52% utilization: core 141.804 x 56.700 um, die 143.964 x 58.912 um.

Worst setup paths after repair, SS, ideal clocks:

.. code-block:: text

   slack   arrival  depth  path
    46.7  1000.8 ps   18   u_match.update_hit -> u_append_queue.count[2]
    54.1   998.2 ps   20   u_match.update_hit -> u_match.update_grant_list

Port groups: macro outputs +82 ps, macro inputs +98, spine inputs +367, spine outputs +134, record
lane in +365 and out +220. The global router's estimate shows no overflow, with M6 the busiest layer
at 41.6% and M2 at 36.9%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis (buffers and ties aside)
     - 13,338
   * - utilization, floorplan and placed
     - 52.0%, 53.1%
   * - WNS, TNS at SS
     - +46.7 ps, 0
   * - hold WNS before the tree
     - -7.6 ps at SS, -9.2 ps at FF (record lane inputs and the macros' 50 ps input hold)
   * - Vt mix, placed
     - 72% RVT, 28% LVT, no SLVT

Not yet run: clock tree, routing, the fast corner, and any figure that rests on extracted parasitics.
The deepest path, from ``update_hit`` to the append queue's count, has about 950 ps of logic and is the
one to watch once the tree is built.
