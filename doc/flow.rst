Physical flow
=============

The bank partition ``txs_bank`` is built by a small Tcl flow over Yosys and OpenROAD, driven by make. Each stage
is a plain sequence of tool commands in ``flow/lib/``, reads the bank's settings from ``flow/txs_bank/setup.tcl``,
loads the database that the previous stage wrote under ``build/txs_bank/`` and saves its own. The same library
will take the bank through the clock tree, routing and the final views, so the stage scripts hold nothing that is
particular to the bank: the outline rule, macro row, pins and power grid are in the bank's own files.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
     - work
   * - synthesis
     - ``synth.tcl`` (Yosys)
     - ``synth.v``
     - reads the RTL with ``read_slang``, synthesizes it flat, maps the flops to ``DFFHQNx1`` and maps the logic with
       ABC for delay at the 1,111 ps period against the slow Liberty
   * - scan
     - ``scan.tcl``
     - ``scan.odb``
     - rebuilds every ``DFFHQNxN`` as the scan flop ``SDFHxN`` of the same threshold voltage and joins its scan
       enable to ``scan_en``
   * - floorplan
     - ``floorplan.tcl``
     - ``floorplan.odb``
     - sets the outline, then sources the bank's ``floorplan.tcl`` (macros, record lane column, pins), gives the macros
       their halos, cuts the rows around them and inserts taps
   * - power grid
     - ``pdn.tcl``
     - ``pdn.odb``
     - sources the bank's ``pdn.tcl``, builds the grid and checks that every shape of each net is connected
   * - global placement
     - ``global_place.tcl``
     - ``global_place.odb``
     - removes the mapper's buffers, places timing- and routability-driven, stitches the scan chains by location and
       repairs slew, capacitance and fanout
   * - detailed placement
     - ``detail_place.tcl``
     - ``detail_place.odb``, ``detail_place.png``
     - repairs setup at the placed wire lengths, sources the bank's ``eco.tcl``, legalizes, reports timing, estimates
       congestion with a global route that is not kept, and draws the placed bank

   * - clock tree
     - ``clock_tree.tcl``
     - ``clock_tree.odb``
     - builds the tree, reads the constraints with the tree built, moves the clock gates and the hardened
       macros' clock buffers on it (see Clock) and repairs long clock wires
   * - clock repair
     - ``clock_repair.tcl``
     - ``clock_repair.odb``
     - reads the constraints afresh, so that the port budgets count from a register at the mean arrival of the
       tree as it now stands, and repairs setup and hold at SS and FF in one session; a level's own
       ``clock_repair.tcl`` may raise hold repair's buffer share (the top allows 40% of its cells)
   * - global route
     - ``global_route.tcl``
     - ``global_route.odb``
     - routes globally (an overflow stops the stage), then repairs design rules, setup and hold at the routed wire
       lengths and reroutes what the repairs touched
   * - detailed route
     - ``detail_route.tcl``
     - ``detail_route.odb``, ``detail_route.spef``
     - repairs antennas, routes in detail on eight threads, checks antennas, saves the database and then extracts
       its wires for the routing ECO
   * - routing ECO
     - ``route_eco.tcl``
     - ``route_eco.odb``
     - repairs the last misses against the extracted wires and routes again what the repairs touched, in rounds
       until the routed wires show no miss (see Routing ECO)
   * - timing ECO (top)
     - ``flow/txs_top/timing_eco.tcl``
     - ``timing_eco.odb``, ``timing_eco.spef``
     - mends clock pins far out on the tree's upper nets and slew that the electrical repair leaves, delays the
       clock of early registers that capture inputs or registers near a setup miss, repairs hold at the input registers with a
       margin, repairs setup to a margin against the extracted wires, routes every signal
       net again, in rounds while the routed wires miss and each round does better (see Timing ECO)
   * - routing fix (top, a trial outside the chain)
     - ``flow/txs_top/route_fix.tcl``
     - ``route_fix.odb``
     - routes again, alone, the nets that the timing ECO's router report names, with M3 strips along the banks'
       edges while the router works; no cell changes (see Routing fix)
   * - final ECO (top, a trial outside the chain)
     - ``flow/txs_top/final_eco.tcl``
     - ``final_eco.odb``, ``final_eco.spef``
     - trims the clock of the port registers' gated branches and leaves to the mean arrival, mends clock slew at
       the leaves, repairs hold at the input registers with a margin, clears the west edge's pins of cells, and
       routes every signal net again (see Final ECO)
   * - final
     - ``final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - fills every row with plain fillers, writes the database, DEF and netlist before extraction, extracts the
       wires with the platform's rules,
       reports timing at SS on them and draws the layout
   * - stream
     - ``flow/scripts/stream_gds.py`` (KLayout)
     - ``final.gds``
     - merges the kit's cell layouts into the DEF by the flow's ``def2stream.py``

The stages from the clock tree on are the same at both levels (``late_stages`` in ``mk/flow.mk``); the top adds the
bank's LEF and GDS to the stream. The final stage can fill the database of a later ECO stage that a level names
(``FINAL_FROM``): the top's is the timing ECO's. The routing fix after it is a trial run by hand
(``make top-route-fix``) and outside the chain, since its router stopped at DRT-0206 (see Routing fix). The top's
final ECO is another such stage, a trial run by hand
(``make top-final-eco``) and outside the chain, since its second round left setup at -91.7 ps (see Final ECO).

