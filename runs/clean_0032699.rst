make signoff of 0032699 from a clean checkout
=============================================

``make signoff-layout`` of f89371e, the first layout with the dispatch skid entry, stopped in the top's timing
ECO: its first round failed in ``repair_timing -setup`` with GRT-0703 (``No segment was found in the routing
that connects to the pin position``), on the routing ECO's database, after 508 s (runs/dispatch_skid.rst). A
second session on that database, with the register-capture step of f89371e left out, stopped at the same line, so
that step was not the cause.

The cause
---------

OpenROAD's global router, while it is incremental (``global_route -start_incremental`` up to
``-end_incremental``), joins the routes of a buffer's two nets when a repair removes the buffer, and that join
fails. It was reproduced on the platform's gcd example, routed by the stock flow, in sessions of its own:

.. list-table::
   :header-rows: 1

   * - session on the routed gcd example
     - result
   * - ``remove_buffers`` of one buffer at a time after ``global_route -start_incremental``, routes from the
       database's guides
     - GRT-0703 on ``input8`` (a port's buffer); among the non-port buffers, at the second removed in one order
       and at the first in another
   * - the same after a global route in the same session
     - GRT-0703 on ``input8``
   * - ``remove_buffers`` with the router not incremental
     - no error (nothing is joined)
   * - ``repair_timing -setup -sequence unbuffer,sizeup`` in the incremental window
     - RSZ-0074 (a route tree from the global routes reaches 1 of 2 pins)
   * - the same with ``-skip_buffer_removal`` (sizing alone)
     - runs through; ``global_route -end_incremental`` passes
   * - ``repair_timing`` with sizing, cloning and load splitting, ``-skip_buffer_removal``
     - runs through, 5 buffers inserted to split loads
   * - ``repair_timing`` with the buffering move, with or without ``-skip_buffer_removal``
     - RSZ-0074 on one net of gcd, whose driver and a load share a routing cell
   * - ``repair_timing`` with the router not incremental, on the routed database
     - the session ends at a segmentation fault in the router's dirty-net record (OpenROAD's own crash)

The unbuffer move is the only repair that removes a buffer, and it is the first move of ``repair_timing``'s
sequence. Every stage of the flow that repairs setup between ``global_route -start_incremental`` and
``-end_incremental`` now passes ``-skip_buffer_removal`` (0032699): the bank's global route, the routing ECO at
both levels and the top's timing ECO. The top's global route repairs after a global route in the same session
with the router not incremental and routes every net again after them, as before.

What this leaves open: the buffering move failed on the gcd example in the incremental window (RSZ-0074) but has
run in every routing ECO of the top and the bank so far; should it stop a stage, the stage fails. Without the unbuffer
move the setup repair can no longer take out a buffer, a hold cell among them, that a path no longer needs; the
routing ECO below shows what that costs on the top, and the section after it the arrangement that was tried in its
place.

The run
-------

``make signoff SIGNOFF_RECORD=--record`` of 0032699, from a fresh clone into an empty build folder, from
2026-12-31 15:37 UTC, at the pinned thread counts (8 for the bank's router, 12 for the top's, 4 elsewhere).
Setup is read at SS and hold at FF, in each stage's own session; the figures that touch the register-file macros
rest on their typical-only model and are estimates.

The bank ran to GDS in 26 minutes: synthesis 18 s (14,629 cells), global placement 78 s, clock tree 55 s, clock
repair 47 s, global route 56 s (its setup repair without the unbuffer move), detailed route 756 s, routing ECO
478 s in one round (126 new or resized cells, 455 nets routed again, no miss on its routed wires), final stage and
stream 27 s. ``signoff run signoff/txs_bank.toml -j 3`` on that build, with an output folder of its own while the
top ran (16:42 to 17:06 UTC, without ``--record``):

- ``txs_bank``: SIGNOFF PASS, 29 passed; setup +25.0 ps at SS, hold +4.4 ps at FF, 45.38 mW, 10,928 timed
  endpoints.

The clean build of 4104974 gave +37.1 ps and +4.8 ps; the bank's global route and routing ECO now repair without
removing buffers, and its database is not the same.

