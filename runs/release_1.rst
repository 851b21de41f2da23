make signoff from a clean checkout, first run: the bank rebudgeted, the fifth top
=================================================================================

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of the repository with an empty build
folder: both levels from synthesis to GDS, ``signoff run`` at both levels in every mode with
``--record``, then the scan flushes, flat timing and the own checks. It took three attempts, each
from a fresh clone but the last, and the bank's port budgets rebudgeted once from the fourth top's
flat timing (runs/top_route_4.rst) went in with it.

Attempts
--------

- Commit f04d8cc, whose rebudget split every port group's flat margin evenly between bank and top,
  met or not. It moved all eight budgets, among them ``record_in``'s minimum from 50 to 23.9 ps for a
  group that met by 5.0 ps flat. The bank's hold repair then inserted 508 hold buffers (106 in
  runs/bank_route_5.rst) for 504 endpoints, 263 of them within 20 um of the west edge, where the
  512 record inputs enter, and 137 by the spine pins; its global route stopped with 141 gcells over
  (M3 27, M4 14, M5 41, M6 59). ``flow/scripts/rebudget.py`` now moves a budget only where the
  flat run missed (commit 604b2a2): only the hold budgets of ``spine_in`` (20 to -0.7 ps) and
  ``spine_out`` (0 to -60.8 ps) moved.
- Commit 604b2a2 passed the bank's global route and was stopped by hand in the
  bank's detailed route for the routing ECO's fallback below (commit 89bb699).
- Commit 89bb699 stopped in the bank's routing ECO at ODB-0269: the ECO's router command, given
  to ``tee`` in braces, reached the router with a literal ``$out`` in its report path, since
  ``tee`` substitutes nothing (a fault of commit 6429fd9, never run before). Commit 0a69a51 builds
  the command as a list. The same checkout was updated to 0a69a51 and ``make signoff`` started
  again: every bank stage through detailed route was up to date by its stamp (no input of those
  stages changed), and the run went on from the bank's routing ECO. Every stage therefore ran on
  the inputs of 0a69a51, as its stamp shows, and the run stands for one from a clean checkout of
  that commit.

Flow
----

