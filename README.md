# Kaolack-TXS

Kaolack-TXS is the deterministic transaction scheduler of an OLTP accelerator. Each transaction
declares up to four 64-bit keys for read or write; the block queues every key on a lock list in one
of eight banks, in arrival order, and dispatches the transaction to the engine fabric once it holds
all of its keys. The memory controllers' 512-bit record-read bus passes through it. It is built in
ASAP7 for a 900 MHz engine clock as a top level, `txs_top`, holding eight copies of one hardened bank
partition, `txs_bank`, with eight 1R1W register-file macros in each bank (64 in all).

![The routed top of commit dce249d: two rows of four banks about the spine, record-bus strips at both ends](doc/images/txs_top_dce249d.png)

Release 1.0's routed top: [doc/images/txs_top_release.png](doc/images/txs_top_release.png). The top at global route of an earlier run: [doc/images/txs_top_global_route.png](doc/images/txs_top_global_route.png). The bank alone, placed and routed: [doc/images/txs_bank_placed.png](doc/images/txs_bank_placed.png), [doc/images/txs_bank_routed.png](doc/images/txs_bank_routed.png).

## Status

The design is not signed off. The latest full run is `make signoff` from a fresh clone of commit dce249d
([make signoff of dce249d](runs/release_1_1.rst)): release 1.0 with each bank's clock fed through repeaters
and the new top grid. The target stopped in the top's routing ECO (its router broke on the east edge's input
port nets, DRT-0206), so its sign-off steps were run by hand on its results, the top from its detailed
route's database, as for release 1.0 ([release 1.0](runs/release_1_0.rst), commit 7fc51ba).

- The bank gives SIGNOFF PASS (28 passed): setup +15.7 ps at SS, hold +4.0 ps at FF, clock slew 28.0 ps at TT,
  IR drop 0.747% against its 0.8% share, DRC, LVS and routing clean, 27 of 30 mutants caught. Release 1.0's
  bank also passed at the release bars (`signoff run --release`).
- The top gives SIGNOFF FAIL, 22 checks passed, `levels` among them on the bank's PASS. Its IR drop now meets
  the 2.2% share (0.86% on VDD, 0.67% on VSS; 3.37% on release 1.0); `ir` fails only on its stale pending row,
  removed since.
- The top's misses: setup -134.1 ps at SS on 600 endpoints, 502 of them the completion port's `cmp_key` inputs
  through up to three hold buffers at the port (then `dsp_ready` -85.4 ps, the held slot's look-up -78.5 ps,
  the grant count -39.4 ps); hold -15.6 ps at FF on 109 endpoints; 79 slew pins at SS; clock slew 60.3 ps at
  TT on one pin; 92 routing violations, 7 LVS shorts and 8 DRC markers, most in the spine at x 550 to 560 um,
  where 20 of the global route's 21 crowded gcells lie in one column under two strap pairs.
- Flat timing: every bank instance meets setup, and hold but for `u_bank_7`'s `spine_out` (-2.2 ps at FF);
  release 1.0 missed hold at the eastern banks' `spine_in` by up to 18.9 ps.

