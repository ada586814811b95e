SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW := build/flow
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit

# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR := /tmp

# DESIGN FILES
DESIGN_JSON := $(wildcard design.json)
ifneq ($(DESIGN_JSON),)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_SDC := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["flow"]["sdc"]))')
else
RTL := $(wildcard rtl/*.sv)
endif

# The flow times the functional mode.
SDC ?= $(or $(DESIGN_SDC),sdc/func.sdc)
export SDC

VIEWS := views/arx_pll.v views/arx_pll.lef views/arx_pll_slow.lib views/arx_pll_fast.lib

# STAGE INPUTS
SYNTH_INPUTS := flow/settings.tcl flow/synth.tcl $(RTL) $(FLOW)/synth_design.json $(VIEWS)
FLOORPLAN_INPUTS := flow/settings.tcl flow/floorplan.tcl $(FLOW)/1_synth.v $(VIEWS)
PDN_INPUTS := flow/settings.tcl flow/pdn.tcl $(FLOW)/2_floorplan.odb
PLACE_INPUTS := flow/settings.tcl flow/wire_rc.tcl flow/buffer_chains.tcl flow/reset_tree.tcl flow/scan.tcl flow/place.tcl $(FLOW)/3_pdn.odb $(SDC) $(VIEWS)
CTS_INPUTS := flow/settings.tcl flow/wire_rc.tcl flow/buffer_chains.tcl flow/cts.tcl $(FLOW)/4_place.odb $(SDC) $(VIEWS)
GRT_INPUTS := flow/settings.tcl flow/wire_rc.tcl flow/grt.tcl $(FLOW)/5_cts.odb $(SDC) $(VIEWS)
ROUTE_INPUTS := flow/settings.tcl flow/wire_rc.tcl flow/route.tcl $(FLOW)/6_grt.odb $(SDC) $(VIEWS)
MODE_TIMING := $(foreach mode,func bypass shift,$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
  $(FLOW)/7_route_signoff/timing/$(mode)/$(corner)/sta.tsv))
ECO_INPUTS := flow/settings.tcl flow/wire_rc.tcl flow/eco.tcl flow/eco_buffers.tcl flow/mode_hold.tcl $(FLOW)/7_route.odb $(FLOW)/7_route.spef \
  $(FLOW)/7_route_signoff/parasitics/slow_1p08V_125C.spef $(FLOW)/7_route_signoff/parasitics/fast_1p32V_m40C.spef \
  $(MODE_TIMING) $(SDC) $(VIEWS)
HOLD_MODE_TIMING := $(foreach mode,func bypass shift,$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
  $(FLOW)/8_eco_signoff/timing/$(mode)/$(corner)/sta.tsv))
HOLD_INPUTS := flow/settings.tcl flow/wire_rc.tcl flow/eco_hold.tcl flow/eco_buffers.tcl flow/mode_hold.tcl $(FLOW)/8_eco.odb \
  $(FLOW)/8_eco_signoff/parasitics/slow_1p08V_125C.spef $(FLOW)/8_eco_signoff/parasitics/fast_1p32V_m40C.spef \
  $(HOLD_MODE_TIMING) $(SDC) $(VIEWS)
FINAL_INPUTS := flow/settings.tcl flow/final.tcl $(FLOW)/9_hold.odb
PICTURE_INPUTS := flow/settings.tcl flow/picture.tcl flow/picture.py $(FLOW)/4_place.odb

.PHONY: flow synth floorplan pdn place cts grt route eco hold final picture picture-final check-floorplan check-floorplan-fault clean-flow FORCE

flow: place picture
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb
cts: $(FLOW)/5_cts.odb
grt: $(FLOW)/6_grt.odb
route: $(FLOW)/7_route.odb
eco: $(FLOW)/8_eco.odb
hold: $(FLOW)/9_hold.odb
final: $(FLOW)/final.odb
picture: $(FLOW)/4_place.png
picture-final: $(FLOW)/final.png

# A stage runs again when the content of its inputs changes: each stamp holds their hash
# and is rewritten only when that hash differs.
$(FLOW)/%.stamp: FORCE
	@mkdir -p $(FLOW)
	@sha256sum $(filter-out FORCE,$(STAMP_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis reads only the design's top and file list, so the bench's part of design.json starts no layout run.
$(FLOW)/synth_design.json: FORCE
	@mkdir -p $(FLOW)
	@python3 -c 'import json, sys; d = json.load(open("design.json")) if sys.argv[1] else {}; \
	  print(json.dumps({k: d.get(k) for k in ("top", "files")}))' "$(DESIGN_JSON)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/1_synth.stamp: STAMP_INPUTS = $(SYNTH_INPUTS)
$(FLOW)/2_floorplan.stamp: STAMP_INPUTS = $(FLOORPLAN_INPUTS)
$(FLOW)/3_pdn.stamp: STAMP_INPUTS = $(PDN_INPUTS)
$(FLOW)/4_place.stamp: STAMP_INPUTS = $(PLACE_INPUTS)
$(FLOW)/5_cts.stamp: STAMP_INPUTS = $(CTS_INPUTS)
$(FLOW)/6_grt.stamp: STAMP_INPUTS = $(GRT_INPUTS)
$(FLOW)/7_route.stamp: STAMP_INPUTS = $(ROUTE_INPUTS)
$(FLOW)/8_eco.stamp: STAMP_INPUTS = $(ECO_INPUTS)
$(FLOW)/9_hold.stamp: STAMP_INPUTS = $(HOLD_INPUTS)
$(FLOW)/final.stamp: STAMP_INPUTS = $(FINAL_INPUTS)
$(FLOW)/picture.stamp: STAMP_INPUTS = $(PICTURE_INPUTS)

$(FLOW)/1_synth.stamp: $(SYNTH_INPUTS)
$(FLOW)/2_floorplan.stamp: $(FLOORPLAN_INPUTS)
$(FLOW)/3_pdn.stamp: $(PDN_INPUTS)
$(FLOW)/4_place.stamp: $(PLACE_INPUTS)
$(FLOW)/5_cts.stamp: $(CTS_INPUTS)
$(FLOW)/6_grt.stamp: $(GRT_INPUTS)
$(FLOW)/7_route.stamp: $(ROUTE_INPUTS)
$(FLOW)/8_eco.stamp: $(ECO_INPUTS)
$(FLOW)/9_hold.stamp: $(HOLD_INPUTS)
$(FLOW)/final.stamp: $(FINAL_INPUTS)
$(FLOW)/picture.stamp: $(PICTURE_INPUTS)

# STAGES
$(FLOW)/1_synth.v: $(FLOW)/1_synth.stamp
	$(YOSYS) -c flow/synth.tcl > $(FLOW)/1_synth.log 2>&1 || { tail -20 $(FLOW)/1_synth.log; exit 1; }
	cat $(FLOW)/1_synth_units.txt

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW)/2_floorplan.log

$(FLOW)/3_pdn.odb: $(FLOW)/3_pdn.stamp
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW)/3_pdn.log

$(FLOW)/4_place.odb: $(FLOW)/4_place.stamp
	$(OPENROAD) flow/place.tcl > $(FLOW)/4_place.log 2>&1 || { tail -40 $(FLOW)/4_place.log; exit 1; }
	grep -E "^(tns|wns|worst slack|Design area|Standard-cell density)" $(FLOW)/4_place.log

$(FLOW)/5_cts.odb: $(FLOW)/5_cts.stamp
	$(OPENROAD) flow/cts.tcl > $(FLOW)/5_cts.log 2>&1 || { tail -40 $(FLOW)/5_cts.log; exit 1; }
	grep -E "^(tns|wns|worst slack|insertion|Design area)|RSZ-0032" $(FLOW)/5_cts.log

$(FLOW)/6_grt.odb: $(FLOW)/6_grt.stamp
	$(OPENROAD) flow/grt.tcl > $(FLOW)/6_grt.log 2>&1 || { tail -40 $(FLOW)/6_grt.log; exit 1; }
	grep -E "^(tns|wns|worst slack|Total)" $(FLOW)/6_grt.log

$(FLOW)/7_route.odb: $(FLOW)/7_route.stamp
	$(OPENROAD) flow/route.tcl > $(FLOW)/7_route.log 2>&1 || { tail -40 $(FLOW)/7_route.log; exit 1; }
	grep -E "DRT-0199|ANT-000" $(FLOW)/7_route.log | tail -4

$(FLOW)/7_route.spef: $(FLOW)/7_route.odb flow/extract.tcl
	EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(FLOW)/7_route_extract.log 2>&1 || { tail -20 $(FLOW)/7_route_extract.log; exit 1; }

# SIGN-OFF PARASITICS OF THE ROUTED DATABASE
# The ECO stage repairs on the signoff command's own extraction. Its timing run on the routed database fails
# while misses remain, so only its parasitics are required of it.
ROUTE_VIEW := $(FLOW)/7_route_view
ROUTE_SIGNOFF := $(FLOW)/7_route_signoff
ECO_SPEF_SLOW := $(ROUTE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST := $(ROUTE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
ECO_MODE_TIMING := $(ROUTE_SIGNOFF)/timing
export ECO_SPEF_SLOW ECO_SPEF_FAST ECO_MODE_TIMING

# Its per-endpoint hold and removal slack in every mode and corner (sta.tsv) guides the ECO's hold repair of the
# modes that the flow's session does not hold (flow/mode_hold.tcl).
$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) $(MODE_TIMING) &: $(FLOW)/7_route.odb $(FLOW)/1_synth.v \
  signoff/dochart_arx.toml sdc/func.sdc sdc/bypass.sdc sdc/shift.sdc sdc/common_functional.sdc sdc/common_margins.sdc
	mkdir -p $(ROUTE_VIEW)
	ln -sfn ../7_route.odb $(ROUTE_VIEW)/final.odb
	ln -sfn ../1_synth.v $(ROUTE_VIEW)/1_synth.v
	signoff run signoff/dochart_arx.toml --only timing -D flow=$(abspath $(ROUTE_VIEW)) --out $(ROUTE_SIGNOFF) \
	  -j $(SIGNOFF_JOBS) > $(FLOW)/7_route_signoff.log 2>&1 || true
	for f in $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) $(MODE_TIMING); do \
	  test -s $$f || { tail -20 $(FLOW)/7_route_signoff.log; echo "missing $$f"; exit 1; }; done

$(FLOW)/8_eco.odb: $(FLOW)/8_eco.stamp
	$(OPENROAD) flow/eco.tcl > $(FLOW)/8_eco.log 2>&1 || { tail -40 $(FLOW)/8_eco.log; exit 1; }
	grep -E "^(tns|wns|worst slack)|DRT-0199|ANT-000" $(FLOW)/8_eco.log | tail -12

# SIGN-OFF TIMING OF THE ECO DATABASE, AND THE HOLD PASS
# The ECO stage's own setup repair makes a few paths faster than sign-off's timing of the routed database
# said, so sign-off times the ECO's database once more and the hold pass (flow/eco_hold.tcl) mends what it
# finds short. As for the routed database, only the parasitics and the per-endpoint slack are required.
ECO_VIEW := $(FLOW)/8_eco_view
ECO_SIGNOFF := $(FLOW)/8_eco_signoff

$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(HOLD_MODE_TIMING) &: \
  $(FLOW)/8_eco.odb $(FLOW)/1_synth.v signoff/dochart_arx.toml sdc/func.sdc sdc/bypass.sdc sdc/shift.sdc \
  sdc/common_functional.sdc sdc/common_margins.sdc
	mkdir -p $(ECO_VIEW)
	ln -sfn ../8_eco.odb $(ECO_VIEW)/final.odb
	ln -sfn ../1_synth.v $(ECO_VIEW)/1_synth.v
	signoff run signoff/dochart_arx.toml --only timing -D flow=$(abspath $(ECO_VIEW)) --out $(ECO_SIGNOFF) \
	  -j $(SIGNOFF_JOBS) > $(FLOW)/8_eco_signoff.log 2>&1 || true
	for f in $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(HOLD_MODE_TIMING); do \
	  test -s $$f || { tail -20 $(FLOW)/8_eco_signoff.log; echo "missing $$f"; exit 1; }; done

$(FLOW)/9_hold.odb: $(FLOW)/9_hold.stamp
	HOLD_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef HOLD_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  HOLD_MODE_TIMING=$(ECO_SIGNOFF)/timing $(OPENROAD) flow/eco_hold.tcl > $(FLOW)/9_hold.log 2>&1 || { tail -40 $(FLOW)/9_hold.log; exit 1; }
	grep -E "^(tns|wns|worst slack)|mode hold: [0-9]+ chains|DRT-0199|ANT-000" $(FLOW)/9_hold.log | tail -12

$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v: $(FLOW)/final.stamp
	$(OPENROAD) flow/final.tcl > $(FLOW)/final.log 2>&1 || { tail -40 $(FLOW)/final.log; exit 1; }

$(FLOW)/4_place.v: $(FLOW)/4_place.odb flow/netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) flow/netlist.tcl > $(FLOW)/4_place_netlist.log 2>&1 || { tail -20 $(FLOW)/4_place_netlist.log; exit 1; }

# The chains of the placed database, shifted in CI
.PHONY: check-scan-placed check-scan-placed-fault
check-scan-placed: $(FLOW)/4_place.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FLOW)/4_place.v
check-scan-placed-fault: $(FLOW)/4_place.v
	$(MAKE) --no-print-directory check-scan-fault SCAN_NETLIST=$(FLOW)/4_place.v

$(FLOW)/final.png: $(FLOW)/final.odb flow/picture.tcl flow/picture.py
	PICTURE_STAGE=final $(OPENROAD) flow/picture.tcl > $(FLOW)/final_picture.log 2>&1 || { tail -20 $(FLOW)/final_picture.log; exit 1; }

$(FLOW)/4_place.png: $(FLOW)/picture.stamp
	$(OPENROAD) flow/picture.tcl 2>&1 | tee $(FLOW)/picture.log

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW)/2_floorplan.odb $(FLOW)/4_place.odb
	FLOORPLAN_DB=$(FLOW)/2_floorplan.odb PLACED_DB=$(FLOW)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a placed database with one SRAM turned R90.
check-floorplan-fault: $(FLOW)/2_floorplan.odb $(FLOW)/4_place.odb
	mkdir -p $(FLOW)/faults
	$(OPENROAD) tests/faults/rotated_macro.tcl
	if FLOORPLAN_DB=$(FLOW)/2_floorplan.odb PLACED_DB=$(FLOW)/faults/rotated_macro.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/faults/rotated_macro.log 2>&1; then \
	  cat $(FLOW)/faults/rotated_macro.log; echo "the floorplan check accepted a rotated SRAM"; exit 1; \
	fi
	grep -E "^FAIL .*orientation" $(FLOW)/faults/rotated_macro.log

clean-flow:
	rm -rf $(FLOW)

# OWN CHECKS AND VIEWS
include $(wildcard mk/*.mk)

# CHECKS
.PHONY: ci model-test signoff-function signoff-early

model-test:
	python3 -m pytest -q model/test_model.py

signoff-function:
	signoff run signoff/dochart_arx.toml --only lock,design,bench,coverage,mutants --out build/signoff_function -j 8

signoff-early: $(FLOW)/4_place.odb
	signoff run signoff/dochart_arx.toml --early $(FLOW)/4_place.odb --out build/signoff_early -j 8

CI_STEPS := model-test signoff-function reset-x reset-x-fault bench-wrap-both flow check-floorplan check-floorplan-fault \
  check-scan-placed check-scan-placed-fault signoff-early

# Every step runs, and the summary line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FOUR-STATE RESET CHECK
.PHONY: reset-x reset-x-fault

reset-x:
	tests/fourstate/run.sh

# The check must reject a copy of the RTL whose CNV register has no reset.
reset-x-fault:
	rm -rf build/fourstate/fault
	mkdir -p build/fourstate/fault
	cp -r rtl build/fourstate/fault/
	patch -s -p1 -d build/fourstate/fault < tests/fourstate/fault_unreset.patch
	if tests/fourstate/run.sh build/fourstate/fault build/fourstate/fault/out > build/fourstate/fault/run.log 2>&1; then \
	  cat build/fourstate/fault/run.log; echo "the reset check accepted a CNV register without reset"; exit 1; \
	fi
	cat build/fourstate/fault/run.log
	grep -q "^FAIL reset-x func: adc_cnv is" build/fourstate/fault/run.log
	grep -q "^FAIL reset-x bypass: adc_cnv is" build/fourstate/fault/run.log

# COUNT WRAP RUN
# The bench's count_wrap test runs two users past 256 symbols (about 57 ms of chip time, 40 s on one core),
# too long for the twelve sign-off runs, which gates and mutants repeat; it runs on a build of its own.
.PHONY: bench-wrap bench-wrap-fault bench-wrap-both

# Both at once, for CI: each build spends most of its four minutes compiling one file
bench-wrap-both:
	$(MAKE) --no-print-directory -j2 --output-sync=target bench-wrap bench-wrap-fault

bench-wrap:
	tests/wrap/run.sh

# The run must reject a copy of the RTL whose combiner no longer marks a user's count wrap past 255.
bench-wrap-fault:
	rm -rf build/wrap_fault
	mkdir -p build/wrap_fault
	cp -r rtl build/wrap_fault/
	patch -s -p1 -d build/wrap_fault < tests/faults/symbols_wrapped_stuck.patch
	if tests/wrap/run.sh build/wrap_fault build/wrap_fault/out > build/wrap_fault/run.log 2>&1; then \
	  cat build/wrap_fault/run.log; echo "the count_wrap run accepted a combiner that trains again after the wrap"; exit 1; \
	fi
	cat build/wrap_fault/run.log
	grep -q "^BENCH FAIL .* decision 256 of user 0 since its enable has training bit 1" build/wrap_fault/run.log
	grep -q "^FAIL bench-wrap: count_wrap did not pass" build/wrap_fault/run.log

# SIGN-OFF
# The whole sign-off run on the final database and GDS, then the project's own checks. Every step runs,
# and the summary line counts them.
.PHONY: signoff
SIGNOFF_OUT := build/signoff/dochart_arx
SIGNOFF_FLAGS ?=
# Parallel jobs of the sign-off command; each run record names the count it ran with.
SIGNOFF_JOBS ?= 8
OWN_CHECKS := check-scan check-scan-fault check-shift-capture check-shift-capture-fault check-layout check-layout-fault check-insertion check-insertion-fault \
  check-em check-em-fault reset-x reset-x-fault bench-wrap bench-wrap-fault

signoff: $(FLOW)/final.odb $(FLOW)/final.v $(FLOW)/final.gds
	@passed=0; failed=0; \
	echo "=== signoff run"; \
	if signoff run signoff/dochart_arx.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "=== signoff run FAILED"; fi; \
	for step in $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
