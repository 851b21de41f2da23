# the bank's physical flow, stage by stage; each stage reruns only when the content of its inputs changes

FLOW_HOME ?= /opt/orfs/flow
BANK := txs_bank
BANK_OUT := build/$(BANK)
STAMP := python3 flow/scripts/stamp.py
# a file list on the command line (TXS_BANK_FILES=...) stands in for designs/txs_bank.json
ifeq ($(origin TXS_BANK_FILES),undefined)
TXS_BANK_FILES := $(shell python3 flow/scripts/design_files.py $(BANK))
endif

TOOL_VERSIONS := $(shell yosys -V) $(shell openroad -version) FLOW_HOME=$(FLOW_HOME)
BANK_SETTINGS := flow/lib/kit.tcl flow/$(BANK)/setup.tcl
OPENROAD_LIB := flow/lib/openroad.tcl $(BANK_SETTINGS)
# four threads a run: set_thread_count in every OpenROAD stage, YOSYS_MAX_THREADS and read_slang --threads in synthesis
OPENROAD_RUN = env BLOCK=$(BANK) OUT=$(BANK_OUT) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit

.PHONY: FORCE bank-synth bank-scan bank-floorplan bank-pdn bank-global-place bank-place bank-cells bank-timing \
	ci-flow check-floorplan-bad check-flow-bad

bank-synth: $(BANK_OUT)/synth.v
bank-scan: $(BANK_OUT)/scan.odb
bank-floorplan: $(BANK_OUT)/floorplan.odb
bank-pdn: $(BANK_OUT)/pdn.odb
bank-global-place: $(BANK_OUT)/global_place.odb
bank-place: $(BANK_OUT)/detail_place.odb

$(BANK_OUT)/synth_files.txt: FORCE
	@mkdir -p $(BANK_OUT)
	@printf '%s\n' $(TXS_BANK_FILES) | cmp -s - $@ || printf '%s\n' $(TXS_BANK_FILES) > $@

$(BANK_OUT)/synth.v: $(BANK_OUT)/synth_files.txt FORCE
	@$(STAMP) $(BANK_OUT)/synth.stamp --log $(BANK_OUT)/synth.log \
		--inputs flow/lib/synth.tcl $(BANK_SETTINGS) $< $(TXS_BANK_FILES) --settings "$(TOOL_VERSIONS)" \
		--outputs $@ -- env BLOCK=$(BANK) OUT=$(BANK_OUT) FLOW_HOME=$(FLOW_HOME) YOSYS_MAX_THREADS=4 TMPDIR=/tmp \
		yosys -c flow/lib/synth.tcl

$(BANK_OUT)/scan.odb: $(BANK_OUT)/synth.v FORCE
	@$(STAMP) $(BANK_OUT)/scan.stamp --log $(BANK_OUT)/scan.log \
		--inputs flow/lib/scan.tcl $(OPENROAD_LIB) $< --settings "$(TOOL_VERSIONS)" \
		--outputs $@ -- $(OPENROAD_RUN) flow/lib/scan.tcl

$(BANK_OUT)/floorplan.odb: $(BANK_OUT)/scan.odb FORCE
	@$(STAMP) $(BANK_OUT)/floorplan.stamp --log $(BANK_OUT)/floorplan.log \
		--inputs flow/lib/floorplan.tcl flow/$(BANK)/floorplan.tcl constraints/$(BANK)/func.sdc $(OPENROAD_LIB) \
		$(BANK_OUT)/scan.stamp --settings "$(TOOL_VERSIONS)" \
		--outputs $@ -- $(OPENROAD_RUN) flow/lib/floorplan.tcl

$(BANK_OUT)/pdn.odb: $(BANK_OUT)/floorplan.odb FORCE
	@$(STAMP) $(BANK_OUT)/pdn.stamp --log $(BANK_OUT)/pdn.log \
		--inputs flow/lib/pdn.tcl flow/$(BANK)/pdn.tcl $(OPENROAD_LIB) $(BANK_OUT)/floorplan.stamp \
		--settings "$(TOOL_VERSIONS)" --outputs $@ -- $(OPENROAD_RUN) flow/lib/pdn.tcl

$(BANK_OUT)/global_place.odb: $(BANK_OUT)/pdn.odb FORCE
	@$(STAMP) $(BANK_OUT)/global_place.stamp --log $(BANK_OUT)/global_place.log \
		--inputs flow/lib/global_place.tcl flow/$(BANK)/clock.tcl constraints/$(BANK)/func.sdc $(OPENROAD_LIB) \
		$(BANK_OUT)/pdn.stamp --settings "$(TOOL_VERSIONS)" \
		--outputs $@ -- $(OPENROAD_RUN) flow/lib/global_place.tcl