Main has moved on from dce249d: the window's grants are predecoded at their input registers (commit
2d64573), which took the grant count's worst slack from -3.1 to +75.1 ps at detailed placement
([placement trials](runs/top_place_check.rst)), and the bench has a completion timing run. Every figure
that touches the register-file macros rests on their typical-only model and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| engine clock at SS, 5% OCV, 35 ps setup uncertainty, bank | 1,111 ps | +15.7 ps in sign-off (func, SS), SIGNOFF PASS; +21.7 ps and PASS at the release bars on release 1.0 | [make signoff of dce249d](runs/release_1_1.rst), commit dce249d; [release 1.0](runs/release_1_0.rst), commit 7fc51ba |
| engine clock at SS, top | 1,111 ps | -134.1 ps in sign-off (func, SS, 600 endpoints), without the routing ECO; flat: every bank instance meets setup (spine_in +336.0 ps or more) | [make signoff of dce249d](runs/release_1_1.rst), commit dce249d; [flat timing](runs/flat_timing.rst) |
| hold, 8 ps uncertainty, every corner and mode | no negative slack | bank +4.0 ps (FF); top -15.6 ps (FF, 109 endpoints), without the routing ECO, shift as func; flat: bank ports down to -2.2 ps (FF, spine_out at u_bank_7) | [make signoff of dce249d](runs/release_1_1.rst), commit dce249d |
| completion to dependent dispatch, keys in distinct banks | at most 9 cycles | 9 | bench `+test=round_trip` |
| sustained dispatches, four uniform keys | at least 500 per 1,000 cycles | 592 | bench `+test=workload`, [release 1.0](runs/release_1_0.rst) |
| record-bus latency, every lane | equal, at most 7 | 6 on every lane | bench `+test=record_bus` |
| four grants to one slot in one cycle | absorbed | absorbed (RTL assertion, bench case) | bench `+test=round_trip` |
| cells, bank | planned 21,000 | 13,338 at synthesis, buffers and ties aside; 15,287 placed | [bank, second route](runs/bank_route_2.rst) |
| cells, top without banks | planned 18,000 | 29,786 at first synthesis, buffers and ties aside | [plan](doc/plan.rst), size at first synthesis |
| SLVT share | at most 25% | routed top 3.0% of its cells, bank 0% (PASS) | `make check-vt-share`, [make signoff of dce249d](runs/release_1_1.rst), commit dce249d |
| static IR drop | 0.8% bank, 2.2% top, 3% summed | bank 0.747%; top 0.86% VDD, 0.67% VSS; sum 1.606% (`make check-ir-total` PASS); estimates (3.37% at the top on release 1.0) | [make signoff of dce249d](runs/release_1_1.rst), commit dce249d |
| power, bank | none stated | 45.3 mW, 39.8 of it the register files at their Liberty view's 4.97 mW each (estimate) | [make signoff of dce249d](runs/release_1_1.rst), commit dce249d |
| clock tree, bank | sign-off: 60 ps slew at TT, port registers within 55.6 ps of the mean (5% of the period) | clock slew 28.0 ps at TT; port registers within 15.7 ps of the mean; insertion 215.7 ps, skew 27.3 ps | [make signoff of dce249d](runs/release_1_1.rst), commit dce249d |
| floorplan | bank about 2.5:1 at 52%; channels at most 12 um | bank die 143.964 x 58.912 um (2.44:1), 54.1% of the core (band 51.7 to 54.5%); top die 627.804 x 162.592 um, own cells and taps 25.0% of the core less the banks (limit 45%, fifth route), channels 11.556 um, spine 44.704 um, end strips 8.64 um; outlines frozen with the RTL | [plan, RTL freeze](doc/plan.rst), [first make signoff](runs/release_1.rst) |
| scan shift at 10 ns, full scan | every flop but synchronizers | bank: 2 chains of 1,119; top: 16 chains of 1,684 or 1,685 through the banks; both flushed at gate level on the routed netlists | `make scan-flush`, [make signoff of dce249d](runs/release_1_1.rst), commit dce249d |
| coverage | 90% of lines and branches | 100% at both levels | `make coverage` |

## Closed and open

Closed: interface specification, plan, bank chapter and review table (doc/); Python reference model
(model/, 52 tests); Murphi models of the spine-bank messages and of the bank pipeline (`make model`,
outside CI); RTL of both levels; the self-checking bench (twelve runs, two of which also test a second
bank at its own ports); constraints in func and shift at both levels; the flow from synthesis to GDS at
both levels; coverage, the four-state X check and the gate-level scan flush.

Mutants: the top's bench catches 29 to 30 of 30 mutants and 18 of 20 in control logic; at the bank
level the top's tests and the bank tests at the bank's own ports, all runs of the design's own bench,
catch 27 of 30 (bar 26) and 18 of 20 (bar 14), which a release counts as well. The survivors are listed
with their reasons in doc/verification.rst (Mutants).

Open, each with its figure in signoff/pending, all at the top, on the build of dce249d: the routing ECO,
which stopped at DRT-0206 on the east edge's input port nets after a retry at DRT-1231, so the hold misses
(-15.6 ps at FF), 79 slew pins, 92 routing violations, 7 LVS shorts and 8 DRC markers that it was to mend stand
in sign-off; setup at the completion port's inputs through the hold buffers at the port, at `dsp_ready`, at
the held slot's look-up and at the grant count (-134.1 ps); clock slew on one pin (60.3 ps at TT); and, from
those, the own clock-tree check (61.5 ps flat) and flat timing's hold at `u_bank_7`'s `spine_out`. The bank's
ports were rebudgeted once ([first make signoff](runs/release_1.rst)). The RTL is frozen but for the completion
port's skid buffer, the stops' kept slot registers, the credit counter's last-select form and the window's
grant predecode, each with its reason in the run record. The target `make signoff` ran from a fresh clone of
dce249d and stopped in the top's routing ECO; for release 1.0 its layout targets ran from a fresh clone and
its sign-off steps by hand.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs a
level off. It also uses Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog (13, the one on PATH), KLayout for the stream, Python 3 with pytest, rumur and a C compiler
for the models, and the ASAP7 platform
of OpenROAD-flow-scripts where it is installed (`$FLOW_HOME/platforms/asap7`).

## Use

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: lock check, model tests, `signoff run --only lock,design,bench,mutants` and coverage at both levels, the four-state X check, the bank's flow through global placement with its checks, and `signoff run --early` |
| `make model` | the Murphi models, each under five minutes (not in CI) |
| `make bank-gds`, `make top-gds` | each level to GDS (`bank-place`, `bank-clock-tree`, `bank-global-route`, `bank-detail-route`, `bank-final` and the `top-` ones stop earlier); a stage reruns only when the content of its inputs changes |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the project's own checks: scan flush, flat timing, utilization, SLVT share, clock tree and the summed IR drop, each also seen to fail on a planted input; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
| `make scan-flush`, `make xcheck`, `make coverage` | the gate-level scan flush, the four-state X check and the coverage run alone |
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
