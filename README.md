# Kaolack-TXS

Kaolack-TXS is the deterministic transaction scheduler of an OLTP accelerator. Each transaction
declares up to four 64-bit keys for read or write; the block queues every key on a lock list in one
of eight banks, in arrival order, and dispatches the transaction to the engine fabric once it holds
all of its keys. The memory controllers' 512-bit record-read bus passes through it. It is built in
ASAP7 for a 900 MHz engine clock as a top level, `txs_top`, holding eight copies of one hardened bank
partition, `txs_bank`, with eight 1R1W register-file macros in each bank (64 in all).

![The routed top of release 1.4: two rows of four banks about the spine, record-bus strips at both ends](doc/images/txs_top_release_1_4.png)

Release 1.4's top at its detailed route: [doc/images/txs_top_15e7cd1_detail_route.png](doc/images/txs_top_15e7cd1_detail_route.png). The routed top of 7f35d2d: [doc/images/txs_top_7f35d2d.png](doc/images/txs_top_7f35d2d.png). The routed top of 0a49d5b: [doc/images/txs_top_0a49d5b.png](doc/images/txs_top_0a49d5b.png). The routed top of dce249d: [doc/images/txs_top_dce249d.png](doc/images/txs_top_dce249d.png). Release 1.0's routed top: [doc/images/txs_top_release.png](doc/images/txs_top_release.png). The bank alone, placed and routed: [doc/images/txs_bank_placed.png](doc/images/txs_bank_placed.png), [doc/images/txs_bank_routed.png](doc/images/txs_bank_routed.png).

## Status

The design is not signed off. The bank is (SIGNOFF PASS); the top fails sign-off on setup at SS by 46.8 ps
and on slew at 9 pins at FF. The latest run is [release 1.4](runs/release_1_4.rst): `make signoff` of the RTL
with the configuration engine's edge synchronizer (f37d0d5: the access strobe, which enables the register writes
and counter clears, takes the configuration reset through a two-flop synchronizer, so that a reset asserted in
any phase of a transfer lets the write take effect once or not at all), built from a fresh clone at 94ef39c. Its
routing ECO stopped in the global route; it then ran to its end at a5a3e10 on the same detailed route, which
gives the ECO's global route the routing stage's overflow options, and the final stage, the stream, sign-off at
both levels and the own checks ran one by one.

- The bank gives SIGNOFF PASS (28 passed): setup +28.9 ps at SS, hold +4.9 ps at FF, 45.35 mW, 14,629 cells
  at synthesis; DRC, LVS and routing clean.
- The top gives SIGNOFF FAIL (23 passed). The checks that judge the change pass on the routed netlist (`equiv`,
  `rtl`, `crossings`, `structure`, `gatesim`, `bench`, `coverage`, `mutants`), and so do hold at every corner
  (+4.5 ps at FF), port skew (41.9 ps at SS against 55.6), IR (0.860%) and power.
- The top's misses: setup -46.8 ps at SS on 5 endpoints of the pick (`dsp_ready` into
  `dispatch.pick.all_prefix.request[32]`, and the pick into `dsp_tag`), where the routing ECO's three rounds
  read their repairs 44 to 57 ps too well and the pick's registers take their clock over about 110 ps; slew
  322.5 ps against 320 at 9 test-enable pins of slot-entry clock gates at FF; clock slew 81.1 ps at TT on 2
  pins; 22 routing violations, 15 of them with 4 LVS shorts at one spot of the spine (x 563 um) beside the
  global route's overflow column; 6 DRC markers.
- Flat timing: every bank instance meets setup and hold at every port group and corner; the top's own paths miss
  setup by 24.8 ps at SS and hold by 5.3 ps at FF (`cmp_key[8]`). Own checks: scan flush (both levels),
  utilization (top 25.0%), SLVT (top 3.9% of cells), the IR sum (1.616%) and the bank master check pass; the
  clock tree check fails (a port register 61.6 ps from the mean at SS on the top alone, against 55.6 ps).
- The routed top is drawn above.

