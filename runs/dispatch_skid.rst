make signoff with the dispatch skid entry
=========================================

``make signoff`` of 4104974 from a clean checkout failed at the top on setup at SS: -17.1 ps from
``dsp_ready`` into ``dispatch.pick.all_prefix.request[7]`` (runs/clean_4104974.rst). ``dsp_ready`` arrives
555 ps into the cycle and took part in the load of a pick, which reaches the ``waiting``, ``dispatched``
and ``slot_ready`` registers of all 128 slots and the payload, about 400 endpoints along the spine. No
flow step shortens that data path, and the timing ECO's clock delay of its captures stops at the port
registers' aim of the mean.

Fix
---

The dispatch port has two entries since 5848060: the dispatch register and a skid entry behind it
(interface specification, Dispatch). A pick is loaded while the skid entry is empty, so the load no
longer depends on ``dsp_ready``, which reaches only the two entries' valid bits and the dispatch
register's enable. With ``dsp_ready`` high the path from a pick to the port is unchanged. The reference
model, the scoreboard and ``+test=backpressure`` follow the two-entry rule (ad2503b), and a directed
script inside that test toggles ``dsp_ready`` edge by edge around a load into the skid entry.

.. list-table::
   :header-rows: 1

   * - check at ad2503b
     - result
   * - model tests
     - 56 passed
   * - bench, 12 runs
     - all pass; 9 cycles completion to dependent dispatch, 592 dispatches per 1,000 cycles
   * - ``+test=backpressure`` on the one-entry RTL
     - fails (13 errors), as it must
   * - mutants (top)
     - 29 of 30, 18 of 20 in control logic; the survivors are the three listed in doc/verification.rst
   * - X check, coverage
     - pass, 100% of lines and branches
   * - CI (``.ci/run``, empty HOME)
     - passed in 14 min 51 s

The run
-------

``make signoff-layout`` ran from a clone of 5848060 into a new build folder on 2026-12-31 from 04:08 UTC.
The bank's stages were not run again: the folder holds the bank of the clean build of 4104974
(runs/clean_4104974.rst), built from an empty folder by the same target, and every one of its stamps
matched, since no bank input differs between 4104974 and 5848060. The clone was brought to f89371e
before its routing ECO ended; ff98716 and f89371e change only the timing ECO's inputs.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup, hold at its end (ps)
     - 4104974's clean build
   * - synthesis (34,419 cells with the banks), scan, floorplan, grid
     - 34, 8, 13, 86
     -
     -
   * - global placement, detailed placement
     - 671, 479
     - -18.1, +9.4
     - -41.3, +8.7
   * - clock tree, clock repair
     - 363, 1,188
     - -14.7, +5.9
     - -0.2, +7.1
   * - global route (overflow 103 at its end, 107 on 4104974)
     - 2,138
     - -82.7, -33.0
     - -42.4, -19.4
   * - detailed route (143 violations, 35 on 4104974)
     - 2,382
     -
     -
   * - routing ECO, three rounds
     - 8,276
     - -14.4, -10.3
     - -93.1

The routing ECO's rounds, on their routed wires:

.. list-table::
   :header-rows: 1

   * - round
     - cells new or resized
     - router violations
     - setup, hold (ps); slew misses
   * - 1
     - 1,838
     - 21
     - -75.0, -15.4; 58
   * - 2
     - 646
     - 29
     - -113.6, -15.6; 26
   * - 3
     - 336
     - 26
     - -14.4, -10.3; 29

No path from ``dsp_ready`` is among the misses. At global route the worst path ran from the pick's slot
registers into ``dsp_slot[5]`` (-82.7 ps, launched 110 ps after its capture with the derates), and the
routing ECO mended it. After its third round the misses at SS are
``window.snapshot_upper_local[15]`` into ``window.ring_head[5]`` (-14.4 ps) and
``completion.held_slot[2]`` into ``completion.lane_sent.lane_valid[3]`` (-9.4 ps), hold at the
completion keys' inputs (``cmp_key[22]`` -9.3 ps), and 29 slew misses. The detailed route's 143
violations lay in a 3 um knot at (559, 67) um, where the clock gates of 20 slot entries stand with their
branch buffers; 6 of the routing ECO's 26 remain there, and 10 lie on the west edge's ingress pins.

The timing ECO's first round stopped after 508 s in ``repair_timing -setup`` with GRT-0703 (``No segment
was found in the routing that connects to the pin position``), after it had given one far clock pin a buffer,
delayed the clock of 7 register captures with 12 buffers (no input capture was near a miss) and held 82
input registers to the hold margin. The target stopped there:
no final stage, stream or sign-off ran on this layout, and the design is not signed off.

What was not run
----------------

The final stage, the stream, ``signoff run`` at both levels, flat timing and the own checks did not run on
this layout. The README's figures for the bank are of runs/clean_4104974.rst; the top's are of the routing
ECO above.
