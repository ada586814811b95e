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

# SHIFT MODE HOLD EXCEPTION
# Proves the shift constraints' hold exception on scan flop D pins and clock gate GATE pins
# (scripts/shift_capture_proof.tcl says what is proved) on the final netlist, under the shift mode's case analysis.
SHIFT_SDC := sdc/shift.sdc sdc/common_margins.sdc
SHIFT_PROOF_BUILD := build/shift_capture

.PHONY: check-shift-capture check-shift-capture-fault

check-shift-capture: $(SCAN_NETLIST)
	mkdir -p $(SHIFT_PROOF_BUILD)
	PROOF_NETLIST=$(SCAN_NETLIST) PROOF_SDC="$(SHIFT_SDC)" sta -no_init -no_splash -exit scripts/shift_capture_proof.tcl \
	  > $(SHIFT_PROOF_BUILD)/main.log 2>&1 || { grep -v "^Warning" $(SHIFT_PROOF_BUILD)/main.log | tail -20; exit 1; }
	grep -E "^(PASS|FAIL|shift capture)" $(SHIFT_PROOF_BUILD)/main.log
	grep -q "^PASS shift capture" $(SHIFT_PROOF_BUILD)/main.log

# The proof must reject a netlist in which one scan flop's SCE is tied low.
check-shift-capture-fault: $(SCAN_NETLIST)
	rm -rf $(SHIFT_PROOF_BUILD)/fault
	python3 tests/faults/sce_tied_low.py $(SCAN_NETLIST) $(SHIFT_PROOF_BUILD)/fault/sce_tied_low.v
	if PROOF_NETLIST=$(SHIFT_PROOF_BUILD)/fault/sce_tied_low.v PROOF_SDC="$(SHIFT_SDC)" \
	  sta -no_init -no_splash -exit scripts/shift_capture_proof.tcl > $(SHIFT_PROOF_BUILD)/fault/run.log 2>&1; then \
	  grep -v "^Warning" $(SHIFT_PROOF_BUILD)/fault/run.log | tail -5; echo "the proof accepted a scan flop with SCE tied low"; exit 1; \
	fi
	grep -E "^FAIL" $(SHIFT_PROOF_BUILD)/fault/run.log
	grep -q "^FAIL shift capture: .*/SCE is 0 in shift, not 1" $(SHIFT_PROOF_BUILD)/fault/run.log