The top reads the bank as an abstract written from the routed bank by ``flow/txs_top/bank_views.tcl``: a LEF, and a
Liberty model and the mean register arrival behind the clock pin for each corner, each corner in a session of its
own. The model is written from the bank's constraints without ``set_driving_cell``, which it would count into every
arc, and before the register arrivals behind the clock pin are measured: written after that measurement in the same
session, every clock-to-output arc came out 5.6 to 15.4 ps longer (``scan_out[0]`` at FF, 175.8 against 162.1 ps at
11.52 fF, where the bank's own timing gave 162.6 ps), and the top read +7.1 ps of hold on the scan link from
``u_bank_4`` into ``append_key[135]`` that flat timing read at -13.9 ps (runs/release_1_2.rst). The setup and hold
checks at the bank's inputs came out the same either way, and the global derates in the bank's constraints change
no arc of the model. It gives the bank's pins no slew limit, so the view adds the kit cells' 320 ps as the library default, since
every bank input meets a buffer first: without it the top neither checked nor repaired the slew into a bank, and
``app_slot`` reached the far banks' pins at up to 1.85 ns on the first ``make signoff`` run.

``flow/lib/openroad.tcl`` is sourced first by every OpenROAD stage. It loads the settings, pins the session to four
threads and holds the few procedures that every stage repeats: reading the views of one corner, reading a constraint
file, setting the parasitic model, saving a stage and drawing the layout. ``flow/lib/kit.tcl`` names the ASAP7 views
where the platform keeps them, for Yosys and OpenROAD alike. Nothing of the platform is copied into the repository.

Up to placement each OpenROAD session loads the Liberty of one corner only, the slow one (SS, 0.63 V, 100 C). The
clock tree, clock repair, global route and routing ECO stages load the slow and fast corners together, so that setup
and hold are repaired in one session; every view and figure that a later level or a record reads is written from a
session with one corner.

The test controls ``scan_en`` and ``test_mode`` are constants in each mode's constraints. The repairs after the
clock tree release them (the top's ``scan_en`` alone, see The top's tree), so that one repair serves the data paths of the functional mode and the scan paths of
shift mode; otherwise the functional constraints, which hold ``scan_en`` at 0, would leave every scan link's hold
unrepaired.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``bank-synth``, ``bank-scan``, ``bank-floorplan``, ``bank-pdn``, ``bank-global-place``, ``bank-place``
     - the stage's database (or netlist) and everything before it
   * - ``bank-cells``
     - cell counts of the netlist by kind and threshold voltage, against the planned size
   * - ``bank-timing``
     - the worst placed paths and the congestion estimate
   * - ``ci-flow``
     - the bank through global placement, held to its constraints and floorplan (see Checks)

A stage reruns only when the content of its inputs changes, never on file dates alone, since the checkout is laid
anew for each session while ``build/`` is kept. ``flow/scripts/stamp.py`` hashes the stage's scripts, the settings,
the constraint files, the stamp of the stage before it and the tool versions, and compares the hash with the stage's
``.stamp`` file. A stage with a matching stamp and existing outputs is skipped. The RTL file list comes from the
``files`` entry of ``designs/txs_bank.json``, with globs expanded in order. ``TXS_BANK_FILES=...`` on the make command
line replaces it.

On this machine, with four threads, a run from synthesis to detailed placement took about four minutes: synthesis
30 s, scan 7 s, floorplan 7 s, power grid 22 s, global placement 100 s and detailed placement 40 s, the checks of
``ci-flow`` about 40 s more.

Every run is pinned to four threads: ``set_thread_count 4`` in OpenROAD, ``--threads 4`` for ``read_slang`` and
``YOSYS_MAX_THREADS=4`` for Yosys. ABC runs single-threaded.

Synthesis
---------

The flops are mapped to ``DFFHQNx1`` of the first threshold voltage. ``DFFHQx4`` is barred, since it has no scan twin,
and so are the scan flops and clock gates themselves, which only the RTL's wrappers and the scan stage place. The
platform's weak and fractional-drive cells (``*x1p*``, ``*xp*``) stay barred as in the platform. ABC maps for delay at
the clock period with a BUFx2 driver and a 4 fF load at every output, so that it sizes the drivers of high-fanout
nets. No adder map is used.

LVT and RVT are both given to the mapper and the resizer. LVT comes first and so gives the flops. The bank uses no
SLVT. The top gives SLVT to the resizer alone and bars it from synthesis, which would spend it everywhere: with
SLVT open to repair, the top's detailed placement went from -82.6 ps (third placement) to -6.2 ps of worst slack
on the RTL of commit 531ab02. The SLVT share is checked against the specification's 25% by ``check-vt-share``.

Scan
----

OpenROAD's ``scan_replace`` crashes on this kit, so the scan stage swaps the flops itself: each ``DFFHQNxN`` is
destroyed and an ``SDFHxN`` of the same name and threshold voltage takes its clock, data and output nets. Both store D
and drive QN, so the function is unchanged. The scan enable pins join ``scan_en`` at once. The scan inputs stay open
until global placement, which stitches the chains by location: the scan flops are split at the median x into one chain
a side (``scan_in[0]`` to ``scan_out[0]`` in the west half, ``scan_in[1]`` to ``scan_out[1]`` in the east half), and
each chain runs as a serpentine of 10 um columns. The chains invert at every link, as ``SDFH`` has only QN. The
``scan_out`` ports, tied low in the RTL, are moved onto the last QN of their chains.

The top's 16 chains each pass through one bank by that bank's chain, and the top's own flops join them after the
bank (``flow/txs_top/global_place.tcl``). The top's scan flops form one serpentine of 10 um columns from west to
east, cut into 16 equal segments; the chains are taken in the order of their banks' x, and segment k follows the
bank's scan output of chain k. Each segment runs towards a buffer of its own (``scan_out_driver_k``, BUFx4f) placed
in the spine at the upper row's edge below the middle channel, where the test ports stand, and that buffer drives
the ``scan_out`` port. The flops on ``cfg_clk`` close their chain, so that a chain changes clock once; they fall in
the chain of ``scan_out[2]``, whose budget in ``shift.sdc`` counts from ``cfg_clk``'s mean arrival as its driving
registers are clocked, and the stitch stops if they fall in another chain. Before the
drivers, the chains ended wherever their segments did, and the nets from the end strips to the north edge were
buffered straight through the channels between the upper banks, where no horizontal layer is free: they held about
1,010 of the 1,086 gcells that global routing left over in the second clock tree run (runs/top_route_2.rst).

Floorplan
---------

The outline was set once, from the first synthesis of the bank RTL: 1,935 um2 of standard cells after the scan swap
and 2,247 um2 for the eight macros (each 8.36 x 33.6 um) give a core of 8,042 um2 at 52% utilization, 141.8 x 56.7 um
at 2.5:1. The core is rounded to whole sites and rows (141.804 x 56.700 um) and surrounded by a 1.08 um margin. The
die is then 143.964 x 58.912 um. Its height is stretched to an M6 pitch plus twice the track offset, so that a copy
mirrored about x (the lower row of banks) still has its M6 pins on track. The core size is fixed in ``setup.tcl``, so
that the top's floorplan can rely on it while the RTL settles.

The eight macros stand in a row along the north edge of the core, their tops flush with it and their bottoms on the M4
pitch so that every macro pin lies on an M4 track. They form four facing pairs, west to east:

.. list-table::
   :header-rows: 1

   * - pair
     - west macro (MY)
     - east macro (R0)
   * - keys 0 and 1
     - ``g_key[0].u_key.u_macro``
     - ``g_key[1].u_key.u_macro``
   * - keys 2 and 3
     - ``g_key[2].u_key.u_macro``
     - ``g_key[3].u_key.u_macro``
   * - metadata
     - ``g_meta[0].u_meta.u_macro``
     - ``g_meta[1].u_meta.u_macro``
   * - nodes
     - ``u_link.u_macro``
     - ``u_own.u_macro``

The macro's pins are all on its west edge, on M4, so the west macro of each pair is mirrored about y and both pin
edges face the pair's channel. The placer puts the key compares and forwarding muxes of each pair there: in the placed
bank, the first cells on every macro's read data lie in that macro's channel. The pairs
stand back to back, and the four channels share the width that is left once the lane column and the macros are
placed: 16.69 um each. Each macro has a 1.08 um halo, both as an instance halo for global placement and as rows cut
away around it.

The record lane registers form a column in the west 7 um of the core, across the macro band. Their input and output
pins lie at one height on opposite edges, so wire length alone would leave the registers anywhere along the bank.
An exclusive region keeps them, and the clock gate that clocks them, in the column. They are found by query: the
registers that the lane's data and tag inputs reach through buffers and inverters alone.

Pins are found by name and placed by side:

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - placement
   * - ``app_*``, ``rel_*``, ``gnt_*``, ``swept``, ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - south, middle
     - M5
     - every fourth track (0.192 um), appends to the west, clock, reset and test in the middle, releases and grants to
       the east, skipping the tracks under the M5 straps
   * - ``rb_in_*``
     - west
     - M6
     - spread evenly over the free M6 tracks of the macro band, valid at the top, then tag and data
   * - ``rb_out_*``
     - east
     - M6
     - at the same height as the ``rb_in_*`` bit of the same name, so that the lane runs straight through the bank and
       across the channel to the next

Power grid
----------

The grid ends on M6: M1 and M2 rails on the cell rows, M5 straps in VDD and VSS pairs (0.12 um wide, 5.4 um pitch),
and M6 straps (0.288 um wide) with VDD and VSS alternating every 2.7 um. The M6 pattern is symmetric about the die's
horizontal centre line: a VDD strap lies on the line, the nets alternate outward, and VDD is outermost on both sides.
A copy placed MX therefore meets the same top straps as one placed R0. The block's supply pins are the M6 straps. The
macros' supply pins are M4 bars across their width, and the M5 straps that cross them are joined to them by a macro
grid. The M5 to M6 cuts stand on a 0.078 um pitch, 54 nm apart, well past the 33 nm rule.

Clock
-----

``flow/txs_bank/clock.tcl`` is sourced with the parasitic model at every stage from placement on. It estimates the
clock wires with M5's resistance (19 ohm/um), since the tree is routed on M5 and M6, rather than the platform's figure
of 51 ohm/um. It also holds the tree's settings for the clock tree stage: strong buffers of the first threshold
voltage, and the macros' ``rclk`` and ``wclk`` pins left out while the tree is built and hung on the register tree
after it, so that they are not clocked early on a branch of their own.

Each macro's two clock pins (25 fF each) then get a buffer of their own beside the pins, fed from the net that
feeds the nearest leaf buffer, so that the macro is clocked with the flops. Hung on the leaves directly, they took
those leaves' slew to 125 ps at TT against sign-off's 60 ps (runs/bank_route_1.rst).

The stage then moves the clock gates. The tree builder hangs each gate on a leaf of the register tree and balances
the branch below it only coarsely: the bank's record lane came about 45 ps after the other registers at SS in an
early run, and the top's gated branches from 323 ps early (behind the builder's delay chains) to 120 ps late. The
stage times every register's arrival at SS and FF once, and moves each gate to the net of its clock's ungated tree
whose arrival is nearest the one that would centre the gate's registers on the other registers' mean, counting a
fifth of a ps per um of distance against a net. All gates move at once, are timed together, and a gate whose
registers came no nearer the mean goes back. A net below another gate is never a candidate, since a gate hung
there would pass no edge while the other is shut. A fenced gate takes the buffers of its branch into its fence
before the move, since the legalizer would push them out, away from the sinks.

