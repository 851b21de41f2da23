Flat timing before and after the rebudget, on the fifth top route, release 1.0, dce249d, 0a49d5b and 7f35d2d
============================================================================================================

Flat timing times the top with its eight bank instances in OpenSTA (``make flat-timing``, Own checks, Flat timing),
one session for each corner (slow, typical, fast) and mode (``func``, ``shift``). Each session links the
top's netlist with every ``txs_bank`` instance resolved to the bank's netlist, reads the top's SPEF and the
bank's SPEF once for each instance (``read_spef -path u_bank_N``), and then the top's constraints of the
mode. The first two runs below read sign-off's netlists and parasitics, the third the flow's final netlists and
SPEF of both levels; every table holds all six sessions.

.. list-table::
   :header-rows: 1

   * - run
     - bank constraints
     - layout
     - record
   * - before
     - revision A, the floorplan budgets
     - the fourth top on the fifth bank
     - runs/top_route_4.rst (``make flat-timing FLAT_TIMING_ARGS="--jobs 6 --measure-only"``, 681 s)
   * - after
     - revision B, rebudgeted once from the run before
     - the first ``make signoff`` from a clean checkout
     - runs/release_1.rst (``make flat-timing`` as ``make signoff`` runs it, 807 s)
   * - fifth
     - revision B
     - the fifth top route, without its routing ECO, on the bank of runs/bank_route_6.rst
     - runs/top_route_5.rst (``flat_timing.py`` with the final netlists and SPEF named, 1,466 s)
   * - release
     - revision B
     - release 1.0's top, without its routing ECO, on release 1.0's bank
     - runs/release_1_0.rst (``make flat-timing`` with the final netlists and SPEF named, two sessions at a
       time, 1,116 s)
   * - dce249d
     - revision B
     - the top of commit dce249d (repeated bank clock feeds, the new top grid), without its routing ECO, on
       that commit's bank
     - runs/release_1_1.rst (``make flat-timing`` on sign-off's netlists and parasitics)
   * - 0a49d5b
     - revision B
     - the top of the make signoff from a fresh clone of 0a49d5b, its routing ECO run by hand with every
       signal net routed again, on that run's bank
     - runs/release_1_2.rst (``make flat-timing`` on sign-off's netlists and parasitics, 730 s)
   * - 7f35d2d
     - revision B
     - the top of the make signoff from a fresh clone of 7f35d2d, its routing ECO run in the target (three
       rounds), on that run's bank
     - runs/release_1_3.rst (``make flat-timing`` as ``make signoff`` runs it)

The tables are written by ``flow/scripts/flat_compare.py`` from the two runs' ``flat_timing.csv``, the
one before kept from the fourth top run's ``build/checks/flat_timing``:

.. code-block:: text

   python3 flow/scripts/flat_compare.py --format rst before=TOP_ROUTE_4/flat_timing.csv \
       after=RELEASE_1/flat_timing.csv fifth=TOP_ROUTE_5/flat_timing.csv \
       release=RELEASE_1_0/flat_timing.csv dce249d=DCE249D/flat_timing.csv \
       0a49d5b=0A49D5B/flat_timing.csv 7f35d2d=7F35D2D/flat_timing.csv --mode func

and again with ``--mode shift``; each run is a column, named as on the command line. Each cell is the worst setup and the worst hold slack in ps over the three
corners of the mode, for the paths inside an instance (``internal``), across its port groups (``spine_in``,
``spine_out``, ``record_in``, ``record_out``) and among the top's own cells and ports (``top``, ``own``). In
every row the worst setup lies at the slow corner and the worst hold at the fast corner. The scan ports and
test controls, which flat_timing.csv also holds, are left out. A lane of the record bus is one set of paths
from one bank's lane registers to the next bank's, so an instance's ``record_in`` equals its western
neighbour's ``record_out``. The figures rest on the SRAM's typical-only model and are estimates.

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - instance
     - group
     - before
     - after
     - fifth
     - release
     - dce249d
     - 0a49d5b
     - 7f35d2d
   * - u_bank_0
     - internal
     - 26.3 / 5.0
     - 30.2 / 4.9
     - 31.4 / 4.0
     - 21.7 / 5.0
     - 15.7 / 5.5
     - 20.1 / 5.0
     - 20.1 / 5.0
   * - u_bank_0
     - spine_in
     - 294.7 / 37.1
     - 276.6 / 43.8
     - 292.8 / 33.3
     - 320.9 / 43.5
     - 346.3 / 28.8
     - 351.0 / 17.2
     - 351.2 / 15.5
   * - u_bank_0
     - spine_out
     - 520.2 / -3.6
     - 554.9 / 1.2
     - 400.5 / -7.6
     - 489.7 / -2.4
     - 460.4 / 13.2
     - 352.9 / 18.6
     - 346.9 / 22.5
   * - u_bank_0
     - record_in
     - 345.7 / 35.7
     - 377.5 / 29.6
     - 521.3 / 9.0
     - 533.8 / 37.1
     - 558.2 / 20.0
     - 522.3 / 12.0
     - 523.9 / 3.0
   * - u_bank_0
     - record_out
     - 590.9 / 31.4
     - 646.8 / 33.7
     - 604.9 / 24.0
     - 598.4 / 42.7
     - 603.3 / 85.6
     - 581.1 / 39.0
     - 578.9 / 41.3
   * - u_bank_1
     - internal
     - 26.3 / 5.0
     - 30.2 / 4.9
     - 31.4 / 4.0
     - 21.7 / 5.0
     - 15.7 / 5.5
     - 20.1 / 5.0
     - 20.1 / 5.0
   * - u_bank_1
     - spine_in
     - 407.9 / 40.3
     - 277.5 / 40.7
     - 444.5 / 35.4
     - 415.5 / 46.0
     - 348.3 / 24.3
     - 422.1 / 29.0
     - 424.6 / 27.0
   * - u_bank_1
     - spine_out
     - 662.8 / 54.7
     - 659.7 / 71.0
     - 558.6 / 106.1
     - 624.7 / 76.4
     - 602.0 / 29.2
     - 517.5 / 58.4
     - 511.3 / 67.1
   * - u_bank_1
     - record_in
     - 590.9 / 31.4
     - 646.8 / 33.7
     - 604.9 / 24.0
     - 598.4 / 42.7
     - 603.3 / 85.6
     - 581.1 / 39.0
     - 578.9 / 41.3
   * - u_bank_1
     - record_out
     - 603.4 / 78.6
     - 643.8 / 69.9
     - 586.3 / 93.8
     - 621.0 / 77.3
     - 624.0 / 54.9
     - 604.4 / 80.6
     - 598.9 / 83.9
   * - u_bank_2
     - internal
     - 26.3 / 5.0
     - 30.2 / 4.9
     - 31.4 / 4.0
     - 21.7 / 5.0
     - 15.7 / 5.5
     - 20.1 / 5.0
     - 20.1 / 5.0
   * - u_bank_2
     - spine_in
     - 306.8 / 36.9
     - 54.8 / 42.6
     - 396.5 / 58.9
     - 429.6 / 43.8
     - 366.6 / 17.7
     - 400.8 / 48.9
     - 393.2 / 46.4
   * - u_bank_2
     - spine_out
     - 513.5 / 43.8
     - 514.8 / 53.9
     - 423.5 / 27.5
     - 448.7 / 47.9
     - 415.7 / 10.7
     - 518.8 / 46.5
     - 511.1 / 61.3
   * - u_bank_2
     - record_in
     - 603.4 / 78.6
     - 643.8 / 69.9
     - 586.3 / 93.8
     - 621.0 / 77.3
     - 624.0 / 54.9
     - 604.4 / 80.6
     - 598.9 / 83.9
   * - u_bank_2
     - record_out
     - 562.5 / 27.6
     - 603.6 / 14.1
     - 693.3 / -18.5
     - 589.1 / 14.6
     - 625.9 / 58.5
     - 545.8 / 52.9
     - 555.1 / 43.9
   * - u_bank_3
     - internal
     - 26.3 / 5.0
     - 30.2 / 4.9
     - 31.4 / 4.0
     - 21.7 / 5.0
     - 15.7 / 5.5
     - 20.1 / 5.0
     - 20.1 / 5.0
   * - u_bank_3
     - spine_in
     - 130.2 / -6.7
     - -110.6 / -23.6
     - 347.1 / -17.4
     - 202.9 / -13.1
     - 357.1 / 20.5
     - 204.6 / 15.8
     - 216.4 / 8.1
   * - u_bank_3
     - spine_out
     - 333.5 / 27.2
     - 279.1 / 44.8
     - 176.4 / 100.0
     - 225.8 / 38.1
     - 240.1 / 10.0
     - 313.2 / 16.0
     - 330.4 / 22.4
   * - u_bank_3
     - record_in
     - 562.5 / 27.6
     - 603.6 / 14.1
     - 693.3 / -18.5
     - 589.1 / 14.6
     - 625.9 / 58.5
     - 545.8 / 52.9
     - 555.1 / 43.9
   * - u_bank_3
     - record_out
     - 235.1 / 25.5
     - 229.9 / 27.8
     - 561.3 / 27.6
     - 603.0 / 42.2
     - 615.0 / 10.1
     - 617.2 / 3.3
     - 599.2 / 3.9
   * - u_bank_4
     - internal
     - 26.3 / 5.0
     - 30.2 / 4.9
     - 31.4 / 4.0
     - 21.7 / 5.0
     - 15.7 / 5.5
     - 20.1 / 5.0
     - 20.1 / 5.0
   * - u_bank_4
     - spine_in
     - 274.3 / 40.4
     - 266.1 / 50.4
     - 302.3 / 21.1
     - 308.5 / 42.9
     - 336.0 / 29.1
     - 330.1 / 13.1
     - 327.3 / 14.8
   * - u_bank_4
     - spine_out
     - 540.1 / -13.6
     - 536.0 / 39.6
     - 455.0 / 5.1
     - 475.0 / -8.6
     - 477.0 / 6.9
     - 362.0 / 21.8
     - 360.8 / 22.6
   * - u_bank_4
     - record_in
     - 342.1 / 38.7
     - 362.3 / 33.3
     - 525.7 / 11.9
     - 532.4 / 36.3
     - 555.5 / 19.3
     - 545.3 / 11.1
     - 549.7 / 22.4
   * - u_bank_4
     - record_out
     - 591.2 / 30.8
     - 646.7 / 33.4
     - 601.4 / 27.9
     - 600.4 / 40.7
     - 576.3 / 62.3
     - 583.1 / 59.3
     - 578.0 / 62.5
   * - u_bank_5
     - internal
     - 26.3 / 5.0
     - 30.2 / 4.9
     - 31.4 / 4.0
     - 21.7 / 5.0
     - 15.7 / 5.5
     - 20.1 / 5.0
     - 20.1 / 5.0
   * - u_bank_5
     - spine_in
     - 403.7 / 36.1
     - 263.8 / 52.5
     - 419.5 / 38.5
     - 404.5 / 46.1
     - 396.6 / 50.4
     - 359.6 / 16.3
     - 356.1 / 14.9
   * - u_bank_5
     - spine_out
     - 663.5 / 57.1
     - 647.8 / 82.4
     - 590.1 / 86.4
     - 625.7 / 62.6
     - 637.3 / 54.7
     - 493.9 / 52.1
     - 488.5 / 47.8
   * - u_bank_5
     - record_in
     - 591.2 / 30.8
     - 646.7 / 33.4
     - 601.4 / 27.9
     - 600.4 / 40.7
     - 576.3 / 62.3
     - 583.1 / 59.3
     - 578.0 / 62.5
   * - u_bank_5
     - record_out
     - 570.5 / 100.2
     - 643.7 / 69.2
     - 587.0 / 94.0
     - 586.5 / 101.0
     - 591.2 / 39.8
     - 568.4 / 44.1
     - 565.3 / 47.6
   * - u_bank_6
     - internal
     - 26.3 / 5.0
     - 30.2 / 4.9
     - 31.4 / 4.0
     - 21.7 / 5.0
     - 15.7 / 5.5
     - 20.1 / 5.0
     - 20.1 / 5.0
   * - u_bank_6
     - spine_in
     - 259.6 / 59.3
     - 41.3 / 38.9
     - 320.8 / 50.8
     - 350.8 / 66.4
     - 336.3 / 20.9
     - 378.2 / 44.9
     - 389.7 / 41.7
   * - u_bank_6
     - spine_out
     - 483.8 / 7.0
     - 528.3 / 58.3
     - 458.3 / 36.8
     - 519.4 / 23.6
     - 472.0 / 7.5
     - 501.2 / 58.6
     - 515.0 / 62.2
   * - u_bank_6
     - record_in
     - 570.5 / 100.2
     - 643.7 / 69.2
     - 587.0 / 94.0
     - 586.5 / 101.0
     - 591.2 / 39.8
     - 568.4 / 44.1
     - 565.3 / 47.6
   * - u_bank_6
     - record_out
     - 593.8 / 5.0
     - 608.7 / 7.4
     - 695.9 / -19.6
     - 622.2 / -3.6
     - 622.6 / 60.3
     - 550.5 / 48.3
     - 551.7 / 46.0
   * - u_bank_7
     - internal
     - 26.3 / 5.0
     - 30.2 / 4.9
     - 31.4 / 4.0
     - 21.7 / 5.0
     - 15.7 / 5.5
     - 20.1 / 5.0
     - 20.1 / 5.0
   * - u_bank_7
     - spine_in
     - 137.7 / -15.5
     - -100.7 / -25.2
     - 338.2 / -11.2
     - 264.7 / -18.9
     - 360.9 / 7.8
     - 245.6 / 17.4
     - 255.0 / 7.5
   * - u_bank_7
     - spine_out
     - 327.6 / 21.9
     - 318.9 / 58.0
     - 225.6 / 89.6
     - 277.4 / 32.3
     - 304.4 / -2.2
     - 306.6 / 0.4
     - 314.9 / 15.7
   * - u_bank_7
     - record_in
     - 593.8 / 5.0
     - 608.7 / 7.4
     - 695.9 / -19.6
     - 622.2 / -3.6
     - 622.6 / 60.3
     - 550.5 / 48.3
     - 551.7 / 46.0
   * - u_bank_7
     - record_out
     - 267.0 / 39.5
     - 245.3 / 54.5
     - 567.4 / 22.2
     - 640.6 / 34.0
     - 653.6 / 8.3
     - 607.8 / 10.4
     - 604.7 / 5.4
   * - top
     - own
     - -48.5 / -24.8
     - -82.2 / -24.5
     - -128.7 / -35.2
     - -117.1 / -32.3
     - -112.4 / -15.6
     - -21.8 / -30.9
     - 0.8 / -0.5

The rebudget moved the hold budgets of ``spine_in`` and ``spine_out`` alone. ``spine_out`` met hold at every
instance after it (-3.6 and -13.6 ps at ``u_bank_0`` and ``u_bank_4`` before, +1.2 ps at worst after).
``spine_in`` did not: its hold at ``u_bank_3`` and ``u_bank_7`` went from -6.7 and -15.5 ps to -23.6 and
-25.2 ps, and its setup at the four eastern banks fell by 218 to 252 ps, to -110.6 ps at ``u_bank_3``. The
top's own paths missed in both runs (setup -48.5 and -82.2 ps, hold -24.8 and -24.5 ps). runs/release_1.rst
gives what is known of the causes.

On the fifth top route ``spine_in``'s setup is back at +292.8 ps or more at every instance (+347.1 ps at
``u_bank_3``): the eight stops now keep their own ``app_slot`` registers beside their banks, where seven
registers at ``u_bank_0``'s stop had driven all eight banks. Its hold at FF is -17.4 and -11.2 ps at
``u_bank_3`` and ``u_bank_7``, and ``record_in`` misses hold by up to 19.6 ps where a lane crosses from one
bank to the next (``u_bank_2`` to ``u_bank_3``, ``u_bank_6`` to ``u_bank_7``). That run's top went to sign-off
without its routing ECO, so none of these hold misses met a repair on routed wires; the banks' clock pins were
also left up to 30 ps off the top's mean arrival by the clock tree stage, whose rounds did not settle
(runs/top_route_5.rst). The top's own paths miss by -128.7 ps of setup (the completion's release credits into
``rest_pending``) and -35.2 ps of hold.

