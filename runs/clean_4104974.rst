make signoff of 4104974 from a clean checkout
=============================================

Release 1.6 (runs/release_1_6.rst) reached its top by timing ECO rounds run one by one at four commits, on
databases that earlier rounds had left; the flow's own target runs every round from the routing ECO's database
with the code of one commit. ``make signoff`` of 4104974 from a clean checkout into an empty build folder fails at
the top's sign-off on an item that the pending list did not cover:

- ``txs_top:slack:setup/func/SS``: -17.1 ps (-0.017126 ns) at SS, ``dsp_ready`` into
  ``dispatch.pick.all_prefix.request[7]``; 3 of 21,862 endpoints miss, -29.5 ps in all.

That figure is from two complete runs of the target on other machines of this kind, at the pinned thread counts.
The figures below are this project's own partial rebuild of 4104974 into an empty build folder on 2026-12-30
(22:01 UTC on), which reached the timing ECO before the session's time ran out; it did not reach the final stage,
the stream or the top's sign-off. Every figure that touches the register-file macros rests on their typical-only
model and is an estimate.

The bank
--------

The bank's stages ran to GDS in 33 minutes (detailed route 616 s, routing ECO 773 s, no miss after its second
round). ``signoff run signoff/txs_bank.toml -j 3`` on that build (22:33 to 22:55 UTC, without ``--record``):

- ``txs_bank``: SIGNOFF PASS, 29 passed; setup +37.1 ps at SS, hold +4.8 ps at FF, 45.37 mW, 14,629 cells at
  synthesis.

Release 1.4's bank, which releases 1.5 and 1.6 carried, gave +28.9 ps and +4.9 ps; the clean build's bank is not
the same database.

The top to the routing ECO
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, scan, floorplan, grid
     - 29, 8, 14, 79
   * - global and detailed placement
     - 606, 311
   * - clock tree, clock repair
     - 244, 843
   * - global route, detailed route
     - 1,026, 1,889
   * - routing ECO, three rounds
     - 6,863

The routing ECO began at -49.3 ps setup and -20.4 ps hold (its session's reading), and its routed wires gave, after
each round: setup -160.9 ps, hold -16.3 ps and 2 slew misses; setup -117.7 ps, hold -2.7 ps; setup -93.1 ps. It
left ``route_eco.miss`` and passed its database on, as it is written to. Release 1.4's routing ECO had left -46.4 ps.

Where the miss lies
-------------------

At the clock repair (placement parasitics, SS and FF loaded, the port budgets moved to sign-off's register), the
registers that capture ``dsp_ready`` stood within +2 to +40 ps of setup. Among them the pick's low slots have little
room on their own paths, which run through the prefix and the tag select into ``dsp_tag``:

.. list-table::
   :header-rows: 1

   * - capture register
     - setup from ``dsp_ready`` (ps)
     - clock against the mean at SS (ps)
     - its own paths, setup at SS (ps)
   * - ``dispatch.pick.all_prefix.request[7]``
     - +15.8
     - -15.9
     - +25.8 (into ``dsp_tag[13]``)
   * - ``dispatch.pick.all_prefix.request[28]``
     - +3.8
     - -17.1
     - +29.1
   * - ``dispatch.pick.all_prefix.request[2]``
     - +7.9
     - -14.6
     - +26.4
   * - ``dispatch.pick.all_prefix.request[32]``
     - +11.0
     - -16.5
     - +54.7
   * - ``dsp_tag[5]``
     - +2.1
     - -5.8
     - +301.2 (to the port)

The timing ECO delays the clock of such a register only while its own paths keep 25 ps after a 25 ps step, so
``request[7]`` with +25.8 ps cannot take one. On the routing ECO's database the path into ``request[32]`` read -93.0
ps, against +11.0 ps at the clock repair: its clock took two buffers and then stood at the port registers' 30 ps aim,
and the data path behind the port buffer (``NOR2x2`` ``_41416_``, 93 ps into 3.7 fF, then the load's buffer chain,
a hold buffer of the routing ECO among them) is where the rest lies.

Trial: the ends of the own paths delayed first (850dd81, reverted)
------------------------------------------------------------------

850dd81 let a capture register that its own paths hold back have the registers at the ends of those paths delayed
first, on the same terms, and be judged again in the next pass. A session of that step alone at the clock repair
moved the worst setup from the inputs from -7.9 to 0.0 ps as estimated (47 registers delayed in the first pass, 2 in
the second); ``request[2]``, ``[3]`` and ``[28]`` stayed, held back by ``dsp_tag[13]`` and ``dsp_tag[4]``, which
reached +18.9 and +11.8 ps from the mean after one buffer.

The top's timing ECO target ran with it on the rebuild's routing ECO database (from 02:04 UTC), and the step of
4104974 ran beside it as a repair session stopped before routing:

.. list-table::
   :header-rows: 1

   * - round 1
     - 4104974
     - 850dd81
   * - capture registers delayed, buffers
     - 77, 95
     - 82, 100
   * - setup after the repairs, as read
     - -30.3 ps (``request[32]``)
     - -30.3 ps (``request[32]``)
   * - hold after the repairs, as read
     - +5.1 ps
     - +5.1 ps
   * - routed wires
     - not run
     - setup -31.0 ps (``request[32]``; ``request[22]`` -14.2, ``dsp_tag[1]`` -11.4), hold -7.2 ps

Round 2 (850dd81) read -19.1 ps at SS after its repairs, again at ``request[32]``, whose clock stood 7.9 ps after
the mean after round 1's two buffers, so that a third would pass the aim. Its routed wires gave setup -22.8 ps
(``request[32]``; ``dsp_tag[1]`` -20.5, ``dsp_tag[5]`` -19.1, ``request[15]`` -15.8) and hold +4.0 ps, and the round
was kept. Round 3 had begun on the reverted code and was stopped at once, so the run has no third round.

The step gained nothing where the miss lies, since ``request[32]`` was left by the aim, not by its own paths, so
it was reverted (849b0b0) and the flow stays as 4104974's. Its rounds could not reach the final stage and sign-off
in the time this rebuild had.

What stands
-----------

The top's setup at SS from ``dsp_ready`` into the pick is a miss in ``make signoff``, listed in signoff/pending with
the figure above. Release 1.6's +4.1 ps came from rounds run by hand at four commits and is not what the committed
flow gives. Not done: a clean ``make signoff`` to its end in this project's own build, and a mend of the data path
from ``dsp_ready`` into the pick's low slots.
