# Kaolack-TXS

Kaolack-TXS is the deterministic transaction scheduler of an OLTP accelerator. Each transaction
declares up to four 64-bit keys for read or write; the block queues every key on a lock list in one
of eight banks, in arrival order, and dispatches the transaction to the engine fabric once it holds
all of its keys. The memory controllers' 512-bit record-read bus passes through it. It is built in
ASAP7 for a 900 MHz engine clock as a top level, `txs_top`, holding eight copies of one hardened bank
partition, `txs_bank`, with eight 1R1W register-file macros in each bank (64 in all).

![The routed top of commit 7f35d2d: two rows of four banks about the spine, record-bus strips at both ends](doc/images/txs_top_7f35d2d.png)

The routed top of 0a49d5b: [doc/images/txs_top_0a49d5b.png](doc/images/txs_top_0a49d5b.png). The routed top of dce249d: [doc/images/txs_top_dce249d.png](doc/images/txs_top_dce249d.png). Release 1.0's routed top: [doc/images/txs_top_release.png](doc/images/txs_top_release.png). The bank alone, placed and routed: [doc/images/txs_bank_placed.png](doc/images/txs_bank_placed.png), [doc/images/txs_bank_routed.png](doc/images/txs_bank_routed.png).

## Status

The design is not signed off. Since 7f35d2d the configuration engine has changed (f37d0d5): its access
strobe, which enables the register writes and counter clears, takes the configuration reset through a
two-flop synchronizer, so that a reset asserted in any phase of a transfer lets the write take effect once or
not at all. The `make signoff` of that RTL ([release 1.4](runs/release_1_4.rst), at 94ef39c) stopped in the top's routing ECO, whose incremental global route ran 2 h 35 min without finishing.
Sign-off on its detailed route, by hand:

- The bank gives SIGNOFF PASS (29 passed): setup +28.9 ps at SS, hold +4.9 ps at FF, 45.35 mW.
- The top gives SIGNOFF FAIL. The checks that judge the change pass on the routed netlist (`equiv`, `rtl`,
  `crossings`, `structure`, `gatesim`, `bench`, `mutants`), and so do port skew (43.6 ps at SS against
  55.6) and DRC on the deck's sample. It misses setup by 123.0 ps at SS and hold by 11.9 ps at FF, and
  slew on 113 pins, all of which the routing ECO is there to repair. It also has clock slew of 81.7 ps
  at TT on 2 pins, 19 routing violations and 2 LVS shorts.
- The own checks did not run on that layout. Its picture:
  [doc/images/txs_top_15e7cd1_detail_route.png](doc/images/txs_top_15e7cd1_detail_route.png).

The figures below are those of the last run to reach its end, with the RTL before the change.

That run is `make signoff` from a fresh clone of commit 7f35d2d
([make signoff of 7f35d2d](runs/release_1_3.rst)), the first to run the target to its end: the bank's views
written before the arrival measurement, the top's grid clear of the west edge's pins with three cuts a column
to M5, far registers given a leaf buffer of their own, and the routing ECO's setup margin. The routing ECO ran
its three rounds inside the target, every signal net routed again, and left no timing miss.

- The bank gives SIGNOFF PASS (28 passed): setup +20.1 ps at SS, hold +5.0 ps at FF, 45.36 mW, 14,629
  cells at synthesis; DRC, LVS and routing clean.
- The top meets timing in sign-off: `slack` fails only on its stale pending row (setup -21.8 ps on 0a49d5b),
  removed since; `electrical`, `ir`, `power`, `mutants` and `gatesim` pass.
- The top's misses: port skew 69.0 ps at SS against 55.6 on 1,078 of 2,560 port registers (the upper west
  record lane's registers early; within the bar on 0a49d5b); clock slew 68.4 ps at TT on 2 pins (84.6 ps on
  4 on 0a49d5b); 16 routing violations (29), 12 of them at the west edge's ingress pins; 1 LVS short under the
  east end strip's straps (1); 8 DRC markers (M4.S.1) at the same west edge pins (12).
- At global route the top had no overflow; the clock repair added 3,292 hold buffers, and the detailed router
  left 16 violations.
- Flat timing: every bank instance meets setup and hold at every port group and corner (`u_bank_4`'s scan
  output, -13.9 ps on 0a49d5b, met); the top's own input `cmp_key[102]` misses hold by 0.5 ps at FF there. Own
  checks: scan flush (both levels), utilization (top 25.2%) and SLVT (top 3.9% of cells) pass, and so do the IR sum (1.624%) and the bank master check; the clock tree check fails (a port
  register 69.0 ps from the mean at SS on the top alone, 75.5 ps flat, against 55.6 ps).

