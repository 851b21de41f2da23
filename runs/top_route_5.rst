Top, fifth route: causes of the first make signoff's misses fixed at the top
==============================================================================

The top on the bank of runs/bank_route_6.rst, built with ``make top-gds``: synthesis to the clock tree on
commit 8fc1c56, the clock repair stage on from commit 29f8b27, and the routing ECO with the hooks of commits
fa07617 and bd4f69a; none of the files that those stages read changed after them up to commit f1b1a06. The
stages up to the clock repair read the views of that bank's first route; from the global route on, and in
sign-off, the top read the views of the bank after its routing ECO's second round, which signed off, and
whose arcs differ from the first by at most 0.07 ps and its insertion delay by 0.2 ps.
The first ``make signoff`` run (runs/release_1.rst) is the starting point. Its
misses were read to their causes first (paths, placement and routing of the nets named below); each fix went in
with its reason in the commit and in the script that makes it.

.. list-table::
   :header-rows: 1

   * - miss on the first make signoff
     - cause read
     - fix
   * - setup -82.2 ps, ``completion.held_slot[2]`` into ``cmp_ready``
     - ``ready`` was computed from this cycle's check, look-up, credits and lane issue
     - a two-entry skid buffer in front of the check register, ``cmp_ready`` from the spare's state (commit
       18cd00a); bench: round trip 9 cycles, 592 dispatches a kcycle
   * - flat setup -110.6 ps at ``u_bank_3``'s ``app_slot``, 1.85 ns of slew at its pins
     - synthesis merged the eight stops' ``app_slot`` registers into seven at ``u_bank_0``'s stop, which drove
       all eight banks across the die; the bank view gave its pins no slew limit, so nothing was repaired
     - the registers kept at every stop (56 now, 7 before; commit 1db65a7); the view carries the kit's 320 ps
       limit (commit 5cb9ab5)
   * - 253 gcells over and 128 routing violations on one net through ``u_bank_3``
     - the lower lane valid ran from ``u_bank_3``'s east pin to ``lower_east.out_valid``, which placement put at
       x 145 um: the floorplan's search for edge registers stopped at the AND in front of ``rb_out_valid``
     - the record edge units' registers join their strip by name (commit 12e3e87)
   * - DRT-0206 at the east edge's port nets, LVS short of ``cmp_key[69]`` and ``[77]`` to VDD and VSS
     - the grid's last thin M5 pair stood over the east spine pins, 0.15 um from the die edge
     - the thin pairs end short of the east edge (commit 9b0304b)
   * - ``ingress.gate_reset_sync.stage_2`` 242 ps early
     - the clock repair stage moved it onto a leaf of the clock gates' tree
     - leaf moves keep to the register's own tree (commit 78cffac)
   * - west lane gates' registers 82 to 86 ps early
     - the setup repair after the tree swapped 13 clock cells to SLVT
     - the tree's buffers and inverters are held through the repairs (commits 01a2fb3, 29f8b27)
   * - 1.132 ns of slew at ``lower_east.lane_gate``'s SE pin
     - ``test_mode``'s net was repaired only at placement
     - repaired for slew at global route and in the routing ECO (commit f2369ed)
   * - IR 7.25% and 7.59% at the banks' centres
     - the check loads each bank at its centre, where the grid had no strap of its own
     - VDD straps of M7, M8 and M9 stacked over every bank's centre (commit 9b0304b)
   * - hold -24.5 ps at FF, 89 slew pins
     - the routing ECO's repairs were left out
     - the ECO runs its repairs, in rounds until no hold or slew miss is left (commits f2369ed, 164bc99)

Flow
----

.. code-block:: text

   synth:          33,614 cells of the top's own (32,789 before the skid buffer); 67 s
   floorplan:      stops 153 cells each (146 before, and 153 at u_bank_0 alone); record strips 524 cells
   pdn:            M7 pitch 10.368 um, M8 20.723 um, M9 22.217 um; VDD of all three over every bank's centre
   global_place:   setup -649.4 ps (ideal clocks, estimated; -908.5 before), 855 s
   detail_place:   setup -16.2 ps (+8.8 before), hold +6.5 ps (ideal clocks, estimated), 616 s
   clock_tree:     setup -178.9 ps, hold -152.0 ps before repair (estimated), 379 s
   clock_repair:   118 registers moved to a nearer leaf of their own tree; gate trimming left the gates within
                   47.9 ps of the mean; 6,782 hold cells; setup -21.5 ps, hold +8.1 ps (estimated), 879 s
   global_route:   0 gcells over (262 before); at the routed lengths setup -71.0 ps and hold -20.8 ps before
                   the repairs; 479 buffers in 249 nets for 306 slew misses, 42 hold buffers; after the full
                   reroute 127 gcells over, all within x 500 to 600 um in the spine, setup -150.3 ps and hold
                   -28.1 ps (estimated), 1,284 s
   detail_route:   violations by round 26,899, 6,274, 5,412, 577, 182, 86; 2,840 s at 8 threads
   route_eco:      on extracted wires setup -128.7 ps, hold -35.2 ps before; 2,037 new or resized cells, 5,996
                   beside them, 8,291 nets to route again; the router began at 36,463 violations

