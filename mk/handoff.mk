# make handoff: the views that chip integration takes, copied into build/handoff and read back, with MANIFEST
# HANDOFF_BUILD=FOLDER hands off the results that lie in another build folder as they are, and runs no flow stage
HANDOFF_BUILD ?= build
HANDOFF_OUT ?= build/handoff
HANDOFF_FLOW := $(if $(filter build build/,$(HANDOFF_BUILD)),bank-gds top-gds top-views)

.PHONY: handoff handoff-bad

handoff: $(HANDOFF_FLOW)
	python3 flow/scripts/handoff.py --build $(HANDOFF_BUILD) --out $(HANDOFF_OUT)

# a planted hand-off: a LEF without the macro, an empty Liberty file and every other view missing
handoff-bad:
	@rm -rf build/handoff_bad
	@mkdir -p build/handoff_bad
	@cp -r tests/cases/handoff_bad/. build/handoff_bad/
	$(call expect_failure,handoff_planted,python3 flow/scripts/handoff.py --check build/handoff_bad,lef/txs_bank.lef: no macro txs_bank)
	@grep -q 'FAIL lib/txs_bank_SS.lib: empty' $(CHECKS_OUT)/bad/handoff_planted.txt \
		&& grep -q 'FAIL gds/txs_top.gds: missing' $(CHECKS_OUT)/bad/handoff_planted.txt \
		&& grep -q 'FAIL verilog/txs_bank.v: missing' $(CHECKS_OUT)/bad/handoff_planted.txt \
		|| { echo "handoff-bad: a planted fault went unreported"; exit 1; }
	@echo "handoff-bad: failed as it should"
