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
