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
