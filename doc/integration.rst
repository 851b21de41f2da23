Integration
===========

``txs_top`` is delivered as one hard block with its own power mesh on M8 and M9. It contains eight
copies of the hardened partition ``txs_bank``, all from one view. The top places and feeds each copy by
the rules given here for the bank, and a chip that places the bank from its view must keep the same
rules. Ports and their behaviour are in the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - entry
   * - ``clk``
     - 1,111 ps
     - quarter-rate clock of the DDR5-7200 memory controllers
     - west edge, at spine height
   * - ``cfg_clk``
     - 10 ns
     - configuration clock, asynchronous to ``clk``
     - north edge, at the middle

The block balances its own tree from the ``clk`` pin, with the banks' insertion delay taken from their
view. The chip's tree must deliver ``clk`` to the pin with the latency assumed by the port budgets
below, which count from the mean clock arrival at the block's registers. In the functional mode the two
clocks are not timed together. Every crossing inside the block is synchronized, and its delay is
bounded by ``set_max_delay`` in the block's constraints. In shift mode both pins carry one tester clock
(see Test).

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released inside the block through
two-stage reset synchronizers. The engine reset's synchronizer adds a third stage, copied once for each
unit that it resets. Their minimum lengths, and what each does alone, are in the interface
specification. The engine fabric must discard every dispatch taken before an engine reset and must
send no completion for one after it. After the release of ``rst_n`` the ports stay closed for the
bank sweep, at most 140 ``clk`` cycles, and ``STATUS.READY`` reads 1 once they open. The record bus
must carry no word at the first three edges at which ``rst_n`` is high (interface specification, Record
bus).

Port budgets
------------

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with at least 4 fF. Delays are the time
taken outside the block, counted from the mean clock arrival at the block's registers. The minimum
delay of every functional port is 0 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - input
     - output
   * - ingress (``ing_*``)
     - west
     - 400 ps
     - 400 ps
   * - record bus in (``rb_in_*``)
     - west
     - 390 ps
     -
   * - record bus out (``rb_out_*``)
     - east
     -
     - 500 ps
   * - dispatch (``dsp_*``)
     - east
     - 555 ps
     - 555 ps
   * - completion (``cmp_*``)
     - east
     - 600 ps
     - 600 ps
   * - configuration (``cfg_*``)
     - north
     - 40% of ``cfg_clk``
     - 40% of ``cfg_clk``
   * - test (``scan_*``, ``test_mode``), shift mode
     - north
     - 40% of 10 ns
     - 40% of 10 ns

Inside the block every input goes straight into a register and every output leaves a register,
except ``ing_ready``, ``cmp_ready``, ``dsp_valid`` and ``rb_out_valid``, which are gated after their
registers by the engine reset, ``cfg_ack``, which both resets gate, and ``dsp_ready``, which enables
the dispatch register and its skid entry as the valid/ready rule requires.

Floorplan and power
-------------------

The block is two rows of four banks with the spine between them. The floorplan chapter derives the
outline and the pin placement from the bank's abstract.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 627.804 x 162.592 um (Floorplan, Top outline)
   * - west edge
     - ingress, ``clk`` and ``rst_n`` at spine height on M4 and M6, and ``rb_in_*`` on M6 at the
       height of the bank pins that they meet
   * - east edge
     - dispatch and completion at spine height on M4 and M6, and ``rb_out_*`` on M6 as on the west
   * - north edge
     - configuration and test, 115 pins on M5 and M7, in the middle channel of the upper row
   * - signal routing
     - M2 to M7
   * - supply pins
     - the M9 straps of VDD and VSS, 1.6 um wide, a VSS strap over every bank's centre

The record bus enters on the west edge and leaves on the east edge at the height of its bank row: bits
``[255:0]`` and tag ``[3:0]`` in the upper row, ``[511:256]`` and ``[7:4]`` in the lower row. M8 and M9
carry the supply mesh, which the chip feeds from its bumps. The static drop budget is 3% of the supply,
of which the block takes 2.2% for its own mesh and each bank 0.8%.

