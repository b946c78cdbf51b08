# Hand-off views of the routed block, from the final database of BUILD into VIEWS_OUT.

VIEWS_OUT ?= build/views
VIEWS_RESULTS = $(BUILD)/results
VIEWS_SDC = $(VIEWS_OUT)/gce_model.sdc
VIEWS_OPENROAD := nice -n 10 openroad -no_splash -exit -threads 2

# a Liberty list of the platform, as the flow reads it
platform_list = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# one session a corner, with that corner's libraries and the macro's only view
timing_model = VIEWS_CORNER=$(1) VIEWS_LIBERTY="$(call platform_list,$(2)) $(call platform_list,ADDITIONAL_LIBS)" \
	VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_OUT)/gce.spef VIEWS_SDC=$(VIEWS_SDC) \
	VIEWS_MODEL=$(VIEWS_OUT)/gce_$(1).lib $(VIEWS_OPENROAD) scripts/views/timing_model.tcl

.PHONY: views

# write_timing_model counts the clock port's driving cell into every arc, so the models are written from the
# functional constraints without set_driving_cell. The kit's SS, TT and FF libraries are the platform's WC, TC
# and BC lists.
views:
	mkdir -p $(VIEWS_OUT)
	rm -f $(VIEWS_OUT)/gce.* $(VIEWS_OUT)/gce_* $(VIEWS_OUT)/manifest.txt

	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/gce.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_OUT)/gce.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_OUT)/gce.spef
	cp $(VIEWS_RESULTS)/6_final.sdc $(VIEWS_OUT)/gce.sdc

	$(VIEWS_OPENROAD) -python scripts/views/abstract.py $(VIEWS_RESULTS)/6_final.odb $(VIEWS_OUT)/gce.lef

	{ echo "# constraints/gce_func.sdc without set_driving_cell, written by make views"; \
	  grep -v '^set_driving_cell' constraints/gce_func.sdc; } > $(VIEWS_SDC)
	! grep -q '^ *set_driving_cell' $(VIEWS_SDC)
	$(call timing_model,SS,WC_NLDM_LIB_FILES)
	$(call timing_model,TT,TC_NLDM_LIB_FILES)
	$(call timing_model,FF,BC_NLDM_LIB_FILES)

	python3 scripts/views/manifest.py $(VIEWS_OUT) $(VIEWS_RESULTS)/6_final.odb
