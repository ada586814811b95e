# GDS STAGE
GDS_INPUTS := flow/settings.tcl flow/gds.tcl flow/gds.py $(FLOW)/final.odb views/arx_pll.lef

.PHONY: gds

gds: $(FLOW)/final.gds

$(FLOW)/gds.stamp: STAMP_INPUTS = $(GDS_INPUTS)
$(FLOW)/gds.stamp: $(GDS_INPUTS)

$(FLOW)/final.gds: $(FLOW)/gds.stamp
	GDS_IN=$(FLOW)/final.odb GDS_OUT=$@ $(OPENROAD) flow/gds.tcl > $(FLOW)/gds.log 2>&1 || { tail -40 $(FLOW)/gds.log; exit 1; }
	grep -E "fill:|density|took" $(FLOW)/gds.log
