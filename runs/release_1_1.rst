make signoff from a fresh clone of commit dce249d
=================================================

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit dce249d (release 1.0 with the repeated bank
clock feeds and the new top grid of runs/top_trial_6.rst and runs/top_grid.rst), with an empty build folder and
no resumed stage. The target stopped in the top's routing ECO (below), so it ran none of its sign-off steps.
The sign-off steps were then run by hand on copies of its results, as for release 1.0: the bank's final
results, and the top's detailed route taken as the ECO's output through the final and stream stages
(``flow/lib/final.tcl``, ``flow/scripts/stream_gds.py`` with make's arguments), in a build folder of their own
read by a checkout of the same commit. The figures below are from those runs; the RTL on main has moved on
since (the grant predecode of runs/top_place_check.rst, commit 2d64573).

How the run went
----------------

- The bank's layout, ``make bank-gds``: 36 minutes.
- The top's stages to the detailed route: 2 hours 20 minutes.
- The top's routing ECO (877 new or resized cells, 2,804 cells beside them, 4,914 nets to route again) ran
  4,023 s and stopped. Its first router run ended at 1,877 violations after two rounds and then stopped at
  DRT-1231 (``window.count[239]``'s scan input without an access point). The retry, with that net unrouted,
  went to 21,867 and 2,959 violations and then stopped at DRT-0206: the router's connectivity check broke on
  the east edge's input port nets, ``cmp_key[13]`` and ``cmp_gen`` among them, whose hold buffers beside the
  ports the ECO had added. The stage then failed, as it is written to, and ``make signoff`` ended there.

Flow
----

Bank (setup at SS, hold at FF, estimated before the routing stage):

.. code-block:: text

   global_place:   setup -29.9 ps, 95 s
   detail_place:   setup 0.0 ps, 32 s
   clock_tree:     60 s
   clock_repair:   132 hold buffers for 187 endpoints, 42 s
   global_route:   no overflow, 66 s
   detail_route:   violations 5,731, 777, 543, 13, 1 ... 0; 1,020 s
   route_eco:      three rounds: 129, 20 and 4 new or resized cells; hold on routed wires -17.2, -3.2 ps,
                   then no misses; 1,676 s

Top:

.. code-block:: text

   global_place:   759 s
   detail_place:   setup -3.1 ps (window.grant_slot[4] into window.count[383]), 444 s
   clock_tree:     every bank's registers within 14.4 ps of the top's register mean at SS and FF
                   (estimated), 374 s
   clock_repair:   hold -103.5 ps before repair; 5,919 hold buffers for 5,908 endpoints; setup -34.8 ps,
                   hold +4.0 ps, 1,111 s
   global_route:   285 gcell overflows before the repairs, 379 after (336 on M4), 20 of the 21 crowded
                   gcells in the one column x 556.9 to 557.5 um, where the M5 straps' pair and the M7 pair
                   over u_bank_3's centre cross the spine; setup -58.3 ps (cmp_key[221] into
                   completion.hash[3]), hold -19.3 ps, 2,669 s
   detail_route:   violations 29,032, 6,976, 5,759, 555, 142, 92; 2,680 s on 12 threads
   route_eco:      stopped at DRT-0206 after 4,023 s (above)

Sign-off
--------

Bank, ``signoff run signoff/txs_bank.toml -j 4 --record``:

.. code-block:: text

   SIGNOFF PASS txs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup +15.7 ps (func, SS), hold +4.0 ps (FF), +9.5 ps (TT), +21.3 ps (SS); shift hold +5.3 ps (FF)
   clock slew 28.0 ps at TT; port registers within 15.7 ps of the mean; insertion 215.7 ps, skew 27.3 ps
   IR drop 0.747%; power 45.3 mW, 39.8 of it the register files (estimate)
   15,426 placed cells, 54.1% of the core; wire 142,771 um, 181,902 vias; router and deck clean
   mutants 27 of 30 and 18 of 20

Top, ``signoff run signoff/txs_top.toml -j 5 --record``, on the detailed route's database:

.. code-block:: text

   SIGNOFF FAIL txs_top (not signed off): 22 passed; failed: ir; open: routing, drc, lvs, slack, clocks,
     electrical; not applicable: frozen, antenna, rebuilt, faults, record
   levels      passes on the bank's PASS above
   ir          0.86% on VDD and 0.67% on VSS against 2.2%; the check fails only because its pending row,
               written for release 1.0's 3.37%, has nothing left under it (the row is removed)
   setup       -134.1 ps at SS on 600 endpoints: 502 are cmp_key into the completion's spare and key hashes
               (three hold buffers at cmp_key[221]'s port), then dsp_ready into the slots' ready bits
               (-85.4 ps), the held slot's look-up (-78.5 ps) and the grant count (-39.4 ps)
   hold        FF -15.6 ps (109 endpoints), TT -3.0 ps (9), SS +11.8 ps; shift as func
   slew        79 pins over 320 ps at SS (window.snapshot_tail[3] at 403.2 ps), 18 at TT, 22 at FF
   clocks      clock slew 60.3 ps at TT on 1 of 9,088 pins (dispatch.slot_tag[1198]'s leaf); port
               registers within 41.6 ps of the mean in func (at SS; bar 55.6 ps), 61.1 ps in shift (bar 500)
   LVS         7 shorts, where the detailed router left its violations
   routing     92 violations: 58 at x 550 to 560 um in the spine, 16 at the east end strip, 12 at the west
   DRC         8 markers: M4.S.1 4 at the west edge's pins (x 0.47 um), M4.S.2 4 in the spine
   mutants     30 of 30 and 18 of 20; bench 16 of 16; gatesim 24 of 24
   power 387.6 mW, 362.8 of it the banks' register files (estimate); 50,131 top cells, 75.0% of the core with
   the banks counted; wire 883,954 um, 686,870 vias

Own checks on the same folders: IR sum PASS (1.606% against 3%); flat timing (``make flat-timing``) FAIL, 12 rows with negative slack; scan
flush PASS at both levels (bank 2 chains of 1,119, top 16 chains of 1,684 or 1,685); utilization, SLVT share
and bank master PASS; clock tree FAIL (flat, slow: ``dispatch.slot_tag[707]`` 61.5 ps from the mean against
55.6 ps; the top alone at most 48.7 ps, the bank 15.7 ps).

Flat timing (runs/flat_timing.rst, column dce249d): every bank instance meets setup and hold at every corner
but ``u_bank_7``'s ``spine_out``, which misses hold at FF by 2.2 ps; ``spine_in`` now meets hold at the eastern
banks (-18.9 and -13.1 ps on release 1.0), and the record lanes hold +8.3 ps or more. The top's own paths miss
by -112.4 ps of setup at SS and -15.6 ps of hold at FF.

Read
----

- The new grid meets its IR share at the top: 0.86% on VDD and 0.67% on VSS, as the what-if of
  runs/top_grid.rst read, and 1.61% summed with the bank's 0.747%.
- The repeated clock feeds kept the banks within 14.4 ps of the register mean at the clock tree stage
  (estimated), and flat hold at the bank ports on the extracted wires now misses by 2.2 ps at most.
- The top's setup at SS now misses mostly on the completion port's inputs: 502 of its 600 failing endpoints
  are ``cmp_key`` into the spare and the key hashes. ``cmp_key[221]`` passes three hold buffers (HB4xp67)
  of 422 ps at SS before its register, put there by the flow's hold repairs for FF, where the completion's registers at the east edge are clocked later than the port's
  reference, the register mean. At SS the same cells cost about three times their FF delay. The held slot's
  look-up misses by 78.5 ps (117.1 on release 1.0), ``dsp_ready`` into the slots' ready bits by 85.4 ps, and
  the grant count by 39.4 ps (commit 2d64573 on main takes that path from -3.1 to +75.1 ps at detailed
  placement, not yet routed).
- The ECO could not route: DRT-1231 on a pin beside a new cell, then DRT-0206 on the input port nets whose
  hold buffers it had just added at the east edge. Next: keep the ECO's hold repair off the port nets and
  size the input hold repair from the FF need, and keep new cells a site clear of existing pins.
- Global-route overflow is 2.6 times release 1.0's, and all but one of its crowded gcells lie in one
  column where two strap pairs cross the spine. Of the detailed router's 92 violations, which sign-off's
  routing check also counts, 58 lie at x 550 to 560 um, 12 at the west end strip and 16 at the east one.