Every figure that touches the register-file macros rests on their typical-only model and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| engine clock at SS, 5% OCV, 35 ps setup uncertainty, bank | 1,111 ps | +20.1 ps in sign-off (func, SS), SIGNOFF PASS; +21.7 ps and PASS at the release bars on release 1.0 | [make signoff of 7f35d2d](runs/release_1_3.rst), commit 7f35d2d; [release 1.0](runs/release_1_0.rst), commit 7fc51ba |
| engine clock at SS, top | 1,111 ps | +0.8 ps in sign-off (func, SS: the held slot's look-up into a lane's valid bit); flat: every bank instance meets setup at every port group (spine_in +216.4 ps or more, u_bank_3) | [make signoff of 7f35d2d](runs/release_1_3.rst), commit 7f35d2d; [flat timing](runs/flat_timing.rst) |
| hold, 8 ps uncertainty, every corner and mode | no negative slack | bank +5.0 ps (FF); top +4.1 ps (FF), +9.7 ps (SS), shift as func; flat: bank ports +3.0 ps or more (FF, record_in at u_bank_0), the top's own input cmp_key[102] -0.5 ps (FF) | [make signoff of 7f35d2d](runs/release_1_3.rst), commit 7f35d2d |
| completion to dependent dispatch, keys in distinct banks | at most 9 cycles | 9 | bench `+test=round_trip` |
| sustained dispatches, four uniform keys | at least 500 per 1,000 cycles | 592 | bench `+test=workload`, [release 1.0](runs/release_1_0.rst) |
| record-bus latency, every lane | equal, at most 7 | 6 on every lane | bench `+test=record_bus` |
| four grants to one slot in one cycle | absorbed | absorbed (RTL assertion, bench case) | bench `+test=round_trip` |
| cells, bank | planned 21,000 | 13,338 at synthesis, buffers and ties aside; 15,287 placed | [bank, second route](runs/bank_route_2.rst) |
| cells, top without banks | planned 18,000 | 29,786 at first synthesis, buffers and ties aside | [plan](doc/plan.rst), size at first synthesis |
| SLVT share | at most 25% | routed top 3.9% of its cells (2.9% of their area), bank 0% (PASS) | `make check-vt-share`, [make signoff of 7f35d2d](runs/release_1_3.rst), commit 7f35d2d |
| static IR drop | 0.8% bank, 2.2% top, 3% summed | bank 0.764%; top 0.860%; sum 1.624% PASS (`make check-ir-total`); estimates | [make signoff of 7f35d2d](runs/release_1_3.rst), commit 7f35d2d |
| power, bank | none stated | 45.36 mW, 39.81 of it the register files at their Liberty view's 4.97 mW each (estimate); top 387.7 mW with its eight banks | [make signoff of 7f35d2d](runs/release_1_3.rst), commit 7f35d2d |
| clock tree, bank | sign-off: 60 ps slew at TT, port registers within 55.6 ps of the mean (5% of the period) | bank: clock slew 28.6 ps at TT, port registers within 14.0 ps of the mean, insertion 217.5 ps, skew 23.4 ps; top: 68.4 ps of clock slew at TT on 2 pins, port registers up to 69.0 ps from the mean at SS, mean arrival 694.0 ps, skew 151.1 ps | [make signoff of 7f35d2d](runs/release_1_3.rst), commit 7f35d2d |
| floorplan | bank about 2.5:1 at 52%; channels at most 12 um | bank die 143.964 x 58.912 um (2.44:1), 54.1% of the core (band 51.7 to 54.5%); top die 627.804 x 162.592 um, own cells and taps 25.0% of the core less the banks (limit 45%, fifth route), channels 11.556 um, spine 44.704 um, end strips 8.64 um; outlines frozen with the RTL | [plan, RTL freeze](doc/plan.rst), [first make signoff](runs/release_1.rst) |
| scan shift at 10 ns, full scan | every flop but synchronizers | bank: 2 chains of 1,119; top: 16 chains of 1,692 or 1,693 through the banks; both flushed at gate level on the routed netlists | `make scan-flush`, [make signoff of 0a49d5b](runs/release_1_2.rst), commit 0a49d5b |
| coverage | 90% of lines and branches | 100% at both levels | `make coverage` |

## Closed and open

