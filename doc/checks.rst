Own checks
==========

Sign-off judges each level on its own. The targets that span both levels, or that sign-off does not measure,
are held by six scripts of the project's own under ``flow/scripts/``: the utilization of each outline with
the top's channels and own density, the SLVT share of the whole design, the clock tree of each level and of
the flat design, the sum of the two levels' static IR drop, flat timing of the top with its eight bank
instances, and the one bank master in all eight places of the top's database and GDS. Each prints its figures,
and exits with a non-zero status on a limit that is broken or on an input that it cannot read. A missing
database, report, netlist or SPEF, a tool that stops or a time-out is a failure, never a pass.

Each check has a make target in ``mk/checks.mk`` and a second target that passes only when the check fails
on a planted input from ``tests/cases/`` and names the planted fault. ``make checks`` runs the six checks
and ``make checks-bad`` the six planted cases. Results go to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - limit
   * - ``check-utilization``
     - ``check_utilization.py``
     - both levels' databases
     - bank 51.7 to 54.5% (``BANK_UTILIZATION``); top channels 12 um (``CHANNEL_LIMIT``), own cells and
       taps 45% of the core less the banks (``TOP_DENSITY_LIMIT``)
   * - ``check-vt-share``
     - ``check_vt_share.py``
     - both levels' databases
     - 25% SLVT (``VT_SHARE_LIMIT``)
   * - ``check-clock-tree``
     - ``check_clock_tree.py``
     - both levels' databases and SPEF, the flat timing run
     - 5% of the period or 30 ps from the mean arrival, the larger (55.6 ps for ``clk``;
       ``PORT_SKEW_LIMIT`` may tighten it)
   * - ``check-ir-total``
     - ``check_ir_total.py``
     - both levels' sign-off reports
     - 3.0% of the supply (``IR_TOTAL_LIMIT``); each level beside its share
   * - ``flat-timing``
     - ``flat_timing.py``, ``flat_timing.tcl``
     - both levels' final netlists and SPEF
     - no negative slack, at most 10 drivers without parasitics
   * - ``check-bank-master``
     - ``check_bank_master.py``
     - the top's database and GDS, the bank's GDS
     - eight instances of one master as planned, one bank cell equal to the bank's GDS

The databases are those of the stage named by ``CHECK_STAGE`` (``final`` unless given), so that the checks
can also follow a level that is not routed yet, for example ``CHECK_STAGE=detail_place``.

Utilization
-----------

``check_utilization.py`` reads each level's database in an OpenROAD session of its own
(``check_database.tcl`` writes the outline, the count and size of every master, and the placed outline
of every block instance) and gives the die and core sizes and the area of standard cells, taps and
macros. Fill and decap cells are left out. Each level is judged by the rules given for it, and a level
given with no rule fails.

- ``--band txs_bank=52:0.3:2.5``: the utilization, standard cells, taps and macros over the core, lies
  within the specification's 52% less 0.3 and plus 2.5 points (51.7 to 54.5%). The plan (Floorplan,
  Bank) derives the band.
- ``--channel txs_top=12``: the block instances are grouped into rows by their vertical extent, and the
  gap between each pair of neighbouring outlines in a row is at most 12 um. A top with no two outlines
  side by side fails, since there is no channel to measure. Overlapping outlines are sign-off's (macros).
- ``--density txs_top=45``: the top's own standard cells and taps take at most 45% of the core less the
  block outlines that lie in it. The plan (Floorplan, Top) derives the limit.

The utilization of the top with its bank outlines counted as macros is printed and not judged.

The planted cases are a bank whose cells have grown by 12% from the scan netlist
(``tests/cases/check_utilization_bad.json``, 55.5%), a bank outline drawn 12% larger than the frozen
one (``check_utilization_bad_sparse.json``, 48.4%), a top whose ``u_bank_6`` lies 1.5 um east of its
column (``check_utilization_bad_channel.json``, a 13.056 um channel to ``u_bank_5``) and a top whose own
logic has about twice the frozen top's cell area (``check_utilization_bad_top.json``, 47.2%). Each breaks
one rule alone.

SLVT share
----------

The specification allows SLVT in at most 25% of the cells. ``check_vt_share.py`` counts the standard cells of
the bank, of the top's own logic and of the whole design (the top's cells with the bank's cells once for
every bank instance that the top's database holds) by threshold voltage, from the cell name's suffix, and
gives the SLVT share by count and by area. Taps and fill hold no logic and are left out. A share above the
limit, by count or by area, fails.

The planted case is a bank summary with 40.6% SLVT cells (``tests/cases/check_vt_share_bad_bank.json``) and
a top without SLVT (``check_vt_share_bad_top.json``); both the bank and the whole design must fail.

