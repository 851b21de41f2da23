Release 1.4: the configuration engine's access strobe, through detailed routing
==============================================================================

What changed against 7f35d2d's make signoff (runs/release_1_3.rst), and the run of the make signoff that
followed, which stopped in the top's routing ECO. Every figure that touches the register-file macros rests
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

What is left
------------

The routing ECO has to run to its end on this top before it can be signed off. Its first round's
incremental global route did not finish: the global route after the clock repair had left 51 overflows
(34 on M4) and setup 104 ps further off than on 7f35d2d's run, so the ECO rerouted 50,032 nets into a
congested spine. Nothing of this was read further in this run. The next run starts from the stamped
stages through detailed routing where the build folder survives.
