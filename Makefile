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

include flow/checks.mk
include flow/views.mk
include tests/proofs.mk
include flow/eco.mk

.PHONY: test test-model test-bench ci

# model tests, then the testbench through signoff
test: test-model proofs test-bench

test-model:
	python3 -m pytest -q tests

test-bench:
	signoff run signoff/gce.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# what continuous integration runs
ci: test ci-flow

.PHONY: signoff

# release sign-off
SIGNOFF_BUILD := $(CURDIR)/build/gce
SIGNOFF_OUT := build/signoff/gce
SIGNOFF_CORES ?= 8
SIGNOFF_CHECKS := check-scan check-xcheck check-xcheck-netlist check-stage check-fanout check-slvt check-clocks \
  check-floorplan report-scan-enable check-hold-causes check-clock-branches views check-views proofs check-macro-activity \
  checks-bad

signoff:
	$(MAKE) final BUILD=$(SIGNOFF_BUILD)
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/gce.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log
	failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check BUILD=$(SIGNOFF_BUILD) CHECK_REQUIRE_FINAL=1 || failed="$$failed $$check"; \
	done; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT).log | tail -n 1); \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="signoff$$failed" ;; esac; \
	echo "$${verdict:-no verdict from signoff}"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(SIGNOFF_CHECKS)"