The top:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup, hold at its end (ps)
     - f89371e's run (runs/dispatch_skid.rst)
   * - synthesis (34,419 cells with the banks), scan, floorplan, grid
     - 37, 7, 13, 110
     -
     -
   * - global placement, detailed placement
     - 615, 456
     - -18.1, +9.4
     - -18.1, +9.4
   * - clock tree, clock repair (1,007 hold buffers)
     - 404, 1,283
     - 0.0, +5.9
     - -14.7, +5.9
   * - global route (overflow 93)
     - 2,268
     - -110.3, -97.5
     - -82.7, -33.0
   * - detailed route (25 violations)
     - 2,218
     -
     - 143 violations
   * - routing ECO, three rounds
     - 9,920
     - routed wires: -322.0, -23.4, 10 slew misses, 448 router violations; -132.0, -23.7, 9 slew misses, 25
       router violations; -60.1, -9.9, 11 slew misses, 32 router violations
     - -75.0, -15.4; -113.6, -15.6; -14.4, -10.3
   * - timing ECO, round 1 (its detailed route ran at the session's end)
     -
     - session's reading before it: -62.3, -9.9; after its repairs: +22.0, +5.0
     - stopped at GRT-0703 in ``repair_timing -setup``

At global route the worst setup path ran from ``completion.held_slot[2]`` into
``completion.lane_sent.lane_valid[3]`` (-110.3 ps), the worst hold from ``dispatch.slot_tag[1359]`` into
``dispatch.slot_tag[1419]`` at FF (-97.5 ps). The routing ECO began at -158.1 ps setup and -57.8 ps hold on the
detailed route's extracted wires and changed 2,698 cells in its first round. After that round the misses at SS lay
on the completion keys' inputs: ``cmp_key[183]`` into ``completion.spare_key[183]`` at -321.6 ps, through a chain
of six hold cells (``HB4xp67`` at 190 ps each on routed wires) in front of a capture register clocked 120 ps before
the input budget's reference (750.7 against 870.4 ps of clock latency). After the second round (1,168 cells) the
worst was ``cmp_key[206]`` into ``completion.hash[3].key_hash.key[14]`` (-131.6 ps on the session's reading, -132.0
ps on the routed wires), and hold at ``cmp_key[203]`` (-20.7 ps). f89371e's run, whose setup repair could remove
buffers, left -75.0 ps after its first round and -14.4 ps after its third; whether the unbuffer move is what
removed such chains there is not shown by either run.

Repairs outside the incremental window, tried
---------------------------------------------

The stock flow's global route stage repairs after a global route in the same session, with parasitics from the
global routes and the router's window open only around legalization. On the routed gcd example that arrangement
removed 30 buffers one by one and ran ``repair_timing`` with every move, the unbuffer move first, without an error,
whether the router had taken the database's guides in an empty window or routed every net again, and the nets that
the repairs changed were routed when the window closed. Written into the flow's routing ECO and tried by hand on
this run's routed bank (the bank's global route stage with it gave the same figures as the run: setup +8.3 ps,
hold +2.4 ps), it stopped at ``repair_design`` with RSZ-0074 (``load_slew3342/Y``, a route tree from the global
routes reaches 42 of 49 pins), both with the guides taken from the database and after a global route of every net in
the same session. The change was not committed; 0032699's arrangement stands.

What was not run
----------------

The timing ECO's first round gave one far clock pin a buffer (``engine_reset_sync.copied.copies[5].stage_3``,
82.3 um from its driver), delayed no capture's clock, and passed ``repair_timing -setup`` and ``-hold``, where
f89371e's run had stopped at GRT-0703: 402 new or resized cells, and the incremental router routed their nets. The
session's time ran out in that round's detailed route, and every run stopped with it. The timing ECO's result on
routed wires, its final stage, the stream, ``signoff run`` of the top, flat timing and the own checks did not run on 0032699. The bank's
sign-off figures above are of a ``signoff run`` of its own on this build, not of ``make signoff``'s. A later
session that finds this build folder can resume the same target at the same commit, which reruns the stopped stage
and every stage after it.
