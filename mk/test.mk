# the README's test command: make test
PYTEST ?= /usr/bin/python3 -m pytest
SIGNOFF_CORES ?= 8

.PHONY: test test-lock test-model test-function test-flow test-early

test: test-lock test-model test-function test-flow test-early

test-lock:
	signoff lock

test-model:
	$(PYTEST) -q -p no:cacheprovider tests

test-function:
	signoff run signoff/txs_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/ci/function/txs_bank
	signoff run signoff/txs_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/ci/function/txs_top

test-flow:
	$(MAKE) ci-flow

test-early: test-flow
	signoff run signoff/txs_bank.toml -j $(SIGNOFF_CORES) --early build/txs_bank/global_place.odb --out build/ci/early/txs_bank