The top's tree
~~~~~~~~~~~~~~

``flow/txs_top/clock.tcl`` estimates the top's clock wires with M6's resistance, since the clock runs along the
spine, east to west. The tree is the builder's, not a trunk of the project's own: the builder's H-tree over the
spine's registers serves as the trunk, and each bank's clock pin is tapped from it as below. Two settings set it
apart from the bank's, each from a trial clock tree on the placed top with the first bank views (commit 2439b56's
placement, trial databases not kept):

- The clock gates, which the builder treats as macro sinks, are clustered as the registers are (20 sinks within
  30 um). With the builder's default clusters of four gates up to 290 um apart, the gates' tree had 600 um of wire
  a sink; the builder's latency balancing then put 295 delay buffers on the register branches and took the
  registers' mean arrival to 940 ps, with the banks' pins spread from 480 to 1,130 ps at SS. Clustered, the
  balancing put in 39 delay buffers and the registers arrived at 430 to 550 ps (mean of SS and FF).
- The banks' clock pins leave the tree while it is built, as the bank's SRAM pins do, and each gets a buffer of its
  own. The buffer then moves to the ungated tree net whose arrival, with the delay from that net to the pin, brings
  the bank's registers nearest the top registers' mean arrival, at SS and FF together (a fifth of a ps per um of
  distance counted against a net). The bank's insertion delay is the mean arrival of its registers behind its
  clock pin, which ``bank_views.tcl`` writes with each corner's timing view (``txs_bank_clock_SS.tcl`` and the
  like). The delay from the net to the pin is read on the present feed, long wire included, so a move to a nearer
  net leaves the bank early: in one pass on the trial tree the banks' registers came 5 to 131 ps early at SS. The
  moves therefore go in up to six rounds, each on the arrivals as they then stand, for every bank still more than
  10 ps off; on the trial tree four rounds left them from -21 to +27 ps at SS and -14 to +7 ps at FF. The stage
  logs each round's moves and each bank's final offset.
