# the README's test command: make test
PYTEST ?= /usr/bin/python3 -m pytest
SIGNOFF_CORES ?= 4

.PHONY: test test-verif test-lock test-model test-function test-function-bank test-function-top test-flow test-early \
	test-early-bank test-early-top

# the two levels' function checks, coverage, the X check, the access strobe probe and the bank's flow run side by side
test: test-lock test-model
	$(MAKE) -j 4 test-function-bank test-function-top test-flow test-verif
	$(MAKE) test-early

# the two probe builds take 4 threads each, so they run one after the other
test-verif:
	$(MAKE) xcheck xcheck-bad
	$(MAKE) -j 1 access-probe access-probe-bad
	$(MAKE) coverage

test-lock:
	signoff lock

test-model:
	$(PYTEST) -q -p no:cacheprovider tests

test-function: test-function-bank test-function-top

test-function-bank:
	signoff run signoff/txs_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/ci/function/txs_bank

test-function-top:
	signoff run signoff/txs_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/ci/function/txs_top

test-flow:
	$(MAKE) ci-flow

test-early: test-early-bank test-early-top

test-early-bank:
	signoff run signoff/txs_bank.toml -j $(SIGNOFF_CORES) --early build/txs_bank/global_place.odb --out build/ci/early/txs_bank

# the top is not placed in CI: its early run reads the synthesized netlist, which needs the views of the placed bank
test-early-top:
	$(MAKE) top-views top-synth BANK_VIEW_STAGE=detail_place
	signoff run signoff/txs_top.toml -j $(SIGNOFF_CORES) --early build/txs_top/synth.v --out build/ci/early/txs_top
