VIEWS_OUT ?= build/views/$(LEVEL)

# the checkout that built the level, whose commit the manifest records
VIEWS_CHECKOUT ?= $(CURDIR)
VIEWS_RESULTS = $(LEVEL_BUILD)/results
VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_CHECK = $(VIEWS_OUT)/check
VIEWS_MODES = func shift
VIEWS_CORNERS = SS TT FF
VIEWS_OPENROAD := nice -n 10 openroad -no_splash -exit -threads 2

# a variable of the platform, as the flow reads it
platform_variable = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# The kit's SS, TT and FF libraries are the platform's WC, TC and BC lists. The macro has one view for all three.
# scripts/views/liberty.tcl keeps its copies of the sequential libraries in VIEWS_CELLS.
views_liberty = export VIEWS_CELLS=$(VIEWS_WORK)/liberty \
	VIEWS_LIBERTY_SS="$(call platform_variable,WC_NLDM_LIB_FILES) $(1)" \
	VIEWS_LIBERTY_TT="$(call platform_variable,TC_NLDM_LIB_FILES) $(1)" \
	VIEWS_LIBERTY_FF="$(call platform_variable,BC_NLDM_LIB_FILES) $(1)"

# one openroad session, its log shown on a failure
views_session = VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_OUT)/gce.spef VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	$(1) $(VIEWS_OPENROAD) scripts/views/$(strip $(2)).tcl > $(strip $(3)) 2>&1 || { tail -n 20 $(strip $(3)); exit 1; }

.PHONY: views check-views check-views-bad compare-releases compare-releases-bad

# The constraints and timing models are written without set_driving_cell, because write_timing_model counts the clock
# port's driving cell into every arc, and the SoC drives the ports itself.
views:
	mkdir -p $(VIEWS_OUT)
	rm -rf $(VIEWS_OUT)/gce.* $(VIEWS_OUT)/gce_* $(VIEWS_OUT)/manifest.txt $(VIEWS_WORK)
	mkdir -p $(VIEWS_WORK)

	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/gce.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_OUT)/gce.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_OUT)/gce.spef

	$(VIEWS_OPENROAD) -python scripts/views/abstract.py $(VIEWS_DB) $(call platform_variable,TECH_LEF) \
	  $(VIEWS_OUT)/gce.lef > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/abstract.log; exit 1; }
	tail -n 1 $(VIEWS_WORK)/abstract.log

	# each mode's constraints, resolved at all corners, then its timing model at each corner
	$(call views_liberty,$(call platform_variable,ADDITIONAL_LIBS)); \
	for mode in $(VIEWS_MODES); do \
	  grep -v '^set_driving_cell' constraints/gce_$$mode.sdc > $(VIEWS_WORK)/gce_$$mode.sdc; \
	  ! grep -q 'set_driving_cell' $(VIEWS_WORK)/gce_$$mode.sdc || exit 1; \
	  $(call views_session,VIEWS_SDC=$(VIEWS_WORK)/gce_$$mode.sdc VIEWS_OUTPUT=$(VIEWS_OUT)/gce_$$mode.sdc,mode_sdc,\
	    $(VIEWS_WORK)/mode_sdc_$$mode.log); \
	  for corner in $(VIEWS_CORNERS); do \
	    $(call views_session,VIEWS_SDC=$(VIEWS_OUT)/gce_$$mode.sdc VIEWS_MODEL=$(VIEWS_OUT)/gce_$${mode}_$$corner.lib,\
	      timing_model,$(VIEWS_WORK)/timing_model_$${mode}_$$corner.log); \
	  done; \
	done

	python3 scripts/views/manifest.py $(VIEWS_OUT) $(LEVEL_BUILD) $(call platform_variable,RCX_RULES) $(VIEWS_CHECKOUT)

# Every model against the block's own timing of the same ports, each mode and corner reported even after a failure.
check-views:
	mkdir -p $(VIEWS_CHECK)
	$(call views_liberty,$(call platform_variable,ADDITIONAL_LIBS)); \
	status=0; \
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    rm -f $(VIEWS_CHECK)/block_$${mode}_$$corner.txt $(VIEWS_CHECK)/compare_$${mode}_$$corner.txt; \
	    ( $(call views_session,VIEWS_SDC=$(VIEWS_OUT)/gce_$$mode.sdc VIEWS_FIGURES=$(VIEWS_CHECK)/block_$${mode}_$$corner.txt,\
	        compare_models,$(VIEWS_CHECK)/block_$${mode}_$$corner.log) ) \
	      && python3 scripts/views/compare_models.py $(VIEWS_OUT)/gce_$${mode}_$$corner.lib \
	        $(VIEWS_CHECK)/block_$${mode}_$$corner.txt > $(VIEWS_CHECK)/compare_$${mode}_$$corner.txt; \
	    cat $(VIEWS_CHECK)/compare_$${mode}_$$corner.txt 2>/dev/null; \
	    grep -q "^compare models: PASS" $(VIEWS_CHECK)/compare_$${mode}_$$corner.txt 2>/dev/null || status=1; \
	  done; \
	done; \
	exit $$status