Every figure that touches the register-file macros rests on their typical-only model and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| engine clock at SS, 5% OCV, 35 ps setup uncertainty, bank | 1,111 ps | +28.9 ps in sign-off (func, SS), SIGNOFF PASS; +21.7 ps and PASS at the release bars on release 1.0 | [release 1.4](runs/release_1_4.rst), top at a5a3e10; [release 1.0](runs/release_1_0.rst), commit 7fc51ba |
| engine clock at SS, top | 1,111 ps | -46.8 ps in sign-off (func, SS: `dsp_ready` into the pick, 5 endpoints; unmet); flat: the top's own paths -24.8 ps, every bank instance meets setup at every port group | [release 1.4](runs/release_1_4.rst), top at a5a3e10; [flat timing](runs/flat_timing.rst) |
| hold, 8 ps uncertainty, every corner and mode | no negative slack | bank +4.9 ps (FF); top +4.5 ps (FF), +15.3 ps (SS), shift as func; flat: every bank port group met, the top's own input cmp_key[8] -5.3 ps (FF; unmet) | [release 1.4](runs/release_1_4.rst), top at a5a3e10 |
| completion to dependent dispatch, keys in distinct banks | at most 9 cycles | 9 | bench `+test=round_trip` |
| sustained dispatches, four uniform keys | at least 500 per 1,000 cycles | 592 | bench `+test=workload`, [release 1.0](runs/release_1_0.rst) |
| record-bus latency, every lane | equal, at most 7 | 6 on every lane | bench `+test=record_bus` |
| four grants to one slot in one cycle | absorbed | absorbed (RTL assertion, bench case) | bench `+test=round_trip` |
| cells, bank | planned 21,000 | 13,338 at synthesis, buffers and ties aside; 15,287 placed | [bank, second route](runs/bank_route_2.rst) |
| cells, top without banks | planned 18,000 | 29,786 at first synthesis, buffers and ties aside | [plan](doc/plan.rst), size at first synthesis |
| SLVT share | at most 25% | routed top 3.9% of its cells (3.2% of their area), bank 0% (PASS) | `make check-vt-share`, [release 1.4](runs/release_1_4.rst), top at a5a3e10 |
| static IR drop | 0.8% bank, 2.2% top, 3% summed | bank 0.756%; top 0.860%; sum 1.616% PASS (`make check-ir-total`); estimates | [release 1.4](runs/release_1_4.rst), top at a5a3e10 |
| power, bank | none stated | 45.35 mW, most of it the register files at their Liberty view's 4.97 mW each (estimate); top 387.3 mW with its eight banks | [release 1.4](runs/release_1_4.rst), top at a5a3e10 |
| clock tree, bank | sign-off: 60 ps slew at TT, port registers within 55.6 ps of the mean (5% of the period) | bank: clock slew 34.8 ps at TT, port registers within 19.2 ps of the mean at SS; top: 81.1 ps of clock slew at TT on 2 pins (unmet), port registers within 41.9 ps of the mean at SS in sign-off (61.6 ps in the own check, unmet), mean arrival 654.0 ps, skew 133.5 ps | [release 1.4](runs/release_1_4.rst), top at a5a3e10 |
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

Open, each with its figure in signoff/pending, all at the top, on the build of release 1.4: setup at SS
(-46.8 ps) and slew at 9 pins at FF (322.5 ps); clock slew on 2 pins (81.1 ps); 22 routing violations, 6 DRC
markers and 4 LVS shorts, most at one spot of the spine; the own clock-tree check (61.6 ps on the top) and flat
timing (the top's own paths, -24.8 ps of setup at SS and -5.3 ps of hold at FF). The bank's ports were rebudgeted
once ([first make signoff](runs/release_1.rst)).
A final ECO for the top (`make top-final-eco`, outside the chain and CI; it runs at commit 4e91c6f on the routed
top of 7f35d2d) brought the port registers to -41.7 to +15.6 ps
of the mean at SS and the west pins' router violations from 12 to 3 on its routed wires, but missed setup and
hold there, and its second round stopped at DRT-0206 and fell back to a full reroute at -91.7 ps of setup
([trial](runs/top_final_eco.rst)); no sign-off ran on it.
The RTL is frozen but for the completion port's skid buffer, the stops' kept slot registers, the credit
counter's last-select form, the window's grant predecode and the configuration engine's edge synchronizer, each
with its reason in the run record or the commit. The
target `make signoff` last ran to its end from a fresh clone of 7f35d2d; for release 1.4 it stopped in the top's
routing ECO and its later steps ran one by one at a5a3e10, and for release 1.0 its layout targets ran from a fresh
clone and its sign-off steps by hand.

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
| `make bank-gds`, `make top-gds` | each level to GDS (`bank-place`, `bank-clock-tree`, `bank-global-route`, `bank-detail-route`, `bank-final` and the `top-` ones, `top-timing-eco` among them, stop earlier); a stage reruns only when the content of its inputs changes |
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
