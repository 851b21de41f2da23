# Kaolack-TXS

Kaolack-TXS is the deterministic transaction scheduler of an OLTP accelerator. Each transaction
declares up to four 64-bit keys for read or write; the block queues every key on a lock list in one
of eight banks, in arrival order, and dispatches the transaction to the engine fabric once it holds
all of its keys. The memory controllers' 512-bit record-read bus passes through it. It is built in
ASAP7 for a 900 MHz engine clock as a top level, `txs_top`, holding eight copies of one hardened bank
partition, `txs_bank`, with eight 1R1W register-file macros in each bank (64 in all).

![The routed top of release 1.0: two rows of four banks about the spine, record-bus strips at both ends](doc/images/txs_top_release.png)

The top at global route of an earlier run: [doc/images/txs_top_global_route.png](doc/images/txs_top_global_route.png). The bank alone, placed and routed: [doc/images/txs_bank_placed.png](doc/images/txs_bank_placed.png), [doc/images/txs_bank_routed.png](doc/images/txs_bank_routed.png).

## Status

The design is not signed off. Release 1.0 (commit 7fc51ba, [release 1.0](runs/release_1_0.rst)) rebuilt both
levels from a fresh clone.

- The bank gives SIGNOFF PASS in sign-off and at the release bars (`signoff run --release`): setup +21.7 ps at
  SS, hold +4.6 ps at FF, clock slew 28.1 ps at TT, IR drop 0.748% against its 0.8% share, DRC, LVS and routing
  clean, 27 of 30 mutants caught with the bank tests now in the main bench.
- The top's routing ECO did not end within the session (its router restarted after a pin lost its access
  point, and began again at 55,934 violations), and was stopped. The top was therefore signed off from its
  detailed route's database, as the fifth route was: SIGNOFF FAIL, 19 checks passed, `levels` among them
  on the bank's PASS.
