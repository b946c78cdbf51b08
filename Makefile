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

# the level that the own checks and views read
LEVEL := gce
LEVEL_BUILD = $(BUILD)
DESIGN_FILE := design.json
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := build/signoff/$(LEVEL)

include flow/checks.mk
include flow/views.mk
include tests/proofs.mk

.PHONY: test test-model test-bench ci

# model tests, then the testbench through signoff
test: test-model proofs test-bench

test-model:
	python3 -m pytest -q tests

test-bench:
	signoff run signoff/gce.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# what continuous integration runs
ci: test ci-flow

.PHONY: signoff signoff-level signoff-verdict

# release sign-off
SIGNOFF_BUILD := $(CURDIR)/build/gce
SIGNOFF_CORES ?= 8

# own checks on the final layout
SIGNOFF_CHECKS := check-scan check-xcheck check-xcheck-netlist check-stage check-fanout check-slvt check-clocks \
  report-scan-enable check-hold-causes check-clock-branches views check-views check-macro-activity check-floorplan \
  proofs checks-bad

signoff:
	$(MAKE) final BUILD=$(SIGNOFF_BUILD)
	$(MAKE) signoff-level BUILD=$(SIGNOFF_BUILD)
	$(MAKE) -s signoff-verdict BUILD=$(SIGNOFF_BUILD)

# A failing own check is listed in own_checks.txt and the others still run. The last line is written only once
# every check has run.
signoff-level:
	mkdir -p $(dir $(SIGNOFF_OUT)) $(CHECKS_OUT)
	rm -f $(CHECKS_OUT)/own_checks.txt
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check CHECK_REQUIRE_FINAL=1 || echo "FAIL $$check" >> $(CHECKS_OUT)/own_checks.txt; \
	done
	echo "own checks run: $(SIGNOFF_CHECKS)" >> $(CHECKS_OUT)/own_checks.txt

# one line for the level
signoff-verdict:
	@verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT).log 2>/dev/null | tail -n 1); \
	failed=$$(sed -n 's/^FAIL //p' $(CHECKS_OUT)/own_checks.txt 2>/dev/null | xargs); \
	grep -q '^own checks run:' $(CHECKS_OUT)/own_checks.txt 2>/dev/null || failed="$${failed:+$$failed, }not all run"; \
	echo "$(LEVEL): $${verdict:-no verdict from signoff}, own checks $${failed:+failed: }$${failed:-passed}"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac; \
	test -z "$$failed"
