Release 1.6: the timing ECO's later rounds on release 1.5's routed top
=======================================================================

Release 1.5 (runs/release_1_5.rst) left the top's sign-off failing on setup at SS by 17.8 ps, on four endpoints
that all start at the dispatch input ``dsp_ready``, and on 2 router violations. Its timing ECO had run two rounds by
hand on release 1.4's routing ECO database; the target's third and fourth rounds had not run. This record holds the
cause read on round 2's database, the step that the timing ECO gained for it, rounds 3 and 4 on that database, and
sign-off of the result. Every figure that touches the register-file macros rests on their typical-only model and is
an estimate.

The setup misses on round 2's database
--------------------------------------

A session on round 2's ``timing_eco.odb`` and its extracted wires (SS and FF loaded, the port budgets moved to
sign-off's register) read what sign-off had read: -17.8 ps at SS, -27.9 ps in all, on four endpoints. For each
capture register it read the clock's distance from the mean arrival at SS, the worst setup slack of the register's
own paths and the worst hold slack into it at FF:

.. list-table::
   :header-rows: 1

   * - capture register
     - setup from ``dsp_ready`` (ps)
     - clock against the mean at SS (ps)
     - its own paths, setup at SS (ps)
     - hold into it at FF (ps)
   * - ``dispatch.pick.all_prefix.request[32]``
     - -17.8
     - -30.3
     - +90.1
     - +108.5
   * - ``dsp_tag[1]``
     - -7.0
     - +9.6
     - +307.5 (to the port ``dsp_tag[1]``)
     - +6.4 (from ``dispatch.slot_tag[1216]``)
   * - ``dispatch.pick.all_prefix.request[22]``
     - -2.4
     - -22.4
     - +70.5
     - +86.8
   * - ``dsp_tag[9]``
     - -0.7
     - +2.2
     - +301.9
     - +22.9

An input's budget counts from the register nearest the clock's mean arrival, taken with the late derate, and the
capture register takes the clock with the early derate, with no common path credited to an input. The pick's
``request[32]`` sits on ``clknet_leaf_114_clk_regs``, whose clock arrives 30 ps before the mean; its own paths into
the pick and ``dsp_tag`` had 90 ps to spare. Round 2's repairs had found nothing more on the data path without pin
swaps (runs/release_1_5.rst).

The step
--------

The timing ECO now delays the clock of such registers (8d742cc; doc/flow.rst, Timing ECO): a register that captures
a data input within 15 ps of a setup miss, while its clock comes before the mean at SS, gets a ``BUFx4f`` beside its
clock pin, up to three in a chain over three passes, timed again after each, as long as its own paths keep 25 ps of
setup after another 25 ps and its arrival stays within 30 ps of the mean, the port registers' aim. A repair session
of round 3's steps on round 2's database, stopped before routing, read setup +6.6 ps at SS (``dsp_tag[1]``) and hold
+5.0 ps after the repairs.

Round 3
-------

Round 3 ran by the round's own command (``ECO_ROUND=3``) at 8d742cc, from 23:01 UTC. It delayed the clock of 7
capture registers with 9 buffers: two on ``request[32]``, two on ``request[22]``, one each on ``request[7]``,
``[11]``, ``[28]`` and ``[84]`` and ``dsp_tag[9]``; ``dsp_tag[1]`` stood 9.6 ps after the mean and was left, as
were ``dsp_tag[0]`` and ``request[13]``. It repaired 7 slew misses (4 buffers) and setup (10 buffers, 39 cells
resized, 37 of them to another threshold voltage), found no hold miss, and routed every signal net again (56 cells
new or resized, 50,590 nets). The router ended its twelve passes with 4 violations. The round's extracted wires gave
setup +2.2 ps and hold +1.7 ps with the three corners in one session, so the round was kept. The round then stopped
on the line that marks the last round (``close [open ...]``: "invalid command name file4") after it had renamed its
database into the stage's; the mark is now written through a named handle (49414a6).

