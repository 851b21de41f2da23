Bank, sixth route: leaf moves and split, the routing ECO in rounds
===================================================================

The first ``make signoff`` run's bank (runs/release_1.rst) failed two checks on its clock tree and one slew pin.
``clknet_leaf_11_clk_regs``, whose BUFx8 at (32.3, 32.4) um drove 14 registers at x 19 to 25 um and six at x 49 to
61 um, read 78.6 ps of clock slew at TT against 60, and ``rb_out_data[253]``'s buffer input read 320.06 ps against
320. This run starts from that bank's clock tree, whose stamp was unchanged.

Cause and fix
-------------

The tree builder does not hold its clusters to their diameter. Trial trees on the placed bank (not kept) with
smaller clusters did not cure it:

.. code-block:: text

   sinks a leaf, diameter    leaves   widest leaf   skew before repair   hold before repair (FF, estimated)
   20, 30 um (as built)        112       42.0 um         88.8 ps               -25.5 ps
   16, 20 um                   142       34.7 um         96.0 ps               -30.3 ps
   12, 15 um                   190       28.0 um         97.7 ps               -31.5 ps

The clusters stay as built. The clock repair stage now moves a register more than 15 um from its leaf buffer to
the nearest leaf of the same tree if that is at most half as far (30 registers), and splits a leaf whose sinks
fall in two groups more than 25 um apart by a second buffer of its kind on the same feed (one leaf, three sinks
on ``clkbuf_leaf_split_0`` at (54.9, 36.2) um), commit 1240f0d. On the placed tree the worst estimated clock
slew at TT fell from 38.2 to 26.3 ps. The routing ECO repairs slew 20% under the limit instead of 10%.

Flow (commit 1240f0d, from the clock repair stage):

.. code-block:: text

   clock_repair: setup +51.5 ps, hold -23.3 ps before repair and +3.7 ps after (estimated), 42 s
   global_route: setup +16.7 ps, hold +2.6 ps at the routed lengths, 53 s
   detail_route: 1,013 s at 8 threads, 0 violations
   route_eco:    on extracted wires setup +34.2 ps and hold +2.0 ps before; 118 new or resized cells,
                 288 beside them, 389 nets routed again, 0 violations, 602 s
   final:        SS on extracted wires: setup +31.6 ps

Sign-off of that bank (``signoff run signoff/txs_bank.toml -j 4``):

.. code-block:: text

   SIGNOFF FAIL txs_bank: failed slack, clocks, electrical, record; open mutants
   clocks      every item passes: clock slew 27.8 ps at TT (78.6 before), port skew 13.4 ps;
               fails only on its pending row, now removed
   electrical  every item passes; fails only on its pending row, now removed
   slack       hold -13.2 ps at FF in func and shift on 4 of 5,189 endpoints:
               g_key[0].u_key.write_data[38] into g_key[0].u_key.u_macro/wdata_in[38]
   setup +31.6 ps (SS)  ir_drop_pct 0.745 (share 0.8)  power_mw 45.3 (61.3 recorded, the register
   files no longer carry an added 2 mW)

The new hold miss came from the routing ECO. Before it the path had +37.8 ps at FF, through a hold cell.
The ECO's slew repair rebuilt that net, and its hold repair then read the path at +5.1 ps on the estimated
wires of the nets that it had changed. Extracted after the reroute, the path read -13.2 ps, as sign-off does.
The ECO stage's own report had shown only SS.

The routing ECO in rounds
-------------------------

The stage now saves its database, extracts it and times it at SS and FF; a miss starts another round from that
database and its wires, up to three, and the stage fails if the last round still misses (commit 164bc99). Run on
a copy of this bank's build from the detailed route on:

.. code-block:: text

   round 1:  as above (118 cells, 389 nets); on the routed wires hold -13.2 ps
   round 2:  on extracted wires setup +31.6 ps, hold -13.2 ps before; 4 new or resized cells, 13 beside
             them, 23 nets routed again; on the routed wires no misses
   stage:    1,605 s in all; final: setup +31.4 ps at SS

Sign-off of the bank after round 2, in a checkout of commit f4ad1dd (``signoff run signoff/txs_bank.toml -j 4
--record``), whose bank stages were all up to date on that build:

.. code-block:: text

   SIGNOFF PASS txs_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns 0.0314 (func, SS)  hold_slack_ns 0.0040 (FF)  clock_slew_ps 27.8 (limit 60, TT)
   port_skew_ns 0.014  clock_skew_ns 0.024  ir_drop_pct 0.746 (share 0.8)  power_mw 45.3
   mutants 90% (27 of 30, control 18 of 20, with the bank bench)  drc_violations 0  router_violations 0
   15,404 placed cells, 54.1% of the core, 183,449 vias, wire 142,527 um

``lock`` was not applicable in that checkout, which stands outside the project's usual place; in the
project's checkout it passes. The record was renewed from this run (runs/signoff.csv).

The bank's views for the top, written from that database, differ from those of the first route in the
Liberty arcs by at most 0.07 ps and in the FF insertion delay by 0.2 ps (93.4 against 93.6 ps); the LEF is
the same.

Not checked here: the scan flush and flat timing of this bank, which the next top run covers. The power and IR
figures rest on the typical-only SRAM model and are estimates.
