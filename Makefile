SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
JOBS ?= 8
PYTHON ?= python3
PYTEST ?= $(if $(wildcard $(BUILD)/venv/bin/python),$(BUILD)/venv/bin/python,$(PYTHON)) -m pytest
SIGNOFF_FLAGS ?= -j 4
LEVELS := rpe_partition sayama_rpe

-include flow/flow.mk

.PHONY: help ci model model-tests cases cases-check function coverage mutants early check-floorplan signoff signoff-partition-lane own-checks

help:
	@echo "make ci              the CI checks (README)"
	@echo "make function        signoff lock, design and bench at both levels"
	@echo "make coverage        signoff coverage at both levels"
	@echo "make mutants         signoff mutants at both levels"
	@echo "make model           Murphi models (outside CI)"
	@echo "make cases           regenerate tests/cases from the reference model"
	@echo "make early           signoff --early at both levels"
	@echo "make signoff         every level to GDS and a whole signoff run"
	@echo "make handoff         the hand-off views of both levels under build/handoff"
	@echo "make check-handoff   every hand-off view read back, and its bad-input case (check-handoff-bad)"

ci:
	scripts/ci_steps.sh

# reference model and its vectors
model-tests:
	$(PYTEST) -q tests/test_rpe_ref.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/gen_cases.py --out tests/cases --check

# protocol models, outside CI
model:
	model/murphi/run.sh

# function sign-off on the RTL
function: $(addprefix function-,$(LEVELS))

function-%:
	signoff run signoff/$*.toml --only lock,design,bench $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*.function

coverage: $(addprefix coverage-,$(LEVELS))

coverage-%:
	signoff run signoff/$*.toml --only coverage $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*.coverage

mutants: $(addprefix mutants-,$(LEVELS))

mutants-%:
	signoff run signoff/$*.toml --only mutants $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*.mutants

# floorplan and scan targets: the placed partition and the top's floorplan
check-floorplan: $(PARTITION)/3_place.odb $(TOP_PLACED)/2_floorplan.odb
	openroad -python -no_init -exit scripts/check_floorplan.py --level rpe_partition --odb $(PARTITION)/3_place.odb
	openroad -python -no_init -exit scripts/check_floorplan.py --level sayama_rpe --stage floorplan --odb $(TOP_PLACED)/2_floorplan.odb

# scan chains of the placed partition
check-scan-placed: $(PARTITION)/3_place.odb
	$(MAKE) --no-print-directory check-scan-partition CHECK_STAGE=3_place

# the same check on a partition with a source bank turned and a port moved must fail on both
check-floorplan-bad:
	! $(PYTHON) scripts/check_floorplan.py --level rpe_partition --facts tests/cases/floorplan/bad_partition.json > $(BUILD)/floorplan_bad.log
	grep -q "FAIL macro/source/orient" $(BUILD)/floorplan_bad.log
	grep -q "FAIL pins/all/edge" $(BUILD)/floorplan_bad.log

# whole sign-off: both levels to GDS, the command at each level, then the project's own checks
signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# The partition's run goes beside the top's flow, which starts from the partition's final views; the top's run
# waits for the partition's, whose verdict its levels check reads, and the hand-off views are written beside it.
signoff-partition-lane: final-partition abstract-partition
	$(MAKE) signoff-rpe_partition

signoff:
	$(MAKE) -j2 signoff-partition-lane final-top abstract-top
	$(MAKE) -j2 signoff-sayama_rpe handoff
	$(MAKE) own-checks

own-checks: check-targets scan-sim xsim bist-netlist flat-timing

-include scripts/checks.mk
-include scripts/gate.mk
-include scripts/timing.mk
-include scripts/handoff.mk
-include scripts/handshake.mk
