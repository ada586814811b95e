# DC ELECTROMIGRATION CHECK
EM_SIGNOFF ?= build/signoff/dochart_arx
EM_ODB ?= $(FLOW)/final.odb
EM_NETS ?= VDD VSS VDDA VSSA
EM_BUILD := build/gds_work/em
EM_ARGS = --odb $(EM_ODB) --tech-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  --nets $(EM_NETS) --optional IOVDD IOVSS

.PHONY: check-em check-em-fault

check-em:
	python3 scripts/check_em.py --signoff $(EM_SIGNOFF) $(EM_ARGS) --out $(EM_BUILD)/main

# The check must reject a copy of the currents in which one Metal1 segment of VDD carries 50 mA.
check-em-fault:
	rm -rf $(EM_BUILD)/fault
	python3 tests/faults/em_narrow.py $(EM_SIGNOFF) $(EM_BUILD)/fault/signoff
	if python3 scripts/check_em.py --signoff $(EM_BUILD)/fault/signoff $(EM_ARGS) --out $(EM_BUILD)/fault \
	  > $(EM_BUILD)/fault/run.log 2>&1; then \
	  cat $(EM_BUILD)/fault/run.log; echo "the EM check accepted a Metal1 segment at 50 mA"; exit 1; \
	fi
	cat $(EM_BUILD)/fault/run.log
	grep -q "^FAIL em VDD Metal1: worst [0-9.]* of the limit, 50 mA over" $(EM_BUILD)/fault/run.log
	grep -q "^FAIL em VDD: worst" $(EM_BUILD)/fault/run.log
