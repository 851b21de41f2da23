Top, third clock tree and first GDS
===================================

The top of commit 66f2465 (flow), on the views of the fourth routed bank
(runs/bank_route_4.rst), from the views on; the synthesis, scan, floorplan and power grid stages
were run again for the new views and left the design as in runs/top_route_2.rst.

What changed against the second clock tree run:

- Each of the 16 chains now runs towards a buffer of its own (``scan_out_driver_k``) in the spine
  at the upper row's edge below the middle channel, which drives its ``scan_out`` port. Before, the
  nets from chains ending in the end strips crossed the channels between the upper banks.
- The global route stage was tried with its repairs on, first rerouting only the repaired nets,
  then in full; both attempts are below. This run's database skips them.
- The detailed route stage takes the level's own ``detail_route.tcl``; the top bounds the router.

Flow
----

.. code-block:: text

   global_place:  1,109 input and 596 output buffers, 5,863 buffers in 1,543 nets for slew and
                  load; setup -884.7 ps (ideal clocks, estimated), repaired in the next stage
   detail_place:  setup -14.7 ps, hold +10.6 ps (ideal clocks, estimated), 719 s
   clock_tree:    39 delay buffers; 54 gates moved, 50 of them back
                  banks' registers from the top's mean: SS -19.4 to +11.3 ps, FF -13.4 to +8.6 ps
                  setup -111.7 ps, hold -117.8 ps before repair (estimated), 456 s
   clock_repair:  8,324 hold buffers (14,677 in the second run); setup +11.1 ps, hold +7.1 ps
                  (estimated), 2,077 s
   global_route:  72 gcells over after ten rounds (1,086 in the second run), all with an overflow
                  of one or two, in the window's part of the spine (x about 557 um); M2 53.8%,
                  M4 49.8%, M6 43.4% used; 993,775 um of wire
                  setup -163.7 ps, hold -38.2 ps on the global route's wires; no repairs, 532 s

The worst setup paths at global route run, as in the second run, from the engine reset
synchronizer's second stage through the reset's fanout across the die: a chain of BUFx16f wire
buffers of 104 to 151 ps each, each driving 13 to 32 loads besides the next buffer, with the
launching register 103 ps after the capturing one.

Repairs at global route
-----------------------

.. code-block:: text

   repairs, rerouting the repaired nets:  repair_design 15 minutes; then global_route
                                          -end_incremental stopped with GRT-0232 although
                                          -allow_congestion was given
   repairs, routing again in full:        repair_design 429 buffers and 121 resized cells for
                                          306 slew and 2 capacitance misses (15 minutes);
                                          repair_timing on 65 of 327 setup endpoints (-178.5 ps)
                                          had not ended a round after 15 minutes, with hold still
                                          to come; stopped

The engine reset wants a change in the RTL: its synchronous fanout reaches every engine register
of the top in one cycle, across the die. Neither attempt's database is kept.

Detailed route
--------------

