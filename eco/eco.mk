# release 1.2: the frame_skipped status bit as an ECO on release 1.1's routed database
ECO_SRC := build/gce_eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BUILD ?= $(CURDIR)/build/gce_eco
ECO_RESULTS = $(ECO_BUILD)/results
ECO_BASE = $(BUILD)/results

ORFS_ECO = nice -n 10 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_BUILD) \
	RESULTS_DIR=$(ECO_RESULTS) \
	LOG_DIR=$(ECO_BUILD)/logs \
	REPORTS_DIR=$(ECO_BUILD)/reports \
	OBJECTS_DIR=$(ECO_BUILD)/objects

ECO_VERILOG = $(addprefix $(CURDIR)/$(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))
ECO_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef)
ECO_LIB = $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)))

.PHONY: eco-source eco-synth eco-cells eco-layout eco

# patched copy of the RTL, the testbench and the model
eco-source: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv model/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# the patched RTL through the flow's own synthesis
eco-synth: $(ECO_RESULTS)/1_2_yosys.v
$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SRC)/applied flow/config.mk
	$(ORFS_ECO) synth VERILOG_FILES="$(ECO_VERILOG)"

# the cells that the patched netlist adds to release 1.1's
eco-cells: $(ECO_RESULTS)/eco_cells.tcl
$(ECO_RESULTS)/eco_cells.tcl: $(ECO_RESULTS)/1_2_yosys.v $(ECO_BASE)/1_2_yosys.v eco/derive.py
	python3 eco/derive.py $(ECO_BASE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v --lef $(ECO_LEF) --lib $(ECO_LIB) \
	  --out $@.part
	mv $@.part $@

# Release 1.1's routed database with the new cells, routed and filled. Nets with a pin within ECO_WINDOW um of
# a changed net's cells are routed again with the changed nets. Hold is repaired on extracted parasitics with no
# margin, in steps of one hold buffer (about 8 ps at FF).
ECO_HOLD_MARGIN ?= 0
ECO_HOLD_STEP ?= 8
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_L
ECO_WINDOW ?= 3
eco-layout: $(ECO_RESULTS)/6_1_fill.odb
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_cells.tcl $(ECO_BASE)/6_final.odb eco/apply.tcl
	rm -f $@
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/apply.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_CELLS=$(ECO_RESULTS)/eco_cells.tcl \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_STEP=$(ECO_HOLD_STEP) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	  ECO_WINDOW=$(ECO_WINDOW)
	test -s $@
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc

# the flow's final report and GDS on the ECO's database
eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.spef
	test -s $@

# The clk_pix register skew, mean arrivals and macro pin arrivals of the ECO against release 1.1's, within 2 ps
.PHONY: check-eco-clocks check-eco-clocks-bad
check-eco-clocks:
	python3 scripts/eco_clocks.py --base build/signoff/gce build/checks/gce --eco build/signoff/gce_eco build/checks/gce_eco \
	  --report $(CHECKS_OUT)/eco_clocks.txt

# release 1.1 against itself, with one macro pin 3 ps later in a copy of its slow clock report
check-eco-clocks-bad:
	rm -rf $(CHECKS_OUT)/bad/eco_clocks
	mkdir -p $(CHECKS_OUT)/bad/eco_clocks
	cp $(CHECKS_OUT)/clock_report_*.txt $(CHECKS_OUT)/bad/eco_clocks/
	python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  text, count = re.subn(r"^(hist\.slice\[1\]\.bank\.ram\.macro/wclk +clk_pix +)([\d.]+)", \
	    lambda found: found.group(1) + format(float(found.group(2)) + 3.0, ".1f"), text, flags=re.M); \
	  open(path, "w").write(text); sys.exit(count != 1)' $(CHECKS_OUT)/bad/eco_clocks/clock_report_slow.txt
	! python3 scripts/eco_clocks.py --base $(SIGNOFF_OUT) $(CHECKS_OUT) --eco $(SIGNOFF_OUT) $(CHECKS_OUT)/bad/eco_clocks \
	  --report $(CHECKS_OUT)/bad/eco_clocks.txt > $(CHECKS_OUT)/bad/eco_clocks.log 2>&1
	grep -Eq '^hist\.slice\[1\]\.bank\.ram\.macro/wclk, slow .* \+3\.0  FAIL$$' $(CHECKS_OUT)/bad/eco_clocks.txt
	grep -q "^eco clocks: FAIL, 1 figures moved" $(CHECKS_OUT)/bad/eco_clocks.txt

# the patched testbench on the patched RTL, which also fails when a patch no longer applies
.PHONY: test-bench-eco
test-bench-eco: eco-source
	signoff run signoff/gce_eco.toml --only design,bench --out build/signoff/ci-bench-eco
