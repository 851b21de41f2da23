# make signoff: both levels from the committed files to GDS, the sign-off command at both levels in every mode, then
# the project's own checks; every step after the layout runs to its end, and the target fails if any step failed
SIGNOFF_RUN_CORES ?= 8
# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run's figures (the file is then committed by hand)
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-layout

signoff-layout:
	$(MAKE) bank-gds
	$(MAKE) top-gds

# the top's run reads the bank's (check levels), and flat timing reads both runs' netlists and parasitics
signoff: signoff-layout
	@status=0; \
	signoff run signoff/txs_bank.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_RECORD) || status=1; \
	signoff run signoff/txs_top.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k scan-flush-bank scan-flush scan-flush-bad flat-timing checks checks-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed, see above"; fi; \
	exit $$status