Test
----

Scan is full. Every flop but a synchronizer stage is a scan flop, and a chain inverts at every link,
since the kit's scan flop has only an inverted output. The top has 16 chains. Chain k enters at
``scan_in[k]``, passes bank ``k/2`` by that bank's chain ``k%2``, then a segment of the top's own flops,
and leaves at ``scan_out[k]`` through a buffer of its own in the spine (Physical flow, Scan). The
configuration block's flops on ``cfg_clk`` close chain 2, so that chain changes clock once.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - source
   * - ``txs_bank``
     - 2, ``scan_in[0]`` to ``scan_out[0]`` in the west half (with the 260 record lane registers behind
       their clock gate) and ``scan_in[1]`` to ``scan_out[1]`` in the east half
     - 1,119 each, the bank's 2,238 registers
     - the current bank's final netlist, traced with ``flow/scripts/scan_trace.py``
   * - ``txs_top``
     - 16
     - 1,664 or 1,665, of which 1,119 in the bank
     - first ``make signoff``, on the bank of that run (runs/release_1.rst)

A bank chain inverts 1,119 times, an odd number, so it delivers the complement of the pattern shifted
in. The current bank's chains were traced but not flushed in simulation.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` at 1,111 ps and ``cfg_clk`` at 10 ns, asynchronous
   * - shift
     - 1
     - 1
     - both pins from one tester clock of 10 ns, timed together, since the chains pass flops of both
       clock domains

Both levels' functional constraints hold ``test_mode`` and ``scan_en`` at 0 by case analysis, and their
shift constraints hold both at 1. At the top, ``test_mode`` bypasses every reset synchronizer, whose
output then follows its reset port, and holds the test enables of the clock gates. The top's shift
constraints therefore time ``rst_n`` as an input. The bank has no reset synchronizer and no flop with
an asynchronous reset. Its ``rst_n`` is a synchronous reset, driven by a register of its bank stop
(``bank_rst_n``) from the top's engine reset synchronizer, so in the scan modes the tester's ``rst_n``
reaches the bank one cycle later through that register. Inside the bank ``test_mode`` only holds the
record lane's clock gate open. No constraint mode of either level times capture, with ``test_mode`` at
1 and ``scan_en`` at 0.

Placing the bank
----------------

The figures in this section and the next two are read from the views that
``flow/txs_top/bank_views.tcl`` wrote from the database of the sixth bank route (runs/bank_route_6.rst,
SIGNOFF PASS): the LEF, the Liberty file of each corner, and the register arrival behind the clock pin
at each corner. The positions in the top are those of the top's floorplan settings
in ``flow/txs_top/setup.tcl`` and ``floorplan.tcl`` (Floorplan, Top outline).

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - outline
     - 143.964 x 58.912 um, class ``BLOCK``, origin at the lower left corner
     - LEF ``SIZE``
   * - orientations
     - R0 in the upper row (``u_bank_4`` to ``u_bank_7``) and MX in the lower row (``u_bank_0`` to
       ``u_bank_3``), no other
     - top floorplan
   * - column grid
     - x of every bank on a multiple of 1.728 um, the least common multiple of the site width and the
       M3, M5 and M7 pitches
     - ``column_grid``
   * - bank pitch
     - 155.520 um (90 grid steps), the largest that keeps the channel within the specification's 12 um
     - Floorplan, Top outline
   * - channel
     - 11.556 um between the banks of a row
     - Floorplan, Top outline
   * - columns
     - lower left x at 8.640, 164.160, 319.680 and 475.200 um, after an end strip of 8.640 um
     - top floorplan
   * - rows
     - lower row at y 0, upper row at y 103.616 um on the 0.064 um M6 pitch, with the 44.704 um spine
       between them
     - Floorplan, Top outline

