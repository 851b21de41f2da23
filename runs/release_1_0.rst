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

The top's routing ECO (round 1: 893 new or resized cells, 2,682 beside them, 5,119 nets to route again) did not
end within the session. Its router began at 27,956 violations, stopped at DRT-1231 on ``ingress.spare_key[36]``'s
SE pin, and began again at 55,934 after that pin's net was unrouted; with the process at 21 GB and the machine's
memory nearly spent, it was stopped 50 minutes in, so that the sign-off runs could go on. As on the fifth route,
the final stage and the stream then ran by hand on the detailed route's database (copied in as ``route_eco.odb``,
as the removed fallback would have passed it on), in a build folder of their own holding copies of this build's
bank and top results, from a checkout of 7fc51ba. Sign-off, flat timing, the own checks and the hand-off read
that folder.

Top, ``signoff run signoff/txs_top.toml -j 7`` on that folder, without ``--record``:

.. code-block:: text

   SIGNOFF FAIL txs_top (not signed off): 19 passed; failed: gatesim, size, equiv, record; open: routing, ir,
     drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   levels      passes: the bank's run (above) says PASS
   gatesim, size, equiv   no synthesis netlist in the copied folder (build/txs_top/synth.v was not copied
               before the run); run again with it (--only size,equiv,gatesim): size, equiv and
               gatesim PASS (24 of 24 gate-level runs)
   record      the run was made without --record, so runs/signoff.csv keeps the fifth route's top figures;
               exceptions 21 against 20 recorded (the shift mode's new exception) and hold changed
   setup       -117.1 ps at SS on 87 endpoints: completion.held_slot[2] into completion.completion_abort (and
               _fault, _commit, _rejected), the 128-way look-up of the held slot's state ahead of accept; the
               fifth route's release credit path (-128.7 ps) is no longer among the worst
   hold        SS -2.8 ps (1 endpoint), TT -20.0 ps (15), FF -32.3 ps (298): app_key[486] into
               dispatch.slot_tag[50]'s scan input and like short paths; shift as func, the removal from rst_n
               at the reset synchronizers (-68.3 ps on the fifth route) excepted with its reason
   slew        69 pins over 320 ps at SS, 22 at TT, 26 at FF: the window's entry gates' SE pins on
               test_mode's net (up to 596.1 ps), which the ECO's slew repair was to mend
   clocks      clock slew 68.2 ps at TT on 5 of 9,088 pins (dispatch.slot_tag[1198]'s leaf); port skew within
               the bar at every corner (63.3 ps at FF on the fifth route)
   LVS         4 shorts: VDD and VSS to signal nets and two between signal nets, where the router left
               violations for the ECO
   routing     51 violations (80): 32 in the spine at x 550 to 600 um, 12 in the east end strip, 7 at the west
               end strip (M3 shorts to VDD at x 2.5 um)
   DRC         7 markers in 3 rules on the deck's sample, all in the spine at x 555 to 558 um (M4.AUX.3,
               M4.S.2, V6.S.1-2-3); the west edge's M4.S.1 and M3.W.1 markers of the fifth route are gone
   IR          3.10% VDD at the west end strip's outer corner, 3.37% VSS at u_bank_4's centre (the fifth
               route's grid)
   power 387.4 mW, 362.8 of it the banks' register files (estimate); 49,790 top cells, 74.9% of the core with
   the banks counted; wire 879,460 um, 680,936 vias

Top, ``signoff run signoff/txs_top.toml -j 4 --release`` on the same folder: the session ended with the
run in its drc step, so it printed no verdict. The steps that had ended by then (3,404 s) failed lvs,
electrical, slack, ir, clocks and routing, with the figures above, and passed the other 19.

Flat timing (``make flat-timing`` with the final netlists and SPEF named, 1,116 s; runs/flat_timing.rst): every
bank instance meets setup, ``spine_in`` +202.9 ps or more; hold at FF misses at ``spine_in`` of ``u_bank_7``
and ``u_bank_3`` (-18.9 and -13.1 ps), ``spine_out`` of ``u_bank_4`` and ``u_bank_0`` (-8.6 and -2.4 ps), the
record lane into ``u_bank_7`` (-3.6 ps) and ``u_bank_4``'s ``scan_out`` (-1.0 ps); 28 rows with negative slack.

.. code-block:: text

   scan-flush-bank, scan-flush: bank 2 chains of 1,119; top 16 chains of 1,684 or 1,685 (PASS)
   check-utilization:  bank 54.1% (band 51.7 to 54.5%), top's own cells 25.2% of the core less the banks
                       (limit 45%) (PASS)
   check-vt-share:     top 2.9% SLVT, bank 0.0%, whole design 0.8% (PASS)
   check-bank-master:  eight instances of one master, one bank cell in the top's GDS equal to the bank's
                       GDS (PASS)
   check-clock-tree:   top port registers up to 58.8 ps from the mean at SS (limit 55.6); flat up to 81.5
                       ps at SS, the banks' registers at a mean of 600.0 ps (u_bank_0, u_bank_4) to 680.7 ps
                       (u_bank_3, u_bank_7) against the top's 671.4 ps (FAIL)
   check-ir-total:     0.748% + 3.372% = 4.120% against 3% (FAIL)
   make handoff HANDOFF_BUILD=that folder: 18 views in build/handoff with
                       MANIFEST, each read back by its consumer (PASS)

The planted inputs of the own checks (``checks-bad``, ``scan-flush-bad``) were not run in this release.

What this release decided:

- The bank signs off, in sign-off and at the release bars, from a fresh clone.
- The credit counter's restructuring removed the fifth route's worst setup path; the held slot's look-up ahead
  of accept is next.
- The top's routing ECO cannot finish within a session on this database: its router restarts the whole die
  after each pin without access point. Fewer hold cells before routing (runs/top_trial_6.rst: 2,243 against
  5,544 here) and a leaner ECO are the next steps.
