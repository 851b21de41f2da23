# Kaolack-TXS

Kaolack-TXS is the deterministic transaction scheduler of an OLTP accelerator. Each transaction
declares up to four 64-bit keys for read or write; the block queues every key on a lock list in one
of eight banks, in arrival order, and dispatches the transaction to the engine fabric once it holds
all of its keys. The memory controllers' 512-bit record-read bus passes through it. It is built in
ASAP7 for a 900 MHz engine clock as a top level, `txs_top`, holding eight copies of one hardened bank
partition, `txs_bank`, with eight 1R1W register-file macros in each bank (64 in all).

![The routed top of the first make signoff run: two rows of four banks about the spine, record-bus strips at both ends](doc/images/txs_top_routed.png)

The top at global route of an earlier run: [doc/images/txs_top_global_route.png](doc/images/txs_top_global_route.png). The bank alone, placed and routed: [doc/images/txs_bank_placed.png](doc/images/txs_bank_placed.png), [doc/images/txs_bank_routed.png](doc/images/txs_bank_routed.png).

## Status

The design is not signed off. The RTL of both levels is frozen (see [plan, RTL freeze](doc/plan.rst)).
`make signoff` has run once from a clean checkout ([first make signoff](runs/release_1.rst), commit
0a69a51): both levels from synthesis to GDS, the sign-off command at both levels in func and shift,
then the scan flushes, flat timing and the own checks. The bank, with its port budgets rebudgeted
once from the fourth top's flat timing, ends SIGNOFF FAIL with 23 checks passed: setup +30.2 ps at SS
and hold +4.0 ps at FF, DRC and LVS clean, no router violation; failed are clock slew (78.6 ps at TT
on 6 pins of one leaf cluster that missed in an earlier run too) and one slew pin 0.06 ps over its
limit, both now pending rows, and the mutant score stays open. The top ends SIGNOFF FAIL with 20
checks passed; failed are levels (the bank's verdict) and the record (its pending row, now removed);
open are slack (setup -82.2 ps at SS on 39 endpoints, hold -24.5 ps at FF on 283), electrical (89
slew pins, the test-mode net), clocks (port skew 242.1 ps, 1,079 port registers over at SS; clock
slew 82.5 ps on 10 pins), LVS (1 short at the east edge's port pins), routing (145 violations, 128
on one net that the global router takes through a bank), DRC (7 markers on the deck's sample) and IR
drop (7.6% against 2%, at the banks' centre nodes, where the check loads each bank's power).
Flat timing of the whole design reads -110.6 ps of setup at SS and -25.2 ps of hold at FF, both at
the bank ports of `spine_in` in the eastern banks, which the rebudget mended for `spine_out` but
not there. Every figure that touches the register-file macros rests on their typical-only model and is
an estimate.

| target | limit | measured | run |
|---|---|---|---|
| engine clock at SS, 5% OCV, 35 ps setup uncertainty, bank | 1,111 ps | +30.2 ps in sign-off (func, SS) | [first make signoff](runs/release_1.rst) |
| engine clock at SS, top | 1,111 ps | -82.2 ps in sign-off (func, SS, 39 endpoints); flat -110.6 ps (spine_in at u_bank_3) | [first make signoff](runs/release_1.rst) |
| hold, 8 ps uncertainty, every corner and mode | no negative slack | bank +4.0 ps (FF); top -24.5 ps (FF, both modes, 283 endpoints), removal -7.7 ps (shift, cfg_rst_n); flat: bank ports -25.2 ps (FF, spine_in at u_bank_7) | [first make signoff](runs/release_1.rst) |
| completion to dependent dispatch, keys in distinct banks | at most 9 cycles | 9 | bench `+test=round_trip` |
| sustained dispatches, four uniform keys | at least 500 per 1,000 cycles | 586 | bench `+test=workload`, [first make signoff](runs/release_1.rst) |
| record-bus latency, every lane | equal, at most 7 | 6 on every lane | bench `+test=record_bus` |
| four grants to one slot in one cycle | absorbed | absorbed (RTL assertion, bench case) | bench `+test=round_trip` |
| cells, bank | planned 21,000 | 13,338 at synthesis, buffers and ties aside; 15,287 placed | [bank, second route](runs/bank_route_2.rst) |
| cells, top without banks | planned 18,000 | 29,786 at first synthesis, buffers and ties aside | [plan](doc/plan.rst), size at first synthesis |
| SLVT share | at most 25% | routed top 3.6%, whole design 1.0% (bank 0%) | `make check-vt-share`, [first make signoff](runs/release_1.rst) |
| static IR drop | 0.8% bank, 2.2% top, 3% summed | bank 0.93% with 2 mW added to each register file, about 0.69% without (estimate); top 7.25% VDD, 7.59% VSS at the banks' centre nodes, where the check loads each bank's power; the top's own cells 2.7% (fourth run); estimates | [first make signoff](runs/release_1.rst) |
| power, bank | none stated | about 45.3 mW, 39.8 of it the register files at their Liberty view's 4.97 mW each: 61.3 mW less the 2 mW then added to each (estimate) | [first make signoff](runs/release_1.rst) |
| clock tree, bank | sign-off: 60 ps slew at TT, port registers within 55.6 ps of the mean (5% of the period) | clock slew 78.6 ps at TT on 6 pins (fails); port registers up to 31.8 ps at SS (passes in sign-off and the own check); insertion 216 ps, skew 41 ps | [first make signoff](runs/release_1.rst) |
| floorplan | bank about 2.5:1 at 52%; channels at most 12 um | bank die 143.964 x 58.912 um (2.44:1), 54.1% of the core (band 51.7 to 54.5%); top die 627.804 x 162.592 um, own cells and taps 24.1% of the core less the banks (limit 45%), channels 11.556 um, spine 44.704 um, end strips 8.64 um; outlines frozen with the RTL | [plan, RTL freeze](doc/plan.rst), [first make signoff](runs/release_1.rst) |
| scan shift at 10 ns, full scan | every flop but synchronizers | bank: 2 chains of 1,119; top: 16 chains of 1,664 or 1,665 through the banks, 26,638 flops; both flushed at gate level on the routed netlists | `make scan-flush`, [first make signoff](runs/release_1.rst) |
| coverage | 90% of lines and branches | 100% at both levels | `make coverage` |

## Closed and open

Closed: interface specification, plan, bank chapter and review table (doc/); Python reference model
(model/, 52 tests); Murphi models of the spine-bank messages and of the bank pipeline (`make model`,
outside CI); RTL of both levels; the self-checking bench (twelve runs) and the bank-level bench (two
runs); constraints in func and shift at both levels; the flow from synthesis to GDS at both levels;
coverage, the four-state X check and the gate-level scan flush.

Mutants: the top's bench catches 29 to 30 of 30 mutants and 18 of 20 in control logic; at the bank
level the top's bench and a bank-level bench at the bank's own ports catch 27 of 30 (bar 26) and 18
of 20 (bar 14). The bank-level bench counts in ordinary runs but not in a release run, where the
bank's figure stays 25 of 30, under the bar. The survivors are listed with their reasons in
doc/verification.rst (Mutants).

Open, each with its figure in signoff/pending: the top's routing to zero violations (one net through a
bank, the east edge's port pins), its routing ECO (repairs and detours, which stop the router at
DRT-0206 on the east edge's port nets, so that the stage passes the routed top on unchanged), setup
and hold at the top and at the bank ports in flat timing, the slew on the test-mode net, the port
skew and clock slew misses at both levels, the top's IR drop at the banks, the own clock-tree check
and the summed IR drop. The bank's ports were rebudgeted once
([first make signoff](runs/release_1.rst)); `make signoff` has run from a clean checkout; the RTL is
frozen.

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
