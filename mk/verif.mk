SIGNOFF_CORES ?= 4
XCHECK = env FLOW_HOME=$(FLOW_HOME) python3 tb/xcheck/xcheck.py
ACCESS_PROBE = env FLOW_HOME=$(FLOW_HOME) python3 tb/access_probe.py

.PHONY: coverage coverage-txs_bank coverage-txs_top xcheck xcheck-bad access-probe access-probe-bad

# coverage at both levels; a run fails unless its verdict is PARTIAL or PASS
COVERAGE_CONFIG_txs_bank ?= signoff/txs_bank.toml
COVERAGE_CONFIG_txs_top ?= signoff/txs_top.toml

coverage: coverage-txs_bank coverage-txs_top

define coverage_rule
coverage-$(1):
	signoff run $$(COVERAGE_CONFIG_$(1)) -j $$(SIGNOFF_CORES) --only coverage --out build/ci/coverage/$(1)
	@python3 -c "import json, sys; verdict = json.load(open('build/ci/coverage/$(1)/report.json'))['verdict']; \
	  sys.exit(0 if verdict in ('PARTIAL', 'PASS') else 'coverage: $(1) gave ' + verdict)"
endef

$(foreach level,txs_bank txs_top,$(eval $(call coverage_rule,$(level))))

# four-state X check of both levels in Icarus
xcheck:
	$(XCHECK) --out build/ci/xcheck txs_top txs_bank

# the check must fail on a sweep unit whose done flag has no reset
xcheck-bad:
	$(XCHECK) --out build/ci/xcheck/bad --substitute rtl/bank/txs_bank_sweep.sv=tests/cases/xcheck_bad_sweep.sv \
	  --expect-fail "swept is unknown at cycle 1 after the release of rst_n" txs_bank

# configuration resets inside an access cycle on the top's RTL, with the access strobe probe bound
access-probe:
	$(ACCESS_PROBE) --out build/ci/access_probe/good

# the probe must fail on the engine whose access strobe takes the configuration reset's asynchronous assertion
access-probe-bad:
	$(ACCESS_PROBE) --out build/ci/access_probe/bad \
	  --substitute rtl/top/txs_config_engine.sv=tests/cases/access_probe_bad_engine.sv \
	  --expect-fail "access strobe of the configuration engine changed between clk edges"
