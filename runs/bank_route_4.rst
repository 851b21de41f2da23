Bank, fourth route and full sign-off
====================================

The bank of commit 7d09478 (flow: clock repair in a stage of its own, the routing ECO keeping clock
wires), rebuilt from the clock tree on, since the stages before it were unchanged, and signed off in
full (``signoff run signoff/txs_bank.toml -j 6``).

Flow
----

.. code-block:: text

   clock_tree:   setup +17.9 ps, hold -25.5 ps (estimated, before repair)
   clock_repair: setup +51.5 ps, hold +4.5 ps (estimated), 69 s
   global_route: 106 s
   detail_route: 1,463 s, 0 violations
   route_eco:    on extracted wires +27.2 ps setup and +2.3 ps hold before; 29 slew buffers,
                 11 hold buffers, 205 nets routed again, 0 violations
   final:        SS on extracted wires: setup +26.8 ps, hold +24.0 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN txs_bank: 26 passed; open: mutants, clocks (both under pending rows)
   setup_slack_ns 0.027 (func, SS)  hold_slack_ns 0.0052 (FF)  clock_latency_ns 0.218
   clock_skew_ns 0.039  port_skew_ns 0.030  clock_slew_ps 63.7 (limit 60, TT)
   power_mw 61.3 (55.8 of it the macros)  ir_drop_pct 0.93  drc_violations 0  router_violations 0
   15,316 placed cells, 54.0% of the core, 180,847 vias, wire 141,937 um

What this run decided:

- Keeping the clock wires in the ECO did not cure the clock slew: 4 of 2,238 register clock pins
  again reach 63.7 ps at TT (``match_key[58]`` the worst), so the third run's cause as stated in its
  record is wrong. The second run (clock tree of commit e9480fc, each gate moved and timed on its own)
  had 49.5 ps at most; the third and fourth share the clock tree stage of commit 758b5a9 and later
  (every gate moved at once). The cause, read afterwards from this run's clock tree and final
  databases: all four pins hang on one leaf net, ``clknet_leaf_11_clk_regs``, whose BUFx8 at
  (32, 32) um drives 14 registers at x 19 to 25 um and six at x 49 to 61 um (18 fF of wire). The tree
  builder formed that cluster beyond the 30 um diameter asked of it, and no later stage moved those
  registers. The cure (a slew repair of the leaf nets after the tree, or smaller clusters) waits for
  the bank's next run.
- Setup at SS came out at +26.8 ps against +36.3 ps in the third run: the repairs after the tree
  now read the constraints afresh in their own session, and the routed result differs from the
  third run's from there on.
- Record passes with the figures of runs/signoff.csv.

The power and IR figures rest on the typical-only SRAM model and are estimates.
