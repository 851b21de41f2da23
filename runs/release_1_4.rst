Release 1.4: the configuration engine's access strobe
=====================================================

What changed against 7f35d2d's make signoff (runs/release_1_3.rst), the run of the make signoff that
followed, which stopped in the top's routing ECO, and the same build taken from its detailed route through the
routing ECO, the final stage and sign-off at a5a3e10. Every figure that touches the register-file macros rests
on their typical-only model and is an estimate.

The configuration reset into the access strobe
----------------------------------------------

The configuration engine's access strobe enables the ``CONTROL`` write and the counter clears, on registers
that the configuration reset does not clear. It was ``config_rst_n & rst_n & armed & request &
~acknowledge``, with ``config_rst_n`` the output of a reset synchronizer that ``cfg_rst_n`` clears
asynchronously, so a configuration reset asserted inside the access cycle dropped the strobe between clock
edges. With real delays some bits of a register could then take the write and others not. From f37d0d5 the
strobe and the acknowledge take the reset through a two-flop synchronizer (``config_reset_edge_sync``),
whose output changes only at clock edges. ``armed`` keeps the reset synchronizer's output, which the reset
clears, so that a request raised as the reset ends is still armed. The other uses of the four reset
synchronizers were read for the same pattern: every register whose input logic an asynchronously asserted
reset reaches is cleared by that reset, except the port outputs that the interface specification has fall
with it.

The probe run ``make access-probe`` (doc/verification.rst, Access strobe) places 14 configuration resets
inside access cycles of a ``CONTROL`` write and of each counter clear, at seven phases of the cycle:

.. list-table::
   :header-rows: 1

   * - configuration engine
     - ``make access-probe``
   * - 4e91c6f (``make access-probe-bad``, tests/cases/access_probe_bad_engine.sv)
     - 14 failures, ``access strobe of the configuration engine changed between clk edges``
   * - f37d0d5
     - pass, 14 of 14 resets placed and counted by the probe

The run
-------

``make bank-gds top-views`` in a fresh clone of main at 4e91c6f, begun at 21:34 UTC, then ``make signoff
SIGNOFF_RECORD=--record`` in the same clone, brought to 7ff4563 before the top's synthesis and to 94ef39c
before its sign-off steps; no input of a flow stage differs between the three commits. The bank's stages
ran to its views in 29 minutes (detailed route 654 s, routing ECO 810 s). The top's:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup, hold after the stage (ps)
   * - synthesis, scan, floorplan, grid
     - 42, 10, 13, 88
     -
   * - global and detailed placement
     - 627, 373
     -
   * - clock tree, clock repair (338 hold buffers, against 3,292 on 7f35d2d)
     - 261, 1,084
     - -0.6, +7.1
   * - global route (51 overflow after the repair's reroute)
     - 1,263
     - -118.5, -15.5
   * - detailed route (19 violations)
     - 1,993
     - -123.0, -11.9
   * - routing ECO, round 1
     - stopped after about 9,500
     -

On 7f35d2d's run the global route after the repair read -14.4 ps, and the target went on to detailed routing
here as it is written to, with setup 104 ps further off. The worst path at detailed route runs from
``dispatch.pick.all_prefix.request[4]`` into ``dsp_tag[6]`` (the pick's prefix tree, then a net of 48.4 fF
at 208 ps of slew), with its capture clock 106 ps before its launch clock.

The routing ECO's first round repaired the routed wires (694 new or resized cells, 50,032 nets to route
again) and then spent 2 h 35 min in ``global_route -end_incremental``, one thread in FastRoute's maze
routing at two stack samples 25 minutes apart, without a line of output. The run was stopped at 02:20 UTC.
No routed database of the ECO, no final stage of the target and no ``--record`` came of it, and
runs/signoff.csv stays 7f35d2d's.

Sign-off on the detailed route
------------------------------

To have the mended RTL through layout and sign-off, the final stage ran by hand on the detailed route's
database (``FINAL_FROM=detail_route``, in a second build folder that links the run's results, in a clone at
15e7cd1, which differs from 94ef39c in the README alone), then the stream and ``signoff run`` at the top. The bank's ``signoff run`` ran on the run's bank.

