Top, second clock tree
======================

The top of commit f75bdc8 to c4d84dc (flow), on the views of the third routed bank
(runs/bank_route_3.rst), from synthesis on. It follows the first clock tree run
(runs/top_route_1.rst), which stopped in setup repair at -3,632 ps on ``cfg_ack``.

Trial trees
-----------

Each trial built the tree on the top's placed database of commit 2439b56 and stopped before the
repairs, to read the registers' arrivals (mean of SS and FF) and the worst paths. The trial databases
are not kept.

.. code-block:: text

   builder as in the first run:        295 delay buffers; registers 399 to 1,032 ps, median 939;
                                       banks' pins 480 to 1,130 ps at SS
   banks held off, gates as registers: 39 delay buffers; registers 229 to 527 ps (p10 473, p90 502)
     (clusters of 20 within 30 um)
   banks started early, one pass:      banks' registers 5 to 131 ps early at SS
   banks started early, in rounds:     banks' registers -21 to +27 ps at SS, -14 to +7 ps at FF

The -3,632 ps at ``cfg_ack`` was a path from ``rst_n`` through the reset synchronizers' scan bypass,
which the flow had opened by releasing ``test_mode`` for its repairs; the functional constraints bound
``rst_n`` to one cycle and ``cfg_ack`` has a 4000 ps output budget. The top's repairs now release
``scan_en`` alone.

Clock tree
----------

.. code-block:: text

   clock_tree:   39 delay buffers; 54 gates moved, 50 of them back; banks moved in 5 rounds
                 banks' registers from the top's mean: SS -18.1 to +30.3 ps, FF -12.3 to +9.5 ps
                 estimated before repair: setup -105.5 ps, hold -117.9 ps (5,352 endpoints)

The first attempt of this run repaired in the clock tree stage itself and stopped with RSZ-0060
(resizer's buffer limit) after 9,476 hold buffers, at -31.5 ps of hold. Two causes were read from a
trial database: the port budgets counted from a reference register chosen when the constraints were
read, before the gates and banks moved, which then stood 40 ps before the mean at SS; and the gated
branches spread widely (a register behind the completion block's gate about 87 ps after the mean at SS),
so that input ports with a zero early budget and scan links between branches miss hold. The repairs
now run in a stage of their own that reads the constraints afresh, and the top allows hold repair
40% of its cells. On the trial database this repaired setup to +4.3 ps and hold to +7.2 ps
(estimated) with 9,463 hold buffers (+1.5% of area).

The gated branches' spread stays open: the builder balances the branches below the clock gates only
coarsely, and the gate move brings the branch means near the overall mean but not the registers
within a branch.

Clock repair and global route
-----------------------------

.. code-block:: text

   clock_repair:  fresh constraints: setup -105.5 ps, hold -124.4 ps before; 14,677 hold buffers
                  (+1.4% of area); setup +3.7 ps, hold +5.9 ps after (estimated), 2,171 s
   global_route:  non-default rules taken off 305 clock nets; ten rounds, 1,086 gcells still over,
                  nearly all on the scan_out[0] and scan_out[14] nets; 997,070 um of wire
                  setup -122.6 ps, hold -41.2 ps on the global route's wires; no repairs (see below)

The worst setup path at global route runs from the engine reset synchronizer through the reset's
fanout tree across the die (five BUFx16f wire buffers of 107 to 144 ps each on routed wires), with
its launching register 100 ps after the capturing one. The repairs at the routed wire lengths were
tried twice and stopped: with overflow left, the resizer routes every net that it buffers again in
the congested global route, and ``repair_design`` had not ended its first round after 25 minutes.

Detailed route
--------------

.. code-block:: text

   detail_route: eight threads; after the first pass (43 minutes) 29,292 violations, 27,370 a fifth
                 of the way through the second; stopped there to free the cores for the bank's
                 fourth run, since it could not converge before the session's end: no routed
                 database, GDS or sign-off

.. image:: ../doc/images/txs_top_global_route.png

The top at global route (``doc/images/txs_top_global_route.png``, drawn from ``global_route.odb`` by
``flow/scripts/draw_stage.tcl`` with ``STAGE=global_route``): the spine's east third is packed with cells and the hold buffers, while its
middle holds little. Together with the M2 use of 54% at global route, that packing is where the
detailed router's first pass left most of its work; a spine with the logic spread along it, fewer
hold buffers (a better balanced tree) and the scan-out ports moved are the next floorplan's
changes.