The view is drawn with its spine-side edge south and its record lane running from west to east. R0 in
the upper row and MX in the lower row turn every bank's spine-side edge to the spine and keep the
lane's direction, so the lanes of a row run from bank to bank across the channels. MY and R180 would
reverse the lane. MX is possible because the bank's M6 supply pins are symmetric about its horizontal
centre line, with VDD on the line (Physical flow, Power grid; Floorplan, Power grid), so a mirrored copy
meets the same top straps, and because the bank's height is chosen so that its M6 pins stay on the M6
tracks after the mirror (Physical flow, Floorplan). ``make check-bank-master`` checks the one master and
the two orientations in the top's database and GDS.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - place
     - pitch
   * - south, middle
     - M5
     - inputs: ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``app_*``,
       ``rel_valid``, ``rel_key``, ``rel_bucket``
     - 158
     - pin centres from x 53.820 to 89.484 um, appends to the west, clock, reset and test in the
       middle (``clk`` at x 71.916 um), releases and grants to the east
     - 0.192 um (every fourth M5 track), with 7 wider gaps of 0.528 to 0.624 um at the M5 straps
   * - south, middle
     - M5
     - outputs: ``scan_out[1:0]``, ``app_credit``, ``rel_credit``, ``gnt_valid``, ``gnt_slot``,
       ``rel_error``, ``swept``
     - 14
     - among the inputs, each beside its group
     - as the inputs
   * - west
     - M6
     - ``rb_in_valid``, ``rb_in_tag``, ``rb_in_data``
     - 261
     - pin centres from y 24.464 to 57.424 um, over the macro band
     - 0.064 or 0.128 um (the next M6 track or the one after), with 12 wider gaps of 0.448 to 0.576 um at the M6
       straps
   * - east
     - M6
     - ``rb_out_valid``, ``rb_out_tag``, ``rb_out_data``
     - 261
     - each at the height of the ``rb_in_*`` pin of the same name
     - as on the west
   * - north
     -
     - none
     - 0
     -
     -

A spine-side pin is 0.024 x 0.48 um and a record pin 0.032 x 0.48 um, each reaching 0.48 um into the
outline from its edge. The record lane crosses each channel straight, on the M6 track of its bit, from a
bank's ``rb_out_*`` pin to the next bank's ``rb_in_*`` pin.

Supply pins and top straps
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width and extent
     - centre lines (um)
   * - VDD
     - M6
     - 11
     - 0.288 um, x 1.080 to 142.884 um
     - y 2.456 and every 5.4 um after it, the sixth (y 29.456 um) on the bank's centre line
   * - VSS
     - M6
     - 10
     - 0.288 um, x 1.080 to 142.884 um
     - y 5.156 and every 5.4 um after it

The nets alternate every 2.7 um, and VDD is outermost on both sides. The top drops its M7 straps onto
these pins. The M7 straps, 0.544 um wide in VSS and VDD pairs 0.736 um apart from centre to centre, cross
the whole die from south to north on a pitch of 10.368 um, a fifteenth of the bank pitch, so that a VDD
strap runs over every bank's centre (x 80.622, 236.142, 391.662 and 547.182 um) with the VSS strap of its
pair to the west. Every crossing of an M7 strap with a bank pin of its net gets a via array with a cut
pitch of 0.078 um. A second VSS strap lies 0.736 um east of each bank's centre, over the bank alone. Above
them, M8 has a pair over every supply row of these pins, VDD over VDD and VSS over VSS, and M9 a VSS strap over
every bank's centre (Floorplan, Power grid). Sign-off loads each bank's power at its centre, so the grid must
feed that point directly. The bank's 0.8% share of the static drop counts from its M6 pins, so a chip
that places the bank must land straps on those pins in the same way.

Keep-outs
~~~~~~~~~

