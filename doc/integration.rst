Integration
===========

``txs_top`` is delivered as one hard block with its own power mesh on M8 and M9. It contains eight
copies of the hardened partition ``txs_bank``, all from one view. This chapter gives what the chip
needs to place, connect, constrain and test it, the views handed over with it, and the revisions of the
bank's constraints. Ports and their behaviour are in the interface specification.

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
below, which count from the mean clock arrival at the block's registers. The two clocks are never
timed together: every crossing inside the block is synchronized, and its delay is bounded by
``set_max_delay`` in the block's constraints.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released inside the block through
two-flop synchronizers. Their minimum lengths, and what each does alone, are in the interface
specification. The engine fabric must discard every dispatch taken before an engine reset and must
send no completion for one after it. After the release of ``rst_n`` the ports stay closed for the
bank sweep, at most 140 ``clk`` cycles; ``STATUS.READY`` reads 1 once they open.

Port budgets
------------

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with at least 4 fF. Delays are the time
taken outside the block, counted from the mean clock arrival at the block's registers.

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
registers by the engine reset, and ``dsp_ready``, which takes part in the load of the dispatch
register as the valid/ready rule requires.

Floorplan and power
-------------------

The block is two rows of four banks with the spine between them. The floorplan chapter gives the
outline, the pin sides and the heights of the record-bus rows. The record bus enters on the west edge
and leaves on the east edge at the height of its bank row: bits ``[255:0]`` and tag ``[3:0]`` in the
upper row, ``[511:256]`` and ``[7:4]`` in the lower row. Signals are routed up to M7. M8 and M9 carry
the supply mesh, which the chip feeds from its bumps. The static drop budget is 3% of the supply, of
which the block takes 2.2% for its own mesh and each bank 0.8%.

Test
----

Scan is full, with 16 chains. Chain k enters at ``scan_in[k]``, passes the spine's own flops and then
the two-chain pair of bank ``k/2`` (its chain ``k%2``), and leaves at ``scan_out[k]``. In every scan
mode ``test_mode`` is 1: it bypasses the reset synchronizers and holds the clock-gate test enables.
``scan_en`` selects shift. In shift mode both clock pins carry one tester clock of 10 ns and are
timed together, since the chains pass flops of both clock domains.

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

The bank's constraints, ``constraints/txs_bank/func.sdc`` and ``shift.sdc``, name their revision in a
comment at the top. Revision A holds the budgets set from the floorplan. Revision B is the one rebudget
from flat timing (Physical flow, Constraints). Where the whole design missed at a port group, the miss was
split evenly between bank and top, and where it met, the budget stayed. Only hold missed, at FF, so only the
minimum budgets of ``spine_in`` and ``spine_out`` moved. The scan ports keep 0 to 444 ps. ``shift.sdc`` is
the same in both revisions: every port has 4,000 ps (40% of the 10 ns cycle) as its maximum, and the minimums
are revision A's, so that shift mode still holds ``spine_in`` to 20 ps and ``spine_out`` to 0 ps.

Budgets are the delay outside the bank, counted from the mean clock arrival at the bank's registers. The
slack columns give the worst flat slack of the paths through each group's pins at each of the eight places,
over the functional corners, setup at SS for a maximum budget and hold at FF for a minimum budget.
Revision A's slacks come from the flat timing of the fourth top run (runs/top_route_4.rst) and revision B's
from that of the first ``make signoff`` (runs/release_1.rst), both as in runs/flat_timing.rst. The end banks
are ``u_bank_0``, ``u_bank_3``, ``u_bank_4`` and ``u_bank_7``, and the centre banks the other four. The last
two columns give the worst of each kind and the bank at which it was read. The figures rest on the SRAM's
typical-only model and are estimates.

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
