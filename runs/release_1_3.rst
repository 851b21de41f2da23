Release 1.3: edge pin access, bank views written before the arrival measurement, ECO setup margin
==================================================================================================

What changed against 0a49d5b's make signoff (runs/release_1_2.rst), and the run of the make signoff
from a fresh clone of 7f35d2d that follows. Every figure that touches the register-file macros rests on
their typical-only model and is an estimate.

Edge pins and the end strips' via stacks
----------------------------------------

The detailed route of 0a49d5b's make signoff (17 violations) and its routing ECO by hand (29) left
the same two groups, read from the router's report and the databases:

- M4 spacing and end-of-line violations at the west edge's ingress pins, x 0.2 to 0.5 um. The pins'
  input buffers fill x 0.2 to 1.0 um, and the grid's first thin M5 pair stood at x 0.94 to 1.25 um with
  a via stack to the rails at every row. The east edge had the same fault on the first make signoff
  and none since its last pair was taken off. The thin pairs now begin one pitch in (x 6.34 um); the
  west strip's rails reach the mesh through its wide straps, as the east strip's do.
- M3 spacing violations and shorts to VDD and VSS at x 1.8 to 4.7 um and 623 to 625 um, under the end
  strips' wide M5 straps (0.408 um). Their via stacks to the rails took eleven cuts a column
  (VIA23_1_11, VIA34_1_8), which put a 0.404 um M3 landing on every rail: no M3 track was left under
  the straps, where the scan enable's buffer nets reach the strips' flops (net7732 to net7748) and
  where LVS read the run's one short. The M2 to M5 connection now takes at most three cuts a column
  (``add_pdn_connect -max_columns 3``); the thin straps took three already. The grid stage on 0a49d5b's
  floorplan gave landings of 0.144 um at the strap's centre, and every shape of both nets connected.

Clock slew at the reset synchronizer copy
-----------------------------------------

``engine_reset_sync.copied.copies[4].stage_3`` read 84.6 ps of clock slew at TT. It stood at x 171.5 um
before the tree was built, and the builder put it on ``clknet_leaf_15_clk_regs``, whose other 20
registers lie at x 84 to 96 um, 71 um away; the nearest leaves were of gated trees, so the clock repair's
move to a nearer leaf of the same tree did not apply. The clock repair now also splits a leaf whose
registers fall into two groups more than 40 um apart (``split_wide_leaves 40``, which
``flow/lib/clock_leaves.tcl`` held but no level called). On 0a49d5b's tree it splits four leaves, each
with one or two registers 50 to 108 um from the rest: the copies[4] and copies[8] stages, the engine
reset synchronizer's first two stages, and one register of the macro tree.

Bank views: the model before the measurement
--------------------------------------------

Flat timing read the scan link from ``u_bank_4``'s ``scan_out[0]`` into the top's ``append_key[135]`` at
-13.9 ps at FF, where the top, through the bank's FF view, read +7.1 ps. The two paths, read by hand on
0a49d5b's signed-off databases (the top's with its SPEF and the view; the flat netlist with both SPEFs):

