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
