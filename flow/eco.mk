# timing ECO on the routed database, written over 5_route.odb

ECO_RESULTS = $(BUILD)/results

.PHONY: eco

eco: $(ECO_RESULTS)/5_4_eco.odb

$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/5_3_fillcell.odb flow/eco.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $@
	cp $@ $(ECO_RESULTS)/5_route.odb