- ``txs_bank``: SIGNOFF PASS, 29 passed; setup +28.9 ps at SS, hold +4.9 ps at FF, 45.35 mW.
- ``txs_top``: SIGNOFF FAIL, 23 passed; failed: ``slack``, ``electrical``, ``drc`` and ``record``; open:
  ``routing``, ``lvs``, ``clocks``.

  - The checks that judge the mend pass on the routed netlist, which holds ``config_reset_edge_sync``:
    ``equiv`` and ``rtl`` (6 of 6 each, scan enable at 0), ``crossings`` (8 of 8, with the reset crossing's
    reason of 7ff4563), ``structure``, ``gatesim`` (24 of 24), ``bench`` (16 of 16), ``coverage`` (100% of
    lines and branches) and ``mutants`` (29 of 30 and 18 of 20, survivors in doc/verification.rst,
    Mutants).
  - ``slack``: setup -123.0 ps at SS (44 of 21,862 endpoints, -1.87 ns in all), the path above; hold
    -11.9 ps at FF on 91 endpoints (``window.fill_tag[0]`` into ``dispatch.slot_tag[450]``) and -0.5 ps at
    TT on one scan link. These are what the routing ECO repairs; it did not run to its end.
  - ``electrical``: slew over the 320 ps limit on 113 pins at SS, worst 525 ps (``_43622_/A2``), and on
    20 and 18 pins at TT and FF.
  - ``clocks``: port skew passes at every corner, 43.6 ps at SS against 55.6 (69.0 on 7f35d2d's routing
    ECO database), mean arrival 655.7 ps; clock slew 81.7 ps at TT on 2 pins
    (``engine_reset_sync.copied.copies[1].stage_3``).
  - ``routing``: 19 violations. 7 are M4 rules at the west edge's ingress pins (x 0.47 to 0.50 um), 4 M2
    end-of-line rules between two nets at (556.3, 66.3) um, and 2 M3 shorts beside them (VSS to
    ``net3739``, and ``_04862_`` to a slot entry's gated clock leaf), which are ``lvs``'s 2 shorts. The
    other 6 are M3 spacings to the rails, 4 in the spine at x 530 to 574 um and 2 under the east end
    strip's straps (x 625.4 um).
  - ``drc``: no marker in the judged rules on the deck's sample (215 of 1,071 windows), so the pending
    row of 7f35d2d's 8 markers no longer fails.
  - ``ir`` 0.860% and ``power`` 387.2 mW pass.

The sign-off run at the top took 43 minutes with 8 jobs. The project's own checks (flat timing, scan flush,
clock tree, utilization, SLVT share, IR sum, bank master) did not run on this layout.

The routed top, drawn by ``flow/scripts/draw_stage.tcl`` on the final database and downscaled, is
doc/images/txs_top_15e7cd1_detail_route.png.

The global route's overflow
---------------------------

The 51 gcells over after the global route's repair stand in one column of the spine, x 556.9 to 557.5 um, from y 73
to 102 um, horizontal (M2, M4 and M6). There one of the top's M7 strap pairs (x 556.5 to 557.8 um) lies over an M5
pair, whose via stacks reach the rails of every row (107 M3 stubs in the column), and the placement put a cluster
of the window's slot-entry clock gates beside it: 505 cells within x 555.5 to 559.0 um over those rows, 25 of them
clock gates and 116 ``HB4xp67`` hold cells. Before the repair the same route had no overflow.
On 7f35d2d's run the same grid had none after the repair either; the placements differ.

The routing ECO at a5a3e10
--------------------------

The routing ECO's global route of the nets routed again now takes the routing stage's options at the top (ten
rounds on overflow, overflow passed to the detailed router; a5a3e10, doc/flow.rst, Routing ECO). The run's clone was
brought to a5a3e10 and its build folder kept. The bank's routing ECO reads the changed script too, so its routing
ECO, final stage, stream and views ran again: 840 s, and the three views came out byte for byte as before, so the
top's stages up to detailed routing stayed current. The top's routing ECO ran from its stamped detailed route, by
its stage command through the stamp (the command that ``make top-gds`` runs), from 03:15 to 05:32 UTC, 8,241 s;
then ``make top-gds`` ran the final stage (110 s) and the stream (24 s).

