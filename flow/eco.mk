# timing ECO on the routed database, one session a mode, into 5_4_eco.odb
# The routed database stays as the flow wrote it, so that it follows from its inputs. The ECO's database is not
# finished or signed off by make signoff, since the flow now buffers the scan ports and repairs their hold itself.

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
