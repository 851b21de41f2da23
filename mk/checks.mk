# the project's own checks of the targets that sign-off does not measure, each with a target that must see it fail
# on a planted input; read by the Makefile and also given with -f, so it is read once
ifndef CHECKS_MK
CHECKS_MK := 1

FLOW_HOME ?= /opt/orfs/flow
CHECKS_OUT := build/checks
CHECK_ENV := env FLOW_HOME=$(FLOW_HOME)

# databases of both levels at the stage named here (CHECK_STAGE=detail_place, say, while the levels are not routed)
CHECK_STAGE ?= final
CHECK_BANK_DB ?= build/txs_bank/$(CHECK_STAGE).odb
CHECK_TOP_DB ?= build/txs_top/$(CHECK_STAGE).odb
# the specification's 52% as target:below:above, the points below for the outline's rounding to rows and sites, those
# above for the taps and 8% growth of the scan netlist's cells (plan, Floorplan)
BANK_UTILIZATION ?= 52:0.3:2.5
CHANNEL_LIMIT ?= 12
# the top's own cells and taps over its core less the bank outlines, at most its placement density
TOP_DENSITY_LIMIT ?= 45
CHECK_BANK_GDS ?= build/txs_bank/final.gds
CHECK_TOP_GDS ?= build/txs_top/final.gds
VT_SHARE_LIMIT ?= 25
# empty: sign-off's bar for ASAP7, 5% of each clock's period or 30 ps, the larger (55.6 ps for clk)
PORT_SKEW_LIMIT ?=
IR_TOTAL_LIMIT ?= 3.0
SIGNOFF_BANK_REPORT ?= build/signoff/txs_bank/report.json
SIGNOFF_TOP_REPORT ?= build/signoff/txs_top/report.json
# extracted parasitics for the clock tree figures of the final databases; other stages have their wires estimated
CLOCK_TREE_SPEF ?= $(if $(filter final,$(CHECK_STAGE)),--spef txs_bank=build/txs_bank/final.spef \
	--spef txs_top=build/txs_top/final.spef)
FLAT_TIMING_OUT ?= $(CHECKS_OUT)/flat_timing
# netlists and parasitics default to sign-off's where they exist, else the flow's final views
FLAT_TIMING_ARGS ?=

.PHONY: checks checks-bad check-utilization check-vt-share check-clock-tree check-ir-total flat-timing \
	check-bank-master check-utilization-bad check-vt-share-bad check-clock-tree-bad check-ir-total-bad \
	flat-timing-bad check-bank-master-bad

checks: check-utilization check-vt-share flat-timing check-clock-tree check-ir-total check-bank-master
checks-bad: check-utilization-bad check-vt-share-bad check-clock-tree-bad check-ir-total-bad flat-timing-bad \
	check-bank-master-bad

UTILIZATION_RULES := --band txs_bank=$(BANK_UTILIZATION) --channel txs_top=$(CHANNEL_LIMIT) \
	--density txs_top=$(TOP_DENSITY_LIMIT)

check-utilization:
	$(CHECK_ENV) python3 flow/scripts/check_utilization.py --level txs_bank=$(CHECK_BANK_DB) \
		--level txs_top=$(CHECK_TOP_DB) $(UTILIZATION_RULES) --out $(CHECKS_OUT)/utilization

check-vt-share:
	$(CHECK_ENV) python3 flow/scripts/check_vt_share.py --bank $(CHECK_BANK_DB) --top $(CHECK_TOP_DB) \
		--limit $(VT_SHARE_LIMIT) --out $(CHECKS_OUT)/vt_share

# the flat figures come from the last flat timing run, which must have read the files that lie there now
check-clock-tree:
	$(CHECK_ENV) python3 flow/scripts/check_clock_tree.py --level txs_bank=$(CHECK_BANK_DB) \
		--level txs_top=$(CHECK_TOP_DB) $(CLOCK_TREE_SPEF) --flat $(FLAT_TIMING_OUT) \
		$(if $(PORT_SKEW_LIMIT),--limit $(PORT_SKEW_LIMIT)) --out $(CHECKS_OUT)/clock_tree

