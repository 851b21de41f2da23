Bank, third route and full sign-off
===================================

The bank of commit 2439b56 with the routing ECO of commit c2a2bf3 (a slew margin of 10% and the bank's
5 ps hold margin, set in ``flow/txs_bank/route_eco.tcl``), taken from synthesis to GDS and signed off in
full (``signoff run signoff/txs_bank.toml -j 6``). Up to detailed routing the flow is that of the second
run (runs/bank_route_2.rst); the clock tree stage ran before commit c2a2bf3 changed it.

Flow
----

.. code-block:: text

   clock_tree:   setup +51.5 ps, hold +4.5 ps (estimated)
   global_route: setup +16.7 ps, hold -0.4 ps (estimated)
   detail_route: 1,410 s
   route_eco:    on extracted wires +31.8 ps setup and +2.1 ps hold before; 31 slew buffers,
                 12 hold buffers (13 endpoints under 5 ps), 234 nets routed again, 0 violations, 997 s
   final:        SS on extracted wires: setup +36.3 ps, hold +24.2 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL txs_bank: 24 passed; failed: clocks, electrical, record; open: mutants
   setup_slack_ns 0.036 (func, SS)  hold_slack_ns 0.0046 (FF)  clock_latency_ns 0.219
   clock_skew_ns 0.038  port_skew_ns 0.030  clock_slew_ps 63.4 (limit 60, TT)
   power_mw 61.3 (55.8 of it the macros)  ir_drop_pct 0.93  drc_violations 0  router_violations 0
   die 8,481 um2, core 8,040 um2, 15,320 placed cells, 180,806 vias, wire 141,940 um

What this run decided:

- The slew margin mended the two record-lane pins of the second run: electrical passes (it failed
  only because its pending row was still listed, which is now removed).
- The hold margin in the ECO took hold at FF from +0.2 ps to +4.6 ps.
- Clock slew failed at TT: 4 of 2,238 register clock pins at up to 63.4 ps against 60 ps, where
  the second run had 49.5 ps at most on the same tree. The ECO had destroyed the wires of every net on
  the new cells' neighbours, clock nets included, and routed them again. Port skew rose from 24.0 to
  29.9 ps (limit 30) and skew from 33 to 38 ps with it. The ECO now leaves a clock net's wires alone
  unless a changed cell is on it (commit after c2a2bf3); a clock pin that loses its access point is
  still routed again by the retry. The fourth run (runs/bank_route_4.rst) showed that this was not the
  cause: with the clock wires kept, 4 pins again reach 63.7 ps.
- record failed on three figures that sign-off 1.6d added (timed_endpoints, exceptions,
  excepted_endpoints) and that runs/signoff.csv does not hold yet; they are renewed with ``--record``
  from the clean-checkout run.

The power and IR figures rest on the typical-only SRAM model and are estimates. The top's views were
written from this database (``txs_bank_clock_SS.tcl``: mean register arrival 149.7 ps at SS behind the
clock pin, with no driving cell on it). Sign-off reads 218.5 ps with the BUFx2 that func.sdc puts on every
input; an OpenROAD session on this database with the views' SDC gives 149.7 ps and with func.sdc 218.5 ps,
so the 69 ps are that driving cell's, which at the top is the bank's own BUFx8 clock buffer instead.
