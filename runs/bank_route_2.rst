Bank, second route and full sign-off
====================================

The bank of commit e9480fc (flow; the routing ECO as in commit 758b5a9), with the changes that the
first run decided (runs/bank_route_1.rst), taken from synthesis to GDS in its own folder and then
signed off in full (``signoff run signoff/txs_bank.toml -j 10``).

Flow
----

.. code-block:: text

   global_place: every port buffered; the lane's 261 input buffers inside the lane fence
   clock_tree:   each macro on a clock buffer of its own; lane gate left on its leaf (+8.7 ps)
                 89 hold endpoints, 107 hold buffers; setup +51.5 ps, hold +4.5 ps (estimated)
   global_route: 4 rounds to no overflow; after repair setup +16.6 ps, hold +4.0 ps
                 usage M2 38.5%, M3 31.0%, M4 22.4%, M5 8.0%, M6 34.3%
   detail_route: 0 violations, 1,580 s
   route_eco:    on extracted wires +35.8 ps setup and +0.5 ps hold before; 12 cells resized or
                 added by the slew repair, 47 nets rerouted, 0 violations, 599 s
   final:        SS on extracted wires: setup +36.2 ps, hold +20.6 ps
   scan flush:   2 chains of 1,119, 2 seeds, no mismatch (make scan-flush-bank)

A first try of the second run overflowed at global routing (148) at the west end: the lane's input
buffers could not enter the lane's fence. They join it now (commit 81ce24e).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL txs_bank: 25 passed; failed: electrical, record; open: mutants
   setup_slack_ns 0.036 (func, SS)  hold_slack_ns 0.0002 (FF)  clock_latency_ns 0.214
   clock_skew_ns 0.033  port_skew_ns 0.024  clock_slew_ps 49.5  power_mw 61.3 (55.8 of it the macros)
   ir_drop_pct 0.93 (limit 1.0)  drc_violations 0  router_violations 0  utilisation_pct 54.0
   die 8,481 um2, core 8,040 um2, 15,287 placed cells, 179,446 vias, wire 141,615 um

Every check that failed in the first run passes here: equivalence with scan declared, slack in both
modes at every corner, clock slew, port buffers, and all 24 gate-level runs. Left: two pins over the
320 ps slew limit at SS by 9 and 4 ps (the inputs of two record-lane output buffers that stand at the
east pins, 140 um from their lane registers), the bank's mutants (listed), and the record, which had
no row until this run wrote ``runs/signoff.csv`` (``--record`` on the placement, size, routing,
slack, clocks, power, IR, bench and parasitics checks). Hold at FF keeps only 0.2 ps, and flat timing
reads hold inside a partition a few ps worse, so the hold margin of the next run needs a look. The
power and IR figures rest on the typical-only SRAM model and are estimates.

Own checks on this database: utilization 54.0%, SLVT 0%, clock insertion 205 to 238 ps at SS with
32.5 ps of skew, port registers within 24.0 ps of the mean, and flat timing of the bank alone at
+36.2 ps setup and +0.2 ps hold (``make check-utilization``, ``check-vt-share``, ``check-clock-tree``,
``flat-timing``; doc/checks.rst).