The LEF obstructs M1 to M6, and the threshold-voltage implant layers, over x 0 to 143.964 um and y 0 to
58.721 um. No top wire may enter the bank's outline below M7. The obstruction stops 0.191 um short of the
drawn north edge (58.721 against 58.912 um), and in the top that strip lies along the die's outer edge in
both rows. The top has no rows inside a bank's outline, but the abstract does not stop a router there.

Over a bank the top has M7 alone, which is vertical, so the top crosses a bank from the spine to the die
edge on M7 only, and every east-west wire runs in the spine or the end strips (Physical flow, Routing).
The top keeps its cells 0.54 um from every bank (``macro_halo`` in ``flow/txs_top/setup.tcl``). The halo
holds off global placement, and the rows are cut back by the same distance, which leaves 10.476 um of
each channel for cells.

The bank's clock pin
--------------------

.. list-table::
   :header-rows: 1

   * - corner
     - mean register arrival behind ``clk`` (ps)
     - clock tree paths in the Liberty model, shortest and longest (ps, rise)
     - ``clk`` pin capacitance (fF)
   * - SS
     - 148.4
     - 135.3 and 194.2
     - 17.6
   * - TT
     - 113.3
     - 102.3 and 146.2
     - 18.0
   * - FF
     - 93.4
     - 83.2 and 119.0
     - 18.5

The insertion delay is the mean arrival of the bank's 2,238 registers behind its clock pin on the
extracted wires, written as ``txs_bank_clock_SS.tcl`` and the like. The bank's port budgets count from
that mean, and the top's from the mean arrival at the top's registers, so the two must coincide. The
clock edge must therefore reach the bank's ``clk`` pin earlier than the mean arrival at the registers
that face the bank by the bank's insertion delay, 148.4 ps at SS and 93.4 ps at FF.

The top's clock stage does this itself (Physical flow, The top's tree). Each bank's clock pin leaves the
tree while it is built and gets a buffer of its own. The buffer then moves, in up to six rounds, to the
ungated tree net whose arrival brings the bank's registers nearest the top registers' mean at SS and FF
together, until every bank lies within 10 ps or the rounds end. The insertion delay falls by 55.0 ps from
SS to FF, so one feed meets both corners only as far as its own delay scales with the corner as the
bank's does. On the trial tree that set the method, the banks ended from 21 ps early to 27 ps late at SS
and from 14 ps early to 7 ps late at FF. Sign-off's bar for port registers is 5% of the period
(55.6 ps), and the flat check of the clock tree counts the banks' own port registers against it.

The bank's sign-off report gives longer clock arrivals (215.2 ps at SS, 151.2 ps at TT and 116.3 ps at
FF). It times the bank under its own constraints, which drive ``clk`` through a ``BUFx2`` as every
input, while the views are written without the driving cell. The top counts the views' figures. The
difference was not analysed further.

At the bank's pins
------------------

The bank was closed on the condition that the top sets a register of that bank's own stop beside its
spine-side pins and registers the record lane in every bank. The top guarantees the following at each of
the eight places, and a chip that places the bank must do the same.

.. list-table::
   :header-rows: 1

   * - pins
     - condition
   * - ``rst_n``, ``app_*``, ``rel_valid``, ``rel_key``, ``rel_bucket``
     - each driven by a register of the bank's own stop on ``clk``, beside the pins
   * - ``app_credit``, ``rel_credit``, ``gnt_*``, ``rel_error``, ``swept``
     - captured on ``clk`` within the budget, with about 10 fF at the pin
   * - ``rb_in_*``
     - driven by the lane registers of the western neighbour, or by the top's west edge registers at
       the first bank of a row
   * - ``rb_out_*``
     - captured by the eastern neighbour's lane registers, or by the top's east edge registers, with
       about 4 fF at the pin
   * - ``scan_in``, ``scan_out``
     - in the chain as given under Test
   * - ``test_mode``, ``scan_en``
     - 0 in functional operation, each from a buffered net, since both switch between shift and
       capture
   * - ``clk``
     - started early by the insertion delay of the bank's clock pin
   * - every input
     - driven by a ``BUFx2``-class cell, with a slew of at most 320 ps at every corner