- A bank's feed reaches its buffer through repeaters (``clock_macro_reach``, 50 um apart), first along the spine and
  then across to the pin, rebuilt at every move. On the fifth route both eastern banks hung on one net from the
  register tree's root across 211 um, routed with 96 vias to 4.96 kOhm, and were clocked 119 ps later on the
  extracted wires than on the global route's estimate, which counts clock wires at M6's resistance. A move counts
  the chain's change of delay with its length (0.4 ps a um), a late choice weighs twice an early one, each bank
  ends on the feed of its best round, and a bank still more than 10 ps early gets delay buffers (BUFx4f, about
  12 ps each) in front of its buffer. On the fifth route's placement the banks then stood from -15.6 to +8.1 ps at
  the tree stage and from -26.6 to +21.3 ps at SS on the routed wires (runs/top_trial_6.rst).

The top's ``flow/txs_top/clock_repair.tcl`` then corrects the built tree in two steps, ahead of the repairs and on
the estimated wires at SS and FF together. The figures below are from trials of these steps on the trees of the
third and fourth runs:

- Registers that the builder hung on a leaf buffer more than 25 um away move to the nearest leaf of the same tree,
  if that is at most half as far (104 and 113 registers). The builder had put ``completion.rest_bank[1]`` on a leaf
  76 um from its other 19 registers, and that pin and 16 more read up to 82.6 ps of slew at TT, against 60. The
  builder grows the ungated registers' tree (``clk_regs``) and the clock gates' tree from the same port, so a leaf's
  tree is the first gate or port above it together with the root net that the builder named the leaf after. Before
  that rule, the first ``make signoff`` run moved ``ingress.gate_reset_sync.stage_2`` onto a leaf of the gates'
  tree, 242 ps before the mean at SS (runs/release_1.rst). The procedure, ``flow/lib/clock_leaves.tcl``, serves both
  levels.
- A leaf whose registers fall into two groups more than 40 um apart, with no nearer leaf of their tree for the far
  group, gets a second buffer of its own kind for that group, fed from the leaf's own feed. On the tree of 0a49d5b's
  ``make signoff`` the engine reset's copied third stage ``copies[4]`` stood 71 um from the other 20 registers of its
  leaf with only gated leaves nearer, and read 84.6 ps of clock slew at TT; the rule splits four leaves of that tree,
  each with one or two registers 50 to 108 um from the rest.
- Each early clock gate's registers are brought towards the ungated registers' mean arrival by delay buffers
  (``BUFx4f``, about 12 ps each) in front of the gate's clock pin, in rounds; a late gate sheds its own delay
  buffers and otherwise stays where the tree stage put it. On the third run's tree this took the gates from -72 to
  +38 ps off the mean to -3 to +21 ps. Two ways of bringing late gates forward were tried on the fourth run's tree
  and dropped: moving them one tree level up (116 gates in one round) loaded the upper nets with their wires until
  the window's gates stood up to 153.5 ps late; moving them to an earlier ungated net within 120 ps and 250 um, at
  most two gates a net, trimmed the gates to -7.9 to +48.4 ps with 499 delay buffers and 53 long clock wires in the
  crowded spine, and in that trial (with the ``cfg_clk`` chain below) hold repair stopped at its buffer limit
  (18,744 buffers for 5,549 endpoints). Without either, the same tree took 16,928 buffers for 5,720 endpoints and
  met hold, so which of the two changes made the difference is not established; the moves stay out.

The built tree's buffers and inverters are held (``dont_touch``) through the repairs that follow, at the top,
once the clock repair stage has trimmed the tree; the clock gates stay free, since held, their enable pins took no
buffer in the slew repair: on the first
``make signoff`` run the setup repair swapped 13 clock cells to SLVT, among them the buffers of the gates' leaf that
clocks the record bus's west lane gates, whose registers then came 82 to 86 ps before the mean at SS.

A buffer chain at ``cfg_clk``'s port was tried as well, to bring its registers to ``clk``'s mean arrival (474.3 ps,
35 buffers), since ``shift.sdc`` times the two as one tester clock and the scan chain that ends on ``cfg_clk``'s
flops misses output hold at its ``scan_out``. It was dropped: the configuration inputs' budgets count from
``cfg_clk``'s mean arrival, so the functional bound from them into ``clk``'s registers lost as much (setup
-547.6 ps at ``config_engine.read_data_held``). ``shift.sdc`` instead budgets that ``scan_out`` from ``cfg_clk``'s
arrival, as the clock of the registers that drive it.

