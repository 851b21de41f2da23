Bank, first route and first full sign-off
=========================================

The bank of commit c93078a taken from synthesis to GDS (``make bank-gds``, four threads a stage, eight
for detailed routing) and signed off in full (``signoff run signoff/txs_bank.toml -j 6``). This run
decided the changes of commit 91d5dd2.

Flow
----

.. code-block:: text

   clock_tree:   worst setup slack 43.8 ps, hold 0.9 ps (SS and FF together, estimated wires)
                 record lane gate moved from a leaf to the root's first net: +8.5 to -2.5 ps from the mean
                 246 hold endpoints, 286 hold buffers
   global_route: before repair -31.7 ps setup, -18.7 ps hold; after repair -5.1 ps and -4.1 ps
                 2 rounds to no overflow; usage M2 36.2%, M3 29.6%, M4 21.9%, M5 7.6%, M6 37.7%
   detail_route: 0 violations after 64 rounds at most, 1,123 s; 174,846 vias
   final:        SS on extracted wires: setup +16.0 ps, hold -13.8 ps (scan_in[0] to the first flop's SI)

Three earlier tries of the same stages stopped at global routing: with 2,276 hold buffers (every input
with a zero early budget, the lane's gated branch 47 ps late at FF, a 10 ps hold margin) and then with
809, the router did not converge past 35 extra rounds; the hot spot was over and beside the westmost
macro, where M6 is the only horizontal layer and all 261 lane wires pass. Early input budgets from the
real launch registers, the gate move, a 5 ps hold margin and 10% instead of 25% held back on M5 and M6
took it to no overflow in two rounds.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL txs_bank: 20 passed; failed: gatesim, equiv, rtl, slack, clocks, electrical, record;
   open: mutants
   setup_slack_ns 0.016  hold_slack_ns -0.050 (shift, SS)  clock_latency_ns 0.215  clock_skew_ns 0.064
   port_skew_ns 0.055  clock_slew_ps 124.7  power_mw 61.1 (55.8 of it the macros' estimate)
   ir_drop_pct 0.93 (limit 1.0)  drc_violations 0  router_violations 0  utilisation_pct 53.8
   die 8,481 um2, core 8,040 um2, 14,941 placed cells, wire 142,053 um

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause and change
   * - equiv, rtl
     - every register's next state and both ``scan_out`` differ
     - the scan flops are swapped in after synthesis; listed under ``[[inserted]]`` with ``scan_en`` held at 0
   * - electrical
     - 37 pins over 320 ps of slew at SS; 388 ports with no buffer
     - global route now repairs slew and load with 20% margin, the ECO stage repairs again on extracted wires,
       and global placement buffers every port
   * - clocks
     - 160 clock pins over 60 ps of slew at TT
     - the leaves that carried the macros' 25 fF clock pins; each macro now has a clock buffer of its own
   * - slack
     - hold in func: ``scan_in[0]`` to the first flop's SI, -15 ps at SS; hold in shift: 315 to 690
       endpoints, worst -50 ps at SS, from the inputs
     - shift mode now takes the functional mode's early input budgets; the routing ECO stage repairs the rest
   * - gatesim
     - every run fails at the first clock edge from a random start
     - the bench held both resets low from time zero, so the synchronizers' edge-triggered models never
       cleared; the resets now fall 1 ps after time zero (commit 6f9df3a)
   * - mutants
     - 24 of 30 (bar 26), listed in signoff/pending
     - survivors that no test can reach, reasons in signoff/pending
   * - record
     - no row in ``runs/signoff.csv``
     - to be recorded from a run of the final layout

DRC ran on 36 of the die's 90 windows, found no marker in the judged rules, and 10,838 markers in 14
rules that stock blocks break as well. The macro power and the IR drop rest on the typical-only SRAM
model and are estimates.