Clock tree
----------

``check_clock_tree.py`` measures the engine clock's insertion delay and skew in functional mode at the slow,
typical and fast corners. For each level it opens the database in OpenROAD with that corner's Liberty,
reads the functional constraints with the tree built and clocks propagated, and reads the level's SPEF or,
before extraction, estimates the wires (``clock_tree_level.tcl``). For the flat design it reads the clock
arrivals that the flat timing run wrote, in which every register of the top and of each bank is reached
through the top's tree and then the bank's own, so that a bank register's latency is the top's insertion
to the bank's clock pin plus the bank's tree, timed together. It refuses a flat run whose recorded inputs
differ from the netlists and SPEF files that now lie at their paths.

The latency of a register is the midpoint of the early and late arrival of the clock's rising edge at its
clock pin, as the port budgets count it, with the derates of the constraints. The SRAMs' clock pins are left
out, and at the top the banks' clock pins too, since the top's tree starts each one early by the bank's
insertion delay and sign-off counts registers alone. ``clock_tree_latency.tcl`` writes each register's
arrival and marks those on a path to or from a port: registers in the fan-out of a data input or in the
fan-in of an output, constants and clock sources aside. The script prints the minimum, mean and maximum
insertion delay, the skew (the spread of all registers' latencies), for the flat design the same figures for
the top and each bank, and the farthest port register from the mean of all registers. That distance is
judged against sign-off's bar for ASAP7, 5% of the clock's period or 30 ps, the larger: 55.6 ps for ``clk``
and 500 ps for a 10 ns clock. The limits give no port skew of their own (plan, Clocking). ``--limit`` can
only tighten the bar.

The planted case ``tests/cases/check_clock_tree_bad.json`` holds the arrivals of a few top and bank registers
in which a bank's record lane registers, behind their clock gate, lie 63.7 ps after the mean. The bad
target also runs the check on a flat run that does not exist.

IR drop across levels
---------------------

The static drop of the bank adds to that of the top, and the specification's 3% of the supply is shared as
0.8% in the bank and 2.2% in the top. Sign-off judges each share. ``check_ir_total.py`` reads
``ir_drop_pct`` from both levels' sign-off reports (``build/signoff/txs_bank/report.json`` and
``build/signoff/txs_top/report.json``, the report's figures first, else the ir check's own), adds them and
fails above 3.0%. It also reads each level's share, ``[limits] ir_drop_pct`` of
``signoff/txs_bank.limits.toml`` and ``signoff/txs_top.limits.toml``, and prints each level's drop
against it, within or over. A share over is reported and not failed here, since sign-off fails it at
its level. A report that is missing, or that holds no ``ir_drop_pct``, and a limits file that gives no
share fail.