.. list-table::
   :header-rows: 1

   * - round
     - before: setup, hold (ps)
     - repairs
     - setup after the repairs as they read it (ps)
     - nets routed again; router violations
     - on its routed wires
   * - 1
     - -123.0, -11.9
     - 177 slew buffers in 144 nets, 26 resized; setup: 258 resized, 10 cloned, 1 buffer, 52 pin swaps;
       230 hold buffers (694 cells new or resized)
     - -13.2
     - 50,032; 11
     - setup -69.8, hold -15.4, 1 slew miss
   * - 2
     - -69.8, -15.4
     - 27 slew buffers in 26 nets; setup: 72 resized, 2 cloned, 28 pin swaps; 43 hold buffers (126 cells)
     - -10.3
     - 50,445; 6
     - setup -44.1, hold -0.5
   * - 3
     - -45.0, -0.5
     - 5 slew buffers in 9 nets; setup: 11 resized, 1 cloned, 26 pin swaps; 16 hold buffers (33 cells)
     - +3.2
     - 50,510; 22
     - setup -46.4, 9 slew misses

Each round's global route ended in minutes with overflow left (GRT-0115). Hold and slew were mended, but setup did
not converge: the repairs read their own work 44 to 57 ps too well, more than the 25 ps margin, since the nets
that they change have no parasitics in their session and every signal net is then routed again on a die with
overflow. The stage left ``route_eco.miss`` (setup -46.4 ps, 9 slew misses) and passed its database on, as it is
written to.

The worst paths after the third round are the pick's: the input ``dsp_ready`` into
``dispatch.pick.all_prefix.request[32]`` (its input budget counted from a register whose clock arrives at 690.1 ps
at SS, the capture register's at 580.4 ps), and ``dispatch.pick.all_prefix.request[4]``, clocked at 718 ps, into
``dsp_tag``, clocked at 609 to 611 ps. The pick's registers take their clock from 580 to 718 ps, so that about
110 ps of skew stand against these paths; the repairs mend data paths alone. Read on the final database and its
SPEF at SS (one corner loaded): ``request[4]``'s leaf buffer ``clkbuf_leaf_91_clk_regs`` (20 sinks, 11.4 to 13.9
fF) adds 113.5 ps to its tap's output, where ``request[32]``'s ``clkbuf_leaf_114_clk_regs`` (21 sinks, 14.3 to 16.9
fF) adds 45.6 ps, so the difference lies in the tap's net to that leaf, not in the leaf's own load. The input's
budget is counted from ``ingress.gate_reset_sync.stage_1``, clocked at 690.1 ps through ``clkbuf_leaf_split_1``,
which adds 91.0 ps for 3 sinks and 5.7 to 6.1 fF at the west end of the spine.

Sign-off of the routed top
--------------------------

``signoff run`` at both levels with ``--record``, in the run's clone at a5a3e10, renewed runs/signoff.csv (the file
is committed from it). The bank's ran while the top's routing ECO ran (3 jobs, 03:32 UTC), the top's after the
stream (12 jobs, 05:35 to 06:08 UTC), then the own checks as ``make signoff`` runs them (``make -k scan-flush-bank
scan-flush scan-flush-bad flat-timing checks checks-bad``, 06:08 to 06:28 UTC). ``make signoff`` itself did not
run: its steps ran one by one, so that the bank's sign-off could run beside the top's ECO.

- ``txs_bank``: SIGNOFF PASS, 28 passed; setup +28.9 ps at SS, hold +4.9 ps at FF, 45.35 mW, 14,629 cells at
  synthesis.