Hold repair at the top's inputs, and legalization after it, are set in ``flow/txs_top/end_strips.tcl``, which the
clock repair, global route and routing ECO hooks source. Every input of the record bus and the ingress port enters at
the west end strip, 8.64 um wide, and needs about 45 ps of hold delay at FF: its registers are clocked about 30 ps
after the mean arrival from which the input budget counts, and the 8 ps uncertainty and the hold time come on top.
In chains of ``BUFx2`` (13 ps at FF) that took 5,328 cells in the strip, two chains to each of the 768 inputs; the
legalizer found no site for 50 of them at the strip's corners within its default reach, and with the reach raised to
400 rows along the strip, global routing left 5,241 gcells over, all in that strip (the fourth run's second attempt,
runs/top_route_4.rst). Hold repair at the clock repair and global route stages may therefore use the kit's
``HB4xp67`` delay cell (34 ps at FF for 1.4 times a ``BUFx2``'s area), the one ``*xp*`` cell that the flow frees: the
third attempt took 6,609 of them in all and 1,625 in the strip, and global routing left 263 gcells over. The routing
ECO stage marks its cells after its hook, so its hold repairs would stay on ``BUFx2``.

The repairs at the top release ``scan_en`` alone. Released, ``test_mode`` opens the reset synchronizers' scan bypass,
and the functional constraints' one-cycle bound from ``rst_n`` then falls on ``cfg_ack``'s 4000 ps output budget: the
trial tree showed -3,632 ps there, a path that only the scan modes have, which ``shift.sdc`` times. ``test_mode`` still
gets its port buffer at placement, and its net is repaired for slew and load with the others at global route and in
the routing ECO, with its constant lifted for ``repair_design`` alone: left as placement made it, its tree read
1.132 ns of slew at ``lower_east.lane_gate``'s SE pin after routing.

Routing
-------

Global routing holds back 25% of M2 to M4 and 10% of M5 and M6. The macros block M1 to M4, so M6 is the only
horizontal layer over them, and the record lane's 261 wires pass every macro on it; with 25% held back on M6 as well,
global routing of the bank did not converge (1,437 overflows after five rounds on a trial, all over and beside the
westmost macro). Over the macros there are no cells or pins, so the detailed router needs less room there.

At the top, the banks leave no horizontal layer free above them (their abstracts block M1 to M6, and M7 is
vertical), so every horizontal top-level wire runs in the spine or the end strips. An overflow stops the global route
stage at the bank; the top's ``flow/txs_top/global_route.tcl`` lets it pass, with ten rounds, so that a dirty top
still reaches sign-off. In the second clock tree run nearly all of it (about 1,010 of 1,086 gcells) lay on two
scan-out nets that placement's repair had buffered straight through the channels between the upper banks; with the
chains ending at drivers in the spine (see Scan), the third run left 72 gcells over, each by one or two tracks, in
the window's part of the spine. The same file takes the tree builder's non-default rules off the top's clock nets,
since with overflow left the global router removed them one net at a time with rounds of its own after each. The top
skips the repairs at the routed wire lengths for now: in the third run ``repair_design`` took 15 minutes (429
buffers) and ``repair_timing`` then worked 15 minutes on the setup misses without ending a round, and the incremental
reroute after the repairs stopped with GRT-0232 although the overflow was allowed; a full reroute follows the repairs
when they run. The misses that the routed wires add stand in the sign-off report.

A level may bound the detailed router in its own ``detail_route.tcl``. The top's first GDS was routed in two rounds
on 14 threads (``-droute_end_iter 1``), which left 5,528 violations, most on M2; the router's own count is kept in
``detail_route.drc.rpt``.

The kit's technology file states no antenna rules, so ``repair_antennas`` and ``check_antennas`` find nothing; they
stay in the stage for a technology file that does. No metal fill is added: the kit has no density rules, and
sign-off's decks run without them. Every row is filled with ``FILLER`` and ``FILLERxp5`` cells, which hold only the
rails, so that no decap metal comes near a routed wire.

Routing ECO
-----------

Every stage that repairs setup while the global router is incremental (between ``global_route
-start_incremental`` and ``-end_incremental``), the bank's global route, the routing ECO at both levels and the
top's timing ECO, runs ``repair_timing`` with ``-skip_buffer_removal`` (``incremental_repair_options`` in
``flow/lib/openroad.tcl``). Removing a buffer there makes OpenROAD's router join the routes of its two nets, and
that join can stop the router at GRT-0703 or the resizer at RSZ-0074 (runs/clean_0032699.rst).

``flow/lib/route_eco.tcl`` mends the last misses on the routed database. It reads the SPEF that the detailed
routing stage extracted after saving its database (extraction in the ECO's own session drops the router's patches,
and a trial reroute then broke down with over 200,000 markers), repairs slew, setup and hold to zero or a level's
margins at SS and FF together, legalizes with every unchanged cell locked, and routes again the nets of every changed cell and of
the cells beside it in its row, since a new neighbour can take a pin's access point. The repairs judge the nets that
they change on estimated wires, so the saved database is extracted and timed again at SS and FF. A hold or slew
miss there starts another round from that database and its wires, up to three (``flow/scripts/eco_rounds.py``); a
setup miss starts none, since a round repairs with the same margins as the first. The nets that the repairs change
have no parasitics in their session (EST-0027: wire load models), so the repairs read their own work too well: in
the second round on 0a49d5b's routed top they took setup from -53.1 to +0.8 ps as they read it, and its routed wires
gave -21.8 ps. The top therefore repairs setup to 25 ps (``route_eco_setup_margin``). A timing miss that stands at the
end stays in ``route_eco.miss`` and the log (``MISS``), and the database goes on to the final stage and sign-off,
which judge it; the stage fails only when the router stops. On the bank routed with the leaf split, the slew repair rebuilt
the net of a hold cell in front of a macro input, which the hold repair read at +5.1 ps and sign-off at -13.2 ps at
FF (runs/bank_route_6.rst). A pin that still loses its
access point (DRT-1231) has its net routed again, up to three times; the router's error is the message's number
alone, so the pin is read from the router's output, captured with ``tee``, and found by instance and pin name. With
nothing changed the reroute is skipped. A level may leave repairs out or keep its new cells a few sites clear of
their neighbours, each with its reason in its own ``route_eco.tcl``. A router that still stops after three retries
fails the stage: the fallback that once passed the routed database on unchanged is removed for the release. On the fourth run of
the top its repairs (248 new or resized cells, 1,650 nets routed again) stopped the router after 30 minutes at
DRT-0206, a connectivity break on ``cmp_key[159]`` at a hold cell by the east edge; with the repairs left out and only
the detours below, the router stopped at DRT-1231 on ``dispatch.slot_tag[484]``'s SE pin, and the retry, which then
read the pin from the error itself, could not act, so that run's top passed the stage unchanged. Trials of the
stage on that routed database (runs/release_1.rst) stopped at the same pin with the new cells a site clear of their
neighbours, though the flop lies 70 um from the nearer new cell; found by its escaped name, the pin's net was routed
again and the router went on. With the repairs, every trial stopped at DRT-0206 on nets of the top's ports at the east
edge ("pin not visited"), and so did the first ``make signoff`` run without them. The grid's last thin M5 pair ran
over those pins, 0.15 um from the die edge, and its via stacks filled M3 and M4 beside them; the routed pins were
reached only by M5 vias that touched the pair, the LVS short of that run. The thin pairs now end short of the east
edge (see Power grid), and the top runs the stage with its repairs, its new cells padded by a site.

The routing ECO of dce249d's ``make signoff`` (runs/release_1_1.rst) still stopped at DRT-0206: its hold repair had
put buffers on nine port nets at the east edge (``cmp_key[13]``, ``cmp_gen`` and others), between the port and its
port buffer, and the router could not join the new cells' inputs. The nets between the ports and their port buffers
are now held (``dont_touch``) during the repairs of the clock repair, global route and routing ECO stages
(``hold_port_nets`` in ``flow/lib/openroad.tcl``), so that a repair that a port path needs goes behind the port
buffer; the routing ECO also gives the cells on the port nets back their masters after its repairs, and keeps the
port nets' wires. Held as well, the port buffers stopped the bank's electrical repair at global route, which would
buffer the net in front of an output buffer (RSZ-3006). A trial of the ECO on that run's detailed route with the
port nets held, but their wires still routed again where a cell beside them changed, stopped at DRT-0206 on thirteen
port nets (``cmp_key[27]`` and others) at the older hold cells that stood on them by the edges (runs/release_1_2.rst).
The router prints the nets that it leaves in pieces outside the log that the stage captures, so DRT-0206 fails the
stage. Most of those hold buffers were not needed at all; see Constraints for the budgets that the repairs had read.

