Top, fourth run: reset copies, trimmed clock gates, repairs at global route
==========================================================================

The top of commit 9af3eca (flow and RTL) and later, on the views of the routed bank. Every stage of
the top ran again, from synthesis. The run took three attempts:

- The first, on the views of the fourth routed bank (runs/bank_route_4.rst), reached global route;
  the machine that ran it was then replaced, and its build was lost with it. Its figures through
  the clock repair stage stand below under "First attempt".
- The second started from an empty build on commit 352e95e, the bank too (runs/bank_route_5.rst),
  whose views differ from the fourth bank's only by its routing. Its clock repair stage stopped in
  legalization (DPL-0036: 50 cells, the record tags' input buffers and hold buffers, found no site
  at the west end strip's corners). With the legalizer's reach raised along the strips (commit
  33568d5) it passed, but its global route left 5,241 gcells over, all in the west end strip.
- The third (commit 6e91365) repairs hold with the kit's HB4xp67 delay cell; it is the run of record
  and its figures stand under "Flow".

What changed against the third run (runs/top_route_3.rst):

- RTL: the engine reset's synchronizer drives 18 asynchronously cleared third-stage copies, one for
  each block that it resets (ingress, window, dispatch, completion, eight bank stops, configuration
  engine, register file, four record-bus edges), so that no register's synchronous fanout crosses
  the die; every copy is released in the same cycle, one cycle later than before. The copies stay
  out of the configuration region and the scan chains (34 synchronizer stages kept plain).
- Grid: two pairs of 0.408 um M5 straps in each end strip, beside the thin ones.
- Clock repair stage: registers far from their leaf buffer move to a nearer leaf of their branch, and
  early clock gates get delay buffers up to the ungated registers' mean arrival (doc/flow.rst, The
  top's tree). Two ways of bringing late gates forward and a buffer chain at ``cfg_clk``'s port were
  tried on this run's tree and dropped; the trials are below.
- Global route: repairs at the routed lengths, bounded to four setup passes and hold to zero, with a
  full reroute after them.
- Detailed route: six rounds in place of two.
- ``shift.sdc`` bounds the configuration port's crossing into ``clk`` as ``func.sdc`` does, and
  budgets ``scan_out[2]``, whose chain ends on ``cfg_clk``'s flops, from ``cfg_clk``'s arrival.
- Third attempt: hold repair at the clock repair and global route stages may use HB4xp67, and
  legalization after the repairs may move a cell 400 rows along the end strips
  (``flow/txs_top/end_strips.tcl``).

Flow
----

The third attempt, from the placed top of the second (the stages through detailed placement are
those of commit 352e95e and later, unchanged since):

.. code-block:: text

   global_place:  setup -908.5 ps (ideal clocks, estimated), 547 s
   detail_place:  setup +8.8 ps, hold +6.5 ps (ideal clocks, estimated), 467 s
   clock_tree:    39 delay buffers; 77 gates moved, 70 of them back
                  banks' registers from the top's mean: slow -29.8 to +13.8 ps, fast -18.8 to +9.8 ps
                  setup -110.2 ps, hold -129.2 ps before repair (estimated), 301 s
   clock_repair:  113 registers moved to a nearer leaf; 12 delay buffers in front of early gates
                  before repair: setup -88.3 ps, hold -180.7 ps (estimated)
                  setup repair: 112 endpoints, -12.5 ps left; hold repair: 5,644 endpoints,
                  6,609 HB4xp67 cells (1,625 of them in the west end strip; the second attempt
                  had 17,240 BUFx2, 5,328 there), +7.4 ps; 938 s
   global_route:  261 gcells over before the repairs (253 of them on one net, below), 263 after;
                  at the routed lengths setup -102.7 ps and hold -20.6 ps before the repairs;
                  439 buffers for 291 slew misses, 16 setup buffers, 218 hold buffers;
                  after the full reroute setup -56.2 ps, hold -31.8 ps (estimated); 1,178 s
   detail_route:  violations by round 23,316, 4,975, 4,230, 395, 160, 123; 2,006 s at 14 threads
                  wire 843,934 um, 618,358 vias

Of the 123 violations, 95 lay on one net (M6 shorts with the lower east bank and its VSS, V6
spacing): the resizer had buffered the lower east bank's ``rb_out_valid`` from the east end strip to
the channel west of that bank at the same height, and no horizontal layer crosses a bank, so the
global router took it through the bank as overflow. The routing ECO stage now leads such a net round
the bank along the spine (``flow/txs_top/route_eco.tcl``). The global route also read up to 1.18 ns of
slew on the one tie-high net of the top, whose 38 loads (the reset synchronizers' set and data pins)
lie across the die; the repairs left it unbuffered.

The routing ECO stage passed the routed top through unchanged: with its repairs, its detailed route
stopped after 30 minutes at DRT-0206 (a connectivity break on ``cmp_key[159]`` at a hold cell by the
east edge), and with the detours alone at DRT-1231 (no access point for
``dispatch.slot_tag[484]``'s SE pin), whose error named no pin for the stage's retry
(commits abcd32b, c06cf80). The final stage read the extracted wires at SS: setup -63.6 ps, hold
-1.4 ps. The top has 46,850 placed cells of its own; the whole design 169,426.

Sign-off
--------

All checks but DRC in one run (``signoff run signoff/txs_top.toml -j 10 --only ...``, about 37
minutes), DRC apart (``--only drc -j 5``, 2,636 s):

.. code-block:: text

   SIGNOFF PARTIAL txs_top: 21 passed; open: routing, ir, lvs, slack, clocks, electrical,
     levels (the bank is OPEN on its mutant score), record; DRC open
   setup   func SS -77.0 ps on 223 endpoints (dsp_ready into dispatch.pick.all_prefix.request[8])
   hold    SS -1.4 ps, TT -11.6 ps, FF -24.8 ps (124 endpoints, into dispatch.slot_tag);
           output hold -5.1 ps at ing_ready; shift: removal -7.5 ps from cfg_rst_n
   shift output hold at scan_out[2]: met (budgeted from cfg_clk since commit f1cacce)
   slew    161 pins over 320 ps at SS (902 in the third run): test_mode's net to
           lower_east.lane_gate (1.129 ns) and the one tie-high net (1.08 ns)
   clocks  port skew: 1 of 2,289 port registers over 55.6 ps (ingress.gate_reset_sync.stage_2,
           210.8 ps early; 439 over in the third run); clock slew 92.8 ps at TT on 10 of 8,768
           pins (engine reset copies' clock pins)
   LVS     3 shorts (345 in the third run); routing 157 violations, 128 of them on one net
   DRC     15 markers in 4 rules on the deck's sample of 215 of 1,071 windows (977 in 15 rules in
           the third run): the east edge's completion port pins and the net through the bank
   IR      7.25% VDD, 7.58% VSS over the upper banks (18.0 and 18.2% in the third run's end strips)
   power   513.9 mW, 490.3 of it the macros (estimate); utilisation 74.6%, wire 843,934 um

Flat timing and own checks
--------------------------

``make flat-timing FLAT_TIMING_ARGS="--jobs 6 --measure-only"`` on sign-off's netlists and SPEF
(681 s): func SS worst setup -48.5 ps (dsp_ready into dispatch.pick.all_prefix.request[8]) and hold
-1.4 ps; inside each bank +26.3 ps setup and +24.9 ps hold at SS, +5.0 ps hold at FF. At the bank
ports the only misses are hold at FF: spine_in -6.7 ps (u_bank_3) and -15.5 ps (u_bank_7),
spine_out -3.6 ps (u_bank_0) and -13.6 ps (u_bank_4). The full table is written to
build/checks/flat_timing/flat_timing.txt.

.. code-block:: text

   check-vt-share:     top 3.4% SLVT of 46,850 cells; whole design 0.9% of 169,426 (PASS)
   check-utilization:  bank 54.0%; top 74.6% with the banks counted (FAIL, limit 70%)
   check-clock-tree:   bank insertion 214.8 ps mean at SS, skew 47.3 ps, port registers up to 38.2 ps
                       from the mean (FAIL, limit 30); top clk insertion 660.0 ps mean at SS, skew
                       334.8 ps; flat skew 325.8 ps at SS; port registers up to 219.8 ps (FAIL)
   scan-flush:         16 chains of 1,664 or 1,665 flops flushed on the routed netlists (PASS)

The bank's port budgets recomputed from this run (``flow/scripts/rebudget.py`` on this flat table
and on the bank alone, ``flat_timing.py --scope bank``, 54 s), in ps; not yet applied, since they
take a new bank run and a new top run:

.. code-block:: text

   group        kind   budget    alone     flat         worst at  new budget  bank after
   spine_in     max     200.0    314.4    130.2    u_bank_3 slow       449.3        65.1
   spine_in     min      20.0     12.9    -15.5    u_bank_7 fast        -0.7        -7.7
   spine_out    max     750.0    105.5    327.6    u_bank_7 slow       691.7       163.8
   spine_out    min       0.0     54.0    -13.6    u_bank_4 fast       -60.8        -6.8
   record_in    max     500.0    256.4    342.1    u_bank_4 slow       585.3       171.1
   record_in    min      50.0     28.6      5.0    u_bank_7 fast        23.9         2.5
   record_out   max     600.0    110.0    235.1    u_bank_3 slow       592.5       117.5
   record_out   min       0.0     60.5      5.0    u_bank_6 fast       -58.0         2.5

What this run decided:

- The top's inputs at the west end strip cannot take their hold delay as chains of BUFx2: with
  HB4xp67 the strip's cells fell from 5,328 to 1,625, and the global route's overflow from 5,241 to
  263 gcells.
- With the changes above together, setup went from -160.1 ps in the third run to -77.0 ps, and the
  port registers over the skew limit from 439 to one; the run does not separate what each change
  gave.
- The remaining router violations are one buffered net that joins cells on either side of a bank
  at the same height; the flow now detours such nets in the routing ECO, whose retry could not act
  on this run.

First attempt
-------------

.. code-block:: text

   synthesis:     18 engine reset copies; scan swap 8,734 flops, 34 synchronizer stages plain
   global_place:  1,109 input and 596 output buffers, 5,973 buffers in 1,607 nets for slew and
                  load; setup -908.5 ps (ideal clocks, estimated), 1,175 s
   detail_place:  setup +8.8 ps, hold +6.5 ps (ideal clocks, estimated; -14.7 and +10.6 in the
                  third run), about 510 s
   clock_tree:    39 delay buffers; 77 gates moved, 70 of them back
                  banks' registers from the top's mean: SS -25.8 to +2.9 ps, FF -17.4 to +12.6 ps
                  setup -114.6 ps, hold -132.7 ps before repair (estimated), 520 s
   clock_repair:  113 registers moved to a nearer leaf; 9 delay buffers in front of early gates
                  (gates up to 107.0 ps off the ungated mean after the tree stage; the late ones stay)
                  before repair: setup -92.5 ps, hold -179.7 ps (estimated)
                  setup repair: 124 endpoints, -20.2 ps left on one; hold repair: 5,720 endpoints,
                  16,928 buffers (+1.6% area; 8,324 in the third run), +10.0 ps

Trials at the clock repair stage
--------------------------------

Each on this run's tree, in the stage's hook, its database not kept:

.. code-block:: text

   late gates one tree level up:       116 gates moved in one round; the window's gates then stood up
                                       to 153.5 ps late, since their wires loaded the upper nets
   late gates to an earlier net        53 gates moved (within 120 ps and 250 um, two a net), 499 delay
   within reach, with cfg_clk's chain: buffers; gates -7.9 to +48.4 ps off the mean; cfg_clk's
                                       registers 474.3 ps early, 35 buffers, -2.1 ps after; then setup
                                       -547.6 ps at config_engine.read_data_held (354 endpoints) and
                                       hold -178.2 ps on 5,549 endpoints, and hold repair stopped at its
                                       limit (RSZ-0060, 18,744 buffers, -22.3 ps left)

The setup miss came from the chain at ``cfg_clk``: the configuration inputs' budgets count from
``cfg_clk``'s mean arrival, so the functional bound from them into ``clk``'s registers lost the delay
that the chain added. Without the moves and the chain, the same tree met hold with 16,928 buffers
(above); which of the two made the difference to hold was not established.