Closed: interface specification, plan, bank chapter and review table (doc/); Python reference model
(model/, 52 tests); Murphi models of the spine-bank messages and of the bank pipeline (`make model`,
outside CI); RTL of both levels; the self-checking bench (twelve runs, two of which also test a second
bank at its own ports); constraints in func and shift at both levels; the flow from synthesis to GDS at
both levels; coverage, the four-state X check, the access strobe probe on the RTL and the gate-level scan flush.

Mutants: the top's bench catches 29 to 30 of 30 mutants and 18 of 20 in control logic; at the bank
level the top's tests and the bank tests at the bank's own ports, all runs of the design's own bench,
catch 27 of 30 (bar 26) and 18 of 20 (bar 14), which a release counts as well. The survivors are listed
with their reasons in doc/verification.rst (Mutants).

Open, each with its figure in signoff/pending, all at the top, on the build of the make signoff of 7f35d2d:
port skew at SS (69.0 ps against 55.6, the upper west record lane early) and clock slew on 2 pins (68.4 ps);
16 routing violations, 8 DRC markers and 1 LVS short, 12 of the violations and all the markers at the west
edge's ingress pins and the short under the east end strip's straps; the own clock-tree check (69.0 ps on the top, 75.5 ps flat)
and flat timing (the top's own input `cmp_key[102]`, -0.5 ps of hold at FF). The bank's ports were rebudgeted once ([first make signoff](runs/release_1.rst)).
A final ECO for the top (`make top-final-eco`, outside the chain and CI; it runs at commit 4e91c6f on the routed
top of 7f35d2d) brought the port registers to -41.7 to +15.6 ps
of the mean at SS and the west pins' router violations from 12 to 3 on its routed wires, but missed setup and
hold there, and its second round stopped at DRT-0206 and fell back to a full reroute at -91.7 ps of setup
([trial](runs/top_final_eco.rst)); no sign-off ran on it.
The RTL is frozen but for the completion port's skid buffer, the stops' kept slot registers, the credit
counter's last-select form, the window's grant predecode and the configuration engine's edge synchronizer, each
with its reason in the run record or the commit. The
target `make signoff` ran to its end from a fresh clone of 7f35d2d; for release 1.0 its layout targets ran
from a fresh clone and its sign-off steps by hand.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs a
level off. It also uses Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog (13, the one on PATH), KLayout for the stream, Python 3 with pytest, rumur and a C compiler
for the models, and the ASAP7 platform
of OpenROAD-flow-scripts where it is installed (`$FLOW_HOME/platforms/asap7`).

## Use

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: lock check, model tests, `signoff run --only lock,design,bench,mutants` and coverage at both levels, the four-state X check, the access strobe probe on the RTL, the bank's flow through global placement with its checks, and `signoff run --early` |
| `make model` | the Murphi models, each under five minutes (not in CI) |
| `make bank-gds`, `make top-gds` | each level to GDS (`bank-place`, `bank-clock-tree`, `bank-global-route`, `bank-detail-route`, `bank-final` and the `top-` ones stop earlier); a stage reruns only when the content of its inputs changes |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the project's own checks: scan flush, flat timing, utilization, SLVT share, clock tree and the summed IR drop, each also seen to fail on a planted input; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
| `make scan-flush`, `make xcheck`, `make access-probe`, `make coverage` | the gate-level scan flush, the four-state X check, the access strobe probe and the coverage run alone; `make xcheck-bad` and `make access-probe-bad` see the two checks fail on a planted input |
| `make handoff` | the hand-off views in build/handoff/ (both levels' GDS, netlists, SPEF and SDC, the bank's LEF and Liberty), each read back by the tool that consumes it, with a MANIFEST; `HANDOFF_BUILD=FOLDER` hands off another build folder's results as they lie ([integration](doc/integration.rst)) |
| `make check-bank-master` | one bank master in all eight places of the top's database and GDS, and the top's bank cell equal to the bank's GDS |

`build/` holds every result; it may be a link to a cache folder, and `make` rebuilds everything in it
from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file: top/, bank/, lib/ (wrappers of the macro, clock gate and synchronizers), macros/ (the project's model of the macro) |
| tb/ | the self-checking testbench |
| model/, tests/ | the Python reference model and its tests; tests/cases/ holds the project's own test inputs |
| murphi/ | the Murphi models |
| constraints/ | SDC of each level by mode |
| flow/ | the Tcl flow library, per-block setup, floorplan, power grid, clock and ECO files, and Python analysis |
| designs/, signoff/ | sign-off configurations and the specification's locked limits |
| doc/ | the specification as a reference manual |
| runs/ | the run table and a record of each run that decided something |