$(BANK_OUT)/detail_place.odb: $(BANK_OUT)/global_place.odb FORCE
	@$(STAMP) $(BANK_OUT)/detail_place.stamp --log $(BANK_OUT)/detail_place.log \
		--inputs flow/lib/detail_place.tcl flow/$(BANK)/clock.tcl flow/$(BANK)/eco.tcl constraints/$(BANK)/func.sdc \
		$(OPENROAD_LIB) $(BANK_OUT)/global_place.stamp --settings "$(TOOL_VERSIONS)" \
		--outputs $@ $(BANK_OUT)/detail_place.png -- $(OPENROAD_RUN) flow/lib/detail_place.tcl

# from the clock tree to the stream, alike at both levels: $(1) block, $(2) build folder, $(3) the level's settings,
# $(4) LEF and $(5) GDS of its macros, $(6) the cells that may have no layout, $(7) the stage whose database the final
# stage fills, if not the routing ECO
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

define late_stages
$(2)/clock_tree.odb: $(2)/detail_place.odb FORCE
	@$$(STAMP) $(2)/clock_tree.stamp --log $(2)/clock_tree.log \
		--inputs flow/lib/clock_tree.tcl flow/$(1)/clock.tcl constraints/$(1)/func.sdc $(3) $(2)/detail_place.stamp \
		--settings "$$(TOOL_VERSIONS)" --outputs $$@ \
		-- env BLOCK=$(1) OUT=$(2) FLOW_HOME=$$(FLOW_HOME) openroad -no_init -exit flow/lib/clock_tree.tcl

$(2)/clock_repair.odb: $(2)/clock_tree.odb FORCE
	@$$(STAMP) $(2)/clock_repair.stamp --log $(2)/clock_repair.log \
		--inputs flow/lib/clock_repair.tcl flow/lib/clock_leaves.tcl $$(wildcard flow/$(1)/clock_repair.tcl) $$(wildcard flow/$(1)/end_strips.tcl) flow/$(1)/clock.tcl constraints/$(1)/func.sdc $(3) $(2)/clock_tree.stamp \
		--settings "$$(TOOL_VERSIONS)" --outputs $$@ \
		-- env BLOCK=$(1) OUT=$(2) FLOW_HOME=$$(FLOW_HOME) openroad -no_init -exit flow/lib/clock_repair.tcl

$(2)/global_route.odb: $(2)/clock_repair.odb FORCE
	@$$(STAMP) $(2)/global_route.stamp --log $(2)/global_route.log \
		--inputs flow/lib/global_route.tcl $$(wildcard flow/$(1)/global_route.tcl) $$(wildcard flow/$(1)/end_strips.tcl) flow/$(1)/clock.tcl constraints/$(1)/func.sdc $(3) $(2)/clock_repair.stamp \
		--settings "$$(TOOL_VERSIONS)" --outputs $$@ \
		-- env BLOCK=$(1) OUT=$(2) FLOW_HOME=$$(FLOW_HOME) openroad -no_init -exit flow/lib/global_route.tcl

$(2)/detail_route.odb: $(2)/global_route.odb FORCE
	@$$(STAMP) $(2)/detail_route.stamp --log $(2)/detail_route.log \
		--inputs flow/lib/detail_route.tcl $$(wildcard flow/$(1)/detail_route.tcl) $(3) $(2)/global_route.stamp \
		--settings "$$(TOOL_VERSIONS)" --outputs $$@ $(2)/detail_route.spef \
		-- env BLOCK=$(1) OUT=$(2) FLOW_HOME=$$(FLOW_HOME) openroad -no_init -exit flow/lib/detail_route.tcl

$(2)/route_eco.odb: $(2)/detail_route.odb FORCE
	@$$(STAMP) $(2)/route_eco.stamp --log $(2)/route_eco.log \
		--inputs flow/lib/route_eco.tcl $$(wildcard flow/$(1)/route_eco.tcl) $$(wildcard flow/$(1)/end_strips.tcl) flow/$(1)/clock.tcl constraints/$(1)/func.sdc \
		$(3) $(2)/detail_route.stamp flow/scripts/eco_rounds.py \
		--settings "$$(TOOL_VERSIONS)" --outputs $$@ \
		-- python3 flow/scripts/eco_rounds.py --out $(2) \
		-- env BLOCK=$(1) OUT=$(2) FLOW_HOME=$$(FLOW_HOME) openroad -no_init -exit flow/lib/route_eco.tcl

$(2)/final.odb: $(2)/$(or $(7),route_eco).odb FORCE
	@$$(STAMP) $(2)/final.stamp --log $(2)/final.log \
		--inputs flow/lib/final.tcl flow/$(1)/clock.tcl constraints/$(1)/func.sdc $(3) $(2)/$(or $(7),route_eco).stamp \
		--settings "$$(TOOL_VERSIONS)" --outputs $$@ $(2)/final.def $(2)/final.v $(2)/final.spef \
		-- env BLOCK=$(1) OUT=$(2) FLOW_HOME=$$(FLOW_HOME) $(if $(7),FINAL_FROM=$(7)) openroad -no_init -exit flow/lib/final.tcl