That was not the end of it: on the routed top of 0a49d5b's ``make signoff`` the stage repaired 752 cells, routed
4,127 nets again and stopped at DRT-0206 on three port nets at their port buffers (``ing_key[66]``,
``ing_key[129]``, ``cmp_key[17]``), whose wires it had kept and whose cells had not changed. The top therefore
routes every signal net again in the ECO (``route_eco_full_route`` in ``flow/txs_top/route_eco.tcl``), from the
guides and with the routing stage's six rounds, as the routing stage itself does; only the clock nets inside the
die keep their wires, but where a changed cell is on them. On that top, round 1 (clock nets routed again as well)
ended with 37 router violations and no DRT-0206, setup -53.1 ps and hold -45.3 ps on its routed wires, the hold
from the moved clock arrivals; round 2 with the clock wires kept repaired 57 cells and ended with 29 violations,
setup -21.8 ps and hold -30.9 ps at SS (-12.9 ps at FF) on one scan link, ``ingress.issue_key[100]``'s SI
(runs/release_1_2.rst). That round took 54 minutes, 40 of them beside the make run's own routing ECO.

The global route of the nets routed again takes a level's options (``route_eco_global_route_options``); the top's
are the routing stage's, ten rounds on overflow with the overflow passed to the detailed router. With the router's
defaults, fifty rounds and no overflow allowed, the first round on the routed top of release 1.4, whose global route
had left 51 gcells over in a column of the spine, ran 2 h 35 min in maze routing without output and was stopped.
With the options each round's global route ended in minutes, and the three rounds took 8,241 s; but setup did not
converge: the repairs read -13.2, -10.3 and +3.2 ps after their work, and the routed wires gave -69.8, -44.1 and
-46.4 ps, since every signal net is routed again on a die with overflow (runs/release_1_4.rst).

The detours round the banks that the stage once held are gone with their cause. One net had joined the east end
strip to the channel west of the lower east bank at the same height, and the global router, finding no horizontal
layer across the bank, took it through as overflow (253 gcells, and 128 of the detailed router's violations on the
first ``make signoff`` run). It was the lower row's lane valid, from ``u_bank_3``'s east pin to
``lower_east.out_valid``, which reaches its port through an AND with the other row's valid and the reset, so that
the floorplan's search for edge registers through buffers missed it and placement put it 475 um away. The record
edge units' registers now join their end strip's region by name.

Timing ECO (top)
----------------

``flow/txs_top/timing_eco.tcl`` runs after the routing ECO, on its database and extracted wires, at SS, TT and FF in
one session, with the procedures of ``flow/lib/eco_routes.tcl``. The routing ECO leaves setup misses to sign-off,
since its rounds start only on hold and slew, and its repairs read the nets that they change with no parasitics at
all. It can also leave slew at the slot-entry gates' test enables, clock slew at TT at a register far out on an
upper tree net, and, in flat timing, hold at an input. In order:

- Clock pins on upper nets. A register whose clock pin hangs on a net that also feeds the tree's buffers, more than
  20 um from the net's driver, gets a ``BUFx4f`` of its own beside it (first round only). The leaves, gates and
  delay chains are left alone, so that no group's arrival moves.
- Slew. A net whose loads miss slew at any corner has its loads farther from the driver than the median moved behind
  a buffer of the driver's master, placed at their centre: the test enable of the slot-entry gates had 72 loads on
  a ``BUFx16f``.
- ``insert_buffer`` estimates the wires of nets that it does not change: after the first clock buffer the session
  read setup at -30.0 ps and hold at -9.2 ps, where the extracted wires gave -46.8 and +4.5 ps. The extracted wires
  are read again after these steps, and the changed nets keep their estimates.
- Before the repairs, every net takes its estimate from placement and then the extracted wires over it, so that a
  net that a repair changes is estimated, not left without parasitics as in the routing ECO.
- Input captures' clock. An input's budget counts from the register nearest the mean arrival with the late derate,
  and its capture register takes the clock with the early derate, with no common path credited. A register that
  captures a data input within 15 ps of a setup miss while its clock comes before the mean at SS gets a ``BUFx4f``
  beside its clock pin, up to three in a chain over three passes, timed again after each, as long as its own paths
  keep the repairs' 25 ps of setup margin after another 25 ps (the most one buffer is taken to add) and its arrival
  stays within the port registers' 30 ps aim of the mean. The repairs then mend the hold that the later clock
  costs.
- Register captures' clock. A register that captures a path from another register within 15 ps of a setup miss is
  delayed on the same terms, so that a late launch is met by the capture's clock where the capture's own paths
  have room. A clock gate is never delayed as a capture, since its own paths are those of its whole branch.
- Hold at the inputs with a 10 ps margin, as in the final ECO below, for flat timing's budgets.
- A first round that finds nothing to mend (no setup, hold or slew miss on the extracted wires, no router
  violation in the routing ECO's report, and none of the steps above with work to do) keeps the routing ECO's
  database as it is, since routing every net again could only add router violations.
- The routing ECO's repairs and margins (setup 25 ps over zero, hold 5 ps, slew 20% under the limit), setup with
  ten passes and no pin swaps, the port nets held and their cells given back their masters, and legalization with
  every unchanged cell locked and the changed ones a site apart. A swapped pin is not in its net's extracted
  network, so the session reads the swap far better than the routed wires give it. The routing ECO still swaps
  pins.
- Every signal net is routed again from the guides, the clock nets keeping their wires unless a changed cell is on
  them, with twelve detailed routing passes. Routed again alone, the changed nets and their neighbours, with the
  nets of the last route's violations, stopped the router at DRT-0206 on ``ing_key_write[1]`` and ``dsp_tag[10]``
  after three passes that had left 1,766 violations, as partial reroutes of the top have stopped since dce249d.
- The round's database is saved, extracted and timed at the three corners. It becomes the stage's
  (``timing_eco.odb``) when its worst setup and hold misses and slew misses add up better than the last round's,
  or, alike there, with fewer router violations. Another round starts from the stage's database while a miss
  stands, a router violation among them, and the last round did better, up to four.

Routing fix (top)
-----------------

This stage is a trial and stays outside the chain. ``flow/txs_top/route_fix.tcl`` runs after the timing ECO, on
its database. It reads the nets that the timing ECO's
router report names as sources of its violations, destroys their wires, lets the incremental global route route
them again, and runs the detailed router with twelve passes, while 40 nm strips of M3 obstruction lie along each
bank's upper and lower edges outside its outline; the strips go before the database is saved. No cell is added,
resized or moved. The router put the M3 line end of a via on the first M2 track above ``u_bank_3``, 15 nm from its
outline, and did not mend the spacing that it then read (``gnt_slot[21]`` in the timing ECO's round 2,
``_04252_`` in round 3); with the strips, round 4's line ends kept to the second track (runs/release_1_6.rst). A
violation against a strip is left out of the count, since the strips are gone from the saved database; the top has
no obstruction of its own. The timing ECO's rounds route with the same strips. On release 1.6's routed top the fix routed ``_04252_``,
``ing_key[38]`` and ``ing_key[63]`` again; the router moved the neighbouring west-edge port nets ``ing_key[30]``,
``[32]`` and ``[40]``, could not join them again and stopped at DRT-0206 (checkConnectivity) after its fourth pass,
with 2 violations left, as every partial reroute of the top has since dce249d.

Final ECO (top)
---------------

This stage is a trial and stays outside the chain: the final stage still fills the routing ECO's database.
``flow/txs_top/final_eco.tcl`` runs on the routing ECO's database and its extracted wires, at SS, TT and FF in one
session, and mends what the routing ECO does not touch. On 7f35d2d's ``make signoff`` the routed top met setup and
hold and failed sign-off on port skew, clock slew, the west edge's pins and, in flat timing, hold at one input
(runs/release_1_3.rst). In order:

- Port registers' clock. Sign-off holds every register on a path from or to a data port within 5% of the period
  (55.6 ps) of the clock's mean arrival at each corner. The clock repair trims the gates on estimated wires; on the
  routed wires the gated branches of the west record lanes and of the ingress port stood 58 to 69 ps before the mean
  at SS (1,078 port registers), and four of the window's slot gates 50 to 65 ps after it. The stage groups the port
  registers by the pin through which their clock can be delayed alone: the first clock gate's clock input above
  them, or else their leaf buffer's input. In up to six rounds, timed again after each, a group more than 30 ps
  early gets a chain of ``BUFx4f`` beside that pin (about 10 ps each in the session, where the short new nets have
  no parasitics), unless that would take its latest port register past +30 ps; a late gate sheds a delay buffer of
  the clock repair's, or moves to the ungated tree net within 60 um whose arrival, with a fifth of a ps per um of
  wire, brings its port registers nearest the mean. The rounds follow the mean, which rises as groups are delayed.
- Clock slew. A net with a clock pin over 60 ps at the session's worst corner (SS, which read 73.2 ps at
  ``dispatch.slot_tag[1553]`` where sign-off read 68.4 at TT) gets the next stronger buffer as driver, or, with
  ``BUFx12f`` already there, a second driver of that kind for its far half, fed as the first.
- Hold at the inputs. Flat timing counts each input's budget from the register nearest the mean of the whole design,
  banks included, and read ``cmp_key[102]`` into ``completion.spare_key[102]`` 4.6 ps worse than the top alone did.
  Every register whose hold from an input is under 10 ps is held, in this session alone, to 10 ps more hold
  uncertainty at its clock pin, so that the hold repair leaves it that margin.
- The west edge's pins. The ingress pins alternate between M4 and M6 a pin every 96 nm, and 12 of the 16 routing
  violations of 7f35d2d's routed top lay between them, on nets that dropped from a pin to a cell pin at x 0.19 to
  0.26 um. A placement blockage from the rows' fixed end cells to 1.512 um (the sites' grid), over the whole rows
  beside the pins, moves the cells there aside in the legalization below; the stage fails if one stays.
- The routing ECO's repairs with its margins (setup 25 ps, hold 5 ps, slew 20% under the limit), the port nets
  held, the port nets' cells given back their masters, and legalization with every unchanged cell locked and the
  changed ones a site apart.
- In the first round every signal net is routed again from the guides, as in the routing ECO and for its reason;
  the clock nets keep their wires but those that the trims changed or that a new, resized or moved cell is on. The
  database is saved, extracted (``final_eco.spef``) and timed at the three corners, with the port registers'
  distance from the mean.
- Up to two more rounds start from that database and its wires, and end at once where they show no timing miss.
  They repair as the first does, without its trims, and route again only the nets of the changed cells and of
  their neighbours in the row, the port nets' wires kept; should the router stop, every signal net is routed again.

On 7f35d2d's routed top (runs/top_final_eco.rst) the first round put 131 delay buffers in front of 5 gates and 48
leaves and moved 5 late gates (the completion block's spare gate and four slot gates) to earlier tree nets,
which took the port registers from -69.0 to +65.4 ps of the mean at SS to -30.1 to +15.5 ps as the session read
them; split the slot gate leaf of 73.2 ps; moved 360 cells off the west edge's pins; and added 511 hold buffers. Its
routed wires read -41.7 to +15.6 ps at SS, 7 router violations (3 at the west pins, against 12), and setup -16.7 ps
and hold -17.1 ps: the hold misses lay on scan links into registers whose leaves the trims had delayed, where the
short delay nets' wire delay had not been read, and the setup miss behind three hold buffers on ``dsp_gen``.
Its second round repaired 353 cells (259 hold buffers), routed 2,435 nets again and stopped at DRT-0206 on
``ing_key[147]``, a west edge port net whose wires it had kept, as partial reroutes of the top have stopped on every
trial since dce249d; the fallback routed every signal net again and left hold at +2.0 ps but setup at -91.7 ps (total
-5,847 ps), whose cause was not read before the session ended. Port skew stayed at -41.9 to +14.8 ps at SS.

The stream writes a KLayout technology file with absolute LEF paths beside the GDS, since the platform's template
names its LEFs relative to the DEF's folder, and a DEF streamed from elsewhere loses its vias with warnings only. The
register-file macros have no layout in the kit and are allowed to stay empty; the merge fails on any other empty
cell.

Constraints
-----------

``constraints/txs_bank/func.sdc`` and ``shift.sdc`` are written in ps and fF, arranged by clock and interface, and count
every port budget from the mean clock arrival at the bank's registers (``at_mean_arrival clk``). Both modes derate
cells and nets by 5% early and late, and the register-file macro, which has only a typical view, by 10%. The budgets
must hold in all eight places of the top:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ps)
     - output delay (ps)
     - load (fF)
     - reason
   * - ``rst_n``, ``app_*``, ``rel_valid``, ``rel_key``, ``rel_bucket``
     - -0.7 to 200
     -
     -
     - each leaves a register of the bank stop beside the pins
   * - ``app_credit``, ``rel_credit``, ``gnt_*``, ``rel_error``, ``swept``
     -
     - -60.8 to 750
     - 10
     - the ingress, completion, window and configuration registers are up to 560 um away along the spine
   * - ``rb_in_*``
     - 50 to 500
     -
     -
     - the previous bank's lane registers are 140 um and a channel away
   * - ``rb_out_*``
     -
     - 0 to 600
     - 4
     - the next bank's lane registers (or the top's edge registers) are a channel and a few um away
   * - ``scan_in``, ``scan_out``
     - 0 to 444
     - 0 to 444
     - 10 (out)
     - 40% of the cycle, as at the top

