Release 1.2: port budgets in the repair sessions, port nets held
================================================================

What changed against dce249d's make signoff (runs/release_1_1.rst), and the run of the make signoff
from a fresh clone that follows.

Port budgets with two corners loaded
------------------------------------

The port budgets count from the register nearest the clock's mean arrival (the sign-off helpers'
``at_mean_arrival``). Sign-off times one corner a session and takes that corner's nearest register;
the flow's repair stages (clock tree, clock repair, global route, routing ECO) load SS and FF together,
and the helper then takes the register nearest the mean at both. On the detailed route of dce249d's
make signoff the two choices were:

.. list-table::
   :header-rows: 1

   * - session
     - reference register of clk
     - its early arrival at FF (ps)
     - its late arrival at SS (ps)
   * - SS alone (sign-off)
     - window.waiting[118]
     - 395.4
     - 701.8
   * - FF alone (sign-off)
     - dispatch.slot_tag[1620]
     - 386.5
     - not read
   * - SS and FF together (flow)
     - head_copy[4]
     - 348.3
     - 634.9

Read with ``report_checks`` on that database and its extracted wires (detail_route.spef), in a
session with FF alone, one with SS alone, and one with both; the slacks through the ports, in ps:

.. list-table::
   :header-rows: 1

   * - path
     - sign-off's view (one corner)
     - flow, both corners, before
     - flow, both corners, budgets moved
   * - cmp_key[221] setup at SS
     - -138.2
     - -67.3
     - -138.2
   * - cmp_key[221] hold at FF
     - +102.8
     - +63.8
     - +102.8
   * - dsp_ready setup at SS
     - -89.5
     - not read
     - -89.5
   * - cmp_ready (output) hold at FF
     - +73.3
     - not read
     - +73.3

So every repair stage saw the inputs' setup about 67 ps better and their hold 38 ps worse than
sign-off does, and the outputs the other way round. Hold repair put up to three HB4xp67 cells on the
completion inputs (422 ps at SS on cmp_key[221]), and setup repair did not see the result. The flow
(flow/lib/openroad.tcl) now holds each budget with a reference pin until the stage has loaded its
parasitics, then moves it by the difference between the arrival at sign-off's register and at the
helper's: a max budget with the late arrivals at SS, a min budget with the early arrivals at FF. With
that the two-corner session gives sign-off's slacks to the 0.1 ps at every port tried (the last column;
cmp_slot[4], ing_valid, rb_in_data[3], ing_ready, dsp_valid and rb_out_data[3] too).

Port nets
---------

dce249d's routing ECO put hold buffers on nine port nets at the east edge (cmp_key[13], cmp_gen and
others), between the port and its port buffer, and the router then could not join them
(DRT-0206, "pin not visited"). The nets between the ports and their port buffers are now held
(dont_touch) while the clock repair, global route and routing ECO stages repair, so a repair that a
port path needs goes behind the port buffer. Should the ECO's router still leave a net in pieces, the
stage routes that net and every net on its cells again, up to three times, and then fails.

That retry did not serve. A trial of the routing ECO on dce249d's detailed route with the port nets held
(commit 6aac734) repaired 892 cells, routed 4,836 nets again, and stopped at DRT-0206 on thirteen port
nets (``cmp_key[27]``, ``ing_key[245]`` and others), each at an older hold cell on the port net, by the
east or west edge, that stood beside a changed cell and so was routed again. The router prints the
nets that it leaves in pieces outside the log that the stage captures, so the retry never saw them.
The next version (commit 36b7fec) also held the cells on the port nets and kept the port nets' wires;
its ``make signoff`` from a fresh clone (commit 0dfae90) stopped in the bank's global route, whose
electrical repair would buffer the net in front of an output buffer (RSZ-3006 on ``output3145``'s
input). Since commit 0a49d5b the port buffers stay free in the repairs, and the routing ECO gives the
cells on port nets back their masters after its repairs and keeps the port nets' wires. On the bank's
detailed route of dce249d's run, that ECO (one round) repaired 142 cells, restored none on port nets,
routed 555 nets again and read hold -16.5 ps on the routed wires, as dce249d's own first round did
(-17.2 ps), which its second round mended.