$(2)/final.gds: $(2)/final.odb $(5) FORCE
	@$$(STAMP) $(2)/gds.stamp --log $(2)/gds.log \
		--inputs flow/scripts/stream_gds.py $(2)/final.stamp $(5) --settings "$$(shell klayout -v)" --outputs $$@ \
		-- python3 flow/scripts/stream_gds.py --def $(2)/final.def --design $(1) --out $$@ \
		--lef $$(KIT_LEFS) $(4) --gds $$(KIT_GDS) $(5) --allow-empty '$(6)'
endef

$(eval $(call late_stages,$(BANK),$(BANK_OUT),$(OPENROAD_LIB),$(KIT)/lef/fakeregfile_128x64.lef,,fakeregfile_128x64))

.PHONY: bank-clock-tree bank-global-route bank-detail-route bank-final bank-gds
bank-clock-tree: $(BANK_OUT)/clock_tree.odb
bank-global-route: $(BANK_OUT)/global_route.odb
bank-detail-route: $(BANK_OUT)/detail_route.odb
bank-final: $(BANK_OUT)/final.odb
bank-gds: $(BANK_OUT)/final.gds

# analysis
bank-cells: $(BANK_OUT)/synth.v
	python3 flow/scripts/cells.py $(BANK_OUT)/synth.v --plan 21000

bank-timing: $(BANK_OUT)/detail_place.odb
	python3 flow/scripts/timing.py $(BANK_OUT)/detail_place.timing.rpt
	python3 flow/scripts/congestion.py $(BANK_OUT)/detail_place.log

# continuous integration: the bank through global placement, held to its constraints and floorplan
ci-flow: $(BANK_OUT)/global_place.odb check-floorplan-bad check-flow-bad
	@for mode in func shift; do \
		env BLOCK=$(BANK) OUT=$(BANK_OUT) FLOW_HOME=$(FLOW_HOME) MODE=$$mode STAGE=global_place \
			openroad -no_init -exit flow/lib/check.tcl > $(BANK_OUT)/check_$$mode.log 2>&1 \
			|| { tail -n 20 $(BANK_OUT)/check_$$mode.log; echo "ci-flow: $$mode checks failed"; exit 1; }; \
		grep '^check:' $(BANK_OUT)/check_$$mode.log; \
	done
	python3 flow/scripts/check_floorplan.py $(BANK_OUT)/global_place.floorplan.json

# the floorplan check must fail on a report whose macro, pin and chain break the floorplan
check-floorplan-bad:
	@mkdir -p $(BANK_OUT)
	@if python3 flow/scripts/check_floorplan.py tests/cases/check_floorplan_bad.json > $(BANK_OUT)/check_floorplan_bad.txt 2>&1; then \
		echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	@cat $(BANK_OUT)/check_floorplan_bad.txt
	@grep -q 'orientation' $(BANK_OUT)/check_floorplan_bad.txt && grep -q 'side' $(BANK_OUT)/check_floorplan_bad.txt \
		&& grep -q 'chain' $(BANK_OUT)/check_floorplan_bad.txt \
		|| { echo "check-floorplan-bad: a planted fault went unreported"; exit 1; }
	@echo "check-floorplan-bad: failed as it should"

# the constraint and layout checks must fail on a placed bank and constraints with planted faults
check-flow-bad: $(BANK_OUT)/global_place.odb
	@mkdir -p $(BANK_OUT)/bad
	@env BLOCK=$(BANK) OUT=$(BANK_OUT) openroad -no_init -exit tests/cases/check_flow_bad.tcl > $(BANK_OUT)/bad/break.log 2>&1 \
		|| { tail -n 5 $(BANK_OUT)/bad/break.log; exit 1; }
	@if env BLOCK=$(BANK) OUT=$(BANK_OUT)/bad FLOW_HOME=$(FLOW_HOME) MODE=func STAGE=global_place \
		SDC=tests/cases/check_flow_bad.sdc openroad -no_init -exit flow/lib/check.tcl > $(BANK_OUT)/bad/check.log 2>&1; then \
		echo "check-flow-bad: the faulty bank passed"; exit 1; fi
	@grep '^check:' $(BANK_OUT)/bad/check.log
	@for fault in "port 'grant_slot' not found" "unconstrained endpoints" "overlap" "is not on a GROUND net"; do \
		grep -q "$$fault" $(BANK_OUT)/bad/check.log || { echo "check-flow-bad: no report of $$fault"; exit 1; }; \
	done
	@echo "check-flow-bad: failed as it should"

FORCE:
