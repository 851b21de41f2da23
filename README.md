# Kaolack-TXS

Kaolack-TXS is the deterministic transaction scheduler of an OLTP accelerator. Each transaction
declares up to four 64-bit keys for read or write; the block queues every key on a lock list in one
of eight banks, in arrival order, and dispatches the transaction to the engine fabric once it holds
all of its keys. The memory controllers' 512-bit record-read bus passes through it. It is built in
ASAP7 for a 900 MHz engine clock as a top level, `txs_top`, holding eight copies of one hardened bank
partition, `txs_bank`, with eight 1R1W register-file macros in each bank (64 in all).

![The routed top of release 1.6: two rows of four banks about the spine, record-bus strips at both ends](doc/images/txs_top_release_1_6.png)

Release 1.5's routed top: [doc/images/txs_top_release_1_5.png](doc/images/txs_top_release_1_5.png). Release 1.4's routed top: [doc/images/txs_top_release_1_4.png](doc/images/txs_top_release_1_4.png). Release 1.4's top at its detailed route: [doc/images/txs_top_15e7cd1_detail_route.png](doc/images/txs_top_15e7cd1_detail_route.png). The routed top of 7f35d2d: [doc/images/txs_top_7f35d2d.png](doc/images/txs_top_7f35d2d.png). The routed top of 0a49d5b: [doc/images/txs_top_0a49d5b.png](doc/images/txs_top_0a49d5b.png). The routed top of dce249d: [doc/images/txs_top_dce249d.png](doc/images/txs_top_dce249d.png). Release 1.0's routed top: [doc/images/txs_top_release.png](doc/images/txs_top_release.png). The bank alone, placed and routed: [doc/images/txs_bank_placed.png](doc/images/txs_bank_placed.png), [doc/images/txs_bank_routed.png](doc/images/txs_bank_routed.png).

## Status

The design is not signed off. The last layout that `make signoff` built to its end is 4104974's, whose top misses
setup at SS in sign-off by 17.1 ps, from `dsp_ready` into the pick ([record](runs/clean_4104974.rst)). The dispatch
port has a skid entry behind its dispatch register since 5848060, so the load of a pick no longer depends on
`dsp_ready` (interface specification, Dispatch). Setup repair while the global router is incremental never
removes a buffer since 0032699, since OpenROAD's router stops at GRT-0703 when it joins the two nets' routes there
(doc/flow.rst, Routing ECO). `make signoff` of 0032699 from a clean checkout into an empty build folder
([record](runs/clean_0032699.rst)) built the bank to GDS and the top into its timing ECO, whose first round passed the repairs where f89371e's had
stopped at GRT-0703, before the session's time ran out; no timing ECO result on routed wires, final stage, stream
or sign-off of the top exists on this RTL.

- The top after the routing ECO's three rounds, on its routed wires at SS: setup -60.1 ps (the completion keys'
  input captures, `cmp_key[157]` into `completion.hash[2].key_hash.key[29]`, and `completion.held_slot[2]` into
  `completion.lane_sent.lane_valid[3]`), hold -9.9 ps, 11 slew misses and 32 router violations; its first round had
  left -322.0 ps on those inputs' hold buffer chains.
- The bank of that build gives SIGNOFF PASS (29 passed) in a sign-off run of its own: setup +25.0 ps at SS, hold
  +4.4 ps at FF, 45.38 mW, 14,629 cells at synthesis.
- The last sign-off of the top is `make signoff` of 4104974 from a clean checkout: -17.1 ps of setup at SS from
  `dsp_ready` into `dispatch.pick.all_prefix.request[7]` ([record](runs/clean_4104974.rst)), the path that the
  skid entry removes. signoff/pending lists the top's setup at SS with the routing ECO's figure above.
- [Release 1.6](runs/release_1_6.rst) gave SIGNOFF OPEN at the top, setup +4.1 ps at SS and routing alone open, on
  timing ECO rounds run by hand one by one at d766174, a9f96c1 and 8d742cc on databases that earlier rounds had
  left; `make signoff` does not build that layout, and its figures below are of that database.