The clock repair stage first ran with every clock cell held, gates included, and stopped at ODB-0370, since
the gate trimming reconnects a gate's clock pin; the hold moved to the end of that stage (commit 42297eb). The global route stage then stopped at RSZ-3006: a held gate's enable pin took no buffer in the
slew repair, so only buffers and inverters are held now. Both reruns started from the stage that changed.

The routing ECO's reroute of 8,291 nets went on past the time left in the session, so the sign-off below is of
the routed database without it: the final stage and the stream were run by hand on ``detail_route.odb`` (as
the stage's fallback would pass it on), in a separate build folder, and ``signoff run`` read that. The ECO run
itself was left to go on at low priority; what it reached is not part of this record.

Sign-off
--------

``signoff run signoff/txs_top.toml -j 10 --record`` in a checkout of commit f1b1a06, on that build (the bank
of runs/bank_route_6.rst after its ECO's second round, which signed off):

.. code-block:: text

   SIGNOFF FAIL txs_top: 20 passed; failed: grid; open: routing, ir, drc, lvs, slack, clocks, electrical
   levels      passes: the bank's verdict is PASS (FAIL on the first make signoff)
   grid        70 supply pins on no net: the 35 gate delay buffers of the clock repair stage, held before
               global_connect reached them (the stage connects them first since commit 460d623);
               with them connected in a copy of the database, grid passes (signoff --only grid,ir)
   setup       -128.7 ps at SS on 47 endpoints (-82.2 ps on 39): completion.lane_sent.lane_valid[1] into
               completion.rest_pending[2], the release credits, lane issue and leftover in one cycle; the
               launching leaf 811.0 ps, the capturing one 671.6 ps plus 85.4 ps of reconvergence
   hold        SS -7.5 ps (3), TT -22.6 ps (123), FF -35.2 ps (385 endpoints); shift removal -68.3 ps at SS
               from rst_n into ingress.gate_reset_sync.stage_1 (cause not read)
   slew        199 pins over 320 ps at SS (89), the window's entry gates' ENA and SE pins up to 476.4 ps;
               test_mode's net at lower_east.lane_gate (1.132 ns) is gone
   clocks      port skew 63.3 ps at FF (242.1 ps at SS before), none over at SS or TT; clock slew 81.7 ps
               at TT on 32 pins (82.5 ps on 10)
   LVS         5 shorts (1), VSS and signal nets where the router left violations for the ECO
   routing     80 violations (145), 52 in the spine at x 540 to 580 um; none on a net through a bank
   DRC         8 markers in 2 rules on the deck's sample (7 in 3): M4.S.1 at the west edge's spine pins,
               M3.W.1 beside the west strip's wide M5 straps
   IR          3.12% VDD at the west end strip's outer corner, 3.37% VSS at u_bank_4's centre (7.25% and
               7.59%), from the grid check's copy with the buffers connected
   power 387.4 mW, 362.7 of it the macros (estimate); utilization 74.9% with the banks; 48,689 top cells;
   wire 865,928 um, 654,124 vias

Own checks on this build: scan flush PASS at both levels (bank 2 chains of 1,119; top 16 chains of 1,684 or
1,685, 26,958 flops), utilization PASS (bank 54.1%, top's own cells 25.0% of the core less the banks,
channels 11.556 um), SLVT PASS (top 3.5%), clock tree FAIL (top 63.3 ps at FF; flat 66.2 ps at SS, the
eastern banks' registers at a mean of 796 ps against 730), IR sum FAIL (0.746% + 3.372% = 4.118%), flat
timing FAIL (runs/flat_timing.rst: every bank instance meets setup, spine_in +292.8 ps or more; hold misses
at the eastern banks up to 19.6 ps and the top's own paths as above).

What this run decided, and what it leaves:

- The net through a bank, the east edge's pin access and the test-mode slew had the causes named above:
  global routing had no overflow before its repairs, and sign-off finds none of those misses now.
- The IR fix holds at the banks' centres on VDD; the VSS centre node and the west strip's corner, whose nearest
  VDD M9 strap moved to x 14.0 um with the new pitch, are next.
- The clock tree stage's rounds that start each bank early did not settle (u_bank_3 and u_bank_7 moved to the
  trunk in the last of six rounds), which leaves the eastern banks about 66 ps late in flat timing and is the
  likely cause of the record lane hold misses into them.
- The completion's release credit path (-128.7 ps) is next at the top's setup, then the dispatch paths behind
  ``dsp_ready`` and the window's grant counts.
- The routing ECO's reroute needs about 20 GB: run beside sign-off and flat timing it was stopped by the
  kernel's out-of-memory killer after 50 minutes. It must run alone, or with fewer threads.
