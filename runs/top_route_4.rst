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
