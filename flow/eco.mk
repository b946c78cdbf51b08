# timing ECO on the routed database, one session a mode, written over 5_route.odb
# The flow repairs the functional mode, where the scan ports are cut, so the shift mode's hold at the scan inputs
# and the scan ports' buffers are mended here.

ECO_RESULTS = $(BUILD)/results
ECO_MODES ?= shift
ECO_BUFFER ?= BUFx2_ASAP7_75t_L

.PHONY: eco

eco: $(ECO_RESULTS)/5_4_eco.odb

$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/5_3_fillcell.odb flow/eco.tcl
	rm -f $@
	input=5_3_fillcell.odb; \
	for mode in $(ECO_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode ECO_MODE=$$mode \
	    ECO_INPUT=$$input ECO_OUTPUT=$(ECO_RESULTS)/5_4_eco_$$mode.odb GCE_SCAN_PORT_BUFFER=$(ECO_BUFFER); \
	  test -s $(ECO_RESULTS)/5_4_eco_$$mode.odb || exit 1; \
	  input=5_4_eco_$$mode.odb; \
	done; \
	cp $(ECO_RESULTS)/$$input $@
	cp $@ $(ECO_RESULTS)/5_route.odb
