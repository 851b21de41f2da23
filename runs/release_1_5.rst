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

The stage runs after the routing ECO, in rounds; doc/flow.rst (Timing ECO) describes its steps. Two trials on
release 1.4's routing ECO database came before the run below:

- Routing only the changed nets, their neighbours and the nets of the routing ECO's 22 violations, the rest keeping
  their wires: the detailed router's passes left 4,183, 1,878 and 1,766 violations and then stopped at DRT-0206 on
  the port nets ``ing_key_write[1]`` and ``dsp_tag[10]``. Every signal net is routed again from the guides since.
- Routing every signal net again, with the two clock buffers inserted before the repairs: the first round's routed
  wires gave setup -44.2 ps against the repairs' reading of -0.8 ps. A session with only the first clock buffer
  inserted read setup at -30.0 ps and hold at -9.2 ps where its extracted wires had given -46.8 and +4.5 ps before
  the insertion: ``insert_buffer`` estimates the wires of nets that it does not change, and the repairs had worked
  against that reading. The stage now reads the extracted wires again after such steps, and repairs setup with ten
  passes in place of four.

The run
~~~~~~~

The stage ran from 16:52 UTC on release 1.4's routing ECO database (the build of runs/release_1_4.rst, copied),
its command the one that make runs.

.. list-table::
   :header-rows: 1

   * - round
     - before: setup, hold at the worst corner (ps)
     - changes
     - repairs' reading of setup after them (ps)
     - router violations
     - on the routed wires: setup, hold (ps)
   * - 1
     - -46.8, +4.5
     - 2 clock pin buffers, net15113 split (36 loads), 87 new or resized cells, 50,534 nets routed again
     - -9.8
     - 0
     - -31.2, +3.8