The planted cases are a pair of reports that add to 3.05% (the bank's 1.15% also over its share), a top
report from a run without the ir check, a report path that does not exist, and a top limits file
without ``ir_drop_pct``. A pair that adds to 2.7%, each level within its share, must pass.

Flat timing
-----------

``flat_timing.py`` times the top with every bank instance in OpenSTA, one session for each corner (slow,
typical, fast) and mode (``func``, ``shift``), two sessions at a time. Each session (``flat_timing.tcl``)
reads that corner's Liberty of every threshold voltage that either level's settings name (LVT and RVT in the
bank, SLVT as well at the top) and the SRAM's typical Liberty, the bank's final netlist and the top's, links ``txs_top`` with every instance of module ``txs_bank`` resolved to the bank's
netlist, and reads the top's SPEF and the bank's SPEF once for each instance (``read_spef -path
u_bank_N``). It then reads the top's constraints of the mode with the tree built and clocks propagated, so
that the top's drivers, loads and derates apply to the flat design. The top's constraints cannot name the
SRAMs, so the bank's 10% derate of their typical-only view is added. The parasitics are read again after
the constraints, since OpenSTA times a load set after them wrongly until they are read again.

The kit's clock gates condition their clock arcs on the enables, and OpenSTA passes no clock edge through a
gate whose test enable is held at 1, which would leave the record lane registers unclocked in shift mode.
Each session therefore reads the kit's sequential Liberty files from copies in its own build folder without
those conditions. The other cells are unchanged, and in functional mode the copies time as the originals.

By default the script takes sign-off's netlist and the SPEF of each corner
(``build/signoff/LEVEL/layout/final.v``, ``build/signoff/LEVEL/parasitics/SS.spef`` and so on) where they
exist, and the flow's ``final.v`` and ``final.spef`` otherwise. ``FLAT_TIMING_ARGS`` names others, with
``{corner}`` or ``{tag}`` in a SPEF name standing for the corner (``slow``) or its tag (``SS``).

Each session records the worst setup and hold slack of:

- each bank instance's internal paths, from a register or SRAM of the instance to a check on one of its cells
  (a register, an SRAM or a clock gate's enable)
- the paths across each instance's boundary, by the bank's port groups: spine inputs (``rst_n``,
  ``app_*``, ``rel_valid``, ``rel_key``, ``rel_bucket``), spine outputs (credits, ``gnt_*``, ``rel_error``,
  ``swept``), record lane in (``rb_in_*``) and out (``rb_out_*``), scan in and scan out, and the test
  controls, which are constants in both modes
- the top's own paths, from a top register or input to a check on a top cell or an output
- the whole design

The internal paths of each instance and the top's own paths each form a path group (``group_path``), so
that one search finds the worst path of every group. A crossing's worst slack is the worst slack at the leaf
pins on the far side of the group's boundary pins (the loads inside the instance for an input, those outside
it for an output), which every path across the pin passes, so that no further search is needed. Every bank
port but the clock must be in exactly one port group. The results are ``build/checks/flat_timing/flat_timing.csv`` (mode, corner, instance, group,
slack and where it lies) and ``flat_timing.txt``, a table of instances against groups for each mode and
corner.

A run fails when a netlist or SPEF is missing or changes while the sessions run (a sign-off run empties its
folder first), when sta stops or reports an error, when a cell other than
a tap or filler has no timing view, when the constraints give a warning, when more than 10 drivers with
loads are left without parasitics (``report_parasitic_annotation``, with drivers that have no load left
out), or when any slack is negative (``--measure-only`` records negative slack without failing, for a
rebudgeting run). ``--scope bank`` times the bank alone with its own constraints.

The top's constraints count port budgets from the mean clock arrival, which in a flat session is the mean
over the top's and the banks' registers, not over the top's alone as at the top's sign-off. The figures
rest on the SRAM's typical-only model and are estimates.

The planted cases are a small netlist of module ``txs_bank`` (``tests/cases/check_flat_timing_bad.v``) with
a SPEF that names its clock net only (17 drivers left without parasitics), the same netlist with a cell that
has no Liberty view (``check_flat_timing_bad_cell.v``), and a top run whose SPEF does not exist.

``flow/scripts/flat_compare.py`` sets the tables of several runs side by side, one column a run named on the
command line (``NAME=TABLE``): the worst setup and hold of each instance and port group over the corners of
one mode, as text or as a reStructuredText table (``--format rst``). runs/flat_timing.rst is written with it.

Bank master
-----------

``check_bank_master.py`` holds the top to one bank view in all eight places. From the top's database
(``check_database.tcl`` also lists every macro instance with its master, library, orientation and outline)
it requires exactly the eight instances ``u_bank_0`` to ``u_bank_7``, all of the one master ``txs_bank`` of
one library, the lower row (``u_bank_0`` to ``u_bank_3``) placed MX and the upper row R0. In the top's GDS
(``CHECK_TOP_GDS``, read with KLayout) the cell ``txs_bank`` must stand once, with no second copy such as
``txs_bank$1`` that a merge gives a clashing cell, and be referenced eight times, each reference on the
outline of one database instance and in its orientation. The cell must then equal the top cell of the
bank's own GDS (``CHECK_BANK_GDS``): its shapes, compared one for one by layer and datatype (a SHA-256 over
the sorted shapes), and its instances by child cell, transformation and array. Every cell below it is
compared with its namesake in the bank's GDS by geometry.

The top's stream merges the kit's cell layouts and the bank's GDS, which holds the same cells, so each
standard cell in the top's GDS holds every shape twice. The geometry is unchanged, so the check compares the
cells below the bank as sets of shapes and prints how many repeat their shapes.

The planted case is a database summary (``tests/cases/check_bank_master_bad.json``) with one instance of a
second master and one instance placed MX in the upper row, and a pair of small GDS files that
``tests/cases/check_bank_master_bad_layout.py`` writes into the build folder: in the top's, the bank cell
lacks one of the bank's boxes, a copy ``txs_bank$1`` takes one of the eight places, and one upper bank is
mirrored.

Results on the first make signoff
---------------------------------

