Release 1.0: both levels from a fresh clone, make signoff's sign-off steps, and the release runs
=================================================================================================

Release commit 7fc51ba, in a fresh clone of the repository with an empty build folder. The layout of both
levels was built by ``make bank-gds`` and ``make top-gds``, as ``make signoff`` builds it, from synthesis on with
no resumed stage. The sign-off steps of ``make signoff`` were then run by hand with the same commands, so that
they fit the session: the bank's ``signoff run ... --record`` beside the top's layout, and the top's ``signoff
run ... --record`` beside ``signoff run ... --release`` of each level, the hand-off and the own checks. The
target ``make signoff`` itself, which runs those steps one after another, has therefore not run in this form.

How the run went
----------------

- The clone of commit c40a3c1 was stopped in the bank's global placement to take the bank-level tests into the
  main bench (commit 27feebb), so that a release counts them.
- The clone of commit 27feebb stopped in the top's clock repair stage at EST-0104 ("inconsistent parasitics
  state"): the stage's hold of the tree's cells, first run there, joins new cells to the supplies with
  ``global_connect`` after the placement parasitics were estimated. Commit 4b0902e estimates them again, and
  commit ade95ee pins the top's router to twelve threads.
- The clone of commit ade95ee is the release's build. Its bank release run (beside the top's layout) failed only
  ``gatesim``: the bank tests, new in the main bench, judged the second bank's ``scan_out`` as zero, which holds
  in the RTL but not in the scan-stitched netlist. Commit 7fc51ba drops that check in the bench alone
  (tb/txs_bank_env.sv). No flow stage reads the bench, so the checkout was moved from ade95ee to 7fc51ba by a
  fast-forward while the top's layout was running; no stage was run again or resumed, and every stage's stamp
  lists the same input content at both commits. The bank's release run was then repeated on 7fc51ba, and every
  other sign-off step ran there.

Flow
----

Bank (setup at SS, hold at FF, estimated before the routing stage):

.. code-block:: text

   global_place:   setup -29.9 ps, 109 s
   detail_place:   setup +41.7 ps, hold +16.3 ps (ideal clocks), 33 s
   clock_tree:     setup +17.9 ps, hold -25.5 ps before repair, 75 s
   clock_repair:   132 hold buffers for 187 endpoints; setup +51.5 ps, hold +3.7 ps, 53 s
   global_route:   19 buffers in 10 nets for 12 slew misses, 15 hold buffers; setup +17.5 ps, hold +2.6 ps,
                   no overflow, 72 s
   detail_route:   0 violations, 993 s
   route_eco:      round 1: on the extracted wires setup +25.4 ps, hold +2.5 ps before; 125 new or resized
                   cells, 422 nets routed again, one pin without access point routed again; on its own
                   saved wires hold -14.7 ps, so a second round: 32 cells, 177 nets, no miss; 2,373 s
   final:          setup +21.7 ps, hold +21.5 ps (SS, extracted)

The routing ECO's router ended each round with violations on clock nets that carry the tree's non-default
rule (147 and 37; ``route_eco.drc.rpt``), which sign-off's routing check, holding those nets to the LEF's
spacing, does not count.

Top, on the views of this bank:

.. code-block:: text

   synth:          35,628 cells, 62 s
   global_place:   setup -583.5 ps (ideal clocks, estimated; -649.4 on the fifth route), 753 s
   detail_place:   setup -3.1 ps, hold +10.4 ps (ideal clocks, estimated), 508 s
   clock_tree:     119 gates moved, 92 of them back; banks from the mean -26.7 to +17.3 ps at SS, -19.2 to
                   +13.9 ps at FF; setup -96.2 ps, hold -101.3 ps before repair, 423 s
   clock_repair:   161 registers moved to a nearer leaf of their own tree; gates trimmed to within 41.6 ps of
                   the mean (16 delay buffers); 5,544 hold cells (6,782 on the fifth route); setup -33.3 ps,
                   hold +4.0 ps, 1,354 s (beside other runs)
   global_route:   74 gcells over before the repairs (0 on the fifth route); setup -139.4 ps, hold -31.4 ps
                   before them; 492 buffers in 257 nets for slew, 2 hold buffers; after the full reroute 144
                   gcells over, setup -72.1 ps, hold -32.7 ps (estimated), 2,943 s (beside other runs)
   detail_route:   violations by round 28,569, 6,547, 5,694, 446, 136, 65; 3,240 s at 12 threads; wire
                   879,459 um, 680,936 vias
   route_eco:      on extracted wires setup -117.1 ps (completion.held_slot[2] into completion_abort,
                   _fault, _commit and _rejected: the 128-way look-up of the held slot's state before accept),
                   hold -32.3 ps before its repairs

Sign-off
--------

Bank, ``signoff run signoff/txs_bank.toml -j 3 --record`` and ``signoff run signoff/txs_bank.toml -j 3
--release``, both on commit 7fc51ba:

.. code-block:: text

   SIGNOFF PASS txs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   setup +21.7 ps (func, SS), hold +4.6 ps (FF), clock slew 28.1 ps at TT, port registers within 16.6 ps of
   the mean, insertion 216.9 ps, skew 28.0 ps; IR 0.748% (share 0.8%); power 45.4 mW (estimate); mutants 27
   of 30 and 18 of 20 in control logic, counted at the release with the bank tests in the main bench;
   coverage 100% of lines and branches; 15,432 placed cells, 54.1% of the core; wire 143,167 um; DRC, LVS
   and routing clean

The release run on commit ade95ee had failed only ``gatesim``, on the bench's ``scan_out`` check (above).

Top: this record ends at the start of the top's routing ECO; the ECO, the final stage, the top's sign-off runs,
the hand-off and the own checks of this build are not recorded here.