- On release 1.6's database flat timing passes (setup +17.5 ps at SS, hold +1.4 ps at FF) and so do the own checks:
  scan flush (both levels), utilization (top 25.0%), SLVT (top 4.1% of cells), clock tree (top port registers within
  53.9 ps of the mean at SS alone, limit 55.6), the IR sum (1.615%) and the bank master check.
- The routed top of release 1.6 is drawn above.

Every figure that touches the register-file macros rests on their typical-only model and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| engine clock at SS, 5% OCV, 35 ps setup uncertainty, bank | 1,111 ps | +25.0 ps in sign-off (func, SS), SIGNOFF PASS, on the bank of 0032699's clean build ([record](runs/clean_0032699.rst)); +37.1 ps and PASS on the clean rebuild of 4104974 ([record](runs/clean_4104974.rst)); +28.9 ps on release 1.4's bank; +21.7 ps and PASS at the release bars on release 1.0 | [release 1.4](runs/release_1_4.rst), top at a5a3e10; [release 1.0](runs/release_1_0.rst), commit 7fc51ba |
| engine clock at SS, top | 1,111 ps | 0032699: -60.1 ps after the routing ECO on its routed wires (`cmp_key[157]` into the completion's hash key), no sign-off run; f89371e: -14.4 ps after the routing ECO on its routed wires (`window.ring_head[5]`), no sign-off run; 4104974: -17.1 ps in `make signoff` from a clean checkout (`dsp_ready` into `dispatch.pick.all_prefix.request[7]`, 3 endpoints); release 1.6's hand-run rounds: +4.1 ps in sign-off; flat: +17.5 ps on release 1.6 | [clean 0032699](runs/clean_0032699.rst); [skid entry](runs/dispatch_skid.rst); [clean 4104974](runs/clean_4104974.rst); [release 1.6](runs/release_1_6.rst), timing ECO round 3 at 8d742cc; [flat timing](runs/flat_timing.rst) |
| hold, 8 ps uncertainty, every corner and mode | no negative slack | bank +4.4 ps (FF) on 0032699's clean build, +4.8 ps on the clean rebuild of 4104974; top at 0032699 after the routing ECO -9.9 ps, at f89371e after the routing ECO -10.3 ps, no sign-off run; top, release 1.6's hand-run rounds: +1.7 ps (FF), +8.1 ps (SS), shift as func; flat: +1.4 ps (FF, `cmp_key[40]`), every bank port group met | [release 1.6](runs/release_1_6.rst), timing ECO round 3 at 8d742cc |
| completion to dependent dispatch, keys in distinct banks | at most 9 cycles | 9 | bench `+test=round_trip` |
| sustained dispatches, four uniform keys | at least 500 per 1,000 cycles | 592 | bench `+test=workload`, [release 1.0](runs/release_1_0.rst) |
| record-bus latency, every lane | equal, at most 7 | 6 on every lane | bench `+test=record_bus` |
| four grants to one slot in one cycle | absorbed | absorbed (RTL assertion, bench case) | bench `+test=round_trip` |
| cells, bank | planned 21,000 | 13,338 at synthesis, buffers and ties aside; 15,287 placed | [bank, second route](runs/bank_route_2.rst) |
| cells, top without banks | planned 18,000 | 29,786 at first synthesis, buffers and ties aside | [plan](doc/plan.rst), size at first synthesis |
| SLVT share | at most 25% | routed top 4.1% of its cells (3.4% of their area), bank 0% (PASS) | `make check-vt-share`, [release 1.6](runs/release_1_6.rst) |
| static IR drop | 0.8% bank, 2.2% top, 3% summed | bank 0.756%; top 0.860%; sum 1.615% PASS (`make check-ir-total`); estimates | [release 1.6](runs/release_1_6.rst) |
| power, bank | none stated | 45.35 mW, most of it the register files at their Liberty view's 4.97 mW each (estimate); top 387.4 mW with its eight banks | [release 1.6](runs/release_1_6.rst) |
| clock tree, bank | sign-off: 60 ps slew at TT, port registers within 55.6 ps of the mean (5% of the period) | bank: clock slew 34.8 ps at TT, port registers within 19.2 ps of the mean at SS; top: clock slew 56.2 ps at TT, port registers within 42.4 ps of the mean at SS in sign-off (53.9 ps in the own check), mean arrival 654.8 ps, skew 117.0 ps | [release 1.6](runs/release_1_6.rst) |
| floorplan | bank about 2.5:1 at 52%; channels at most 12 um | bank die 143.964 x 58.912 um (2.44:1), 54.1% of the core (band 51.7 to 54.5%); top die 627.804 x 162.592 um, own cells and taps 25.0% of the core less the banks (limit 45%, fifth route), channels 11.556 um, spine 44.704 um, end strips 8.64 um; outlines frozen with the RTL | [plan, RTL freeze](doc/plan.rst), [first make signoff](runs/release_1.rst) |
| scan shift at 10 ns, full scan | every flop but synchronizers | bank: 2 chains of 1,119; top: 16 chains of 1,692 or 1,693 through the banks; both flushed at gate level on the routed netlists | `make scan-flush`, [make signoff of 0a49d5b](runs/release_1_2.rst), commit 0a49d5b |
| coverage | 90% of lines and branches | 100% at both levels | `make coverage` |

## Closed and open

Closed: interface specification, plan, bank chapter and review table (doc/); Python reference model
(model/, 56 tests); Murphi models of the spine-bank messages and of the bank pipeline (`make model`,
outside CI); RTL of both levels; the self-checking bench (twelve runs, two of which also test a second
bank at its own ports); constraints in func and shift at both levels; the flow from synthesis to GDS at
both levels; coverage, the four-state X check, the access strobe probe on the RTL and the gate-level scan flush.

Mutants: the top's bench catches 29 to 30 of 30 mutants and 18 of 20 in control logic; at the bank
level the top's tests and the bank tests at the bank's own ports, all runs of the design's own bench,
catch 27 of 30 (bar 26) and 18 of 20 (bar 14), which a release counts as well. The survivors are listed
with their reasons in doc/verification.rst (Mutants).

Open, with its figure in signoff/pending, at the top: setup at SS (-60.1 ps after the routing ECO of 0032699's
clean build, on its routed wires, with no timing ECO result yet), and, on the build of release 1.6, 3 routing findings (M3
spacing of `_04252_` to `u_bank_3`'s outline; M4 spacing between the ports `ing_key[38]` and `ing_key[63]`). The
bank's ports were rebudgeted once ([first make signoff](runs/release_1.rst)).

Two ECO scripts stay in the tree outside the chain and CI, for the layouts that they were written on:
`make top-final-eco` (flow/txs_top/final_eco.tcl with its trims) runs at commit 4e91c6f on the routed top of
7f35d2d ([trial](runs/top_final_eco.rst)), and `make top-route-fix` (flow/txs_top/route_fix.tcl) at commit
9fc18d2 on release 1.6's timing ECO database ([release 1.6](runs/release_1_6.rst)). Neither is needed by the
layout that `make signoff` builds now.

The RTL is frozen but for the completion port's skid buffer, the stops' kept slot registers, the credit counter's
last-select form, the window's grant predecode, the configuration engine's edge synchronizer and the dispatch
port's skid entry, each with its reason in the run record or the commit. The target `make signoff` last ran to
its end from a clean checkout of 4104974 (top setup -17.1 ps at SS); from a clean checkout of 0032699 it reached
the top's timing ECO (above).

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
| `make bank-gds`, `make top-gds` | each level to GDS (`bank-place`, `bank-clock-tree`, `bank-global-route`, `bank-detail-route`, `bank-final` and the `top-` ones, `top-timing-eco` and `top-route-fix` among them, stop earlier); a stage reruns only when the content of its inputs changes |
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
