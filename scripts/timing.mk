FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_BUILD := $(FLAT_ROOT)/build/flat
FLAT_JOBS ?= 3
FLAT_FLOW_HOME ?= /opt/orfs/flow
FLAT_ACTIVITY ?= 0.2
FLAT_TOP_ACTIVITY ?= 0.2
FLAT_PARTITION_ODB ?=
FLAT_IR_SCALES ?= 1.0 0.5 0.4 0.2
# parasitics: signoff's when both levels have them (auto), the flow's own extraction (flow), or an estimate
FLAT_SOURCE ?= auto

.PHONY: flat-timing flat-timing-verdict flat-timing-bad bumps early-ir

# every mode at the slow and fast corners on the newest results of both levels; fails where a session misses
# setup or hold (FLAT TIMING FAIL, each miss named) as where one cannot run
flat-timing:
	$(FLAT_ROOT)/scripts/flat_timing.sh --out $(FLAT_BUILD)/timing --source $(FLAT_SOURCE) --jobs $(FLAT_JOBS)

# the verdict again on the sessions that the last run left, without running them
flat-timing-verdict:
	$(FLAT_ROOT)/scripts/flat_timing.sh --out $(FLAT_BUILD)/timing --summarize

# the same run must fail on inputs that lack the partition's slow parasitics, on parasitics that hold only the
# partition's first net, and on constraints that end an exception at a partition's pin
flat-timing-bad:
	rm -rf $(FLAT_BUILD)/bad
	$(FLAT_ROOT)/scripts/flat_timing.sh --out $(FLAT_BUILD)/bad --source $(FLAT_SOURCE) --stage-only
	cp -r $(FLAT_BUILD)/bad/inputs $(FLAT_BUILD)/bad/missing
	rm $(FLAT_BUILD)/bad/missing/rpe_partition/SS.spef
	! $(FLAT_ROOT)/scripts/flat_timing.sh --out $(FLAT_BUILD)/bad/missing_run --inputs $(FLAT_BUILD)/bad/missing \
	  --modes func --corners slow --jobs 1 > $(FLAT_BUILD)/bad/missing.log 2>&1
	grep -q "missing input .*rpe_partition/SS.spef" $(FLAT_BUILD)/bad/missing_run/func_slow/session.log
	cp -r $(FLAT_BUILD)/bad/inputs $(FLAT_BUILD)/bad/bare
	rm $(FLAT_BUILD)/bad/bare/rpe_partition/SS.spef
	awk '{print} /^\*END/ {exit}' $(FLAT_BUILD)/bad/inputs/rpe_partition/SS.spef > $(FLAT_BUILD)/bad/bare/rpe_partition/SS.spef
	! $(FLAT_ROOT)/scripts/flat_timing.sh --out $(FLAT_BUILD)/bad/bare_run --inputs $(FLAT_BUILD)/bad/bare \
	  --modes func --corners slow --jobs 1 > $(FLAT_BUILD)/bad/bare.log 2>&1
	grep -q "drivers with loads have no parasitics" $(FLAT_BUILD)/bad/bare_run/func_slow/session.log
	grep -q "FAIL 1 of the flat timing sessions failed" $(FLAT_BUILD)/bad/bare.log
	cp -r $(FLAT_ROOT)/constraints/sayama_rpe $(FLAT_BUILD)/bad/constraints
	echo 'set_false_path -setup -to [get_pins {g_part[0].u_part/scan_in[0]}]' >> $(FLAT_BUILD)/bad/constraints/func.sdc
	! $(FLAT_ROOT)/scripts/flat_timing.sh --out $(FLAT_BUILD)/bad/pin_run --inputs $(FLAT_BUILD)/bad/inputs \
	  --constraints $(FLAT_BUILD)/bad/constraints --modes func --corners slow --jobs 1 > $(FLAT_BUILD)/bad/pin.log 2>&1
	grep -q "warnings while reading the constraints of func (1, .*'g_part\[0\].u_part/scan_in\[0\]' is not a valid endpoint" \
	  $(FLAT_BUILD)/bad/pin_run/func_slow/session.log
	@echo "flat timing fails on a partition SPEF that is missing or holds one net, and on an exception that ends at a partition's pin"

# the bump map that sign-off takes as the top's power sources, from the top's straps
bumps: $(FLAT_ROOT)/signoff/sayama_rpe.bumps.toml

$(FLAT_ROOT)/signoff/sayama_rpe.bumps.toml: $(FLAT_ROOT)/build/flow/sayama_rpe/2_floorplan.odb $(FLAT_ROOT)/scripts/bumps.py
	openroad -python -no_init -exit $(FLAT_ROOT)/scripts/bumps.py --odb $< --out $@

# early static drop of the placed top at the bumps, with the partitions' placed power estimate
early-ir: $(FLAT_ROOT)/signoff/sayama_rpe.bumps.toml
	rm -rf $(FLAT_BUILD)/ir
	mkdir -p $(FLAT_BUILD)/ir
	cd $(FLAT_ROOT) && FLOW_HOME=$(FLAT_FLOW_HOME) FLOW_VT="LVT RVT SLVT" EARLY_IR_OUT=$(FLAT_BUILD)/ir \
	  EARLY_IR_ACTIVITY=$(FLAT_ACTIVITY) EARLY_IR_PARTITION_ODB=$(FLAT_PARTITION_ODB) EARLY_IR_STEP=partition \
	  openroad -no_init -no_splash -threads $(FLAT_JOBS) -exit scripts/early_ir.tcl > $(FLAT_BUILD)/ir/partition.log 2>&1 \
	  || { tail -n 20 $(FLAT_BUILD)/ir/partition.log; exit 1; }
	cd $(FLAT_ROOT) && FLOW_HOME=$(FLAT_FLOW_HOME) FLOW_VT="LVT RVT SLVT" EARLY_IR_OUT=$(FLAT_BUILD)/ir \
	  EARLY_IR_ACTIVITY=$(FLAT_ACTIVITY) EARLY_IR_TOP_ACTIVITY=$(FLAT_TOP_ACTIVITY) EARLY_IR_STEP=top \
	  EARLY_IR_SCALES="$(FLAT_IR_SCALES)" \
	  openroad -no_init -no_splash -threads $(FLAT_JOBS) -exit scripts/early_ir.tcl > $(FLAT_BUILD)/ir/top.log 2>&1 \
	  || { tail -n 20 $(FLAT_BUILD)/ir/top.log; exit 1; }
	grep -q "early drop written" $(FLAT_BUILD)/ir/top.log
	grep '^#' $(FLAT_BUILD)/ir/early_ir.tsv
	grep -v '^#' $(FLAT_BUILD)/ir/early_ir.tsv | column -t -s "$$(printf '\t')"