The final stage and the stream ran by their commands on round 3's database, then ``signoff run
signoff/txs_top.toml -j 12 --record`` (00:04 to 00:54 UTC):

- ``txs_top``: SIGNOFF FAIL, 27 passed; failed: ``slack``, only on release 1.5's pending row ("nothing fails under
  the pending row"); open: ``routing``.

  - ``slack``: setup +4.1 ps at SS (``dsp_ready`` into ``dsp_tag[1]``), +119.3 ps at TT, +179.6 ps at FF; hold
    +8.1 ps at SS, +4.8 ps at TT, +1.7 ps at FF (``dispatch.head_mask[32]`` into ``request[22]``).
  - ``routing``: 3 findings at 3 places: M3 spacing of ``_04252_`` to ``u_bank_3`` at (553.5, 58.9) and (557.7,
    58.9) um, on the first M2 track above the bank's upper edge as ``gnt_slot[21]`` was in round 2; an M4 spacing
    and end-of-line keep-out between the ports ``ing_key[38]`` and ``ing_key[63]`` at (0.5, 71.3) um, on the west
    edge.
  - ``electrical``: no slew or capacitance miss (worst slew 301.1 ps at SS, ``wire6816/A``); ``clocks``: clock slew
    56.2 ps at TT, port skew 42.4 ps at SS, 34.8 at TT, 30.2 at FF; ``drc`` (215 of 1,071 windows) and ``lvs``
    pass; ``ir`` 0.860% VDD, 0.695% VSS; ``power`` 387.4 mW.

The project's own checks ran as ``make signoff`` runs them (``make -k scan-flush-bank scan-flush scan-flush-bad
flat-timing checks checks-bad``, 00:54 to 01:16 UTC) on round 3's final database and sign-off's netlists and
parasitics, and all passed, each planted input failing as it should:

- Scan flush at both levels (2 chains of 1,119 in the bank, 16 of 1,692 or 1,693 at the top).
- Flat timing (six sessions, 763 s): worst setup +17.5 ps at SS (``register_file.ring_tail[1]`` into
  ``window.snapshot_tail_mask[32]``), worst hold +1.4 ps at FF (the input ``cmp_key[40]`` into
  ``completion.spare_key[40]``); every bank instance and the top's own paths met.
- Clock tree: the top's 2,855 port registers within 53.9 ps of the mean at SS alone (limit 55.6 ps); the bank's
  within 19.2 ps. Utilization (the top's own cells and taps 25.0% of the core less the bank outlines), SLVT share
  (the top 4.1% of its 48,638 cells), the IR sum (1.615%) and the bank master check pass.

The routed top is drawn in doc/images/txs_top_release_1_6.png (``flow/scripts/draw_stage.tcl`` on round 3's final
database, downscaled).

Round 4
-------

Round 4 ran by its own command at 49414a6 (00:05 to 01:16 UTC), on round 3's database, with the M3 strips along the
banks' edges while the router worked. It delayed 4 more capture registers' clock (4 buffers), repaired 8 slew
misses (4 buffers), setup (11 cells resized) and hold (14 buffers on 12 endpoints), and routed every signal net
again (33 cells new or resized). The router ended with 2 violations, both M3 line ends of ``gnt_slot[26]`` 11 nm from a strip, on the second M2 track above ``u_bank_3``:
the router keeps line ends no farther from an obstruction than from the bank's outline, and the strips go before
the database is saved, so these two lie 51 nm from the outline in the saved database. Its extracted wires gave setup
+2.7 ps and hold +1.1 ps but one slew miss, so round 4 did no better than round 3 and was dropped; the stage's
database stays round 3's. The router's count in the stage now leaves out violations against the strips (the top has
no obstruction of its own).

The routing fix, a trial
------------------------

``flow/txs_top/route_fix.tcl`` (doc/flow.rst, Routing fix; committed as 9fc18d2) ran by its stage's command from
01:19 UTC on round 3's database: it destroyed the wires of ``_04252_``, ``ing_key[63]`` and ``ing_key[38]``, routed
them again by the incremental global route, and ran the detailed router with the M3 strips along the banks' edges. Its first pass
left 35 violations and its fourth 2; the router had moved the neighbouring west-edge port nets ``ing_key[30]``,
``[32]`` and ``[40]``, found them broken in its connectivity check and stopped at DRT-0206, as every partial
reroute of the top has since dce249d. No database came of it; the stage stays outside the chain (``make
top-route-fix``), and the final stage fills the timing ECO's database.

Sign-off of the handed-over top
-------------------------------

signoff/pending then held only the routing row of round 3's three findings, and ``signoff run
signoff/txs_top.toml -j 12 --record`` ran again on the same final database and stream (01:44 to 02:23 UTC):
SIGNOFF OPEN, 28 passed, open: ``routing`` on its pending row, with the same three findings and the figures above;
``slack`` passes. runs/signoff.csv is committed from this run; its figures equal the first run's. The bank's sign-off
did not run again: the bank is release 1.4's, unchanged, and its SIGNOFF PASS (+28.9 ps at SS, +4.9 ps at FF) is
release 1.5's run (runs/release_1_5.rst).

Against 7f35d2d's layout, row by row
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure at the top
     - 7f35d2d (runs/release_1_3.rst)
     - release 1.4
     - release 1.5
     - release 1.6
   * - setup at SS, sign-off
     - +0.8 ps
     - -46.8 ps, 5 endpoints
     - -17.8 ps, 4 endpoints
     - +4.1 ps
   * - hold at FF, sign-off
     - +4.1 ps
     - +4.5 ps
     - +5.1 ps
     - +1.7 ps
   * - slew, sign-off
     - within the limit
     - 322.5 ps on 9 pins at FF
     - within the limit
     - within the limit
   * - flat timing
     - setup met; hold -0.5 ps at FF
     - setup -24.8 ps; hold -5.3 ps
     - setup +1.2 ps; hold +1.7 ps
     - setup +17.5 ps; hold +1.4 ps
   * - clock slew at TT
     - 68.4 ps on 2 pins
     - 81.1 ps on 2 pins
     - 56.6 ps
     - 56.2 ps
   * - routing violations (router; sign-off findings)
     - 16
     - 22
     - 2
     - 4; 3
   * - LVS shorts
     - 1
     - 4
     - 0
     - 0
   * - port skew at SS
     - 69.0 ps
     - 41.9 ps
     - 41.2 ps
     - 42.4 ps
   * - DRC markers on the sample
     - 8
     - 6
     - 0
     - 0

Every row but hold at FF is now no worse than 7f35d2d's, and setup at SS is met at the top alone as in flat timing.
Hold at FF reads +1.7 ps, less than 7f35d2d's +4.1 ps but met; the flow's repairs hold 5 ps of margin on their own
extracted wires, which the later clock of the delayed capture registers used up on the scan link from
``dispatch.head_mask[32]`` into ``request[22]``.

What is left
------------

- Routing: three findings, as listed above; ``txs_top`` does not pass sign-off until they are gone. The router
  places M3 line ends of vias 15 nm from a bank's outline, or 11 nm from a strip, on the first track it may use, and
  does not mend the spacing that it then reads. Another full round of the timing ECO trades these for others (round
  4: 2 violations, which the strips' removal leaves clean, but a slew miss); a partial reroute stops at DRT-0206 at
  the west edge's port nets.
- ``make signoff`` would run the timing ECO's four rounds from the routing ECO's database at 49414a6 or later; the
  rounds here ran one by one, round 1 at d766174, round 2 at a9f96c1, round 3 at 8d742cc and round 4 at 49414a6,
  so the stage's stamp was never written and the final stage, the stream and sign-off ran by their commands.
- The routing ECO (``flow/lib/route_eco.tcl``) still swaps pins and starts no round on setup, as in release 1.5.
- The top's own port-register check passes by 1.7 ps (53.9 ps against 55.6 ps at SS).
