Release 1.5: the top's timing ECO on release 1.4's routed top
=============================================================

Release 1.4's routed top (runs/release_1_4.rst), built from the RTL with the configuration engine's edge
synchronizer, failed sign-off on setup at SS by 46.8 ps, where 7f35d2d's routed top of the RTL before that change
had met it by 0.8 ps (runs/release_1_3.rst), and read worse than 7f35d2d's on slew, clock slew, routing
violations, LVS shorts and flat timing. This record holds what was read of the cause, the timing ECO stage that
follows the routing ECO from this release on (``flow/txs_top/timing_eco.tcl``, doc/flow.rst, Timing ECO), its
trials and its run on release 1.4's routing ECO database, and sign-off of the result. Every figure that touches the
register-file macros rests on their typical-only model and is an estimate.

What the two layouts differ in
------------------------------

The edge synchronizer adds two flops to ``txs_config_engine`` on none of the failing paths, and no input of the top's
stages up to detailed routing but the RTL changed between 7f35d2d and release 1.4. The two runs were made on two
installations of the same tools: the bank, whose inputs did not change at all, gave setup +20.1 ps on 7f35d2d's
run and +28.9 ps on release 1.4's, and the top's clock repair put in 3,292 hold buffers on the first and 338 on the
second. So the two layouts differ by more than the two flops, and 7f35d2d's layout cannot be rebuilt here to carry
the flops into it as an ECO; its databases are not kept.

Release 1.4's routed top, read at SS on its extracted wires:

- The five setup misses all start at the dispatch input ``dsp_ready`` or at the pick's prefix registers. Input
  budgets count from the register nearest the clock's mean arrival, which the clock reaches at 696 ps with the
  late derate; the pick's capture registers take it at 580 to 618 ps with the early derate, so an input path into
  the pick has about 110 ps less than its budget. Its data path runs 410 ps from the east edge's port buffer into
  the spine, through ``_49378_`` (``NOR2x2``, the largest of its kind, 18.4 fF, 109 ps of slew) and ``_49381_``
  (``AND4x2``, 13.6 fF, 99 ps).
- The routing ECO starts no round on a setup miss, and its repairs read the nets that they change without
  parasitics: its rounds read -13.2, -10.3 and +3.2 ps after their repairs where the routed wires gave -69.8,
  -44.1 and -46.4 ps.
- The slew misses are the test enable of the slot-entry clock gates, net15113: 72 loads on a ``BUFx16f``, 62 to 68
  fF, 322.5 ps at FF at the far gates, 21 um from the driver.
- The clock slew misses are at ``engine_reset_sync.copied.copies[1].stage_3``, whose clock pin hangs directly on
  ``clknet_4_2__leaf_clk_regs``, a net of the tree's upper level that otherwise feeds leaf buffers, 66 um from the
  net's driver.
- 15 of the 22 routing violations and the 4 LVS shorts lie at x 562.7 to 563.7 um, y 64 to 66 um, beside the
  global route's overflow column of that run (runs/release_1_4.rst), among the slot-entry gates' clock leaves.

The timing ECO
--------------

The stage runs after the routing ECO, in rounds; doc/flow.rst (Timing ECO) describes its steps. Each run below
started from release 1.4's routing ECO database (the build of runs/release_1_4.rst, copied), by the stage's
command as make runs it, and each first round took 45 to 60 minutes, most of it in the detailed route.

.. list-table::
   :header-rows: 1

   * - trial
     - routed again
     - repairs' reading of setup after them (ps)
     - router
     - on the routed wires: setup, hold (ps)
   * - changed nets, their neighbours and the nets of the 22 violations; the rest kept their wires
     - 597 nets
     - -0.8
     - three passes left 4,183, 1,878 and 1,766 violations, then DRT-0206 on the port nets ``ing_key_write[1]``
       and ``dsp_tag[10]``
     - not reached
   * - every signal net; the two clock buffers inserted before the repairs
     - 50,534 nets
     - -0.8
     - 0 violations
     - -44.2, +2.0
   * - as above, the extracted wires read again after the insertions, ten setup passes (run A, dc6d697)
     - 50,534 nets
     - -9.8
     - 0 violations
     - -31.2, +3.8
   * - as above, without pin swaps (run B, d766174)
     - 50,534 nets
     - -16.7
     - 0 violations
     - -21.2, +3.3; 6 slew misses, worst 374.7 ps (``_43475_/A2``)

What each trial showed:

- A reroute of part of the die does not serve the top, as on every trial since dce249d; every signal net is routed
  again from the guides, with twelve passes of the detailed router, which ended each full reroute with no violation.
- ``insert_buffer`` estimates the wires of nets that it does not change: a session with only the first clock buffer
  inserted read setup at -30.0 ps and hold at -9.2 ps where its extracted wires had given -46.8 and +4.5 ps before
  the insertion, and the repairs had worked against that reading.
- Pin swaps read far too well on extracted wires. Run A's repairs swapped the inputs of ``_49381_`` (``AND4x2``) and
  ``_49367_`` (``NOR2x2``) on the path from ``dsp_ready`` into ``dispatch.pick.all_prefix.request[32]``; its routed
  wires gave those cells 99.3 and 22.5 ps. A repair session on run A's routed top swapped them again and read 65.8
  and 13.2 ps, and the path at +12.8 ps, where the routed wires gave -31.2 ps: a swapped pin is not in its net's
  extracted network. Without pin swaps (run B) the repairs read -16.7 ps and the routed wires gave -21.2 ps, 4.5 ps
  apart, where run A's were 21.4 ps apart. The routing ECO swaps pins too; it was left as it is, since its
  stage has run for this release.

Run B
~~~~~

Round 1 inserted two clock buffers (``engine_reset_sync.copied.copies[1].stage_3``, 65.9 um from the driver of
``clknet_4_2__leaf_clk_regs``; ``head_copy[4]``, 69.4 um from that of ``clknet_4_6__leaf_clk_regs``), moved 36 of
net15113's 72 loads behind a ``BUFx16f`` at (561.5, 78.3) um, held 5 input registers to the hold margin, and
repaired 7 slew misses (4 buffers), setup (18 buffers, 89 cells resized, 61 of them to a faster threshold voltage:
-46.8 to -16.7 ps as read, on 6 of 34 endpoints under the margin) and hold (11 buffers); 114 cells new or resized in
all. Its routed wires gave setup -21.2 ps at SS (``dsp_ready`` into ``dsp_tag[1]``; -77.8 ps in all), hold +3.3 ps,
and 6 slew misses on nets that the setup repair had changed, worst 374.7 ps at ``_43475_/A2``; no router violation.

A round ends the stage when it leaves no miss or does no better than the last; round 1 left misses, so the target
goes on to round 2. Round 2 ran by hand, with the round's own command, from 19:28 UTC at a9f96c1 (its first try at
d766174 stopped at RSZ-0211, when the slew split took the net of an ``OA33x2`` with that gate's master; the split
now takes a buffer's net alone, which leaves round 1 as it ran). It repaired 6 slew misses (3 buffers), setup from
-19.4 to -18.7 ps as read (2 buffers, 11 cells resized; the repairs found nothing more on the path from
``dsp_ready`` without pin swaps) and hold (10 buffers), 26 cells in all, and routed every signal net again. Its
routed wires gave setup -16.6 ps at SS on 3 endpoints (-23.4 ps in all: ``dsp_ready`` into ``dsp_tag[1]``,
``dispatch.pick.all_prefix.request[22]`` and ``dsp_tag[9]``), hold +5.1 ps, no slew miss, and 2 router violations,
M3 spacings of ``gnt_slot[21]`` to ``u_bank_3``'s outline at y 58.9 um. It did better than round 1 and left a
miss, so the target would run round 3; round 3 and 4 did not run in this session, and the final stage, the stream
and sign-off ran on round 2's database.

Sign-off
--------

The final stage (FINAL_FROM=timing_eco) and the stream ran by their commands at a9f96c1 (the final stage's stamp
names the timing ECO's, which the stopped third round did not write), then ``signoff run signoff/txs_top.toml -j 12
--record`` (20:20 to 20:55 UTC), which renewed runs/signoff.csv from this run's figures (the file is committed from
it). The bank's ``signoff run`` (``-j 3 --record``, 16:00 to 16:26 UTC) ran on release 1.4's bank, unchanged, and
left runs/signoff.csv's bank figures as they were.

