# the top's physical flow, stage by stage, on the stage runner of mk/flow.mk; the banks enter as the abstract of
# the placed bank, so the top's synthesis reads every file of the design but the bank's own
TOP := txs_top
TOP_OUT := build/$(TOP)
TOP_VIEWS := $(TOP_OUT)/bank
TXS_TOP_FILES ?= $(filter-out rtl/bank/%,$(shell python3 flow/scripts/design_files.py $(TOP)))

TOP_SETTINGS := flow/lib/kit.tcl flow/$(TOP)/setup.tcl
TOP_OPENROAD_LIB := flow/lib/openroad.tcl $(TOP_SETTINGS)
TOP_RUN = env BLOCK=$(TOP) OUT=$(TOP_OUT) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit
TOP_VIEW_FILES := $(TOP_VIEWS)/txs_bank.lef $(TOP_VIEWS)/txs_bank_SS.lib $(TOP_VIEWS)/txs_bank_TT.lib \
	$(TOP_VIEWS)/txs_bank_FF.lib $(TOP_VIEWS)/txs_bank_clock_SS.tcl $(TOP_VIEWS)/txs_bank_clock_TT.tcl \
	$(TOP_VIEWS)/txs_bank_clock_FF.tcl
# the views come from the routed bank; BANK_VIEW_STAGE=detail_place takes them from the placed bank instead, so that
# the top can start before the bank is routed
BANK_VIEW_STAGE ?= final
BANK_VIEW_INPUTS := flow/$(TOP)/bank_views.tcl flow/lib/openroad.tcl flow/lib/kit.tcl flow/$(BANK)/setup.tcl \
	flow/$(BANK)/clock.tcl constraints/$(BANK)/func.sdc $(BANK_OUT)/$(BANK_VIEW_STAGE).stamp

.PHONY: top-views top-synth top-scan top-floorplan top-pdn top-global-place top-place top-cells top-timing

top-views: $(TOP_VIEW_FILES)
top-synth: $(TOP_OUT)/synth.v
top-scan: $(TOP_OUT)/scan.odb
top-floorplan: $(TOP_OUT)/floorplan.odb
top-pdn: $(TOP_OUT)/pdn.odb
top-global-place: $(TOP_OUT)/global_place.odb
top-place: $(TOP_OUT)/detail_place.odb

# bank abstract, one corner a session; the LEF comes with the slow corner, and each corner's mean register arrival
# with its Liberty file
$(TOP_VIEWS)/txs_bank.lef: $(TOP_VIEWS)/txs_bank_SS.lib
$(TOP_VIEWS)/txs_bank_clock_%.tcl: $(TOP_VIEWS)/txs_bank_%.lib

$(TOP_VIEWS)/txs_bank_%.lib: $(BANK_OUT)/$(BANK_VIEW_STAGE).odb FORCE
	@$(STAMP) $(TOP_VIEWS)/views_$*.stamp --log $(TOP_VIEWS)/views_$*.log \
		--inputs $(BANK_VIEW_INPUTS) --settings "$(TOOL_VERSIONS)" \
		--outputs $@ $(TOP_VIEWS)/txs_bank_clock_$*.tcl $(if $(filter SS,$*),$(TOP_VIEWS)/txs_bank.lef) \
		-- env BLOCK=$(BANK) OUT=$(BANK_OUT) FLOW_HOME=$(FLOW_HOME) VIEWS=$(TOP_VIEWS) STAGE=$(BANK_VIEW_STAGE) \
		CORNER=$(word 2,$(subst :, ,$(filter $*:%,SS:slow TT:typical FF:fast))) \
		openroad -no_init -exit flow/$(TOP)/bank_views.tcl

$(TOP_OUT)/synth_files.txt: FORCE
	@mkdir -p $(TOP_OUT)
	@printf '%s\n' $(TXS_TOP_FILES) | cmp -s - $@ || printf '%s\n' $(TXS_TOP_FILES) > $@

