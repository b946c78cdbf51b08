FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/gce
PLACED := $(BUILD)/results/3_3_place_gp.odb

ORFS := nice -n 10 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(BUILD)/results \
	LOG_DIR=$(BUILD)/logs \
	REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects

.PHONY: synth floorplan place cts route final ci-flow

# flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# flow through global placement, then the constraints and the floorplan against their targets
ci-flow:
	$(ORFS) 3_3_place_gp
	signoff run signoff/gce.toml --early $(PLACED) --out build/signoff/ci-early
	openroad -no_splash -exit -python scripts/check_floorplan.py $(PLACED)

# The level that the own checks and views read: release 1.1 (gce) or its ECO (gce_eco). BUILD stays release 1.1's
# build, because the flow stages and the ECO's base database are read from it.
LEVEL ?= gce
ifeq ($(LEVEL),gce)
LEVEL_BUILD = $(BUILD)
DESIGN_FILE := design.json
else ifeq ($(LEVEL),gce_eco)
LEVEL_BUILD = $(ECO_BUILD)
DESIGN_FILE := eco/design.json
else
$(error LEVEL is gce or gce_eco, not $(LEVEL))
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := build/signoff/$(LEVEL)

include flow/checks.mk
include flow/views.mk
include tests/proofs.mk
include eco/eco.mk

.PHONY: test test-model test-bench ci

# model tests, then the testbench through signoff
test: test-model proofs test-bench test-bench-eco

test-model:
	python3 -m pytest -q tests

test-bench:
	signoff run signoff/gce.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# what continuous integration runs
ci: test ci-flow

.PHONY: signoff signoff-level signoff-verdict

# release sign-off of both levels
SIGNOFF_BUILD := $(CURDIR)/build/gce
SIGNOFF_CORES ?= 8
SIGNOFF_LEVELS := gce gce_eco

# own checks on each level's final layout
SIGNOFF_LAYOUT_CHECKS := check-scan check-xcheck check-xcheck-netlist check-stage check-fanout check-slvt check-clocks \
  report-scan-enable check-hold-causes check-clock-branches views check-views check-macro-activity

# Checks run once, with release 1.1. The ECO keeps every base cell in place (signoff's frozen placement of gce_eco
# holds it to that), so release 1.1's placed database stands for both levels in the floorplan check. The proofs read
# rtl/, and the files they prove (the histogram bank and below) are the same in both releases, but no proof covers
# the ECO's frame_skipped logic in gce_hist, gce_pix_config and gce_regs. The bad inputs do not depend on the level.
SIGNOFF_CHECKS_gce := $(SIGNOFF_LAYOUT_CHECKS) check-floorplan proofs checks-bad
SIGNOFF_CHECKS_gce_eco := $(SIGNOFF_LAYOUT_CHECKS) compare-releases check-eco-clocks
SIGNOFF_CHECKS = $(SIGNOFF_CHECKS_$(LEVEL))

signoff:
	$(MAKE) final BUILD=$(SIGNOFF_BUILD)
	$(MAKE) signoff-level LEVEL=gce BUILD=$(SIGNOFF_BUILD)
	$(MAKE) eco BUILD=$(SIGNOFF_BUILD)
	$(MAKE) signoff-level LEVEL=gce_eco BUILD=$(SIGNOFF_BUILD)
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) -s signoff-verdict LEVEL=$$level BUILD=$(SIGNOFF_BUILD) || status=1; \
	done; \
	exit $$status

# A failing own check is listed in own_checks.txt and the others still run, so that both levels are reported. The
# last line is written only once every check has run.
signoff-level:
	mkdir -p $(dir $(SIGNOFF_OUT)) $(CHECKS_OUT)
	rm -f $(CHECKS_OUT)/own_checks.txt
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check LEVEL=$(LEVEL) CHECK_REQUIRE_FINAL=1 || echo "FAIL $$check" >> $(CHECKS_OUT)/own_checks.txt; \
	done
	echo "own checks run: $(SIGNOFF_CHECKS)" >> $(CHECKS_OUT)/own_checks.txt

# one line a level
signoff-verdict:
	@verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT).log 2>/dev/null | tail -n 1); \
	failed=$$(sed -n 's/^FAIL //p' $(CHECKS_OUT)/own_checks.txt 2>/dev/null | xargs); \
	grep -q '^own checks run:' $(CHECKS_OUT)/own_checks.txt 2>/dev/null || failed="$${failed:+$$failed, }not all run"; \
	echo "$(LEVEL): $${verdict:-no verdict from signoff}, own checks $${failed:+failed: }$${failed:-passed}"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac; \
	test -z "$$failed"