- ``txs_bank``: SIGNOFF PASS, 28 passed; setup +28.9 ps at SS, hold +4.9 ps at FF, 45.35 mW.
- ``txs_top``: SIGNOFF FAIL, 23 passed; open: ``slack`` and ``routing`` on their pending rows; failed:
  ``electrical``, ``clocks``, ``drc`` and ``lvs``, each only on release 1.4's pending row ("nothing fails under
  the pending row"), removed since.

  - ``slack``: setup -17.8 ps at SS on 4 of 21,862 endpoints, -27.9 ps in all, every one from ``dsp_ready``:
    into ``dispatch.pick.all_prefix.request[32]`` (-17.8) and ``[22]`` (-2.4), ``dsp_tag[1]`` (-7.0) and
    ``dsp_tag[9]`` (-0.7); +102.7 ps at TT, +163.3 ps at FF. Hold +15.9 ps at SS, +12.0 ps at TT, +5.1 ps at FF.
  - ``electrical``: no slew or capacitance miss at any corner (worst slew 288.8 ps at SS, ``_47245_/A1``).
  - ``clocks``: clock slew 56.6 ps at TT (``completion.release_key[132]``), within 60; port skew 41.2 ps at SS,
    33.8 at TT, 30.1 at FF; mean arrival 655.1 ps at SS.
  - ``routing``: 2 M3 spacing violations of ``gnt_slot[21]`` to ``u_bank_3``'s outline at (540.5, 58.9) and
    (560.7, 58.9) um; no short, no open.
  - ``drc``: no marker in the judged rules on the deck's sample (215 of 1,071 windows); ``lvs``: no short, no open.
  - ``equiv``, ``rtl``, ``crossings``, ``gatesim``, ``bench``, ``coverage``, ``mutants`` (29 of 30, 18 of 20),
    ``ir`` (0.860% VDD, 0.695% VSS) and ``power`` (387.4 mW) pass.

The project's own checks ran as ``make signoff`` runs them (``make -k scan-flush-bank scan-flush scan-flush-bad
flat-timing checks checks-bad``, 20:55 to 21:19 UTC) and all passed, each planted input failing as it should:

- Scan flush at both levels (2 chains of 1,119 in the bank, 16 of 1,692 or 1,693 at the top).
- Flat timing (sign-off's netlists and parasitics, six sessions, 908 s): worst setup +1.2 ps at SS
  (``dsp_ready`` into ``dispatch.pick.all_prefix.request[32]``), worst hold +1.7 ps at FF (``cmp_key[157]`` into
  ``completion.spare_key[157]``). Flat timing counts the input budgets from the register nearest the mean of the
  whole design, banks included, whose clock arrives earlier than the top's own mean (638.9 against 655.1 ps at
  SS), which is why the top alone misses the same path by 17.8 ps.
- Clock tree: the top's port registers within 54.4 ps of the mean at SS alone (limit 55.6), 41.3 ps flat at TT;
  the bank's within 19.2 ps. Utilization (the top's own cells and taps 25.0% of the core less the bank outlines),
  SLVT share (the top 4.0% of its 48,615 cells), the IR sum (1.615%) and the bank master check pass.

The routed top is drawn in doc/images/txs_top_release_1_5.png (``flow/scripts/draw_stage.tcl`` on the final
database, downscaled).

Against 7f35d2d's layout, row by row
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure at the top
     - 7f35d2d (runs/release_1_3.rst)
     - release 1.4
     - release 1.5
   * - setup at SS, sign-off
     - +0.8 ps
     - -46.8 ps, 5 endpoints
     - -17.8 ps, 4 endpoints (worse than 7f35d2d)
   * - slew, sign-off
     - within the limit
     - 322.5 ps on 9 pins at FF
     - within the limit
   * - flat timing
     - setup met; hold -0.5 ps at FF
     - setup -24.8 ps; hold -5.3 ps
     - setup +1.2 ps; hold +1.7 ps
   * - clock slew at TT
     - 68.4 ps on 2 pins
     - 81.1 ps on 2 pins
     - 56.6 ps, within 60
   * - routing violations
     - 16
     - 22
     - 2
   * - LVS shorts
     - 1
     - 4
     - 0
   * - port skew at SS
     - 69.0 ps
     - 41.9 ps
     - 41.2 ps
   * - DRC markers on the sample
     - 8
     - 6
     - 0

Every row but setup at SS at the top alone is now no worse than 7f35d2d's. What is left: the input paths from
``dsp_ready`` into the pick, where the repairs find nothing more without pin swaps and the capture registers' clock
stands about 110 ps before the budgets' register with the derates. Left alone in this run: the routing ECO still
swaps pins and starts no round on setup; the timing ECO's third and fourth rounds, which ``make signoff`` would run,
did not run; and the own check of the top's port registers passes by 1.2 ps.