Trial: dsp_ready selecting last
-------------------------------

On dce249d's routed top, ``dsp_ready`` into a slot's ready bit missed setup by 89.5 ps at SS: the port
buffer, the load's OA21 (109.8 ps), a chain of four ``load_slew`` buffers from the global placement's
electrical repair that carries the load to the 128 slots (125 ps), and four gates of the ready
expression, into a register clocked 116.6 ps before the reference register. A trial (branch
dsp-late) split the load into the pick's part and ``dsp_ready``'s part (``~dsp_valid | dsp_ready``)
and wrote each slot register's next state for both values of the latter, which selects last. Yosys's
``equiv_make``/``equiv_simple`` proved the whole top equal to main's (44,057 equivalence cells; a
deliberately wrong next state for ``waiting`` left 128 of them unproven), and the bench passed (16 of
16 runs). Taken through synthesis and placement with main's flow, it gained nothing: the worst slack
through ``dsp_ready`` at detailed placement (ideal clocks) was +11.5 ps against main's +11.6 ps, since
the mapper rebuilt four gates behind the fan-out (AO21, OR3, OA21, NOR2) and the electrical repair a
chain of five buffers. The trial stays off main; the fan-out's buffer chain, not the RTL, is the part
to change.

make signoff from a fresh clone of 0a49d5b
------------------------------------------

``make signoff`` ran from a fresh clone of commit 0a49d5b into an empty build folder (18:42 to 21:57).
A clone of commit 6aac734 had been started before and was stopped by hand in the bank's routing ECO,
to take the port net changes; the first clone of 0dfae90 stopped at the bank's RSZ-3006 (above).

The bank, 33 minutes to GDS: its routing ECO needed one round (120 cells, 427 nets routed again, no
miss on the routed wires). ``signoff run signoff/txs_bank.toml`` on that build, run by hand in a folder of
its own while the top was laid out, gave SIGNOFF PASS with 29 passed: setup +20.1 ps at SS, hold +5.0 ps
at FF, 45.36 mW, 14,629 cells at synthesis.

The top, stage by stage (seconds): synthesis 41, floorplan 11, grid 90, global placement 720, detailed
placement 421, clock tree 346, clock repair 688, global route 608, detailed route 1,701.

.. list-table::
   :header-rows: 1

   * - top, this run against dce249d's (runs/release_1_1.rst)
     - 0a49d5b
     - dce249d
   * - hold buffers from the clock repair
     - 3,064
     - 5,919
   * - global route overflow, before and after its repairs
     - 0 and 0
     - 285 and 379
   * - global route, setup and hold after its repairs (ps)
     - -22.1, -13.7
     - not read
   * - global route time (s)
     - 608
     - 2,669
   * - detailed router's violations after its six rounds
     - 17
     - 92
   * - setup and hold on the detailed route's extracted wires, SS and FF together (ps)
     - -55.2, -19.3
     - -134.1 (as sign-off read it), -15.6

The routing ECO then repaired 752 cells and routed 4,127 nets again; its router stopped at DRT-1231
twice (``ingress.issue_bucket[7]``'s SI pin, ``app_key[92]``'s SE pin), was retried with those nets, and
then stopped at DRT-0206 on three port nets at their port buffers (``ing_key[66]``, ``ing_key[129]``,
``cmp_key[17]``; "pin not visited"), after 5,489 s. The target failed there and ran none of its sign-off
steps. The port nets held their wires and their cells their masters; the router broke them all the same,
as on the trial with the wires kept.

Routing ECO by hand, every signal net routed again
--------------------------------------------------