On release 1.0, also without its top's routing ECO, every bank instance still meets setup (``spine_in``
+202.9 ps or more). Hold at FF misses at ``spine_in`` of ``u_bank_7`` and ``u_bank_3`` (-18.9 and -13.1 ps),
at ``spine_out`` of ``u_bank_4`` and ``u_bank_0`` (-8.6 and -2.4 ps), and by 3.6 ps on the record lane from
``u_bank_6`` into ``u_bank_7``. The own clock-tree check reads the banks' registers at a mean of 600.0 ps
(``u_bank_0``, ``u_bank_4``) to 680.7 ps (``u_bank_3``, ``u_bank_7``) at SS against the top's 671.4 ps, and the
top's ``dispatch.slot_tag[707]`` 81.5 ps from the flat mean; the spread of the banks' feeds on routed wires is
what runs/top_trial_6.rst addresses. The top's own paths miss by -117.1 ps
of setup (the held slot's look-up ahead of the completion's accept; the release credit path now meets) and
-32.3 ps of hold.

On commit dce249d, whose top feeds each bank's clock through repeaters, every bank instance meets setup and
hold at every corner but ``u_bank_7``'s ``spine_out``, which misses hold at FF by 2.2 ps. ``spine_in`` now
meets hold at ``u_bank_7`` and ``u_bank_3`` (+20.5 ps at ``u_bank_3``, against -18.9 and -13.1 ps on release
1.0), and the record lanes +8.3 ps or more. The top's own paths miss by -112.4 ps of setup at SS
(``cmp_key[221]`` into ``completion.hash[3].key_hash.key[29]``, an input path through hold buffers at the
port) and -15.6 ps of hold at FF (``completion.slot_mask[290]`` into ``completion.release_key[48]``'s scan
input). The top went to sign-off from its detailed route's database, without its routing ECO.

