# LAYOUT AND INSERTION CHECKS
LAYOUT_CHECKS := build/layout_checks
LAYOUT_DB ?= $(FLOW)/final.odb
# Sign-off's extraction for each corner, where a sign-off run has left one; else placement estimates.
SIGNOFF_PARASITICS ?= build/signoff/dochart_arx/parasitics

.PHONY: check-layout check-layout-fault check-insertion check-insertion-fault

check-layout: $(LAYOUT_DB)
	mkdir -p $(LAYOUT_CHECKS)
	LAYOUT_DB=$(LAYOUT_DB) $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(LAYOUT_CHECKS)/check_layout.log

# The check must reject a cell moved into the PLL ring and a core stripe laid across the VDDA strap.
check-layout-fault: $(LAYOUT_DB)
	mkdir -p $(LAYOUT_CHECKS)/faults
	for fault in layout_keepout layout_vdda; do \
	  LAYOUT_DB=$(LAYOUT_DB) $(OPENROAD) tests/faults/$$fault.tcl > $(LAYOUT_CHECKS)/faults/$$fault.build.log 2>&1 \
	    || { tail -20 $(LAYOUT_CHECKS)/faults/$$fault.build.log; exit 1; }; \
	  if LAYOUT_DB=$(LAYOUT_CHECKS)/faults/$$fault.odb $(OPENROAD) scripts/check_layout.tcl \
	    > $(LAYOUT_CHECKS)/faults/$$fault.log 2>&1; then \
	    cat $(LAYOUT_CHECKS)/faults/$$fault.log; echo "the layout check accepted $$fault"; exit 1; \
	  fi; \
	done
	grep -E "^FAIL pll_keepout_cells: 1 standard cells" $(LAYOUT_CHECKS)/faults/layout_keepout.log
	grep -E "^FAIL vdda_isolation_shapes: .*VDD touches VDDA on TopMetal1" $(LAYOUT_CHECKS)/faults/layout_vdda.log

# Insertion is judged at slow. The fast run gives its figures and the clock's reach.
check-insertion: $(LAYOUT_DB)
	mkdir -p $(LAYOUT_CHECKS)
	for corner in slow fast; do \
	  spef=$$(ls $(SIGNOFF_PARASITICS)/$${corner}_*.spef 2>/dev/null | head -1); \
	  CORNER=$$corner LAYOUT_DB=$(LAYOUT_DB) SDC="$(SDC)" SPEF="$$spef" $(OPENROAD) scripts/check_insertion.tcl \
	    > $(LAYOUT_CHECKS)/insertion_$$corner.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL|insertion|skew|parasitics)|Error" $(LAYOUT_CHECKS)/insertion_$$corner.log || true; \
	done; \
	test -z "$$failed"

# The check must reject a copy whose hist0 clock pin sits behind ten delay cells.
check-insertion-fault: $(LAYOUT_DB)
	mkdir -p $(LAYOUT_CHECKS)/faults
	LAYOUT_DB=$(LAYOUT_DB) $(OPENROAD) tests/faults/insertion_late.tcl > $(LAYOUT_CHECKS)/faults/insertion_late.build.log 2>&1 \
	  || { tail -20 $(LAYOUT_CHECKS)/faults/insertion_late.build.log; exit 1; }
	if CORNER=slow LAYOUT_DB=$(LAYOUT_CHECKS)/faults/insertion_late.odb SDC="$(SDC)" $(OPENROAD) scripts/check_insertion.tcl \
	  > $(LAYOUT_CHECKS)/faults/insertion_late.log 2>&1; then \
	  cat $(LAYOUT_CHECKS)/faults/insertion_late.log; echo "the insertion check accepted a late SRAM clock"; exit 1; \
	fi
	grep -E "^FAIL insertion_max: .* at u_core\.hist0\.u_cell/A_CLK," $(LAYOUT_CHECKS)/faults/insertion_late.log
	grep -E "^FAIL sram_early:" $(LAYOUT_CHECKS)/faults/insertion_late.log

# ROUTING DIAGNOSTIC
# Nets that the router took round a macro, from the routed database before the ECO stage. Judges nothing.
.PHONY: route-detours
route-detours: $(FLOW)/7_route.odb
	mkdir -p $(LAYOUT_CHECKS)
	$(OPENROAD) -python scripts/route_detours.py $(FLOW)/7_route.odb > $(LAYOUT_CHECKS)/route_detours.log 2>&1
	grep -E "^(signal|detour|wire)" $(LAYOUT_CHECKS)/route_detours.log | head -20

# Congestion map of the global routes that detailed routing follows (scripts/congestion_map.py says how
# demand and capacity are counted). A diagnostic with no limit, like route-detours.
.PHONY: congestion-map
CONGESTION_DB ?= $(FLOW)/6_grt.odb
congestion-map: $(CONGESTION_DB) scripts/congestion_dump.tcl scripts/congestion_map.py
	mkdir -p $(LAYOUT_CHECKS)
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_OUT=$(LAYOUT_CHECKS)/congestion_dump.txt $(OPENROAD) scripts/congestion_dump.tcl \
	  > $(LAYOUT_CHECKS)/congestion_dump.log 2>&1 || { tail -20 $(LAYOUT_CHECKS)/congestion_dump.log; exit 1; }
	python3 scripts/congestion_map.py $(LAYOUT_CHECKS)/congestion_dump.txt $(LAYOUT_CHECKS)/congestion_map.png \
	  $(LAYOUT_CHECKS)/congestion_map.rpt