# The SS functional model with one setup value moved by 1 ps and one output pin renamed, which the comparison must
# report as a difference and as arcs that it cannot find.
check-views-bad:
	rm -rf $(VIEWS_CHECK)/bad
	mkdir -p $(VIEWS_CHECK)/bad
	test -s $(VIEWS_OUT)/gce_func_SS.lib
	awk '/pin\("pix_in_rgb\[0\]"\)/ { pin = 1 } pin && /setup_rising/ { arc = 1 } \
	  arc && /values\(/ { split($$0, value, "\""); sub(/"[^"]*"/, "\"" value[2] + 1 "\""); pin = arc = 0 } \
	  { sub(/pin\("ring_out_data\[0\]"\)/, "pin(\"ring_out_spare\")"); print }' \
	  $(VIEWS_OUT)/gce_func_SS.lib > $(VIEWS_CHECK)/bad/gce_func_SS.lib
	$(call views_liberty,$(call platform_variable,ADDITIONAL_LIBS)); mode=func; corner=SS; \
	$(call views_session,VIEWS_SDC=$(VIEWS_OUT)/gce_func.sdc VIEWS_FIGURES=$(VIEWS_CHECK)/bad/block_func_SS.txt,\
	  compare_models,$(VIEWS_CHECK)/bad/block_func_SS.log)
	! python3 scripts/views/compare_models.py $(VIEWS_CHECK)/bad/gce_func_SS.lib $(VIEWS_CHECK)/bad/block_func_SS.txt \
	  > $(VIEWS_CHECK)/bad/compare.txt 2>&1
	grep -q "^FAIL  setup pix_in_rgb\[0\] rise (clk_pix) .* 1\.000 " $(VIEWS_CHECK)/bad/compare.txt
	grep -q "^FAIL  clock_to_output ring_out_data\[0\] rise (clk_ring): not found" $(VIEWS_CHECK)/bad/compare.txt
	grep -q "^compare models: FAIL (3 of " $(VIEWS_CHECK)/bad/compare.txt

# An earlier release's models (RELEASE_VIEWS_BEFORE, from its own checkout) against these, for each mode and
# corner. Arc values may move, but a port or an arc found in one release only, or a table whose first load moved,
# fails.
RELEASE_VIEWS_AFTER ?= build/views/gce
RELEASE_LABELS ?= 1.2 1.3

compare-releases:
	mkdir -p $(CHECKS_OUT)
	rm -f $(CHECKS_OUT)/compare_releases.txt
	test -n "$(RELEASE_VIEWS_BEFORE)"
	python3 scripts/views/compare_releases.py $(RELEASE_VIEWS_BEFORE) $(RELEASE_VIEWS_AFTER) --labels $(RELEASE_LABELS) \
	  > $(CHECKS_OUT)/compare_releases.txt 2>&1 || { grep '^FAIL\|^compare' $(CHECKS_OUT)/compare_releases.txt; exit 1; }
	tail -n 1 $(CHECKS_OUT)/compare_releases.txt
	grep -q "^compare releases: PASS" $(CHECKS_OUT)/compare_releases.txt

# These models against a copy with one output pin renamed in the TT shift model, which must fail as a port of
# each release only.
compare-releases-bad:
	rm -rf $(CHECKS_OUT)/bad/compare_releases
	mkdir -p $(CHECKS_OUT)/bad/compare_releases
	cp $(RELEASE_VIEWS_AFTER)/gce_*_*.lib $(CHECKS_OUT)/bad/compare_releases/
	sed -i 's/pin("ring_out_data\[0\]")/pin("ring_out_spare")/' $(CHECKS_OUT)/bad/compare_releases/gce_shift_TT.lib
	! python3 scripts/views/compare_releases.py $(RELEASE_VIEWS_AFTER) $(CHECKS_OUT)/bad/compare_releases \
	  > $(CHECKS_OUT)/bad/compare_releases.txt 2>&1
	grep -q "^FAIL  port ring_out_data\[0\] only in before" $(CHECKS_OUT)/bad/compare_releases.txt
	grep -q "^FAIL  port ring_out_spare only in after" $(CHECKS_OUT)/bad/compare_releases.txt
	grep -q "^compare releases: FAIL" $(CHECKS_OUT)/bad/compare_releases.txt