Every port group must meet the budgets of the current revision, revision B, in the functional mode
(see Bank constraint revisions) and those of ``shift.sdc`` in shift mode. The budgets count from the
mean clock arrival at the bank's registers.

The stop registers are each bank's own. The stops' copies of ``app_slot`` and ``bank_rst_n`` are
equal, so ``rtl/top/txs_bank_stop.sv`` marks both to be kept through synthesis. Merged, seven registers
at the first bank's stop drove the ``app_slot`` pins of all eight banks across the die. The other stop
registers differ from stop to stop, since each selects its own bank's lanes. The top's floorplan holds
each stop's registers in a region 40 um wide and 10.8 um deep, centred on the bank's clock pin against
its spine-side edge (Floorplan, Placement regions). The region guides global placement only and is
released before the repairs.

Every bank input meets a buffer first inside the bank, so the bank view takes the kit cells' slew limit
of 320 ps as the Liberty library's default (``default_max_transition``, added to each corner's file by
``flow/txs_top/bank_views.tcl``). The pins carry no limit of their own. With the default, the top's slew
checks and repairs reach the bank inputs. Before it, the top neither checked nor repaired them, and
``app_slot`` reached the far banks' pins at up to 1.85 ns on the first ``make signoff`` (Physical flow,
Stages).

Hand-off views
--------------

``make handoff`` collects the views that chip integration takes into ``build/handoff/`` and reads each one
back. The bank's views serve all eight copies, the upper row placed R0 and the lower row MX.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - make target
   * - ``gds/txs_top.gds``, ``gds/txs_bank.gds``
     - each level's layout, with the kit's cell layouts merged in
     - ``top-gds``, ``bank-gds``
   * - ``lef/txs_bank.lef``
     - the bank's abstract
     - ``top-views``
   * - ``lib/txs_bank_SS.lib``, ``_TT``, ``_FF``
     - the bank's timing model at each corner, each written in a session of its own
     - ``top-views``
   * - ``verilog/txs_top.v``, ``verilog/txs_bank.v``
     - each level's final netlist, physical cells included
     - ``top-final``, ``bank-final``
   * - ``spef/txs_top_SS.spef`` and the other five
     - sign-off's parasitics of each level and corner
     - ``signoff``
   * - ``sdc/txs_top/func.sdc``, ``shift.sdc`` and the bank's
     - each level's constraints by mode, as committed
     - none
   * - ``MANIFEST``
     - every file above with its size, SHA-256, make target and source, and the commit of the checkout
       with whether its tracked files differ from it
     - ``handoff``

The kit has one set of extraction rules, so the three SPEF files of a level hold one extraction and are
equal. Where a level has no sign-off run, the flow's one extraction is handed off in their place as
``spef/LEVEL.spef``, which serves every corner. The constraints count port budgets from the mean clock
arrival at the registers, which they take from the sign-off command's ``sdc.tcl``. The chip's timing setup
must therefore provide that file.

The read-back uses the tool that consumes each view. OpenROAD reads the LEF and the three Liberty files and
compares the Liberty pins with the LEF's. It links each level's netlist on the kit's LEF files, at the top
with the handed-off bank LEF and SS Liberty, reads each SDC on the linked netlist, where a warning fails, and
each SPEF, which must annotate every driver that has a load. KLayout reads each GDS, which must hold one top
cell of the level's name with shapes in it. A missing or empty view fails the target, and ``MANIFEST`` is
written only once every view has been read.

