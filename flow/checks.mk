CHECKS_RESULTS ?= $(LEVEL_BUILD)/results
CHECKS_OUT ?= $(CURDIR)/build/checks/$(LEVEL)

# Interactive runs take the furthest placed database, with the SPEF only for the final one. make signoff sets
# CHECK_REQUIRE_FINAL=1, which names the final database, SPEF and netlist outright, so a missing one fails.
CHECK_REQUIRE_FINAL ?=
export CHECK_REQUIRE_FINAL
ifeq ($(CHECK_REQUIRE_FINAL),1)
CHECK_DB ?= $(CHECKS_RESULTS)/6_final.odb
CHECK_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
CHECK_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
else
CHECK_DB ?= $(lastword $(wildcard $(addprefix $(CHECKS_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
CHECK_SPEF ?= $(if $(filter %6_final.odb,$(CHECK_DB)),$(wildcard $(CHECKS_RESULTS)/6_final.spef))
CHECK_NETLIST ?= $(lastword $(wildcard $(addprefix $(CHECKS_RESULTS)/,1_2_yosys.v 6_final.v)))
endif
SCAN_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
FLOORPLAN_DB ?= $(BUILD)/results/3_3_place_gp.odb

CHECKS_OPENROAD := nice -n 10 openroad -no_splash -exit -threads 2
CHECKS_BAD := tests/checks

.PHONY: checks check-stage check-fanout check-slvt check-clocks check-floorplan check-xcheck check-xcheck-netlist
.PHONY: check-scan checks-bad check-stage-bad check-fanout-bad check-slvt-bad check-clocks-bad check-xcheck-bad
.PHONY: check-scan-bad check-floorplan-bad check-xcheck-netlist-bad
.PHONY: check-hold-causes check-clock-branches check-hold-causes-bad check-clock-branches-bad
.PHONY: report-scan-enable report-scan-enable-bad

checks: check-stage check-fanout check-slvt check-clocks check-floorplan check-xcheck check-xcheck-netlist check-scan

# design checks
check-stage:
	rm -f $(CHECKS_OUT)/stage_report.txt
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(CHECKS_OUT)/stage_report.txt \
	  $(CHECKS_OPENROAD) scripts/stage_report.tcl

check-fanout:
	rm -f $(CHECKS_OUT)/fanout_report.txt
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(CHECKS_OUT)/fanout_report.txt \
	  $(CHECKS_OPENROAD) scripts/fanout_report.tcl

check-slvt:
	rm -f $(CHECKS_OUT)/slvt_share.txt
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CHECKS_OUT)/slvt_share.txt $(CHECKS_OPENROAD) scripts/slvt_share.tcl

# one session a corner, and every corner reported even after a failure
check-clocks:
	status=0; \
	for corner in slow typical fast; do \
	  rm -f $(CHECKS_OUT)/clock_report_$$corner.txt; \
	  CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	    CHECK_REPORT=$(CHECKS_OUT)/clock_report_$$corner.txt $(CHECKS_OPENROAD) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# reports on a database after the tree, outside make checks
check-hold-causes:
	rm -f $(CHECKS_OUT)/hold_buffers.txt
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(CHECKS_OUT)/hold_buffers.txt \
	  $(CHECKS_OPENROAD) scripts/hold_buffers.tcl
	grep -q "^hold buffer report: complete" $(CHECKS_OUT)/hold_buffers.txt

check-clock-branches:
	rm -f $(CHECKS_OUT)/clock_branches.txt
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(CHECKS_OUT)/clock_branches.txt \
	  $(CHECKS_OPENROAD) scripts/clock_branches.tcl
	grep -q "^clock branch report: complete" $(CHECKS_OUT)/clock_branches.txt

# scan_en timed from its port in the shift mode, one session a corner
report-scan-enable:
	status=0; \
	for corner in slow typical fast; do \
	  rm -f $(CHECKS_OUT)/scan_enable_$$corner.txt; \
	  CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CURDIR)/constraints/gce_shift.sdc \
	    CHECK_REPORT=$(CHECKS_OUT)/scan_enable_$$corner.txt $(CHECKS_OPENROAD) scripts/scan_enable_report.tcl || status=1; \
	  grep -q "^scan enable report: complete" $(CHECKS_OUT)/scan_enable_$$corner.txt || status=1; \
	done; \
	exit $$status

# the placed database after global placement
check-floorplan:
	mkdir -p $(CHECKS_OUT)
	echo "floorplan of $(FLOORPLAN_DB)" > $(CHECKS_OUT)/check_floorplan.log
	$(CHECKS_OPENROAD) -python scripts/check_floorplan.py $(FLOORPLAN_DB) >> $(CHECKS_OUT)/check_floorplan.log 2>&1; \
	status=$$?; cat $(CHECKS_OUT)/check_floorplan.log; exit $$status

check-xcheck:
	nice -n 10 scripts/xcheck --design-file $(DESIGN_FILE) --work $(CHECKS_OUT)/xcheck_rtl

check-xcheck-netlist:
	nice -n 10 scripts/xcheck --netlist $(CHECK_NETLIST) --work $(CHECKS_OUT)/xcheck_netlist

check-scan:
	nice -n 10 scripts/scan_shift $(SCAN_NETLIST) --work $(CHECKS_OUT)/scan_shift

# histogram macro clock pulses against their enable cycles, from the activity of signoff's power run
.PHONY: check-macro-activity check-macro-activity-bad
MACRO_ACTIVITY ?= $(SIGNOFF_OUT)/activity
MACRO_ACTIVITY_NETLIST ?= $(CHECKS_RESULTS)/6_final.v

check-macro-activity:
	rm -f $(CHECKS_OUT)/macro_activity.txt
	python3 scripts/macro_activity.py $(MACRO_ACTIVITY) $(MACRO_ACTIVITY_NETLIST) --report $(CHECKS_OUT)/macro_activity.txt

# windows of the die covered by signoff's DRC draws, each given as SEED=FOLDER
.PHONY: drc-windows
DRC_DRAWS ?= 1=$(SIGNOFF_OUT)
PYTHON_EXE ?= python3

drc-windows:
	rm -f $(CHECKS_OUT)/drc_windows.txt
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DRAWS) --report $(CHECKS_OUT)/drc_windows.txt

# each check run once on a bad input, where it must report a failure
checks-bad: check-stage-bad check-fanout-bad check-slvt-bad check-clocks-bad check-xcheck-bad check-xcheck-netlist-bad \
  check-scan-bad check-floorplan-bad check-hold-causes-bad check-clock-branches-bad report-scan-enable-bad \
  check-views-bad compare-releases-bad proofs-bad check-macro-activity-bad check-clocks-macro-bad check-clocks-derate-bad

check-stage-bad:
	mkdir -p $(CHECKS_OUT)/bad
	rm -f $(CHECKS_OUT)/bad/stage_report.txt
	! CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECKS_BAD)/stage_slow_clock.sdc CHECK_REPORT=$(CHECKS_OUT)/bad/stage_report.txt \
	  $(CHECKS_OPENROAD) scripts/stage_report.tcl > $(CHECKS_OUT)/bad/stage.log 2>&1
	grep -q "stage report: FAIL" $(CHECKS_OUT)/bad/stage_report.txt