check-ir-total:
	python3 flow/scripts/check_ir_total.py --bank $(SIGNOFF_BANK_REPORT) --top $(SIGNOFF_TOP_REPORT) \
		--limit $(IR_TOTAL_LIMIT)

# one bank master in all eight places, in the top's database and GDS
check-bank-master:
	$(CHECK_ENV) python3 flow/scripts/check_bank_master.py --top-db $(CHECK_TOP_DB) --top-gds $(CHECK_TOP_GDS) \
		--bank-gds $(CHECK_BANK_GDS) --out $(CHECKS_OUT)/bank_master

# two sta sessions at a time, one a corner and mode
flat-timing:
	$(CHECK_ENV) python3 flow/scripts/flat_timing.py $(FLAT_TIMING_ARGS) --out $(FLAT_TIMING_OUT)

# each bad target passes only if its check fails on the planted input and names the planted fault
define expect_failure
	@mkdir -p $(CHECKS_OUT)/bad
	@if $(CHECK_ENV) $(2) > $(CHECKS_OUT)/bad/$(1).txt 2>&1; then \
		cat $(CHECKS_OUT)/bad/$(1).txt; echo "$(1): the planted fault passed"; exit 1; fi
	@cat $(CHECKS_OUT)/bad/$(1).txt
	@grep -q -- '$(3)' $(CHECKS_OUT)/bad/$(1).txt || { echo "$(1): no report of '$(3)'"; exit 1; }
endef

# a bank grown past its band, a bank outline drawn too large, a top channel too wide, a top too dense
check-utilization-bad:
	$(call expect_failure,utilization_bank_over,python3 flow/scripts/check_utilization.py \
		--level txs_bank=tests/cases/check_utilization_bad.json \
		--band txs_bank=$(BANK_UTILIZATION),utilization 55.5% lies outside)
	$(call expect_failure,utilization_bank_under,python3 flow/scripts/check_utilization.py \
		--level txs_bank=tests/cases/check_utilization_bad_sparse.json \
		--band txs_bank=$(BANK_UTILIZATION),utilization 48.4% lies outside)
	$(call expect_failure,utilization_channel,python3 flow/scripts/check_utilization.py \
		--level txs_top=tests/cases/check_utilization_bad_channel.json --channel txs_top=$(CHANNEL_LIMIT) \
		--density txs_top=$(TOP_DENSITY_LIMIT),channel u_bank_5 to u_bank_6 is 13.056 um)
	$(call expect_failure,utilization_top_density,python3 flow/scripts/check_utilization.py \
		--level txs_top=tests/cases/check_utilization_bad_top.json --channel txs_top=$(CHANNEL_LIMIT) \
		--density txs_top=$(TOP_DENSITY_LIMIT),take 47.2% of the core less the block outlines)
	@echo "check-utilization-bad: failed as it should"

check-vt-share-bad:
	$(call expect_failure,vt_share_slvt,python3 flow/scripts/check_vt_share.py \
		--bank tests/cases/check_vt_share_bad_bank.json --top tests/cases/check_vt_share_bad_top.json,FAIL whole design)
	@grep -q 'FAIL txs_bank' $(CHECKS_OUT)/bad/vt_share_slvt.txt || { echo "check-vt-share-bad: the bank passed"; exit 1; }
	@echo "check-vt-share-bad: failed as it should"

check-clock-tree-bad:
	$(call expect_failure,clock_tree_late_lane,python3 flow/scripts/check_clock_tree.py \
		--arrivals planted=tests/cases/check_clock_tree_bad.json,lies 63.7 ps from the mean)
	$(call expect_failure,clock_tree_no_flat,python3 flow/scripts/check_clock_tree.py \
		--flat $(CHECKS_OUT)/bad/no_such_run,no record of the run)
	@echo "check-clock-tree-bad: failed as it should"