- ``txs_top``: SIGNOFF FAIL, 23 passed; failed: ``slack``, ``electrical``; open: ``routing``, ``drc``, ``lvs``,
  ``clocks``.

  - ``equiv``, ``rtl``, ``crossings``, ``structure``, ``gatesim`` (24 of 24), ``bench`` (16 of 16),
    ``coverage``, ``mutants``, ``ir`` (0.860%), ``power``, ``grid``, ``macros`` and the rest pass.
  - ``slack``: setup -46.8 ps at SS in func, 5 of 21,862 endpoints, -91.7 ps in all (``dsp_ready`` into
    ``dispatch.pick.all_prefix.request[32]``, the path above); +80.6 ps at TT, +143.2 ps at FF. Hold met at
    every corner and mode: +15.3 ps at SS, +13.3 ps at TT, +4.5 ps at FF (``app_key[247]`` into
    ``u_bank_3/app_key[55]``). Shift meets setup by 4.4 ns and more.
  - ``electrical``: slew on 9 pins at FF, worst 322.5 ps against 320 at the test enables of the window's
    slot-entry clock gates (``window.slot_entry[18].entry_gate.u_cell/SE``); SS and TT within the limit (316.4
    ps), capacitance within it everywhere.
  - ``clocks``: port skew within the bar at every corner (41.9 ps at SS, 34.3 at TT, 30.1 at FF, against 55.6;
    mean 654.0 ps at SS); clock slew 81.1 ps at TT on 2 of 9,218 pins
    (``engine_reset_sync.copied.copies[1].stage_3``), as on the detailed route.
  - ``routing``: 22 violations. 15 lie in the spine at x 562.8 to 563.7 um, y 64.0 to 66.0 um, beside the
    overflow column, among them 4 shorts (two to slot entries' gated clock leaves, one to VDD); 5 are M4
    spacings at the edge pins (3 at the east edge's ``cmp_key`` pins, 2 at the west edge's ingress pins); 2 are
    M3 spacings to VSS.
  - ``lvs``: those 4 shorts. ``drc``: 6 markers on the deck's sample, 2 of M4.AUX.3 at the spine's cluster and 4
    of M4.S.1 at the edge pins.

The own checks (``make -k ...`` above, exit status 2):

- The scan flush passed at both levels (2 chains of 1,119 in the bank, 16 of 1,692 or 1,693 at the top) and failed,
  as it should, on the broken netlists.
- Flat timing (sign-off's netlists and parasitics, six sessions, 680 s): every bank instance meets setup and hold
  at every port group and corner. It fails on 6 rows, the top's own paths: setup -24.8 ps at SS in func (the
  same ``dsp_ready`` path, -46.8 ps in the top's sign-off) and hold -5.3 ps at FF in func and shift (the input
  ``cmp_key[8]`` into ``completion.spare_key[8]``, met in the top's sign-off).
- The clock tree check fails: on the top alone 2,855 port registers lie from 592.4 to 691.5 ps at SS, one 61.6
  ps from the mean against 55.6 (sign-off's port skew, over its 2,560 port registers, reads 41.9 ps); the
  bank's port registers lie within 19.2 ps.
- Utilization (the top's own cells and taps 25.0% of the core less the bank outlines, channels 11.556 um), SLVT
  share (the routed top 3.9% of its 48,563 cells, the bank none), the IR sum (0.756% and 0.860%) and the bank
  master check pass. Every check's bad input failed as it should.

signoff/pending lists each failed or open item of this run with its figure, in place of 7f35d2d's.

The routed top, drawn by ``flow/scripts/draw_stage.tcl`` on the final database and downscaled, is
doc/images/txs_top_release_1_4.png.

What is left
------------

- Setup at SS, 46.8 ps on the pick's paths, where the routing ECO's repairs read their work 44 to 57 ps too well
  and the pick's registers take their clock over about 110 ps. Two causes stand out for the next run: the ECO
  routes every signal net again, so that every net's parasitics move, with overflow left in the spine; and the
  stage into ``clkbuf_leaf_91_clk_regs`` takes 68 ps more than the one into ``request[32]``'s leaf.
- The overflow column at x 557 um, where an M7 pair lies over an M5 pair's via stacks and the placement put a
  cluster of slot-entry clock gates; the spine's router violations, shorts and DRC markers lie 6 um east of it.
- The slew at the slot-entry gates' test enables at FF (322.5 ps against 320), and the clock slew on the engine
  reset synchronizer copy (81.1 ps at TT).
- The own checks' misses: the clock tree check on the top (61.6 ps) and flat timing's hold at ``cmp_key[8]``
  (-5.3 ps at FF), which the top's sign-off alone reads as met.
