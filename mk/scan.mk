# scan-shift simulation: a pattern flushed through every chain of the gate-level netlists, with each chain's
# length and inversions traced from the netlists themselves
BANK_NETLIST ?= build/txs_bank/final.v
TOP_NETLIST ?= build/txs_top/final.v
SCAN_OUT := build/scan

.PHONY: scan-flush scan-flush-bank scan-flush-bad

scan-flush:
	python3 flow/scripts/scan_flush.py --bank $(BANK_NETLIST) --top $(TOP_NETLIST) --out $(SCAN_OUT)/top

scan-flush-bank:
	python3 flow/scripts/scan_flush.py --bank $(BANK_NETLIST) --out $(SCAN_OUT)/bank

# the flush must fail on a copy of the bank with two chain links swapped
scan-flush-bad:
	python3 flow/scripts/scan_break.py tests/cases/scan_flush_bad.json --netlist $(BANK_NETLIST) --out $(SCAN_OUT)/bad
