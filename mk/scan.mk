# SCAN SHIFT CHECK
SCAN_NETLIST ?= $(FLOW)/final.v
SCAN_CHAINS ?= $(FLOW)/scan_chains.tsv
SCAN_BUILD := build/scan_sim

.PHONY: check-scan check-scan-fault

check-scan: $(SCAN_NETLIST)
	python3 tests/scan/run_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_BUILD)/main

# The check must reject a netlist in which chain 1 skips one flop.
check-scan-fault: $(SCAN_NETLIST)
	rm -rf $(SCAN_BUILD)/fault
	python3 tests/faults/scan_broken.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/fault/skipped_flop.v
	if python3 tests/scan/run_scan.py --netlist $(SCAN_BUILD)/fault/skipped_flop.v --chains $(SCAN_CHAINS) \
	  --out $(SCAN_BUILD)/fault > $(SCAN_BUILD)/fault/run.log 2>&1; then \
	  cat $(SCAN_BUILD)/fault/run.log; echo "the scan check accepted a chain that skips a flop"; exit 1; \
	fi
	cat $(SCAN_BUILD)/fault/run.log
	grep -q "^FAIL scan chain 1 pattern 0011: measured delay" $(SCAN_BUILD)/fault/run.log
	grep -q "^FAIL scan chain 1 pattern 1010: measured delay" $(SCAN_BUILD)/fault/run.log