.. list-table::
   :header-rows: 1

   * - reading
     - bank clock pin at FF (ps)
     - clock pin to the scan input (ps)
     - hold slack (ps)
   * - top, through the view
     - 297.4
     - 158.7 (the view's 167.0, early derate 0.95) and 2.1 of wire
     - +7.1
   * - flat
     - 297.4 at the pin; the launching flop at 381.1
     - 139.7
     - -13.9

The bank alone at FF, with the views' constraints, gave 162.6 ps late (rise) and 153.6 ps early (fall)
from the clock pin to ``scan_out[0]`` at its 10 fF load, where the view's table gave 176.5 and 174.0 ps.
The derates are not the cause: with the global derates left out of the views' constraints the model did
not change. The order is: ``bank_views.tcl`` measured the registers' mean arrival
(``::clock_arrival::measure``) before writing the model, and a model written after that measurement in
the same session came out 5.6 to 15.4 ps longer on every clock-to-output arc (mean 7 ps; 175.8 against
162.1 ps for ``scan_out[0]``'s fall at 11.52 fF), while a model written before it, and any model written
after a first one, came out the same as the bank's own timing. The setup and hold checks at the bank's
inputs and the measured arrivals (147.3, 112.2 and 92.5 ps at SS, TT and FF) were the same either way.
The model is now written first.

Routing ECO setup margin
------------------------

In the second ECO round on 0a49d5b's routed top the setup repair took the worst slack from -53.1 to
+0.8 ps as it read it, and that round's routed wires gave -21.8 ps. The repair session reads the routed
wires from the SPEF, and the nets that it changes then have no parasitics (EST-0027, wire load models),
so it reads its own changes too well. The top's ECO now repairs setup to 25 ps.

make signoff from a fresh clone of 7f35d2d
------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of commit 7f35d2d into an empty build
folder, from 01:03 UTC. Two clones started before it (of d79309f and 540f4cf) were stopped by hand in
the bank's first stages, to take the bank views' order and the ECO's setup margin.

The bank, 29 minutes to GDS, one routing ECO round (120 new or resized cells, 427 nets routed again, no
miss on the routed wires); its views gave the same mean register arrivals as 0a49d5b's (147.3, 112.2
and 92.5 ps at SS, TT and FF).

The top, stage by stage (seconds): synthesis 44, floorplan 12, grid 118, global placement 729, detailed
placement 410, clock tree 349, clock repair 571, global route 708, detailed route 2,275.

.. list-table::
   :header-rows: 1

   * - stage
     - 0a49d5b (runs/release_1_2.rst)
     - 7f35d2d
   * - detailed placement: setup (ps)
     - +11.4
     - +11.4
   * - clock repair: hold buffers; setup, hold after it (ps)
     - 3,064
     - 3,292; +3.0, +6.6
   * - clock repair: leaves split
     - none
     - 4 (the four of 0a49d5b's tree, copies[4] among them)
   * - global route: overflow before and after repair (gcells)
     - 0 and 0
     - 0 and 0
   * - global route after repair: setup, hold (ps)
     - -22.1, -13.7
     - -14.4, -12.2
   * - detailed route: violations
     - 17
     - 16
   * - detailed route wires at SS alone: setup (ps)
     - -55.2
     - -59.8

The detailed route's 16 violations: 13 on the west edge's ingress pins (M4 spacing, end-of-line and
rectangle-only rules at x 0.13 to 0.50 um, ``ing_tag[12]``, ``ing_key[129]``, ``ing_key[171]`` and
others, y 70.9 to 86.9 um) and 3 on M3 at x 546.4 um (VSS and ``net7865``) in the spine. None lay at
the end strips (10 of 17 on 0a49d5b), so the via stacks' cut limit removed that group; taking the
first thin M5 pair off the west edge did not remove the ingress pins' group. The east edge's pins had
none, as on 0a49d5b.

The routing ECO, every signal net routed again in each round:

.. list-table::
   :header-rows: 1

   * - round
     - before: setup, hold (ps)
     - cells new or resized; nets routed again
     - router violations
     - on its routed wires
   * - 1
     - -59.8, -9.1
     - 1,332 (73 on port nets given back their masters); 50,419
     - 11
     - setup -17.2, hold -23.5, 1 slew miss
   * - 2
     - -17.2, -23.5
     - 397; 51,244
     - 4
     - setup -22.1, 1 slew miss (``_31146_/B``, 333.2 ps against 320)
   * - 3
     - -22.1, +3.7
     - 107; 51,488
     - 16
     - no miss (setup, hold and slew met)

The setup repair aimed 25 ps over zero and stopped short of it within its four passes: it read -3.9 ps
after round 1's repairs, +15.2 ps after round 2's and +14.7 ps after round 3's, where the routed wires
then gave -17.2 and -22.1 ps, and after round 3 no miss. The repairs read their own changes 21 to 37 ps
too well in the first two rounds, more than the margin; the third round's changes were few (107 cells).

Sign-off in the target
~~~~~~~~~~~~~~~~~~~~~~

The top's routing ECO took 8,193 s (three rounds), its final stage 110 s and its stream 28 s. The target
then ran ``signoff run`` at both levels, with ``--record``, which renewed runs/signoff.csv from this run's
figures (the file is committed from it):

- ``txs_bank``: SIGNOFF PASS, 28 passed; setup +20.1 ps at SS, hold +5.0 ps at FF, 45.36 mW, IR 0.764%,
  clock slew 28.6 ps at TT, port registers within 14.0 ps of the mean; its layout is 0a49d5b's, figure for
  figure.
- ``txs_top``: SIGNOFF FAIL, 24 passed; failed: ``slack`` and ``record``, each only on a stale pending row
  (``nothing fails under the pending row ... remove the row``), removed since; open: ``routing``, ``drc``,
  ``lvs``, ``clocks``.

  - ``slack``: setup +0.8 ps at SS (``completion.held_slot[2]`` into ``lane_valid[3]``), +137.8 ps at TT,
    +206.5 ps at FF; hold +9.7 ps at SS, +11.4 ps at TT, +4.1 ps at FF; shift: setup met by 4.5 ns and
    more, hold as func. 44,969 endpoints timed.
  - ``electrical``, ``ir`` (VDD 0.860%, VSS 0.695%), ``power`` (387.7 mW), ``mutants`` (100% and 90% in
    control logic), ``gatesim``, ``coverage`` and the rest pass.
  - ``clocks``: port skew at SS 69.0 ps against 55.6 on 1,078 of 2,560 port registers, the earliest the
    upper west record lane's (``upper_west.out_data[90]`` at 625 ps, mean 694 ps); TT 54.7 ps and FF 46.8
    ps, within the bar (0a49d5b: 54.4 ps at SS). Clock slew 68.4 ps at TT on 2 of 9,216 pins
    (``dispatch.slot_tag[1553]``); the reset synchronizer copies no longer among them.
  - ``routing``: 16 violations (29 on 0a49d5b): 12 M4 spacing and end-of-line rules at the west edge's
    ingress pins (x 0.43 to 0.50 um, y 69.8 to 93.0 um), 3 M3 spacing to VDD in the spine (x 503 to 557
    um) and 1 M3 short of ``net8158`` to VSS at (623.06, 95.58) um under the east end strip's wide straps.
  - ``lvs``: that short (1 on 0a49d5b).
  - ``drc``: 8 markers of M4.S.1 on the deck's sample, at the west edge's ingress pins (12 on 0a49d5b).

The routed top is drawn in doc/images/txs_top_7f35d2d.png (``flow/scripts/draw_stage.tcl`` on the final
database, downscaled).

What the changes gained, against 0a49d5b's run: the top's timing closed inside the target (setup -21.8 to
+0.8 ps, hold -30.9 to +4.1 ps), the routing ECO finished without DRT-0206, the end strips' M3 violations
and shorts fell from 10 to 1, the clock slew misses from 4 pins to 2 and 84.6 to 68.4 ps. What it did not
gain: the west edge's pin violations stand, and port skew at SS now fails.

Flat timing and the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on sign-off's netlists and parasitics (runs/flat_timing.rst, column 7f35d2d): every
bank instance meets setup and hold at every port group and corner, ``u_bank_4``'s scan output among them
(+10.6 ps or more at the scan outputs, against -13.9 ps on 0a49d5b). The check fails on 4 rows, all one
path: the top's own input ``cmp_key[102]`` into ``completion.spare_key[102]`` misses hold by 0.5 ps at FF, in
func and shift, where the top's sign-off read +4.1 ps or more. The top's own setup is +0.8 ps at SS, as in
sign-off.

The scan flush passed at both levels (2 chains of 1,119 in the bank, 16 of 1,692 or 1,693 through the
banks at the top) and failed, as it should, on the broken netlists; utilization passed (the top's own cells
and taps 25.2% of the core less the bank outlines, channels 11.556 um); the SLVT share passed (the routed
top 3.9% of its cells, 2.9% of their area; the bank none). The IR sum passed (1.624% of the supply: the bank's
0.764% and the top's 0.860%), and so did the bank master check (eight instances of one master, one bank
cell in the top's GDS equal to the bank's). The clock tree check failed: a port register 69.0 ps from the
mean at SS on the top alone (``upper_west.out_data[90]``), and flat 75.5 ps at SS and 58.0 ps at TT
(``completion.slot_mask[427]``), against 55.6 ps; the bank's port registers lie within 14.0 ps. Every
check's bad input failed as it should. The target ended at 06:36 UTC with exit status 2 (the top's
sign-off, flat timing and the clock tree check), 5 h 33 min after it began.

Trial: splitting the clock tree's heavier taps (branch tap-split)
-----------------------------------------------------------------

On 0a49d5b's routed top at SS the registers' leaves came later the more leaf buffers their tap (the tree
builder's last level above the leaves, ``clkbuf_4_*__f_clk_regs``) drove: the leaves under the 28-leaf tap
(85.1 ps of slew) at 764.0 ps on average, those under 9-leaf taps at 685 to 697 ps. At the tree stage the
same tap's leaves stood 24 ps after the mean (estimated wires). A trial split every tap of more than 14
leaf buffers in two by position, the clone fed from the same net, right after the tree was built; on
0a49d5b's tree it took the heavy taps' leaves 8 to 16 ps earlier at the tree stage and the leaves' spread
from 50.2 to 42.6 ps. Run from 7f35d2d's flow with the trial (five taps split) beside this make signoff,
through detailed routing:

.. list-table::
   :header-rows: 1

   * - stage
     - make signoff of 7f35d2d
     - with the taps split
   * - clock repair: hold buffers
     - 3,292
     - 991
   * - clock repair: setup, hold (ps)
     - +3.0, +6.6
     - +9.0, +5.4
   * - global route after repair: setup, hold (ps)
     - -14.4, -12.2
     - -54.7, -12.9
   * - detailed route: violations
     - 16
     - 7
   * - detailed route wires at SS: setup (ps)
     - -59.8
     - -80.9
   * - register clock arrivals at SS on those wires: 5th percentile, mean, 95th (ps)
     - 672.6, 739.1, 817.7
     - 671.9, 739.8, 818.7

The split took two thirds of the hold buffers away, but setup at global route and on the routed wires
came out worse, and the routed spread of the registers' clock arrivals (about 145 ps between the 5th and 95th
percentiles, against 123 ps on 0a49d5b's detailed route) did not narrow; the trial stays
off main.

Trial: copies of the check register's slot for the look-ups (branch held-copies-main)
-------------------------------------------------------------------------------------

The held slot's look-up (``slot_dispatched``, ``slot_mask`` and ``slot_generation`` selected by
``completion.held_slot``) into ``completion_commit``, the lanes' valid bits and ``rest_pending`` was the
worst setup path of 0a49d5b's routed top (-21.8 ps at SS) and of this run's global route. ``held_slot``
sits at x 610 to 614 um beside the completion port, while the dispatched bits lie at x 490 to 529 um and
the mask bits at 534 to 613 um; its bits reach 768 select inputs through buffer trees of up to 54 loads,
366 ps from the register's output to the multiplexers on the routed top, 128 ps of it one long wire
(``wire5734``). The trial keeps ``held_slot`` for the retire and adds kept copies loaded with it: one for
the dispatched bits, one for the generations and one for each key position's mask bits (42 registers).
The top's bench passed (16 of 16) and its mutants (``signoff run --only lock,design,bench,mutants``).
Equivalence with main was not proven: with the copies merged back into ``held_slot`` by Yosys
(``opt_dff``, ``opt_merge``), ``equiv_simple`` left 29 of 44,181 equivalence cells open, on ``held_slot``
itself and the ``retire_slot`` registers behind it, since a register whose enable can stay low is not
proven by a bounded step count, and ``equiv_induct`` stops on the clock gates' cells, which have no
model. Run beside this make signoff from main's flow through global route:

.. list-table::
   :header-rows: 1

   * - stage
     - make signoff of 7f35d2d
     - with the copies
   * - detailed placement: setup (ps)
     - +11.4
     - +5.3
   * - clock repair: hold buffers; setup after repair (ps)
     - 3,292; +3.0
     - 6,404; -45.2
   * - global route after repair: setup, hold (ps); overflow
     - -14.4, -12.2; 0
     - -50.3, -28.8; 46 gcells

The look-up left the five worst paths, but ``dsp_ready``'s paths into the pick and ``dsp_tag`` took
their place at -50.3 ps, hold repair needed twice the buffers, and global route overflowed; the trial
stays off main.

Noticed and left for the next run
---------------------------------

- The registers' clock arrivals on the routed top spread over about 145 ps at SS between the 5th and 95th
  percentiles (672.6 to 817.7 ps on this run's detailed route, single corner, 9,216 registers); the leaves
  under the heavier taps come latest, and the eastern taps 30 to 40 ps later than at the tree stage. The
  tree's trunk is routed mostly on M4 (about 4,870 um of its 8,140 um on 0a49d5b's routed top), where the
  tree stage estimates M6. The port skew miss at SS and the setup paths launched late come from this spread.
- The west edge's ingress pins keep their M4 violations with the grid's first pair gone; the east edge's
  pins, placed by the same procedure, have none. The input buffers stand under the pins' ends (x 0.2 to
  1.0 um). A trial with no cell within 1.5 um of the west edge in the spine, the edge taps aside (branch
  edge-keepout), run from 7f35d2d's flow beside this run through detailed routing: 1,505 hold buffers at the
  clock repair, setup -16.8 ps and hold -3.6 ps after global route's repair, no overflow, and 9 router
  violations, 5 of them at the west edge's pins (13 on this run), now between neighbouring pins at the pins'
  inner ends (x 0.42 to 0.48 um, ``ing_key[209]`` and ``ing_key[172]``, ``ing_key[107]`` and ``ing_key[80]``).
  The keep-out took most of the group away but not all; it was not taken through the ECO and sign-off.
- The routing ECO's repair session reads the nets that it changes without parasitics; the 25 ps margin did
  not cover the gap in the first two rounds (21 to 37 ps).