The budgets were first set from the floorplan as the reasons say, with every minimum at 0 to 50 ps. They were then
rebudgeted once from the fourth routed top's flat timing with ``flow/scripts/rebudget.py``: where the whole design
missed at a port group, the miss is split evenly between bank and top, so that the bank's own slack at that group
becomes half the flat slack; where it met, the budget stays. Only hold missed flat, at FF: ``spine_in`` by 15.5 ps
(``u_bank_7``) and ``spine_out`` by 13.6 ps (``u_bank_4``), so their minimum budgets moved from 20 to -0.7 ps and from
0 to -60.8 ps. A first version of the rule also split met margins; it moved ``record_in``'s minimum from 50 to 23.9 ps,
for a group that met by 5 ps flat, and the bank's hold repair then buffered nearly every record input at the west
edge (508 hold buffers in all, 106 before) and its global route overflowed (runs/release_1.rst). The
floorplan budgets are the constraints' revision A and the rebudget is revision B, which each file names in
its first line. Both revisions are tabulated with their flat slack in Integration, Bank constraint revisions.

The two record lane budgets add to 1,100 ps, more than the cycle less uncertainty (1,076 ps), so that a lane that meets
its output budget in one bank meets its input budget in the next. Every input is driven by ``BUFx2_ASAP7_75t_R``.
Functional mode holds ``scan_en`` and ``test_mode`` at 0 by case analysis. Shift mode runs the clock at 10 ns, holds
both at 1, and gives every port 40% of the cycle.

The test controls are constants in both modes, which would leave their nets unbuffered, yet they switch between shift
and capture. Global placement therefore lifts their case analysis for its electrical repair alone.

The budgets count from the register that ``at_mean_arrival`` finds nearest the clock's mean arrival. Sign-off times
one corner a session and so takes the register nearest that corner's mean; the repair stages from the clock tree on
load SS and FF together, and the helper then takes the register nearest the mean at both corners at once, which lies
off it at each, since the registers' slow to fast ratios differ. On dce249d's detailed route that register
(``head_copy[4]``) was clocked 66.8 ps before sign-off's at SS and 38.2 ps before it at FF, so that every repair stage
read the inputs' setup 67 ps better and their hold 38 ps worse than sign-off, and the outputs the other way round;
hold repair put up to three ``HB4xp67`` cells on every completion input (422 ps at SS on ``cmp_key[221]``, the top's
worst setup path there). In a session with several corners, ``read_constraints`` in ``flow/lib/openroad.tcl`` now
holds each budget that has a reference pin until the stage has loaded its parasitics (``apply_port_budgets``; a
report before that fails the stage), then sets it moved by the difference between the arrival at sign-off's
register and at the helper's: a max budget with the late arrivals at SS, a min budget with the early arrivals at FF.
With that the two-corner session gave sign-off's slacks to 0.1 ps at each port tried (runs/release_1_2.rst). The
budgets themselves, and the constraint files, are unchanged.

Checks
------

``make ci-flow`` takes the bank through global placement and fails on any of the following:

- a warning while a constraint file is read, such as a name that matches nothing
- ``check_setup`` findings in either mode: unconstrained endpoints, unclocked registers, several clocks on a
  register, combinational loops, generated clocks
- a macro that is not fixed, lies outside the core or overlaps another
- a supply pin that is not on a net of its kind, or a grid net whose shapes are not all connected
- a miss of the floorplan and scan targets, found by ``flow/scripts/check_floorplan.py``: utilization, aspect ratio,
  the macro row's order and orientation and its place on the north edge, keep-outs, the side and layer of every pin,
  the record lane heights, the supply pin layer, the routing layers, and the scan chains (their number, their ends,
  every scan flop on exactly one, lengths within one flop).

OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in the shift check the
``test_mode`` constant is lifted and the port timed from the clock instead. Otherwise the record lane registers would
show as unclocked. Keep-outs are measured after the cells are legalized in the check's own session.

Both checks are seen to fail on every run: ``check-floorplan-bad`` runs the floorplan check on
``tests/cases/check_floorplan_bad.json``, a report with a macro in the wrong orientation, a spine pin on the east
edge and a chain that misses a flop. ``check-flow-bad`` builds a copy of the placed bank with two macros overlapping
and a flop's ground pin cut off (``tests/cases/check_flow_bad.tcl``) and checks it against
``tests/cases/check_flow_bad.sdc``, in which a misspelt port leaves the grant slot outputs unconstrained. Each target
passes only if every planted fault is reported.

Analysis
--------

.. list-table::
   :header-rows: 1

   * - script
     - reads
     - gives
   * - ``flow/scripts/cells.py``
     - a netlist
     - cells by kind and threshold voltage, and the count without buffers, ties and taps against the plan
   * - ``flow/scripts/timing.py``
     - a stage's ``.timing.rpt``
     - the worst setup paths with start, end, logic depth and arrival
   * - ``flow/scripts/congestion.py``
     - a stage log with a global route
     - usage and overflow by layer
   * - ``flow/scripts/check_floorplan.py``
     - ``STAGE.floorplan.json`` from ``flow/lib/check.tcl``
     - the misses of the floorplan and scan targets