check-fanout-bad:
	mkdir -p $(CHECKS_OUT)/bad
	rm -f $(CHECKS_OUT)/bad/fanout_report.txt
	! CHECK_NETLIST=$(CHECKS_BAD)/fanout_bad.v CHECK_TOP=fanout_bad CHECK_REPORT=$(CHECKS_OUT)/bad/fanout_report.txt \
	  $(CHECKS_OPENROAD) scripts/fanout_report.tcl > $(CHECKS_OUT)/bad/fanout.log 2>&1
	grep -q "fanout report: FAIL" $(CHECKS_OUT)/bad/fanout_report.txt

check-slvt-bad:
	mkdir -p $(CHECKS_OUT)/bad
	rm -f $(CHECKS_OUT)/bad/slvt_share.txt
	! CHECK_NETLIST=$(CHECKS_BAD)/slvt_bad.v CHECK_TOP=slvt_bad CHECK_REPORT=$(CHECKS_OUT)/bad/slvt_share.txt \
	  $(CHECKS_OPENROAD) scripts/slvt_share.tcl > $(CHECKS_OUT)/bad/slvt.log 2>&1
	grep -q "slvt share: FAIL" $(CHECKS_OUT)/bad/slvt_share.txt

check-clocks-bad:
	mkdir -p $(CHECKS_OUT)/bad
	rm -f $(CHECKS_OUT)/bad/clock_report.txt
	! CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECKS_BAD)/clock_slew_bad.sdc CHECK_REPORT=$(CHECKS_OUT)/bad/clock_report.txt \
	  $(CHECKS_OPENROAD) scripts/clock_report.tcl > $(CHECKS_OUT)/bad/clock.log 2>&1
	grep -q "^clk_pix .* over the timer's limit of 10.0 ps" $(CHECKS_OUT)/bad/clock_report.txt
	grep -q "clock report: FAIL" $(CHECKS_OUT)/bad/clock_report.txt

