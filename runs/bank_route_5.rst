Bank, fifth route: the fourth run's flow rebuilt from an empty build
==================================================================

The bank of commit 352e95e, whose bank flow and RTL are those of the fourth run
(runs/bank_route_4.rst), built again from synthesis on a new machine, since the build of the fourth
run was lost with the machine that held it (``make top-gds``, then ``make bank-gds``), and signed
off in full (``signoff run signoff/txs_bank.toml -j 6``).

Flow
----

.. code-block:: text

   clock_tree:   setup +17.9 ps, hold -25.5 ps (estimated, before repair; as in the fourth run)
   clock_repair: setup +51.5 ps, hold +4.5 ps (estimated; as in the fourth run), 28 s
   global_route: setup +16.2 ps, hold -6.5 ps at the routed lengths, 48 s
   detail_route: 651 s at 8 threads, 0 violations
   route_eco:    on extracted wires +31.4 ps setup and -5.7 ps hold before; 56 new or resized
                 cells, 145 beside them, 279 nets routed again, 0 violations, 439 s
   final:        SS on extracted wires: setup +26.3 ps, hold +24.9 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN txs_bank: every check passed but mutants (under its pending row)
   setup_slack_ns 0.0263 (func, SS)  hold_slack_ns 0.0050 (FF)  clock_latency_ns 0.215
   clock_skew_ns 0.047  port_skew_ns 0.038  clock_slew_ps 53.3 (limit 60, TT)
   power_mw 61.3 (55.8 of it the macros)  ir_drop_pct 0.93  drc_violations 0  router_violations 0
   15,322 placed cells, 54.0% of the core, 180,809 vias, wire 142,206 um

What this run decided:

- The stages up to the clock repair repeat the fourth run's figures to the tenth of a picosecond;
  from detailed routing on, the result differs (the router's and the ECO's figures above against
  the fourth run's +27.2 and +2.3 ps before the ECO, 29 slew and 11 hold buffers, 205 nets). The
  same committed flow at the same thread count therefore does not give the same routed bank on
  every machine; sign-off's figures stayed within the 2% of ``record``.
- Clock slew at TT is 53.3 ps at most (``g_key[0].u_key.write_data[19]``), against 63.7 ps on four
  pins of one leaf net in the fourth run. That net is unchanged: read from this run's final
  database, ``clknet_leaf_11_clk_regs``'s BUFx8 at (32.3, 32.4) um drives 14 registers at x 19 to
  25 um and six at x 49 to 61 um, as before. The fourth run's miss is therefore gone with this
  route's wiring of that net, not with a change of the flow; the pending row for it is removed,
  and a route that wires the net as the fourth run did would miss again.

The power and IR figures rest on the typical-only SRAM model and are estimates.