Bank (the stages' figures at SS for setup and FF for hold, estimated before the routing stage):

.. code-block:: text

   clock_tree:   setup +17.9 ps, hold -25.5 ps before repair (as in the fifth bank run), 52 s
   clock_repair: 134 hold buffers for 186 endpoints (106 in the fifth run), setup +51.5 ps,
                 hold +4.5 ps, 34 s
   global_route: 22 hold buffers; setup +16.8 ps, hold +4.1 ps; no overflow, 65 s
   detail_route: 797 s at 8 threads, 0 violations
   route_eco:    on extracted wires setup +30.1 ps and hold +2.8 ps before; 51 new or resized cells,
                 128 beside them, 246 nets routed again, 0 violations, 573 s
   final:        SS on extracted wires: setup +30.2 ps, hold +23.7 ps; one slew pin at 320.06 ps

Top, on the views of this bank:

.. code-block:: text

   global_place:  37 tie cells split off the one tie-high cell (38 loads); setup -908.5 ps
                  (ideal clocks, estimated), 707 s
   detail_place:  setup +8.8 ps, hold +6.5 ps (ideal clocks, estimated), 554 s
   clock_tree:    39 delay buffers; 85 gates moved, 77 of them back; setup -113.8 ps, hold -131.7 ps
                  before repair (estimated), 355 s
   clock_repair:  117 registers moved to a nearer leaf; 8 delay buffers in front of early gates
                  (ingress.issue_gate 106.9 ps late stays); hold repair: 5,604 endpoints, 3,669
                  HB4xp67 cells (6,609 in the fourth run); setup -15.4 ps, hold +7.4 ps; 865 s
   global_route:  262 gcells over before the repairs, 267 after; at the routed lengths setup
                  -94.7 ps and hold -12.4 ps before the repairs; 426 buffers for 288 slew misses,
                  27 setup buffers, 66 hold buffers; after the full reroute setup -41.4 ps, hold
                  -19.5 ps (estimated); 1,422 s
   detail_route:  violations by round 22,972, 5,040, 4,072, 383, 132, 111; 2,699 s at 14 threads
                  (the fourth run's 2,006 s on an idle machine); wire 843,842 um, 619,193 vias
   route_eco:     on extracted wires setup -82.2 ps, hold -24.6 ps before; one net through the lower
                  east bank again (net14876, from the east end strip to the channel west of
                  u_bank_3) led round it; DRT-1231 on dispatch.slot_tag[484]'s SE pin and then on
                  dispatch.slot_tag[461]'s D pin, each net routed again, then 259, 173 and 172
                  violations by round and DRT-0206 on cmp_key[77] and cmp_key[69] ("pin not
                  visited" at the east edge); fallback: the routed database passed on unchanged;
                  3,371 s
   final:         SS on extracted wires: setup -82.2 ps, hold -13.8 ps

The fallback leaves the net through the bank as the detailed route left it.

Sign-off
--------

``signoff run signoff/txs_bank.toml -j 8 --record`` (about 11 minutes) and then the top's (48
minutes, DRC included), as ``make signoff`` runs them:

.. code-block:: text

   SIGNOFF FAIL txs_bank: 23 passed; failed: clocks, electrical; open: mutants
   setup_slack_ns 0.0302 (func, SS)  hold_slack_ns 0.0040 (FF)  power_mw 61.3  wire 141,897 um
   clocks      clock slew 78.6 ps at TT on 6 of 2,238 pins: clknet_leaf_11_clk_regs, whose BUFx8
               at (32.3, 32.4) um drives 14 registers at x 19 to 25 um and six at x 49 to 61 um,
               the cluster that missed in the fourth bank run and passed in the fifth
   electrical  output3241/A (rb_out_data[253]'s buffer, driven across the bank) at 320.06 ps
               against 320; the final stage's own report reads the same
   mutants     25 of 30, as before

   SIGNOFF FAIL txs_top: 20 passed; failed: levels (the bank's FAIL), record (the pending row
     for the record has nothing under it now); open: routing, ir, drc, lvs, slack, clocks, electrical
   setup   func SS -82.2 ps on 39 endpoints (223 on the fourth run), completion.held_slot[2] into
           completion.cmp_ready
   hold    SS -13.8 ps (1), TT -7.8 ps (12), FF -24.5 ps (283 endpoints; 124 on the fourth run),
           scan links and short paths into dispatch.slot_tag; shift removal -7.7 ps at FF from
           cfg_rst_n
   slew    89 pins over 320 ps at SS (161): test_mode's net to lower_east.lane_gate (1.132 ns);
           the tie-high net is gone
   clocks  port skew 242.1 ps at SS, 1,079 of 2,289 port registers over at SS, 454 at TT, 1 at FF
           (1 at every corner on the fourth run); clock slew 82.5 ps at TT on 10 pins
   LVS     1 short (3): VDD, VSS, cmp_key[69] and cmp_key[77] at the east edge
   routing 145 violations (157), 128 of them on net14876 through the lower east bank
   DRC     7 markers in 3 rules on the deck's sample (15 in 4)
   IR      7.25% VDD, 7.59% VSS at the banks' centre nodes
   power   514.0 mW, 490.4 of it the macros (estimate); utilisation 74.6%; 46,856 placed cells

The ``lock`` check had nothing to compare in the clone, which stands outside the project's usual
place, and is ``N/A`` at both levels; the checkout of the project compares its copies at every CI
run. With ``--record`` the figures of both levels were written to runs/signoff.csv, the top's for
the first time, and its pending row for the record is removed.

Clock skew at the top, read from sign-off's SS sink arrivals against the fourth run's: the mean of
``clk``'s 8,729 registers fell from 660.2 to 643.2 ps, the ingress registers' from 677 to 630 ps,
and the record bus's west edge registers (``lower_west`` and ``upper_west``, 522 port registers)
from 616 and 620 to 557 and 561 ps, 82 to 86 ps before the mean, so that they are over the limit
here. The clock repair stage had read those two lane gates' registers within 6.1 ps of the mean on
its estimated wires. The worst register, ``ingress.gate_reset_sync.stage_2``, was moved by the clock
repair stage from ``clknet_leaf_27_clk_regs`` to ``clknet_leaf_0_clk`` (6.6 um away) as the
nearest leaf of the ungated tree: a leaf of the tree that feeds the clock gates, not of the
``clk_regs`` tree of the ungated registers, whose branch the tree builder delays, so the register
is clocked 242 ps before the mean. The leaf moves should keep to leaves of the register's own tree;
not yet changed.

Flat timing, rebudget and own checks
------------------------------------

``make flat-timing`` as ``make signoff`` runs it (807 s, two sessions at a time), on sign-off's
netlists and SPEF: func SS worst setup -110.6 ps (``app_slot[5]`` at the top's stop register into
``u_bank_3/match_slot[5]``), hold -25.2 ps at FF (``app_key[493]`` into ``u_bank_7``'s append queue).
The bank alone (``flat_timing.py --scope bank --measure-only``, 81 s) reads +30.2 ps setup and
+4.0 ps hold at its ``spine_in`` group at FF. Each instance's worst over the functional corners,
before (the fourth top on the fifth bank, runs/top_route_4.rst) and after (this run), from
``flow/scripts/flat_compare.py``:

.. code-block:: text

   worst over every corner of func, setup / hold in ps, before -> after
   scope                           internal                      spine_in                     spine_out                     record_in                    record_out
   u_bank_0           26.3->30.2 / 5.0->4.9     294.7->276.6 / 37.1->43.8      520.2->554.9 / -3.6->1.2     345.7->377.5 / 35.7->29.6     590.9->646.8 / 31.4->33.7
   u_bank_1           26.3->30.2 / 5.0->4.9     407.9->277.5 / 40.3->40.7     662.8->659.7 / 54.7->71.0     590.9->646.8 / 31.4->33.7     603.4->643.8 / 78.6->69.9
   u_bank_2           26.3->30.2 / 5.0->4.9      306.8->54.8 / 36.9->42.6     513.5->514.8 / 43.8->53.9     603.4->643.8 / 78.6->69.9     562.5->603.6 / 27.6->14.1
   u_bank_3           26.3->30.2 / 5.0->4.9   130.2->-110.6 / -6.7->-23.6     333.5->279.1 / 27.2->44.8     562.5->603.6 / 27.6->14.1     235.1->229.9 / 25.5->27.8
   u_bank_4           26.3->30.2 / 5.0->4.9     274.3->266.1 / 40.4->50.4    540.1->536.0 / -13.6->39.6     342.1->362.3 / 38.7->33.3     591.2->646.7 / 30.8->33.4
   u_bank_5           26.3->30.2 / 5.0->4.9     403.7->263.8 / 36.1->52.5     663.5->647.8 / 57.1->82.4     591.2->646.7 / 30.8->33.4    570.5->643.7 / 100.2->69.2
   u_bank_6           26.3->30.2 / 5.0->4.9      259.6->41.3 / 59.3->38.9      483.8->528.3 / 7.0->58.3    570.5->643.7 / 100.2->69.2       593.8->608.7 / 5.0->7.4
   u_bank_7           26.3->30.2 / 5.0->4.9  137.7->-100.7 / -15.5->-25.2     327.6->318.9 / 21.9->58.0       593.8->608.7 / 5.0->7.4     267.0->245.3 / 39.5->54.5
   top          -48.5->-82.2 / -24.8->-24.5

The rebudget did what it aimed at for ``spine_out``: its hold at FF went from -3.6 and -13.6 ps
(``u_bank_0``, ``u_bank_4``) to +1.2 ps at worst. ``spine_in`` did not: its hold at the east
column's banks went from -6.7 and -15.5 ps to -23.6 and -25.2 ps (``u_bank_3``, ``u_bank_7``),
though the bank alone now holds 4.0 ps at FF with a budget 20.7 ps lower, and its setup at SS fell
by about 240 ps at the four eastern banks (``u_bank_2``, ``u_bank_3``, ``u_bank_6``, ``u_bank_7``; -110.6 ps
at worst), while the bank alone lost only 7.8 ps there. Both changes lie on the top's side of those
pins, in a new top run; their cause is not read yet. The rebudget rule run on this table would move
``spine_in`` again (max 200 to 561.9, min -0.7 to -17.3 ps); the issue asks for one rebudget, and
the budgets stay.

.. code-block:: text

   check-vt-share:     bank 0.0% SLVT of 15,355 cells; top 3.6% of 46,856; whole design 1.0% (PASS)
   check-utilization:  bank 54.1%; top 74.6% with the banks counted (FAIL, limit 70%)
   check-clock-tree:   bank insertion 215.7 ps mean at SS, skew 40.5 ps, port registers up to
                       31.8 ps from the mean (FAIL, limit 30); top clk insertion 643.0 ps mean at
                       SS, skew 359.7 ps, port registers up to 245.0 ps (FAIL); flat 222.0 ps (FAIL)
   check-ir-total:     0.930% + 7.585% = 8.515% (FAIL, limit 3%)
   scan-flush:         bank 2 chains of 1,119, top 16 chains of 1,664 or 1,665 flushed on the
                       routed netlists (PASS); the planted broken netlist fails as it should
   planted inputs:     every own check failed on its planted input

``make signoff`` ends with ``signoff: a step failed`` (exit 2), as it must while any check fails;
the clone of 89bb699 took 28 minutes to the bank's routing ECO, and the resumed run 264 minutes
from there to that line, 56 of them in the top's routing ECO, which ended in its fallback, and 48 in
the top's sign-off.

What this run decided:

- ``make signoff`` rebuilds both levels and runs every check from a clean checkout; the figures of
  runs/signoff.csv now come from it.
- A budget moves only where flat timing missed.
- The top's routing ECO cannot yet route port nets at the east edge again: every trial and this
  run stopped at DRT-0206 on them, so the stage's fallback keeps the routed database and its
  detours are lost with it.
- The port-skew outlier comes from the clock repair stage's leaf moves, which may move a register
  to the gate tree's leaves.

Trials of the routing ECO
-------------------------

Each on the fourth top's routed database (runs/top_route_4.rst), in a folder of its own, its
database not kept:

.. code-block:: text

   detours only (87159f1 code):            DRT-1231 on dispatch.slot_tag[484]'s SE pin at 70% of the
                                           first round (7 minutes); the retry found no such instance
   detours, new cells a site clear:        the same pin again; the flop lies 70 um from the nearer new
                                           cell; the retry still found no instance (the database keeps
                                           the instance name's escapes)
   detours, retry by escaped name:         the retry routed the SE net (net7561, 68 pins) again and the
                                           router went on past the point of the error; stopped by hand
                                           for the tee fault above
   detours and repairs (27 slew buffers,   DRT-0206 after 42 minutes: "pin not visited" on 12 port nets
   186 hold buffers, 248 cells changed,    at the east edge (cmp_key, cmp_slot), connectivity break on
   1,542 nets routed again):               cmp_key[133] at an existing hold cell; fallback taken
   the same with the ports' nets           DRT-0206 again: 11 port nets, among them dsp_tag outputs at
   untouchable by the repairs:             their output buffers, which lay beside a changed cell and so
                                           lost their wires
   the same, and the ports' nets keeping   DRT-0206 again after about 70 minutes at four cores (7,213
   their wires beside a changed cell:      violations after the first round, 668 after the second): 9
                                           port nets at the east edge "pin not visited", the break again
                                           on cmp_key[37] at its existing hold cell

The router's connectivity breaks all lie on nets of the top's ports at the east edge, whose pins the
incremental global route leaves without guides; keeping the repairs off those nets and their wires
in place was not enough, and the cause is not read further. The top's routing ECO therefore keeps its
repairs left out; the last two trials' changes are not committed.