# rclk of one macro behind three more buffers in the session, so that its wclk arrives first
.PHONY: check-clocks-macro-bad
check-clocks-macro-bad:
	mkdir -p $(CHECKS_OUT)/bad
	rm -f $(CHECKS_OUT)/bad/clock_macro_report.txt
	! CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_EDIT=$(CHECKS_BAD)/clock_macro_bad.tcl \
	  CHECK_REPORT=$(CHECKS_OUT)/bad/clock_macro_report.txt $(CHECKS_OPENROAD) scripts/clock_report.tcl \
	  > $(CHECKS_OUT)/bad/clock_macro.log 2>&1
	grep -q "^hist.slice\[0\].bank.ram.macro .* -[0-9.]*  [^ ]*  FAIL$$" $(CHECKS_OUT)/bad/clock_macro_report.txt
	grep -q "^wclk ahead of rclk at 1 of [0-9]* macros:" $(CHECKS_OUT)/bad/clock_macro_report.txt
	grep -q "clock report: FAIL" $(CHECKS_OUT)/bad/clock_macro_report.txt

# The write gate of one macro one drive step down, as the read gate's neighbour, at the fast corner. Its wclk
# then follows rclk late against late but leads it early against late.
.PHONY: check-clocks-derate-bad
check-clocks-derate-bad:
	mkdir -p $(CHECKS_OUT)/bad
	rm -f $(CHECKS_OUT)/bad/clock_derate_report.txt
	! CHECK_CORNER=fast CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_EDIT=$(CHECKS_BAD)/clock_macro_derate_bad.tcl \
	  CHECK_REPORT=$(CHECKS_OUT)/bad/clock_derate_report.txt $(CHECKS_OPENROAD) scripts/clock_report.tcl \
	  > $(CHECKS_OUT)/bad/clock_derate.log 2>&1
	grep -Eq "^hist.slice\[0\].bank.ram.macro +[0-9.]+ +[0-9.]+ +\+[0-9.]+ +[0-9.]+ +[0-9.]+ +-[0-9.]+  [^ ]+  FAIL$$" \
	  $(CHECKS_OUT)/bad/clock_derate_report.txt
	grep -q "clock report: FAIL" $(CHECKS_OUT)/bad/clock_derate_report.txt

check-xcheck-bad:
	mkdir -p $(CHECKS_OUT)/bad
	! scripts/xcheck --design $(CHECKS_BAD)/xcheck_bad.sv --work $(CHECKS_OUT)/bad/xcheck > $(CHECKS_OUT)/bad/xcheck.log 2>&1
	grep -q "XCHECK FAIL" $(CHECKS_OUT)/bad/xcheck.log