.. code-block:: text

   first attempt (eight threads, no bound): first round 31 minutes, 27,157 violations (20,814
                                            at the round's end before the recheck); stopped in
                                            the second round
   this run (14 threads, -droute_end_iter 1, which ran rounds 0 and 1): 27,157 violations after
                                            round 0 and 5,528 after round 1 (eolKeepOut 2,483, metal
                                            spacing 1,025, shorts 751, end-of-line 587, recheck 422,
                                            cut spacing 260; 2,271 of them on M2); 887,833 um of wire;
                                            21 minutes of routing, 45 minutes for the stage
   route_eco:    off at the top (flow/txs_top/route_eco.tcl)
   final:        on the routed wires at SS: setup -160.1 ps (total -7,258 ps), hold -11.6 ps;
                 76,487 um2 of cells, 75% of the free core area
   gds:          the top's stream stopped at first on the register-file cell inside the banks'
                 GDS, which the kit ships without layout; allowed empty as at the bank's stream

.. image:: ../doc/images/txs_top_routed.png

The routed top (``flow/scripts/draw_stage.tcl`` with ``STAGE=final``). The spine carries most of
the top's wiring, with M4 and M6 along it; the end strips and the channels between the banks carry
the record bus edges and the vertical runs.

``make signoff`` from a clean checkout
--------------------------------------

A clone of commit 1b61395 with an empty build folder and an empty HOME ran ``make signoff`` beside
the development build, on six of the machine's cores:

.. code-block:: text

   bank:  synthesis to GDS in about 45 minutes (detail_route 1,209 s, route_eco 804 s); its
          netlist matches the development build's up to detailed placement and differs from the
          clock tree stage on, although the inputs of that stage are the same (not yet explained)
   top:   views, synthesis to clock_repair (1,779 s) and global_route; the global route stage
          stopped as in the development build (GRT-0232 at the incremental reroute), and the
          run was stopped there
   then:  the clone was brought to commit e08b469 (the fixes of the global route stage above) and
          ``make signoff`` resumed from the top's global route (529 s), which finished; it was
          stopped by hand in the detailed route's first round, to give the development build's
          bounded route all cores

So ``make signoff`` has rebuilt the bank to GDS and the top to global route from committed files,
but has not yet run through to the sign-off command.

Sign-off
--------

The top's GDS was judged in two runs side by side: every check but DRC
(``signoff run signoff/txs_top.toml -j 10 --only`` with all other checks, in build/signoff/txs_top),
and DRC alone (``--only drc -j 5``, in a folder of its own), since the deck cut the top into 212
windows against the bank's 36. The first ended SIGNOFF FAIL with DRC not run. The DRC run was
ended by the close of its session; run again in the next (5,720 s at ``-j 5``), it ended OPEN:

.. code-block:: text

   pass:  gds/wires, gds/cells, deck (258 rules)
   fail:  15 rules, 977 markers judged on the deck's sample of 215 of the die's 1,071 windows:
          M4.S.1 324, M4.AUX.3 234, M4.S.2 218, V4.S.1-2-3 75, M5.AUX.3 36, M5.S.1 28, M5.S.2 28,
          V5.S.1-2-3 12, V3.S.2 9, M6.S.2 6, M3.W.1 2, M6.AUX.3 2, M3.S.6 1, V3.S.1 1,
          V6.S.1-2-3 1; 119,049 more markers in 20 rules that the deck's stock blocks also break,
          not judged
   OPEN  drc  3 of 18 items passed

The markers cluster at the east end of the spine (x 621 to 628 um, y 67 to 95 um), where the
dispatch and completion ports and the record bus's east edge meet, and at x 551 to 562 um in the
window's part of the spine: the places that the router's two rounds left.

.. code-block:: text

   pass:  lock, size, design, equiv, bench (16 runs), coverage, placement, rtl, gatesim (24),
          mutants, power, grid, macros, parasitics, corners
   n/a:   antenna (the kit has no antenna rules), frozen, rebuilt
   fail:  structure    30 unread inputs: cfg_wdata[2] to [31]
          crossings    3,418 crossings with no entry (configuration port, both resets, scan inputs)
          lvs          345 shorts, VDD to VSS among them
          electrical   slew: 902 pins over 320 ps at SS (worst 1.235 ns, the window's clock
                       gates' test enable pins), 169 at TT, 132 at FF; one pin at 24.3 fF
          slack        func: setup -160.1 ps at SS (175 endpoints); hold -11.6 ps SS, -14.6 TT,
                       -30.8 FF (495 endpoints)
                       shift: hold -0.61 ns (configuration inputs into clk's registers), removal
                       -0.61 ns (cfg_rst_n into the reset synchronizers), output hold -0.39 ns
                       (cfg_rdata[3] to scan_out[2])
          ir           18.0% on VDD, 18.2% on VSS (limit 2%), at (3.6, 162.3) um
          clocks       port skew 66.7 ps at SS (limit 55.6; 439 of 2,288 port registers over);
                       clock slew 82.6 ps at TT (limit 60; 17 of 8,747 pins over)
          routing      31 of 35 rule items, the router's violations
          record       runs/signoff.csv has no row for txs_top yet
   pass, later:  sdc, constrained, exceptions, goals
   open:  levels (the bank's run is OPEN)

   SIGNOFF FAIL txs_top (not signed off): 19 passed; failed: structure, crossings, routing, ir, lvs,
   slack, clocks, electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults;
   not run: drc
   setup_slack_ns -0.160  hold_slack_ns -0.612 (shift, SS)  power_mw 515.6 (estimate)
   synth_cells 33,981  cell_area_um2 8,440  wire_length_um 887,830  timed_endpoints 43,090

What the run decided:

- Structure and crossings failed for want of entries in the top's configuration: the
  configuration port's synchronizers and held fields, both resets and the scan inputs, and the
  write-data bits that no register reads (CONTROL takes bits 0 and 1). With the entries added, both
  pass in a run of their own (``--only crossings,structure``).
- LVS and DRC follow the bounded router: the top needs more routing rounds, or less crowding on M2
  to M4 in the spine's east half, to reach zero.
- Electrical and slack follow from skipping the repairs at the routed lengths: global route's own
  repair_design found 306 slew misses before it was stopped. The worst setup path starts at
  ``completion.held_slot[0]``, clocked at 756 ps behind the completion block's gate against a mean
  of about 600 ps, and fans out through three BUFx16f to about 90 loads.
- In shift mode, shift.sdc times cfg_clk and clk as the tester's one clock, while cfg_clk's small tree
  reaches its flops about 0.5 ns before clk's: paths from the configuration inputs (budgeted against
  cfg_clk) into clk's registers and into the reset synchronizers miss hold and removal by up to
  0.61 ns, and chain 2, which ends on cfg_clk's flops, misses output hold at ``scan_out[2]``.
- The IR drop sits in the end strips: the top's M6 straps stand in the spine alone, so the strips' and
  channels' rails reach the M7 to M9 mesh only through their M5 straps down to the spine.

Own checks on the routed levels:

.. code-block:: text

   make scan-flush       PASS: 16 chains of 1,664 or 1,665 flops through the banks, 26,635 flops
   make scan-flush-bank  PASS: 2 chains of 1,119
   check-vt-share        PASS: top 2.6% SLVT of 55,243 cells; whole design 0.8% of 177,771
   check-utilization     FAIL: top 75.0% with the bank outlines as macros (limit 70%); bank 54.0%
   check-clock-tree      FAIL: flat, clk's 26,612 registers at SS have insertion 582.5 to 721.6 ps
                         (mean 637.6, skew 139.1 ps), the top's own 8,708 a mean of 649.2 and the
                         banks' means 604.3 to 667.0; port registers up to 70.1 ps from the mean at SS
                         (completion.held_slot[6]), 55.3 at TT, 46.7 at FF, against 30 ps; the bank
                         alone passes (29.7 ps at SS); at the top alone the check counts each bank's
                         clock pin, started early by the bank's insertion, as a port register (195 ps)

Flat timing
-----------

``make flat-timing`` read the top's and the bank's netlists and sign-off parasitics, each bank
instance's by ``read_spef -path``, at every corner in both modes (six sessions, 459 to 564 s each).
The top's own paths give the figures of the sign-off run above. Inside every bank the slack equals the
bank's own run (+26.8 ps setup at SS, +5.2 ps hold at FF). Worst per port group, func mode:

.. code-block:: text

   group        setup, worst instance (SS)    hold, worst instance (FF)
   spine_in     +70.5  u_bank_7               -18.3  u_bank_3 (u_bank_7 -18.1)
   spine_out    +280.9 u_bank_7               -18.4  u_bank_2
   record_in    +391.7 u_bank_0               -2.1   u_bank_3
   record_out   +544.1 u_bank_3               -2.1   u_bank_2

The full table, every instance, group, corner and mode, is build/checks/flat_timing/flat_timing.txt
(not committed; ``make flat-timing`` writes it).

Port budgets
------------

``flow/scripts/rebudget.py`` splits each functional group's worst flat slack evenly between bank and
top: B' = B + S_alone - S_flat/2 for the maximum delays, B' = B + H_flat/2 - H_alone for the
minimum ones, with S_alone and H_alone from the bank's own flat run (its sign-off netlist and
parasitics, every corner):

.. code-block:: text

   group        kind   budget   alone    flat  worst at          new budget  bank after
   spine_in     max     200.0   310.3    70.5  u_bank_7 slow        475.1        35.2
   spine_in     min      20.0    19.2   -18.3  u_bank_3 fast         -8.3        -9.2
   spine_out    max     750.0   110.4   280.9  u_bank_7 slow        720.0       140.4
   spine_out    min       0.0    55.1   -18.4  u_bank_2 fast        -64.3        -9.2
   record_in    max     500.0   291.5   391.7  u_bank_0 slow        595.6       195.9
   record_in    min      50.0    27.3    -2.1  u_bank_3 fast         21.7        -1.0
   record_out   max     600.0   109.1   544.1  u_bank_3 slow        437.1       272.0
   record_out   min       0.0    61.0    -2.1  u_bank_2 fast        -62.0        -1.0

These budgets are computed and not applied: this top skipped its repairs at the routed lengths, so the
top's side of each port path is unrepaired, and a split taken from it would hand the bank hold work
that the top's own hold repair should do. They are applied once a repaired top has been timed flat,
and the bank and top are then run again for the figures after.