$(TOP_OUT)/synth.v: $(TOP_OUT)/synth_files.txt $(TOP_VIEWS)/txs_bank_SS.lib FORCE
	@$(STAMP) $(TOP_OUT)/synth.stamp --log $(TOP_OUT)/synth.log \
		--inputs flow/lib/synth.tcl $(TOP_SETTINGS) $< $(TXS_TOP_FILES) $(TOP_VIEWS)/txs_bank_SS.lib \
		--settings "$(TOOL_VERSIONS)" \
		--outputs $@ -- env BLOCK=$(TOP) OUT=$(TOP_OUT) FLOW_HOME=$(FLOW_HOME) yosys -c flow/lib/synth.tcl

$(TOP_OUT)/scan.odb: $(TOP_OUT)/synth.v $(TOP_VIEW_FILES) FORCE
	@$(STAMP) $(TOP_OUT)/scan.stamp --log $(TOP_OUT)/scan.log \
		--inputs flow/$(TOP)/scan.tcl $(TOP_OPENROAD_LIB) $< $(TOP_VIEW_FILES) --settings "$(TOOL_VERSIONS)" \
		--outputs $@ -- $(TOP_RUN) flow/$(TOP)/scan.tcl

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/scan.odb FORCE
	@$(STAMP) $(TOP_OUT)/floorplan.stamp --log $(TOP_OUT)/floorplan.log \
		--inputs flow/lib/floorplan.tcl flow/$(TOP)/floorplan.tcl constraints/$(TOP)/func.sdc $(TOP_OPENROAD_LIB) \
		$(TOP_OUT)/scan.stamp --settings "$(TOOL_VERSIONS)" \
		--outputs $@ -- $(TOP_RUN) flow/lib/floorplan.tcl

$(TOP_OUT)/pdn.odb: $(TOP_OUT)/floorplan.odb FORCE
	@$(STAMP) $(TOP_OUT)/pdn.stamp --log $(TOP_OUT)/pdn.log \
		--inputs flow/lib/pdn.tcl flow/$(TOP)/pdn.tcl $(TOP_OPENROAD_LIB) $(TOP_OUT)/floorplan.stamp \
		--settings "$(TOOL_VERSIONS)" --outputs $@ -- $(TOP_RUN) flow/lib/pdn.tcl

$(TOP_OUT)/global_place.odb: $(TOP_OUT)/pdn.odb FORCE
	@$(STAMP) $(TOP_OUT)/global_place.stamp --log $(TOP_OUT)/global_place.log \
		--inputs flow/$(TOP)/global_place.tcl flow/$(TOP)/clock.tcl constraints/$(TOP)/func.sdc $(TOP_OPENROAD_LIB) \
		$(TOP_OUT)/pdn.stamp --settings "$(TOOL_VERSIONS)" \
		--outputs $@ -- $(TOP_RUN) flow/$(TOP)/global_place.tcl

$(TOP_OUT)/detail_place.odb: $(TOP_OUT)/global_place.odb FORCE
	@$(STAMP) $(TOP_OUT)/detail_place.stamp --log $(TOP_OUT)/detail_place.log \
		--inputs flow/lib/detail_place.tcl flow/$(TOP)/clock.tcl flow/$(TOP)/eco.tcl constraints/$(TOP)/func.sdc \
		$(TOP_OPENROAD_LIB) $(TOP_OUT)/global_place.stamp --settings "$(TOOL_VERSIONS)" \
		--outputs $@ $(TOP_OUT)/detail_place.png -- $(TOP_RUN) flow/lib/detail_place.tcl

# the register-file macros inside the banks' GDS have no layout in the kit, as at the bank's own stream; the final stage
# fills the timing ECO's database
$(eval $(call late_stages,$(TOP),$(TOP_OUT),$(TOP_OPENROAD_LIB) $(TOP_VIEW_FILES),$(TOP_VIEWS)/txs_bank.lef,$(BANK_OUT)/final.gds,fakeregfile_128x64,timing_eco))