# The register behind pix_out_de is fed from its own QN, so that it stays unknown after reset. The bench prints
# only its first 20 unknown samples, all inside the reset, so the count must show pix_out_de unknown in every
# clk_pix sample. The register can end a scan chain, whose scan_out is then unknown too.
check-xcheck-netlist-bad:
	mkdir -p $(CHECKS_OUT)/bad/xcheck_netlist
	rm -f $(CHECKS_OUT)/bad/xcheck_netlist_bad.v $(CHECKS_OUT)/bad/xcheck_netlist.log \
	  $(addprefix $(CHECKS_OUT)/bad/xcheck_netlist/,cells.v xcheck.vvp xcheck.log)
	python3 $(CHECKS_BAD)/xcheck_netlist_bad.py $(CHECK_NETLIST) $(CHECKS_OUT)/bad/xcheck_netlist_bad.v --port pix_out_de
	! nice -n 10 scripts/xcheck --netlist $(CHECKS_OUT)/bad/xcheck_netlist_bad.v --work $(CHECKS_OUT)/bad/xcheck_netlist \
	  > $(CHECKS_OUT)/bad/xcheck_netlist.log 2>&1
	grep -Eq "^XCHECK unknown pix_out_de/sof/eol = 0{13}x" $(CHECKS_OUT)/bad/xcheck_netlist.log
	grep -Eq "^XCHECK pix_out_de/sof/eol unknown in ([0-9]+) of \1 clk_pix samples" $(CHECKS_OUT)/bad/xcheck_netlist.log
	grep -q "^XCHECK FAIL" $(CHECKS_OUT)/bad/xcheck_netlist.log
	grep -q "^xcheck: FAIL" $(CHECKS_OUT)/bad/xcheck_netlist.log

check-scan-bad:
	mkdir -p $(CHECKS_OUT)/bad
	! scripts/scan_shift $(CHECKS_BAD)/scan_bad.v --work $(CHECKS_OUT)/bad/scan_shift > $(CHECKS_OUT)/bad/scan_shift.log 2>&1
	grep -q "^    3 .*FAIL" $(CHECKS_OUT)/bad/scan_shift.log
	grep -q "^FAIL, 1 scan flops on no chain, such as unchained" $(CHECKS_OUT)/bad/scan_shift.log
	grep -q "scan shift: FAIL" $(CHECKS_OUT)/bad/scan_shift.log

# A crash also fails, so each fault must show as its own FAIL line above the summary.
check-floorplan-bad:
	mkdir -p $(CHECKS_OUT)/bad
	rm -f $(CHECKS_OUT)/bad/floorplan_bad.odb
	$(CHECKS_OPENROAD) -python $(CHECKS_BAD)/floorplan_bad.py $(FLOORPLAN_DB) $(CHECKS_OUT)/bad/floorplan_bad.odb
	! $(CHECKS_OPENROAD) -python scripts/check_floorplan.py $(CHECKS_OUT)/bad/floorplan_bad.odb \
	  > $(CHECKS_OUT)/bad/check_floorplan.log 2>&1
	grep -q "^FAIL  .* orientation R180 is R0 or MY" $(CHECKS_OUT)/bad/check_floorplan.log
	grep -q "^FAIL  pin pix_in_de on the north edge" $(CHECKS_OUT)/bad/check_floorplan.log
	grep -q "^FAIL  chain 3 runs from scan_in\[3\] to scan_out\[3\]" $(CHECKS_OUT)/bad/check_floorplan.log
	grep -q "^check_floorplan: [0-9]* failures" $(CHECKS_OUT)/bad/check_floorplan.log

# a hold buffer that serves no endpoint, no hold buffer at all, and no clock tree
check-hold-causes-bad:
	mkdir -p $(CHECKS_OUT)/bad
	rm -f $(CHECKS_OUT)/bad/hold_buffers.txt $(CHECKS_OUT)/bad/hold_buffers_none.txt
	! CHECK_NETLIST=$(CHECKS_BAD)/hold_bad.v CHECK_TOP=hold_bad CHECK_SDC=$(CHECKS_BAD)/hold_bad.sdc \
	  CHECK_REPORT=$(CHECKS_OUT)/bad/hold_buffers.txt $(CHECKS_OPENROAD) scripts/hold_buffers.tcl \
	  > $(CHECKS_OUT)/bad/hold_buffers.log 2>&1
	grep -q "^hold4: no timed hold path through its output" $(CHECKS_OUT)/bad/hold_buffers.txt
	grep -q "hold buffer report: FAIL" $(CHECKS_OUT)/bad/hold_buffers.txt
	! CHECK_NETLIST=$(CHECKS_BAD)/fanout_bad.v CHECK_TOP=fanout_bad CHECK_SDC=$(CHECKS_BAD)/hold_bad.sdc \
	  CHECK_REPORT=$(CHECKS_OUT)/bad/hold_buffers_none.txt $(CHECKS_OPENROAD) scripts/hold_buffers.tcl \
	  > $(CHECKS_OUT)/bad/hold_buffers_none.log 2>&1
	grep -q "^No hold buffers" $(CHECKS_OUT)/bad/hold_buffers_none.txt