check-ir-total-bad:
	$(call expect_failure,ir_total_over,python3 flow/scripts/check_ir_total.py \
		--bank tests/cases/check_ir_total_over_bank.json --top tests/cases/check_ir_total_over_top.json,add to 3.050%)
	$(call expect_failure,ir_total_no_figure,python3 flow/scripts/check_ir_total.py \
		--bank tests/cases/check_ir_total_within_bank.json --top tests/cases/check_ir_total_no_figure.json,gives no ir_drop_pct)
	$(call expect_failure,ir_total_no_report,python3 flow/scripts/check_ir_total.py \
		--bank tests/cases/check_ir_total_within_bank.json --top $(CHECKS_OUT)/bad/no_such_report.json,cannot be read)
	$(call expect_failure,ir_total_no_share,python3 flow/scripts/check_ir_total.py \
		--bank tests/cases/check_ir_total_within_bank.json --top tests/cases/check_ir_total_within_top.json \
		--top-limits tests/cases/check_ir_total_no_share.limits.toml,gives no ir_drop_pct under)
	@python3 flow/scripts/check_ir_total.py --bank tests/cases/check_ir_total_within_bank.json \
		--top tests/cases/check_ir_total_within_top.json > $(CHECKS_OUT)/bad/ir_total_within.txt \
		|| { cat $(CHECKS_OUT)/bad/ir_total_within.txt; echo "check-ir-total-bad: drops within the limit failed"; exit 1; }
	@echo "check-ir-total-bad: failed as it should"

# a bank whose parasitics name one net, a bank with a cell that has no timing view, and a top without parasitics
flat-timing-bad:
	$(call expect_failure,flat_timing_unannotated,python3 flow/scripts/flat_timing.py --scope bank \
		--bank-netlist tests/cases/check_flat_timing_bad.v --bank-spef tests/cases/check_flat_timing_bad.spef \
		--corners slow --modes func --out $(CHECKS_OUT)/bad/flat_unannotated,17 drivers with loads lack parasitics)
	$(call expect_failure,flat_timing_no_view,python3 flow/scripts/flat_timing.py --scope bank \
		--bank-netlist tests/cases/check_flat_timing_bad_cell.v --bank-spef tests/cases/check_flat_timing_bad.spef \
		--corners slow --modes func --out $(CHECKS_OUT)/bad/flat_no_view,cells without a timing view: NAND2x9_ASAP7_75t_R)
	$(call expect_failure,flat_timing_no_spef,python3 flow/scripts/flat_timing.py --scope top \
		--top-netlist tests/cases/check_flat_timing_bad.v --bank-netlist tests/cases/check_flat_timing_bad.v \
		--bank-spef tests/cases/check_flat_timing_bad.spef --top-spef $(CHECKS_OUT)/bad/no_such.spef \
		--out $(CHECKS_OUT)/bad/flat_no_spef,no_such.spef does not exist)
	@echo "flat-timing-bad: failed as it should"

# a second master and two orientations off the plan in the database; a top GDS whose bank cell lacks a box and
# shares the places with a second copy
check-bank-master-bad:
	@python3 tests/cases/check_bank_master_bad_layout.py $(CHECKS_OUT)/bad/bank_master
	$(call expect_failure,bank_master_planted,python3 flow/scripts/check_bank_master.py \
		--top-db tests/cases/check_bank_master_bad.json --top-gds $(CHECKS_OUT)/bad/bank_master/top.gds \
		--bank-gds $(CHECKS_OUT)/bad/bank_master/bank.gds --out $(CHECKS_OUT)/bad/bank_master,u_bank_5 is placed MX)
	@for fault in "instance of txs_bank_spare" "txs_bank is referenced 7 times" 'txs_bank$$1' "cell txs_bank differs"; do \
		grep -qF "$$fault" $(CHECKS_OUT)/bad/bank_master_planted.txt || { echo "check-bank-master-bad: no report of $$fault"; exit 1; }; \
	done
	@echo "check-bank-master-bad: failed as it should"

endif
