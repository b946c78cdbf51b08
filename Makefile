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
	signoff run signoff/gce.toml --early $(PLACED)
	openroad -no_splash -exit -python scripts/check_floorplan.py $(PLACED)

include flow/checks.mk

.PHONY: test test-model test-bench ci

# model tests, then the testbench through signoff
test: test-model test-bench

test-model:
	python3 -m pytest -q tests

test-bench:
	signoff run signoff/gce.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# what continuous integration runs
ci: test ci-flow