check-clock-branches-bad:
	mkdir -p $(CHECKS_OUT)/bad
	rm -f $(CHECKS_OUT)/bad/clock_branches.txt
	! CHECK_NETLIST=$(CHECKS_BAD)/hold_bad.v CHECK_TOP=hold_bad CHECK_SDC=$(CHECKS_BAD)/hold_bad.sdc \
	  CHECK_REPORT=$(CHECKS_OUT)/bad/clock_branches.txt $(CHECKS_OPENROAD) scripts/clock_branches.tcl \
	  > $(CHECKS_OUT)/bad/clock_branches.log 2>&1
	grep -q "^The design has no clock tree" $(CHECKS_OUT)/bad/clock_branches.txt
	grep -q "clock branch report: FAIL" $(CHECKS_OUT)/bad/clock_branches.txt

# a database that is not there, and a scan flop whose SE is tied instead of driven by scan_en
report-scan-enable-bad:
	mkdir -p $(CHECKS_OUT)/bad
	rm -f $(CHECKS_OUT)/bad/scan_enable_missing.txt $(CHECKS_OUT)/bad/scan_enable.txt
	! CHECK_DB=$(CHECKS_OUT)/bad/missing/6_final.odb CHECK_SDC=$(CURDIR)/constraints/gce_shift.sdc \
	  CHECK_REPORT=$(CHECKS_OUT)/bad/scan_enable_missing.txt $(CHECKS_OPENROAD) scripts/scan_enable_report.tcl \
	  > $(CHECKS_OUT)/bad/scan_enable_missing.log 2>&1
	grep -q "no database at" $(CHECKS_OUT)/bad/scan_enable_missing.log
	! CHECK_NETLIST=$(CHECKS_BAD)/scan_enable_bad.v CHECK_TOP=scan_enable_bad CHECK_SDC=$(CHECKS_BAD)/scan_enable_bad.sdc \
	  CHECK_REPORT=$(CHECKS_OUT)/bad/scan_enable.txt $(CHECKS_OPENROAD) scripts/scan_enable_report.tcl \
	  > $(CHECKS_OUT)/bad/scan_enable.log 2>&1
	grep -q "^No min rise arrival of scan_en at tied/SE" $(CHECKS_OUT)/bad/scan_enable.txt
	grep -q "scan enable report: FAIL" $(CHECKS_OUT)/bad/scan_enable.txt

# the same activity with the write clock of one macro left ungated
check-macro-activity-bad:
	rm -rf $(CHECKS_OUT)/bad/macro_activity $(CHECKS_OUT)/bad/macro_activity.txt
	python3 $(CHECKS_BAD)/macro_activity_bad.py $(MACRO_ACTIVITY) $(CHECKS_OUT)/bad/macro_activity \
	  --pin 'hist.slice[0].bank.ram.macro.wclk'
	! python3 scripts/macro_activity.py $(CHECKS_OUT)/bad/macro_activity $(MACRO_ACTIVITY_NETLIST) \
	  --report $(CHECKS_OUT)/bad/macro_activity.txt > $(CHECKS_OUT)/bad/macro_activity.log 2>&1
	grep -Eq '^hist\.slice\[0\]\.bank\.ram\.macro +wclk +[0-9]+ +wen_in +[0-9]+ +[1-9][0-9]* +FAIL$$' \
	  $(CHECKS_OUT)/bad/macro_activity.txt
	grep -q "^macro activity check: FAIL" $(CHECKS_OUT)/bad/macro_activity.txt