The checks of utilization, SLVT share, clock tree and summed IR drop were run with the limits above on
the databases, SPEF and sign-off reports of the first ``make signoff`` from a clean checkout. Flat
timing was not run again; its results from that run were read, and the clock-tree check took its flat
arrivals from them after comparing its recorded inputs.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - utilization, bank
     - 54.1% (cells 2,050.8 um2, taps 48.4 um2, macros 2,247.2 um2, core 8,040.3 um2), band 51.7 to 54.5%
     - pass
   * - channels, top
     - six channels of 11.556 um in the two rows, limit 12 um
     - pass
   * - own density, top
     - 24.1% (8,245.8 um2 of cells and taps over 34,193.6 um2 outside the banks), limit 45%
     - pass
   * - SLVT share
     - bank 0.0% of 15,355 cells, top 3.6% of 46,856, whole design 1.0% of 169,696
     - pass
   * - clock tree, bank
     - port registers up to 31.8, 27.0 and 24.7 ps from the mean at slow, typical and fast (match_key[58]),
       limit 55.6 ps; insertion mean 215.7 ps and skew 40.5 ps at slow
     - pass
   * - clock tree, top
     - port registers up to 242.1, 175.0 and 134.4 ps from the mean (ingress.gate_reset_sync.stage_2),
       limit 55.6 ps; at slow 1,083 of 2,583 port registers over: 560 in the ingress (59 to 242 ps early),
       520 of the record bus's west edge registers (79 to 88 ps early) and 3 late, up to 75.8 ps
       (completion.slot_mask[423])
     - fails
   * - clock tree, flat
     - port registers up to 222.0, 158.6 and 120.2 ps from the mean (ingress.gate_reset_sync.stage_2); at
       slow 1,071 of 2,599 over, the banks' own port registers up to 77.4 ps (u_bank_0's rb_out_data[255])
     - fails
   * - IR drop across levels
     - bank 0.930% (over its 0.8% share by 0.130 points) and top 7.585% (over its 2.2% by 5.385) add to
       8.515%, limit 3%
     - fails
   * - flat timing (read)
     - 22 rows with negative slack, worst setup -110.6 ps at slow and hold -25.2 ps at fast, at the spine
       inputs of ``u_bank_3`` and ``u_bank_7``
     - fails

Both sign-off reports were made under the earlier split of 1.0% and 2.0% and with 2 mW added to each
register file, so the bank's 0.930% is not yet a figure at the power that the limits now take (about
0.69% at 45.3 mW, an estimate in the plan, Power).

First runs
----------

The checks were first run while the bank was routed and the top was placed without a clock tree, so the
top's clock, the flat clock figures and the flat timing of the top could not be judged yet. The table gives
the routed bank after its routing ECO and the top's placed database.

.. list-table::
   :header-rows: 1

   * - check
     - data
     - figure
     - result
   * - utilization
     - bank ``final.odb``
     - 54.0% (cells 2,046.2 um2, taps 48.4 um2, macros 2,247.2 um2, core 8,040.3 um2)
     - pass
   * - utilization
     - top ``detail_place.odb``
     - 73.7%, of which the bank outlines take 66.5%; own cells and taps 21.5% of the core less the banks
     - fails 70%
   * - SLVT share
     - bank ``final.odb``, top ``detail_place.odb``
     - bank 0.0% of 15,287 cells, top 1.9% of 39,596 cells (1.7% of their area), whole design 0.5% of
       161,892 cells
     - pass
   * - clock tree, bank
     - bank ``final.odb`` and ``final.spef``
     - insertion 205.4 to 238.0 ps (mean 213.9) at slow, 141.9 to 168.6 ps at typical, 107.1 to 130.8 ps at
       fast; skew 32.5, 26.8 and 23.7 ps; port registers up to 24.0, 18.5 and 15.4 ps from the mean
     - pass
   * - IR drop across levels
     - the bank's sign-off report before the routing ECO, no top report
     - bank 0.93%
     - fails, top missing
   * - flat timing, bank alone
     - bank ``final.v`` and ``final.spef``, bank constraints
     - worst setup 36.2 ps (functional, slow), worst hold 0.2 ps (fast), no driver without parasitics
     - pass

Before the routing ECO the bank's clock figures at the slow corner equalled those of the bank's sign-off
run on the same layout (mean latency 215.4 ps, skew 64.4 ps, port registers up to 55.4 ps from the mean),
and its flat timing alone lay within 0.4 ps of sign-off's slack in every functional corner.

Flat timing of the top was tried on the placed top, whose parasitics were estimated without its clock nets
and whose clock is not yet a tree. Every part of the run worked (link, parasitics of all nine blocks, the
constraints, the groups and the clock arrivals), and it failed as it should on the 171 drivers left without
parasitics, nearly all of them the top's clock and gated clock nets. A session took 11 to 14 minutes, most of
it in the two full timing updates, and the six sessions 39 minutes two at a time. One session stopped when a
sign-off run emptied its folder under it, which is why the inputs are compared again after the sessions. Its slack is not given,
since an unbuilt tree of 8,700 flops and eight bank pins dominates every path.