``make handoff`` depends on ``bank-gds``, ``top-gds`` and ``top-views``, whose stages rerun only where an
input has changed. ``HANDOFF_BUILD=FOLDER`` hands off the results that lie in another build folder as they
are and runs no flow stage. ``make handoff-bad`` reads a planted hand-off (``tests/cases/handoff_bad/``, a
LEF without the bank's macro, an empty Liberty file and no other view) and passes only when the read-back
fails on it. ``make check-bank-master`` checks that the top's eight bank instances share one master in the
planned orientations and that the top's GDS holds the bank's GDS unchanged (Own checks, Bank master).

Bank constraint revisions
-------------------------

The bank's constraints, ``constraints/txs_bank/func.sdc`` and ``shift.sdc``, name their revision in a comment
at the top. Revision A holds the budgets set from the floorplan. Revision B is the one rebudget from flat
timing (Physical flow, Constraints), and the current bank (runs/bank_route_6.rst) is built and signed off to
it. Where the whole design missed at a port group, the miss was split evenly between bank and top, and where
it met, the budget stayed. Only hold missed, at FF, so only the minimum budgets of ``spine_in`` and
``spine_out`` moved. The scan ports keep 0 to 444 ps. ``shift.sdc`` is the same in both revisions: every port
has 4,000 ps (40% of the 10 ns cycle) as its maximum, and the minimums are revision A's, so that shift mode
still holds ``spine_in`` to 20 ps and ``spine_out`` to 0 ps.

Budgets are the delay outside the bank, counted from the mean clock arrival at the bank's registers. The
slack columns give the worst flat slack of the paths through each group's pins at each of the eight places,
over the functional corners, setup at SS for a maximum budget and hold at FF for a minimum budget.
Revision A's slacks come from the flat timing of the fourth top run (runs/top_route_4.rst) and revision B's
from that of the first ``make signoff`` (runs/release_1.rst), both as in runs/flat_timing.rst. The end banks
are ``u_bank_0``, ``u_bank_3``, ``u_bank_4`` and ``u_bank_7``, and the centre banks the other four. The last
two columns give the worst of each kind and the bank at which it was read. Both runs placed earlier banks,
and no flat slack has been read with the current one. The figures rest on the SRAM's typical-only model and
are estimates.

Revision A
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - budget (ps)
     - reason
     - ``u_bank_0``
     - ``u_bank_1``
     - ``u_bank_2``
     - ``u_bank_3``
     - ``u_bank_4``
     - ``u_bank_5``
     - ``u_bank_6``
     - ``u_bank_7``
     - worst end bank
     - worst centre bank
   * - ``spine_in``
     - max 200
     - each input leaves a bank stop register beside the pins, with its clock-to-output, its buffer, 20 um of wire and 30 ps of skew
     - 294.7
     - 407.9
     - 306.8
     - 130.2
     - 274.3
     - 403.7
     - 259.6
     - 137.7
     - 130.2 (``u_bank_3``)
     - 259.6 (``u_bank_6``)
   * - ``spine_in``
     - min 20
     - at least the stop register's clock-to-output, over 25 ps at FF
     - 37.1
     - 40.3
     - 36.9
     - -6.7
     - 40.4
     - 36.1
     - 59.3
     - -15.5
     - -15.5 (``u_bank_7``)
     - 36.1 (``u_bank_5``)
   * - ``spine_out``
     - max 750
     - the ingress, completion, window and configuration registers lie up to 560 um along the spine, and its repeated M6 wire takes about 400 ps of that at SS
     - 520.2
     - 662.8
     - 513.5
     - 333.5
     - 540.1
     - 663.5
     - 483.8
     - 327.6
     - 327.6 (``u_bank_7``)
     - 483.8 (``u_bank_6``)
   * - ``spine_out``
     - min 0
     - no early margin taken from the floorplan
     - -3.6
     - 54.7
     - 43.8
     - 27.2
     - -13.6
     - 57.1
     - 7.0
     - 21.9
     - -13.6 (``u_bank_4``)
     - 7.0 (``u_bank_6``)
   * - ``record_in``
     - max 500
     - the western neighbour's lane registers are 140 um and a channel away, and the two lane budgets add to 1,100 ps, more than the cycle less uncertainty (1,076 ps)
     - 345.7
     - 590.9
     - 603.4
     - 562.5
     - 342.1
     - 591.2
     - 570.5
     - 593.8
     - 342.1 (``u_bank_4``)
     - 570.5 (``u_bank_6``)
   * - ``record_in``
     - min 50
     - the neighbour's lane registers launch from the same gated branch, about 25 ps after the mean arrival at FF, and their clock-to-output adds over 25 ps more
     - 35.7
     - 31.4
     - 78.6
     - 27.6
     - 38.7
     - 30.8
     - 100.2
     - 5.0
     - 5.0 (``u_bank_7``)
     - 30.8 (``u_bank_5``)
   * - ``record_out``
     - max 600
     - the output keeps the 140 um run across the bank to the next bank's lane registers or the top's edge registers
     - 590.9
     - 603.4
     - 562.5
     - 235.1
     - 591.2
     - 570.5
     - 593.8
     - 267.0
     - 235.1 (``u_bank_3``)
     - 562.5 (``u_bank_2``)
   * - ``record_out``
     - min 0
     - no early margin taken from the floorplan
     - 31.4
     - 78.6
     - 27.6
     - 25.5
     - 30.8
     - 100.2
     - 5.0
     - 39.5
     - 25.5 (``u_bank_3``)
     - 5.0 (``u_bank_6``)

Revision B
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - budget (ps)
     - reason
     - ``u_bank_0``
     - ``u_bank_1``
     - ``u_bank_2``
     - ``u_bank_3``
     - ``u_bank_4``
     - ``u_bank_5``
     - ``u_bank_6``
     - ``u_bank_7``
     - worst end bank
     - worst centre bank
   * - ``spine_in``
     - max 200
     - as in revision A
     - 276.6
     - 277.5
     - 54.8
     - -110.6
     - 266.1
     - 263.8
     - 41.3
     - -100.7
     - -110.6 (``u_bank_3``)
     - 41.3 (``u_bank_6``)
   * - ``spine_in``
     - min -0.7
     - revision A's flat run missed hold by 15.5 ps at FF (``u_bank_7``). The budget is 20.7 ps lower, so that the bank alone misses by half of that and its hold repair adds the margin.
     - 43.8
     - 40.7
     - 42.6
     - -23.6
     - 50.4
     - 52.5
     - 38.9
     - -25.2
     - -25.2 (``u_bank_7``)
     - 38.9 (``u_bank_6``)
   * - ``spine_out``
     - max 750
     - as in revision A
     - 554.9
     - 659.7
     - 514.8
     - 279.1
     - 536.0
     - 647.8
     - 528.3
     - 318.9
     - 279.1 (``u_bank_3``)
     - 514.8 (``u_bank_2``)
   * - ``spine_out``
     - min -60.8
     - revision A's flat run missed hold by 13.6 ps at FF (``u_bank_4``). The budget is 60.8 ps lower, the bank's own 54.0 ps of hold slack and half the miss.
     - 1.2
     - 71.0
     - 53.9
     - 44.8
     - 39.6
     - 82.4
     - 58.3
     - 58.0
     - 1.2 (``u_bank_0``)
     - 53.9 (``u_bank_2``)
   * - ``record_in``
     - max 500
     - as in revision A
     - 377.5
     - 646.8
     - 643.8
     - 603.6
     - 362.3
     - 646.7
     - 643.7
     - 608.7
     - 362.3 (``u_bank_4``)
     - 643.7 (``u_bank_6``)
   * - ``record_in``
     - min 50
     - as in revision A
     - 29.6
     - 33.7
     - 69.9
     - 14.1
     - 33.3
     - 33.4
     - 69.2
     - 7.4
     - 7.4 (``u_bank_7``)
     - 33.4 (``u_bank_5``)
   * - ``record_out``
     - max 600
     - as in revision A
     - 646.8
     - 643.8
     - 603.6
     - 229.9
     - 646.7
     - 643.7
     - 608.7
     - 245.3
     - 229.9 (``u_bank_3``)
     - 603.6 (``u_bank_2``)
   * - ``record_out``
     - min 0
     - as in revision A
     - 33.7
     - 69.9
     - 14.1
     - 27.8
     - 33.4
     - 69.2
     - 7.4
     - 54.5
     - 27.8 (``u_bank_3``)
     - 7.4 (``u_bank_6``)

Revision B met hold at ``spine_out`` in every place. It did not close ``spine_in``. Against revision A, the
end banks of the east column lost about 240 ps of setup there, and 16.9 ps (``u_bank_3``) and 9.7 ps
(``u_bank_7``) of hold, although the bank alone meets both budgets. The change lies on the top's side of those pins, in the new top run, and its cause
is not yet known (runs/release_1.rst). The rebudget rule run on revision B's table would move ``spine_in``
again, and the constraint set stays at its one rebudget.

Known limits and open items
---------------------------

The bank signs off (runs/bank_route_6.rst). The top and the flat design do not. Each open item of the
top and of flat timing stands in ``signoff/pending`` with its figure, read on the fifth top route
(runs/top_route_5.rst), which was built on the current bank and signed off without its routing ECO.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - top timing
     - The top misses setup at SS on the completion's release credit path, and hold at every corner on
       short paths and scan links that the routing ECO was to mend. Shift mode also misses a removal
       check from ``rst_n`` into the ingress reset synchronizer.
   * - top slew
     - Enable and test-enable pins of the window's clock gates exceed the 320 ps limit on routed wires,
       also left for the routing ECO.
   * - top clock tree
     - Port registers at the record bus's east edge exceed the skew bar at FF, and one leaf exceeds the
       clock slew limit at TT. The banks' clock pins were left up to 30 ps off the top's mean by the clock
       tree stage, whose rounds did not settle, and flat timing reads the eastern banks' registers about
       66 ps late.
   * - top routing, DRC and LVS
     - Router violations remain in the spine where global routing was crowded after its repairs, and on
       M3 beside the west end strip's supply straps; the LVS shorts lie among them. The DRC markers lie at
       the west edge's spine pins and beside the west strip's wide M5 straps. No net enters a bank.
   * - static IR drop
     - The fifth top route dropped 3.37% on VSS at a bank's centre and 3.12% on VDD at the west end strip's
       outer corner, against the top's 2.2% share. The present grid gives 0.86% and 0.67% on that route's
       placement (estimate, Plan, Power), but no route of it has been signed off yet.
   * - flat timing
     - Every bank instance meets setup. Hold misses at FF at ``spine_in`` and ``record_in`` of the eastern
       banks, which the top clocks late, and the top's own misses above appear flat as well.
   * - bank mutants
     - The bank tests at the bank's own ports lift the bank's mutant score over the bar, to 27 of 30.
       They are runs of the design's own bench, which a release counts, but no full release run of the
       bank has been made with them (Verification, Mutants).
   * - bank hold budgets in shift mode
     - ``shift.sdc`` keeps revision A's minimums at ``spine_in`` (20 ps) and ``spine_out`` (0 ps),
       while ``func.sdc`` has revision B's (-0.7 and -60.8 ps). On the same clock tree and corner the
       two modes ask different hold margins of the top at those pins.
   * - test controls
     - ``test_mode`` and ``scan_en`` are constants in every mode of both levels, so no constraint
       times their switching, and the bank view has no timing arcs for them. Capture, with
       ``test_mode`` at 1 and ``scan_en`` at 0, is not timed.
   * - hand-off
     - ``make handoff`` holds no top LEF or Liberty model for a chip that places the top, and not the
       bank's insertion delay files. The insertion delays are given under The bank's clock pin.
   * - abstract
     - The bank's obstruction leaves the 0.191 um strip along its drawn north edge open below M7 (see
       Keep-outs).

Every figure that touches the register-file macros rests on their typical-only model and is an
estimate.