On commit 0a49d5b, whose top's routing ECO ran by hand with every signal net routed again (two rounds),
every bank instance meets setup at every port group and corner, and hold at every port group but
``u_bank_4``'s ``scan_out``: its scan output into the top's ``append_key[135]`` scan input misses by 13.9 ps
at FF and 5.9 ps at TT, in both modes. Hold at FF is +13.1 ps or more at ``spine_in`` (``u_bank_4``), +0.4
ps or more at ``spine_out`` (``u_bank_7``) and +3.3 ps or more on the record lanes. The top's own paths miss by -21.8 ps of setup at SS (``completion.held_slot[2]`` into
``completion.completion_commit``) and -30.9 ps of hold at SS (``append_key[83]`` into
``ingress.issue_key[100]``'s scan input, -12.9 ps at FF).

On commit 7f35d2d, whose top's routing ECO ran in the target (three rounds), every bank instance meets setup
and hold at every port group and corner: setup +216.4 ps or more at ``spine_in`` (``u_bank_3``), hold at FF
+7.5 ps or more at ``spine_in`` (``u_bank_7``), +15.7 ps at ``spine_out``, +3.0 ps on the record lanes and
+10.6 ps or more at the scan outputs (``u_bank_4``'s, -13.9 ps on 0a49d5b, met since the bank's views are
written before the arrival measurement). The top's own paths meet setup by +0.8 ps at SS
(``completion.held_slot[2]`` into ``completion.lane_sent.lane_valid[3]``, as in sign-off) and miss hold by
0.5 ps at FF on one input path, ``cmp_key[102]`` into ``completion.spare_key[102]``, which the top's sign-off
read at +4.1 ps or more.

Shift mode
----------

Every clock runs at 10 ns, so setup slack is 8.7 ns or more at the bank instances and 551.7 ps or more on
the top's own paths. Hold does not depend on the period, and in every row it equals the functional mode's, but
for the top's own paths on the fifth route: there the engine reset's removal from ``rst_n`` into
``ingress.gate_reset_sync.stage_1`` misses by 72.5 ps at SS in shift mode. Release 1.0 excepts that removal at
the reset synchronizers' own pins (constraints/txs_top/shift.sdc, with its reason), and its own hold in shift
equals the functional mode's.

.. list-table::
   :header-rows: 1

   * - instance
     - group
     - before
     - after
     - fifth
     - release
     - dce249d
     - 0a49d5b
     - 7f35d2d
   * - u_bank_0
     - internal
     - 8915.3 / 5.0
     - 8919.2 / 4.9
     - 8920.4 / 4.0
     - 8910.7 / 5.0
     - 8904.7 / 5.5
     - 8909.1 / 5.0
     - 8909.1 / 5.0
   * - u_bank_0
     - spine_in
     - 9183.7 / 37.1
     - 9165.6 / 43.8
     - 9181.8 / 33.3
     - 9209.9 / 43.5
     - 9235.3 / 28.8
     - 9240.0 / 17.2
     - 9240.2 / 15.5
   * - u_bank_0
     - spine_out
     - 9409.2 / -3.6
     - 9443.9 / 1.2
     - 9289.5 / -7.6
     - 9378.7 / -2.4
     - 9349.4 / 13.2
     - 9241.9 / 18.6
     - 9235.9 / 22.5
   * - u_bank_0
     - record_in
     - 9234.7 / 35.7
     - 9266.5 / 29.6
     - 9410.3 / 9.0
     - 9422.8 / 37.1
     - 9447.2 / 20.0
     - 9411.3 / 12.0
     - 9412.9 / 3.0
   * - u_bank_0
     - record_out
     - 9479.9 / 31.4
     - 9535.8 / 33.7
     - 9493.9 / 24.0
     - 9487.4 / 42.7
     - 9492.3 / 85.6
     - 9470.1 / 39.0
     - 9467.9 / 41.3
   * - u_bank_1
     - internal
     - 8915.3 / 5.0
     - 8919.2 / 4.9
     - 8920.4 / 4.0
     - 8910.7 / 5.0
     - 8904.7 / 5.5
     - 8909.1 / 5.0
     - 8909.1 / 5.0
   * - u_bank_1
     - spine_in
     - 9296.9 / 40.3
     - 9166.5 / 40.7
     - 9333.5 / 35.4
     - 9304.5 / 46.0
     - 9237.3 / 24.3
     - 9311.1 / 29.0
     - 9313.6 / 27.0
   * - u_bank_1
     - spine_out
     - 9551.8 / 54.7
     - 9548.7 / 71.0
     - 9447.6 / 106.1
     - 9513.7 / 76.4
     - 9491.0 / 29.2
     - 9406.5 / 58.4
     - 9400.3 / 67.1
   * - u_bank_1
     - record_in
     - 9479.9 / 31.4
     - 9535.8 / 33.7
     - 9493.9 / 24.0
     - 9487.4 / 42.7
     - 9492.3 / 85.6
     - 9470.1 / 39.0
     - 9467.9 / 41.3
   * - u_bank_1
     - record_out
     - 9492.4 / 78.6
     - 9532.8 / 69.9
     - 9475.3 / 93.8
     - 9510.0 / 77.3
     - 9513.0 / 54.9
     - 9493.4 / 80.6
     - 9487.9 / 83.9
   * - u_bank_2
     - internal
     - 8915.3 / 5.0
     - 8919.2 / 4.9
     - 8920.4 / 4.0
     - 8910.7 / 5.0
     - 8904.7 / 5.5
     - 8909.1 / 5.0
     - 8909.1 / 5.0
   * - u_bank_2
     - spine_in
     - 9195.8 / 36.9
     - 8943.8 / 42.6
     - 9285.5 / 58.9
     - 9318.6 / 43.8
     - 9255.6 / 17.7
     - 9289.8 / 48.9
     - 9282.2 / 46.4
   * - u_bank_2
     - spine_out
     - 9402.5 / 43.8
     - 9403.8 / 53.9
     - 9312.5 / 27.5
     - 9337.7 / 47.9
     - 9304.7 / 10.7
     - 9407.8 / 46.5
     - 9400.1 / 61.3
   * - u_bank_2
     - record_in
     - 9492.4 / 78.6
     - 9532.8 / 69.9
     - 9475.3 / 93.8
     - 9510.0 / 77.3
     - 9513.0 / 54.9
     - 9493.4 / 80.6
     - 9487.9 / 83.9
   * - u_bank_2
     - record_out
     - 9451.5 / 27.6
     - 9492.6 / 14.1
     - 9582.3 / -18.5
     - 9478.1 / 14.6
     - 9514.9 / 58.5
     - 9434.8 / 52.9
     - 9444.1 / 43.9
   * - u_bank_3
     - internal
     - 8915.3 / 5.0
     - 8919.2 / 4.9
     - 8920.4 / 4.0
     - 8910.7 / 5.0
     - 8904.7 / 5.5
     - 8909.1 / 5.0
     - 8909.1 / 5.0
   * - u_bank_3
     - spine_in
     - 9019.2 / -6.7
     - 8778.4 / -23.6
     - 9236.1 / -17.4
     - 9091.9 / -13.1
     - 9246.1 / 20.5
     - 9093.6 / 15.8
     - 9105.4 / 8.1
   * - u_bank_3
     - spine_out
     - 9222.5 / 27.2
     - 9168.1 / 44.8
     - 9065.4 / 100.0
     - 9114.8 / 38.1
     - 9129.1 / 10.0
     - 9202.2 / 16.0
     - 9219.4 / 22.4
   * - u_bank_3
     - record_in
     - 9451.5 / 27.6
     - 9492.6 / 14.1
     - 9582.3 / -18.5
     - 9478.1 / 14.6
     - 9514.9 / 58.5
     - 9434.8 / 52.9
     - 9444.1 / 43.9
   * - u_bank_3
     - record_out
     - 9124.1 / 25.5
     - 9118.9 / 27.8
     - 9450.3 / 27.6
     - 9492.0 / 42.9
     - 9504.0 / 10.8
     - 9506.2 / 3.3
     - 9488.2 / 4.6
   * - u_bank_4
     - internal
     - 8915.3 / 5.0
     - 8919.2 / 4.9
     - 8920.4 / 4.0
     - 8910.7 / 5.0
     - 8904.7 / 5.5
     - 8909.1 / 5.0
     - 8909.1 / 5.0
   * - u_bank_4
     - spine_in
     - 9163.3 / 40.4
     - 9155.1 / 50.4
     - 9191.3 / 21.1
     - 9197.5 / 42.9
     - 9225.0 / 29.1
     - 9219.1 / 13.1
     - 9216.3 / 14.8
   * - u_bank_4
     - spine_out
     - 9429.1 / -13.6
     - 9425.0 / 39.6
     - 9344.0 / 5.1
     - 9364.0 / -8.6
     - 9366.0 / 6.9
     - 9251.0 / 21.8
     - 9249.8 / 22.6
   * - u_bank_4
     - record_in
     - 9231.1 / 38.7
     - 9251.3 / 33.3
     - 9414.7 / 11.9
     - 9421.4 / 36.3
     - 9444.5 / 19.3
     - 9434.3 / 11.1
     - 9438.7 / 22.4
   * - u_bank_4
     - record_out
     - 9480.2 / 30.8
     - 9535.7 / 33.4
     - 9490.4 / 27.9
     - 9489.4 / 40.7
     - 9465.3 / 62.3
     - 9472.1 / 59.3
     - 9467.0 / 62.5
   * - u_bank_5
     - internal
     - 8915.3 / 5.0
     - 8919.2 / 4.9
     - 8920.4 / 4.0
     - 8910.7 / 5.0
     - 8904.7 / 5.5
     - 8909.1 / 5.0
     - 8909.1 / 5.0
   * - u_bank_5
     - spine_in
     - 9292.7 / 36.1
     - 9152.8 / 52.5
     - 9308.5 / 38.5
     - 9293.5 / 46.1
     - 9285.6 / 50.4
     - 9248.6 / 16.3
     - 9245.1 / 14.9
   * - u_bank_5
     - spine_out
     - 9552.5 / 57.1
     - 9536.8 / 82.4
     - 9479.1 / 86.4
     - 9514.7 / 62.6
     - 9526.3 / 54.7
     - 9382.9 / 52.1
     - 9377.5 / 47.8
   * - u_bank_5
     - record_in
     - 9480.2 / 30.8
     - 9535.7 / 33.4
     - 9490.4 / 27.9
     - 9489.4 / 40.7
     - 9465.3 / 62.3
     - 9472.1 / 59.3
     - 9467.0 / 62.5
   * - u_bank_5
     - record_out
     - 9459.5 / 100.2
     - 9532.7 / 69.2
     - 9476.0 / 94.0
     - 9475.5 / 101.0
     - 9480.2 / 39.8
     - 9457.4 / 44.1
     - 9454.3 / 47.6
   * - u_bank_6
     - internal
     - 8915.3 / 5.0
     - 8919.2 / 4.9
     - 8920.4 / 4.0
     - 8910.7 / 5.0
     - 8904.7 / 5.5
     - 8909.1 / 5.0
     - 8909.1 / 5.0
   * - u_bank_6
     - spine_in
     - 9148.6 / 59.3
     - 8930.3 / 38.9
     - 9209.8 / 50.8
     - 9239.8 / 66.4
     - 9225.3 / 20.9
     - 9267.2 / 44.9
     - 9278.7 / 41.7
   * - u_bank_6
     - spine_out
     - 9372.8 / 7.0
     - 9417.3 / 58.3
     - 9347.3 / 36.8
     - 9408.4 / 23.6
     - 9361.0 / 7.5
     - 9390.2 / 58.6
     - 9404.0 / 62.2
   * - u_bank_6
     - record_in
     - 9459.5 / 100.2
     - 9532.7 / 69.2
     - 9476.0 / 94.0
     - 9475.5 / 101.0
     - 9480.2 / 39.8
     - 9457.4 / 44.1
     - 9454.3 / 47.6
   * - u_bank_6
     - record_out
     - 9482.8 / 5.0
     - 9497.7 / 7.4
     - 9584.9 / -19.6
     - 9511.2 / -3.6
     - 9511.6 / 60.3
     - 9439.5 / 48.3
     - 9440.7 / 46.0
   * - u_bank_7
     - internal
     - 8915.3 / 5.0
     - 8919.2 / 4.9
     - 8920.4 / 4.0
     - 8910.7 / 5.0
     - 8904.7 / 5.5
     - 8909.1 / 5.0
     - 8909.1 / 5.0
   * - u_bank_7
     - spine_in
     - 9026.7 / -15.5
     - 8788.3 / -25.2
     - 9227.2 / -11.2
     - 9153.7 / -18.9
     - 9249.9 / 7.8
     - 9134.6 / 17.4
     - 9144.0 / 7.5
   * - u_bank_7
     - spine_out
     - 9216.6 / 21.9
     - 9207.9 / 58.0
     - 9114.6 / 89.6
     - 9166.4 / 32.3
     - 9193.4 / -2.2
     - 9195.6 / 0.4
     - 9203.9 / 15.7
   * - u_bank_7
     - record_in
     - 9482.8 / 5.0
     - 9497.7 / 7.4
     - 9584.9 / -19.6
     - 9511.2 / -3.6
     - 9511.6 / 60.3
     - 9439.5 / 48.3
     - 9440.7 / 46.0
   * - u_bank_7
     - record_out
     - 9156.0 / 39.5
     - 9134.3 / 54.5
     - 9456.4 / 22.2
     - 9529.6 / 34.6
     - 9542.6 / 9.0
     - 9496.8 / 10.4
     - 9493.7 / 5.8
   * - top
     - own
     - 725.3 / -24.8
     - 725.3 / -24.5
     - 551.7 / -72.5
     - 589.8 / -32.3
     - 640.9 / -15.6
     - 560.4 / -30.9
     - 624.9 / -0.5

Release 1.4's top (runs/release_1_4.rst, ``make flat-timing`` on sign-off's netlists and parasitics, 680 s) is not in
the table above: every bank instance meets setup and hold at every port group and corner there (internal +28.9 ps
of setup at SS and +22.7 ps of hold), and the check fails on 6 rows of the top's own paths, setup -24.8 ps at SS in
func (``dsp_ready`` into ``dispatch.pick.all_prefix.request[32]``) and hold -5.3 ps at FF in func and shift (the input
``cmp_key[8]`` into ``completion.spare_key[8]``).

Release 1.5's top (runs/release_1_5.rst, the timing ECO's second round; ``make flat-timing`` on sign-off's netlists
and parasitics, 908 s) is not in the table above either: the check passes, every bank instance and the top's own
paths meeting setup and hold at every port group, corner and mode; worst setup +1.2 ps at SS in func (``dsp_ready``
into ``dispatch.pick.all_prefix.request[32]``), worst hold +1.7 ps at FF (the input ``cmp_key[157]`` into
``completion.spare_key[157]``).

Release 1.6's top (runs/release_1_6.rst, the timing ECO's third round; ``make flat-timing`` on sign-off's netlists
and parasitics, 763 s) is not in the table above either: the check passes, every bank instance and the top's own
paths meeting setup and hold at every port group, corner and mode; worst setup +17.5 ps at SS in func
(``register_file.ring_tail[1]`` into ``window.snapshot_tail_mask[32]``), worst hold +1.4 ps at FF (the input
``cmp_key[40]`` into ``completion.spare_key[40]``).