- The top's misses: setup -117.1 ps at SS on 87 endpoints (the held slot's 128-way look-up ahead of the
  completion's accept; the fifth route's release credit path now meets); hold -32.3 ps at FF on 298 endpoints;
  69 slew pins at SS on `test_mode`'s net to the window's gates; clock slew 68.2 ps at TT on 5 pins; 4 LVS shorts
  and 51 routing violations, most in the crowded spine at x 550 to 600 um, where the detailed router left 65 for
  the ECO; 7 DRC markers there; IR 3.10% on VDD and 3.37% on VSS against 2.2% (the fifth route's grid).
  `gatesim`, `size` and `equiv` failed only because the top's synthesis netlist was left out of the folder
  that the run read (run again with it, all three pass), and `record` because that run was made
  without `--record`. `make handoff` built and read back all 18 views.
- Flat timing meets setup at every bank instance and misses hold at FF by up to 18.9 ps (`spine_in` of
  `u_bank_7`). The bank-level and release-level results are in [release 1.0](runs/release_1_0.rst).

After the release, main carries two changes tried on the fifth route's placement to the detailed route and not
yet signed off ([top trial](runs/top_trial_6.rst), [top grid](runs/top_grid.rst)): each bank's clock feed runs
through repeaters, which held the banks' clock pins within 27 ps of the register mean on routed wires (the eastern
banks were 99 ps late) and took the hold cells from 6,782 to 2,243; and a top grid whose static IR drop on that
placement reads 0.86% on VDD and 0.67% on VSS (estimates, sign-off's own IR check on a what-if database). Every
figure that touches the register-file macros rests on their typical-only model and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| engine clock at SS, 5% OCV, 35 ps setup uncertainty, bank | 1,111 ps | +21.7 ps in sign-off (func, SS), SIGNOFF PASS at the release bars | [release 1.0](runs/release_1_0.rst), commit 7fc51ba |
| engine clock at SS, top | 1,111 ps | -117.1 ps in sign-off (func, SS, 87 endpoints), without the routing ECO; flat: every bank instance meets setup (spine_in +202.9 ps or more) | [release 1.0](runs/release_1_0.rst), commit 7fc51ba; [flat timing](runs/flat_timing.rst) |
| hold, 8 ps uncertainty, every corner and mode | no negative slack | bank +4.6 ps (FF); top -32.3 ps (FF, 298 endpoints), without the routing ECO, shift as func; flat: bank ports down to -18.9 ps (FF, spine_in at u_bank_7) | [release 1.0](runs/release_1_0.rst), commit 7fc51ba |
| completion to dependent dispatch, keys in distinct banks | at most 9 cycles | 9 | bench `+test=round_trip` |
| sustained dispatches, four uniform keys | at least 500 per 1,000 cycles | 592 | bench `+test=workload`, [release 1.0](runs/release_1_0.rst) |
| record-bus latency, every lane | equal, at most 7 | 6 on every lane | bench `+test=record_bus` |
| four grants to one slot in one cycle | absorbed | absorbed (RTL assertion, bench case) | bench `+test=round_trip` |
| cells, bank | planned 21,000 | 13,338 at synthesis, buffers and ties aside; 15,287 placed | [bank, second route](runs/bank_route_2.rst) |
| cells, top without banks | planned 18,000 | 29,786 at first synthesis, buffers and ties aside | [plan](doc/plan.rst), size at first synthesis |
| SLVT share | at most 25% | routed top 2.9%, bank 0%, whole design 0.8% | `make check-vt-share`, [release 1.0](runs/release_1_0.rst), commit 7fc51ba |
| static IR drop | 0.8% bank, 2.2% top, 3% summed | bank 0.748%; top 3.10% VDD (west end strip's corner), 3.37% VSS (u_bank_4's centre), sum 4.120%; the grid now on main 0.86% VDD and 0.67% VSS on the fifth route's placement, sum 1.61%; estimates | [release 1.0](runs/release_1_0.rst), commit 7fc51ba; [top grid](runs/top_grid.rst) |
| power, bank | none stated | 45.4 mW, 39.8 of it the register files at their Liberty view's 4.97 mW each (estimate) | [release 1.0](runs/release_1_0.rst), commit 7fc51ba |
| clock tree, bank | sign-off: 60 ps slew at TT, port registers within 55.6 ps of the mean (5% of the period) | clock slew 28.1 ps at TT; port registers within 16.6 ps of the mean; insertion 216.9 ps, skew 28.0 ps | [release 1.0](runs/release_1_0.rst), commit 7fc51ba |
| floorplan | bank about 2.5:1 at 52%; channels at most 12 um | bank die 143.964 x 58.912 um (2.44:1), 54.1% of the core (band 51.7 to 54.5%); top die 627.804 x 162.592 um, own cells and taps 25.0% of the core less the banks (limit 45%, fifth route), channels 11.556 um, spine 44.704 um, end strips 8.64 um; outlines frozen with the RTL | [plan, RTL freeze](doc/plan.rst), [first make signoff](runs/release_1.rst) |
| scan shift at 10 ns, full scan | every flop but synchronizers | bank: 2 chains of 1,119; top: 16 chains of 1,684 or 1,685 through the banks; both flushed at gate level on the routed netlists | `make scan-flush`, [release 1.0](runs/release_1_0.rst), commit 7fc51ba |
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

Open, each with its figure in signoff/pending, all at the top, on release 1.0's build: the routing ECO,
which did not end within the session (its router restarted at a pin without access point and began again
at 55,934 violations), so the hold misses (-32.3 ps at FF), 69 slew pins, 51 routing violations, 4 LVS shorts
and 7 DRC markers that it was to mend stand in sign-off; setup at the held slot's look-up ahead of the
completion's accept (-117.1 ps); clock slew on one leaf (68.2 ps at TT); IR drop (3.37% against 2.2%); and,
from those, the own clock-tree and IR-sum checks and flat timing's hold at the banks' ports. The grid and bank
clock feeds now on main address the IR drop and the banks' clock spread, on a trial to the detailed route only
([top trial](runs/top_trial_6.rst)). The bank's ports were rebudgeted once ([first make signoff](runs/release_1.rst));
the RTL is frozen but for the completion port's skid buffer, the stops' kept slot registers and the credit
counter's last-select form, each with its reason in the run record. The target `make signoff` ran once from a
clean checkout on earlier commits; for release 1.0 its layout targets ran from a fresh clone and its sign-off
steps by hand, and the top's `signoff run --release` is recorded only as far as
[release 1.0](runs/release_1_0.rst) says.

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
