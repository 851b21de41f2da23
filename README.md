# Kaolack-TXS

Kaolack-TXS is the deterministic transaction scheduler of an OLTP accelerator. Each transaction
declares up to four 64-bit keys for read or write; the block queues every key on a lock list in one
of eight banks, in arrival order, and dispatches the transaction to the engine fabric once it holds
all of its keys. The memory controllers' 512-bit record-read bus passes through it. It is built in
ASAP7 for a 900 MHz engine clock as a top level, `txs_top`, holding eight copies of one hardened bank
partition, `txs_bank`, with eight 1R1W register-file macros in each bank (64 in all).

![The routed top of the fourth run: two rows of four banks about the spine, record-bus strips at both ends](doc/images/txs_top_routed.png)

The top at global route of an earlier run: [doc/images/txs_top_global_route.png](doc/images/txs_top_global_route.png). The bank alone, placed and routed: [doc/images/txs_bank_placed.png](doc/images/txs_bank_placed.png), [doc/images/txs_bank_routed.png](doc/images/txs_bank_routed.png).

## Status

The design is not signed off. The bank partition is routed to GDS and signed off in full five
times; its fifth run ([bank, fifth route](runs/bank_route_5.rst)), the fourth run's flow rebuilt from an
empty build, ends SIGNOFF OPEN with 27 checks passed, setup and hold in both modes at every corner
(+26.3 ps at SS, +5.0 ps at FF), clocks, electrical, gate-level runs, DRC, LVS and the record among them;
open is the mutant score. Clock slew at TT (53.3 ps against 60) passes on this route, though the leaf cluster
that missed by 3.7 ps in the fourth run is unchanged. The top is routed to GDS a second time
([top, fourth run](runs/top_route_4.rst)), with its routing ECO passed through, and signed off in both
modes with DRC run apart: 21 checks pass, among them bench, coverage, mutants, gate-level runs,
equivalence, structure, crossings, grid, power and the constraints' checks; open are slack (setup
-77.0 ps at SS on 223 endpoints, hold -24.8 ps at FF on 124), electrical (161 pins over the slew limit,
on the test-mode and tie nets), clocks (one port register 210.8 ps early, clock slew 92.8 ps on 10
pins), LVS (3 shorts), routing (157 violations, 128 of them on one net that the global router took
through a bank), DRC (15 markers on the deck's sample), IR drop (7.6% against 2%), the bank level's
mutant score and the record. Flat timing of the whole design reads -48.5 ps of setup at SS and hold
misses at FF down to -15.5 ps at the bank ports. `make signoff`
has rebuilt the bank to GDS and the top to global route from a clean checkout, not yet to the sign-off
command. Every figure that
touches the register-file macros rests on their typical-only model and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| engine clock at SS, 5% OCV, 35 ps setup uncertainty, bank | 1,111 ps | +26.3 ps in sign-off (func, SS) | [bank, fifth route](runs/bank_route_5.rst) |
| engine clock at SS, top | 1,111 ps | -77.0 ps in sign-off (func, SS, 223 endpoints); flat -48.5 ps | [top, fourth run](runs/top_route_4.rst) |
| hold, 8 ps uncertainty, every corner and mode | no negative slack | bank +5.0 ps (FF); top -24.8 ps (FF, both modes), removal -7.5 ps (shift, cfg_rst_n); flat: bank ports -15.5 ps (FF) | [bank, fifth route](runs/bank_route_5.rst), [top, fourth run](runs/top_route_4.rst) |
| completion to dependent dispatch, keys in distinct banks | at most 9 cycles | 9 | bench `+test=round_trip` |
| sustained dispatches, four uniform keys | at least 500 per 1,000 cycles | 580 | bench `+test=workload` |
| record-bus latency, every lane | equal, at most 7 | 6 on every lane | bench `+test=record_bus` |
| four grants to one slot in one cycle | absorbed | absorbed (RTL assertion, bench case) | bench `+test=round_trip` |
| cells, bank | planned 21,000 | 13,338 at synthesis, buffers and ties aside; 15,287 placed | [bank, second route](runs/bank_route_2.rst) |
| cells, top without banks | planned 18,000 | 29,786 at first synthesis, buffers and ties aside | [plan](doc/plan.rst), size at first synthesis |
| SLVT share | at most 25% | routed top 3.4%, whole design 0.9% of 169,426 cells (bank 0%) | `make check-vt-share` on the routed levels, [top, fourth run](runs/top_route_4.rst) |
| static IR drop | 1.0% bank, 2.0% top | bank 0.93% (estimate); top 7.2% VDD, 7.6% VSS (over the upper banks; estimate) | [bank, fifth route](runs/bank_route_5.rst), [top, fourth run](runs/top_route_4.rst) |
| power, bank | none stated | 61.3 mW, 55.8 of it the macros (estimate) | [bank, second route](runs/bank_route_2.rst) |
| clock tree, bank | sign-off: 60 ps slew at TT, port registers within 30 ps of the mean | 53.3 ps; sign-off's port skew 38.2 ps at SS (its limit 55.6 ps), own check 38.2 ps at SS (fails, limit 30); insertion 215 ps, skew 47 ps | [bank, fifth route](runs/bank_route_5.rst) |
| floorplan | bank about 2.5:1 at 52%; channels at most 12 um | bank die 143.964 x 58.912 um (2.44:1), 54.0% of the core; top die 627.804 x 162.592 um, channels 11.556 um, spine 44.704 um, end strips 8.64 um | [floorplan](doc/floorplan.rst), [top, second placement](runs/top_place_2.rst) |
| scan shift at 10 ns, full scan | every flop but synchronizers | bank: 2 chains of 1,119; top: 16 chains of 1,664 or 1,665 through the banks, 26,635 flops; both flushed at gate level on the routed netlists | `make scan-flush`, [top, fourth run](runs/top_route_4.rst) |
| coverage | 90% of lines and branches | 100% at both levels | `make coverage` |

## Closed and open

Closed: interface specification, plan, bank chapter and review table (doc/); Python reference model
(model/, 52 tests); Murphi models of the spine-bank messages and of the bank pipeline (`make model`,
outside CI); RTL of both levels; the self-checking bench (twelve runs); constraints in func and shift at
both levels; the flow from synthesis to GDS at both levels; coverage, the four-state X check and the
gate-level scan flush.

Mutants: the top's bench catches 29 to 30 of 30 mutants and 18 of 20 in control logic; at the bank
level 25 of 30 (bar 26) and 17 of 20. The bank survivors that no test derived from the specification
can reach are listed with their reasons in signoff/pending and doc/verification.rst (Mutants).

Open, each with its figure in signoff/pending: the top's routing to zero violations (one net through a
bank, the east edge's port pins), its routing ECO (repairs and the detours round the banks, which stopped
the router on the fourth run), setup and hold at the top and at the bank ports in flat timing, the slew on
the test-mode and tie nets, the port register and clock slew misses at the top, the top's IR drop over the
banks, its utilization with the banks counted and the own clock-tree check; the bank port rebudget, computed
from the first flat run but not yet applied ([top, third clock tree and first GDS](runs/top_route_3.rst));
`make signoff` through to the sign-off command from a clean checkout; and the RTL freeze, which waits for all
of these.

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
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the project's own checks: scan flush, flat timing, utilization, SLVT share, clock tree and the summed IR drop, each also seen to fail on a planted input |
| `make scan-flush`, `make xcheck`, `make coverage` | the gate-level scan flush, the four-state X check and the coverage run alone |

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