# the timing ECO after the routing ECO: up to four rounds, while the routed wires show a miss and each round does better
# than the last (flow/txs_top/timing_eco.tcl)
$(TOP_OUT)/timing_eco.odb: $(TOP_OUT)/route_eco.odb FORCE
	@$(STAMP) $(TOP_OUT)/timing_eco.stamp --log $(TOP_OUT)/timing_eco.log \
		--inputs flow/$(TOP)/timing_eco.tcl flow/lib/eco_routes.tcl flow/$(TOP)/end_strips.tcl flow/$(TOP)/clock.tcl \
		constraints/$(TOP)/func.sdc $(TOP_OPENROAD_LIB) $(TOP_VIEW_FILES) $(TOP_OUT)/route_eco.stamp \
		--settings "$(TOOL_VERSIONS)" --outputs $@ $(TOP_OUT)/timing_eco.spef \
		-- sh -c 'for round in 1 2 3 4; do ECO_ROUND=$$round $(TOP_RUN) flow/$(TOP)/timing_eco.tcl || exit 1; \
		test -e $(TOP_OUT)/timing_eco.done && break; done'


# the routing fix after the timing ECO, a trial outside the chain (make top-route-fix): the nets of the timing ECO's last
# router violations routed again alone, no cell changed (flow/txs_top/route_fix.tcl). On release 1.6's routed top the
# router broke three neighbouring port nets and stopped at DRT-0206 (runs/release_1_6.rst), so the final stage still
# fills the timing ECO's database
$(TOP_OUT)/route_fix.odb: $(TOP_OUT)/timing_eco.odb FORCE
	@$(STAMP) $(TOP_OUT)/route_fix.stamp --log $(TOP_OUT)/route_fix.log \
		--inputs flow/$(TOP)/route_fix.tcl flow/lib/eco_routes.tcl $(TOP_OPENROAD_LIB) $(TOP_VIEW_FILES) \
		$(TOP_OUT)/timing_eco.stamp --settings "$(TOOL_VERSIONS)" --outputs $@ \
		-- $(TOP_RUN) flow/$(TOP)/route_fix.tcl

# the top's final ECO on the routed database, a trial outside the chain (make top-final-eco): the port registers'
# clock trimmed to the mean arrival, clock slew at the leaves, hold margin at the inputs, the west edge's pins
# cleared, then the whole die routed again; up to two more rounds repair what its routed wires still miss. Its second
# round on 7f35d2d's routed top left setup at -91.7 ps (runs/top_final_eco.rst), so the final stage still fills the
# routing ECO's database
$(TOP_OUT)/final_eco.odb: $(TOP_OUT)/route_eco.odb FORCE
	@$(STAMP) $(TOP_OUT)/final_eco.stamp --log $(TOP_OUT)/final_eco.log \
		--inputs flow/$(TOP)/final_eco.tcl flow/$(TOP)/final_eco_trims.tcl flow/$(TOP)/end_strips.tcl \
		flow/$(TOP)/clock.tcl constraints/$(TOP)/func.sdc $(TOP_OPENROAD_LIB) $(TOP_VIEW_FILES) \
		$(TOP_OUT)/route_eco.stamp --settings "$(TOOL_VERSIONS)" --outputs $@ $(TOP_OUT)/final_eco.spef \
		-- sh -c 'for round in 1 2 3; do ECO_ROUND=$$round $(TOP_RUN) flow/$(TOP)/final_eco.tcl || exit 1; done'

.PHONY: top-clock-tree top-global-route top-detail-route top-timing-eco top-route-fix top-final-eco top-final top-gds
top-clock-tree: $(TOP_OUT)/clock_tree.odb
top-global-route: $(TOP_OUT)/global_route.odb
top-detail-route: $(TOP_OUT)/detail_route.odb
top-timing-eco: $(TOP_OUT)/timing_eco.odb
top-route-fix: $(TOP_OUT)/route_fix.odb
top-final-eco: $(TOP_OUT)/final_eco.odb
top-final: $(TOP_OUT)/final.odb
top-gds: $(TOP_OUT)/final.gds

# analysis
top-cells: $(TOP_OUT)/scan.odb
	python3 flow/scripts/cells.py $(TOP_OUT)/synth.v --plan 18000

top-timing: $(TOP_OUT)/detail_place.odb
	python3 flow/scripts/timing.py $(TOP_OUT)/detail_place.timing.rpt
	python3 flow/scripts/congestion.py $(TOP_OUT)/detail_place.log
	python3 flow/scripts/top_spine_tracks.py --out $(TOP_OUT)
