# Kaolack-TXS

Kaolack-TXS is the deterministic transaction scheduler of an OLTP accelerator. Each transaction
declares up to four 64-bit keys for read or write; the block queues every key on a lock list in one
of eight banks, in arrival order, and dispatches the transaction to the engine fabric once it holds
all of its keys. The memory controllers' 512-bit record-read bus passes through it. It is built in
ASAP7 for a 900 MHz engine clock as a top level, `txs_top`, holding eight copies of one hardened bank
partition, `txs_bank`, with eight 1R1W register-file macros in each bank (64 in all).

![The placed top: two rows of four banks about the spine, record-bus strips at both ends](doc/images/txs_top_global_place.png)

The bank alone, placed: [doc/images/txs_bank_placed.png](doc/images/txs_bank_placed.png).

## Status

The design is not signed off. The RTL, testbench, models and constraints of both levels are complete,
the bank is placed within its timing target, and the top is placed on its designed floorplan but
misses its placed-timing target by 27.6 ps (-82.6 ps against -55 ps,
[top, third placement](runs/top_place_3.rst)). Clock trees, routing, GDS and the full sign-off run
are the next work. Placed timing uses ideal clocks and the typical-only SRAM model with a 10% derate,
so every placed figure is an estimate. The bench figures hold on the RTL of commit bcfbeba, the top's
placement comes from the RTL of commit bcfbeba as well, and
the bank's placement from commit d53168f (the bank's RTL and flow settings are unchanged since).

| target | limit | measured | run |
|---|---|---|---|
| engine clock at SS, 5% OCV, 35 ps setup uncertainty, bank | 1,111 ps, WNS within -55 ps at placement | WNS +46.7 ps, TNS 0 | [bank placement](runs/bank_place.rst) |
| engine clock at SS, top | as above | WNS -82.6 ps, TNS -1,434 ps after detailed placement (27.6 ps short, listed in signoff/pending) | [top, third placement](runs/top_place_3.rst) |
| hold at FF, 8 ps uncertainty | no negative slack | -9.2 ps before the clock tree (bank) | [bank placement](runs/bank_place.rst) |
| completion to dependent dispatch, keys in distinct banks | at most 9 cycles | 9 | bench `+test=round_trip` |
| sustained dispatches, four uniform keys | at least 500 per 1,000 cycles | 580 | bench `+test=workload` |
| record-bus latency, every lane | equal, at most 7 | 6 on every lane | bench `+test=record_bus` |
| four grants to one slot in one cycle | absorbed | absorbed (RTL assertion, bench case) | bench `+test=round_trip` |
| cells, bank | planned 21,000 | 13,338 at first synthesis, buffers and ties aside | [bank placement](runs/bank_place.rst) |
| cells, top without banks | planned 18,000 | 29,786 at first synthesis, buffers and ties aside | [plan](doc/plan.rst), size at first synthesis |
| SLVT share | at most 25% | 0% in the placed bank | [bank placement](runs/bank_place.rst) |
| static IR drop | 1.0% bank, 2.0% top | not yet run | |
| floorplan | bank about 2.5:1 at 52%; channels at most 12 um | bank die 143.964 x 58.912 um (2.44:1), 53.1% placed; top die 627.804 x 162.592 um, channels 11.556 um, spine 44.704 um, end strips 8.64 um; spine M4 and M6 use at most 52.9% | [floorplan](doc/floorplan.rst), [top, second placement](runs/top_place_2.rst) |
| scan shift at 10 ns, full scan | every flop but synchronizers | bank: 2 chains of 1,119 scan flops; top: 16 chains through the banks, stitched by location | [flow](doc/flow.rst) |

## Closed and open

Closed: interface specification, plan, bank chapter and review table (doc/); Python reference model
(model/, 52 tests); Murphi models of the spine-bank messages and of the bank pipeline (`make model`,
outside CI); RTL of both levels; the twelve-run self-checking bench; constraints in func and shift
at both levels; synthesis, scan flop swap, floorplan, power grid and placement of both levels.

Mutants: the top's bench catches 30 of 30 mutants and 18 of 20 in control logic; at the bank level
24 of 30 (bar 26) and 17 of 20. The six bank survivors that no test derived from the specification
can reach are listed with their reasons in signoff/pending.

Open: the top's placed timing, clock trees, routing, GDS and views, flat timing, power and IR drop,
coverage, the scan-shift simulation and the full sign-off. Each open item with its figure stands in
signoff/pending.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs a
level off. It also uses Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, Python 3 with pytest, rumur and a C compiler for the models, and the ASAP7 platform
of OpenROAD-flow-scripts where it is installed (`$FLOW_HOME/platforms/asap7`).

## Use

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: lock check, model tests, `signoff run --only lock,design,bench` at both levels, the bank's flow through global placement with its checks, and `signoff run --early` |
| `make model` | the Murphi models, each under five minutes (not in CI) |
| `make bank-place`, `make top-place` | each level through detailed placement; a stage reruns only when the content of its inputs changes |
| `signoff run signoff/txs_bank.toml`, `signoff run signoff/txs_top.toml` | the sign-off of each level (the full run needs the routed layout, which is not built yet) |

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