From the same detailed route, the routing ECO of commit e470a80 (the top routes every signal net again
from the guides, six rounds) ran beside the make run's. Round 1 repaired the same 752 cells (0 port cells
restored), routed 47,146 nets, and ended with 37 router violations (45 after five rounds) and no DRT-0206;
on its routed wires setup was -53.1 ps and hold -45.3 ps. That round had routed the clock nets again too,
which moved the clock arrivals under the repairs: hold had been -19.3 ps before it. Round 2, with commit
d1676b0 (the clock nets inside the die keep their wires unless a changed cell is on them), repaired 57
cells and routed 50,916 nets again.
It ended with 29 router violations and, on its routed wires, setup -21.8 ps and hold -30.9 ps at SS on
one scan link (``ingress.issue_key[100]``'s SI, -12.9 ps at FF), which a third round was not run to mend.

Final and stream ran by hand (``flow/lib/final.tcl``, ``flow/scripts/stream_gds.py`` with the flow's
arguments) in a worktree of d1676b0 holding the make run's build, and ``signoff run signoff/txs_top.toml
-j 12`` there, with the bank's sign-off folder from the run above copied in for ``levels``. The picture
is doc/images/txs_top_0a49d5b.png.

Top sign-off, as printed
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF FAIL txs_top (not signed off): 23 passed; failed: electrical, record; open: routing, drc, lvs,
   slack, clocks; not applicable: frozen, antenna, rebuilt, faults

- ``slack``: setup -21.8 ps at SS in func on 15 of 21,860 endpoints, 108.8 ps in all, worst
  ``completion.held_slot[2]`` into ``completion.completion_commit`` (the held slot's look-up), then the
  completion lanes' valid bits, ``completion.rest_pending`` and ``dsp_tag``; shift setup +545.2 ps. Hold
  on ``append_key[83]`` into ``ingress.issue_key[100]``'s SI: -30.9 ps at SS (2 endpoints), -17.6 ps at
  TT, -12.9 ps at FF, in both modes.
- ``electrical``: every item clean; the check fails only because its pending row (79 slew pins on
  dce249d) has nothing left under it. The row is removed.
- ``clocks``: clock slew 84.6 ps at TT on 4 of 9,216 pins, at
  ``engine_reset_sync.copied.copies[4].stage_3``'s clock pin; port skew within the bar.
- ``routing``: 29 violations: 19 in M4 spacing and end-of-line rules at the west edge's ingress pins
  (x 0.41 to 0.49 um), 7 M3 spacing and 3 M3 shorts to the supplies beside the end strips' rails.
- ``lvs``: 1 short, VDD to ``_05401_``, ``_05564_`` and ``net14576`` (those M3 shorts).
- ``drc``: 12 markers on the deck's sample, M4.S.1 10 and M4.S.2 2, all at the west edge's ingress pins.
- ``record``: runs/signoff.csv still holds dce249d's figures; setup slack, synthesis cells (33,747) and wire
  length (829,440 um) read as changed. This run was not made with ``--record``.
- Passed, among others: ``ir`` (0.86%), ``power`` (387.4 mW, the register files at their view's
  4.97 mW each, an estimate), ``mutants`` (100% of the draw, 90% in control logic), ``gatesim``,
  ``levels`` (on the bank's PASS), ``crossings``, ``equiv``.

Trial: gain-based buffering at the top's global placement
----------------------------------------------------------

The fan-out of ``dsp_ready``'s load runs through a chain of buffers that the global placement's
electrical repair builds. A trial (branch buffer-gain) gave the top's ``repair_design`` in
``flow/txs_top/global_place.tcl`` the option ``-buffer_gain 4.0`` (the tool reports it as deprecated,
RSZ-0149) and went from synthesis to detailed placement with 0a49d5b's bank views. It buffered 15,433
nets with 6,914 buffers (6,168 buffers in 1,669 nets on 0a49d5b's run), left global placement at
-826.2 ps and -93,315 ps in all (-963.4 and -44,836 ps), and detailed placement's setup repair, from 590
failing endpoints, left one at -17.8 ps (+11.4 ps worst slack on 0a49d5b's run); the congestion estimate at the end of that
stage was still in its extra rounds after 19 minutes (GRT-0102, 16 of 50) and was stopped. The option stays
off.
