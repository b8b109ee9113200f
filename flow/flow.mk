export RPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(RPE_ROOT)/build/flow
PARTITION := $(FLOW_BUILD)/rpe_partition
TOP := $(FLOW_BUILD)/sayama_rpe

export FLOW_HOME := /opt/orfs/flow
export FLOW_THREADS := 8
export FLOW_VT := LVT RVT SLVT

# DFFHQx4 has no scan twin, and the rest are the platform's own bars
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# a stage that fails leaves no output behind
.DELETE_ON_ERROR:

# a make setting of a level's config.mk
flow_setting = $(shell sed -n 's/^export $(1) *[:?]*= *//p' $(RPE_ROOT)/flow/$(2)/config.mk)

# a fresh checkout dates every file anew, so each stage follows a .sum file that holds the sha256 of its
# inputs and is rewritten only when that changes
FLOW_STAMP = $(RPE_ROOT)/flow/scripts/stamp.sh

PARTITION_RTL = $(filter-out $(RPE_ROOT)/flow/cells/%,$(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(RPE_ROOT)/flow/files.mk RPE_ROOT=$(RPE_ROOT) LEVEL=rpe_partition))
TOP_RTL = $(filter-out $(RPE_ROOT)/flow/cells/%,$(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(RPE_ROOT)/flow/files.mk RPE_ROOT=$(RPE_ROOT) LEVEL=sayama_rpe))
COMMON_SCRIPTS = $(RPE_ROOT)/flow/scripts/libraries.tcl $(RPE_ROOT)/flow/scripts/lefs.tcl $(RPE_ROOT)/flow/scripts/settings.tcl
FLOW_SETTINGS = '$(FLOW_VT)' '$(FLOW_THREADS)' '$(FLOW_HOME)'
PARTITION_SDC = $(wildcard $(RPE_ROOT)/constraints/rpe_partition/*.sdc) /opt/signoff/sdc.tcl
TOP_SDC = $(wildcard $(RPE_ROOT)/constraints/sayama_rpe/*.sdc) /opt/signoff/sdc.tcl

.PHONY: synth-partition floorplan-partition place-partition abstract-partition
.PHONY: synth-top floorplan-top place-top ci-place early
.PHONY: FORCE
FORCE:

# synthesis

synth-partition: $(PARTITION)/1_synth.v
synth-top: $(TOP)/1_synth.v

$(PARTITION)/synth.sum: FORCE
	@$(FLOW_STAMP) $@ $(PARTITION_RTL) $(RPE_ROOT)/flow/cells/rpe_clock_gate.v $(RPE_ROOT)/flow/rpe_partition/config.mk \
	  $(RPE_ROOT)/constraints/rpe_partition/func.sdc -- '$(FLOW_DONT_USE)'

$(TOP)/synth.sum: FORCE
	@$(FLOW_STAMP) $@ $(TOP_RTL) $(RPE_ROOT)/flow/cells/rpe_clock_gate.v $(RPE_ROOT)/flow/sayama_rpe/config.mk \
	  $(RPE_ROOT)/constraints/sayama_rpe/func.sdc -- '$(FLOW_DONT_USE)'

# ORFS runs only Yosys, because its 1_synth.odb step reads the SDC from a copy where the mode files' sources are missing
$(FLOW_BUILD)/%/1_synth.v: $(FLOW_BUILD)/%/synth.sum
	rm -rf $(FLOW_BUILD)/$*/orfs
	$(ORFS) DESIGN_CONFIG=$(RPE_ROOT)/flow/$*/config.mk WORK_HOME=$(FLOW_BUILD)/$*/orfs \
	  $(FLOW_BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v
	cp $(FLOW_BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp $(FLOW_BUILD)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(FLOW_BUILD)/$*/synth_stat.txt
	grep -E "Chip area|cells$$" $(FLOW_BUILD)/$*/synth_stat.txt | tail -n 3

# floorplan and placement of the partition

floorplan-partition: $(PARTITION)/2_floorplan.odb
place-partition: $(PARTITION)/3_place.odb $(PARTITION)/3_place.png

$(PARTITION)/floorplan.sum: FORCE
	@$(FLOW_STAMP) $@ $(COMMON_SCRIPTS) $(RPE_ROOT)/flow/scripts/floorplan_partition.tcl $(RPE_ROOT)/flow/scripts/scan_swap.tcl \
	  $(RPE_ROOT)/flow/scripts/checks.tcl $(RPE_ROOT)/flow/rpe_partition/config.mk $(PARTITION_SDC) -- $(FLOW_SETTINGS)

$(PARTITION)/place.sum: FORCE
	@$(FLOW_STAMP) $@ $(COMMON_SCRIPTS) $(RPE_ROOT)/flow/scripts/place.tcl $(RPE_ROOT)/flow/scripts/report.tcl \
	  $(RPE_ROOT)/flow/scripts/checks.tcl $(PARTITION_SDC) -- $(FLOW_SETTINGS)

PARTITION_ENV = LEVEL=rpe_partition STAGE_DIR=$(PARTITION) \
  SDC_FILE=$(RPE_ROOT)/constraints/rpe_partition/func.sdc \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER,rpe_partition) \
  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER,rpe_partition)

$(PARTITION)/2_floorplan.odb: $(PARTITION)/1_synth.v $(PARTITION)/floorplan.sum
	cd $(RPE_ROOT) && $(PARTITION_ENV) $(OPENROAD) flow/scripts/floorplan_partition.tcl 2>&1 | tee $(PARTITION)/2_floorplan.log
	$(RPE_ROOT)/flow/scripts/unmatched.sh $(PARTITION)/2_floorplan.log
	test -f $@

$(PARTITION)/3_place.odb: $(PARTITION)/2_floorplan.odb $(PARTITION)/place.sum
	cd $(RPE_ROOT) && $(PARTITION_ENV) $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(PARTITION)/3_place.log
	$(RPE_ROOT)/flow/scripts/unmatched.sh $(PARTITION)/3_place.log
	test -f $@

# the partition through global placement, with the checks that stop a landing, which a whole placement
# also brings up to date because it writes the same database after the same checks
ci-place: $(PARTITION)/3_1_global.odb

$(PARTITION)/3_1_global.odb: $(PARTITION)/2_floorplan.odb $(PARTITION)/place.sum
	cd $(RPE_ROOT) && $(PARTITION_ENV) PLACE_STOP=global $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(PARTITION)/3_ci_place.log
	$(RPE_ROOT)/flow/scripts/unmatched.sh $(PARTITION)/3_ci_place.log
	test -f $@

# abstract of the placed partition: one session for the LEF and one for each corner's Liberty

ABSTRACT_CORNERS := slow typical fast
abstract-partition: $(PARTITION)/abstract/rpe_partition.lef $(foreach corner,$(ABSTRACT_CORNERS),$(PARTITION)/abstract/rpe_partition_$(corner).lib)

$(PARTITION)/abstract.sum: FORCE
	@$(FLOW_STAMP) $@ $(COMMON_SCRIPTS) $(RPE_ROOT)/flow/scripts/abstract.tcl $(PARTITION_SDC) -- $(FLOW_SETTINGS)

$(PARTITION)/abstract/rpe_partition.lef: $(PARTITION)/3_place.odb $(PARTITION)/abstract.sum
	mkdir -p $(@D)
	cd $(RPE_ROOT) && $(PARTITION_ENV) VIEW=lef $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(PARTITION)/abstract/lef.log
	test -f $@

$(PARTITION)/abstract/rpe_partition_%.lib: $(PARTITION)/3_place.odb $(PARTITION)/abstract.sum
	mkdir -p $(@D)
	cd $(RPE_ROOT) && $(PARTITION_ENV) VIEW=$* $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(PARTITION)/abstract/$*.log
	test -f $@

# floorplan and placement of the top

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb $(TOP)/3_place.png

# layout picture of a placed level
$(FLOW_BUILD)/%/3_place.png: $(FLOW_BUILD)/%/3_place.odb $(RPE_ROOT)/flow/scripts/picture.py
	openroad -python -exit $(RPE_ROOT)/flow/scripts/picture.py $< $@ 600

$(TOP)/floorplan.sum: FORCE
	@$(FLOW_STAMP) $@ $(COMMON_SCRIPTS) $(RPE_ROOT)/flow/scripts/floorplan_top.tcl $(RPE_ROOT)/flow/scripts/scan_swap.tcl \
	  $(RPE_ROOT)/flow/scripts/checks.tcl $(RPE_ROOT)/flow/sayama_rpe/config.mk $(TOP_SDC) -- $(FLOW_SETTINGS)

$(TOP)/place.sum: FORCE
	@$(FLOW_STAMP) $@ $(COMMON_SCRIPTS) $(RPE_ROOT)/flow/scripts/place.tcl $(RPE_ROOT)/flow/scripts/report.tcl \
	  $(RPE_ROOT)/flow/scripts/checks.tcl $(TOP_SDC) -- $(FLOW_SETTINGS)

TOP_ENV = LEVEL=sayama_rpe STAGE_DIR=$(TOP) PARTITION_DIR=$(PARTITION) \
  SDC_FILE=$(RPE_ROOT)/constraints/sayama_rpe/func.sdc \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER,sayama_rpe) \
  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER,sayama_rpe)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/floorplan.sum $(PARTITION)/abstract/rpe_partition.lef \
    $(PARTITION)/abstract/rpe_partition_slow.lib
	cd $(RPE_ROOT) && $(TOP_ENV) $(OPENROAD) flow/scripts/floorplan_top.tcl 2>&1 | tee $(TOP)/2_floorplan.log
	$(RPE_ROOT)/flow/scripts/unmatched.sh $(TOP)/2_floorplan.log
	test -f $@

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP)/place.sum
	cd $(RPE_ROOT) && $(TOP_ENV) $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TOP)/3_place.log
	$(RPE_ROOT)/flow/scripts/unmatched.sh $(TOP)/3_place.log
	test -f $@

# constraints and taps of both levels before routing: the partition as placed by ci-place, the top as synthesized

# the top's early run reads the partition's views, so it waits for the partition's abstract
early: $(PARTITION)/3_1_global.odb $(TOP)/1_synth.v $(PARTITION)/abstract/rpe_partition.lef \
    $(foreach corner,$(ABSTRACT_CORNERS),$(PARTITION)/abstract/rpe_partition_$(corner).lib)
	cd $(RPE_ROOT) && signoff run signoff/rpe_partition.toml --early $(PARTITION)/3_1_global.odb --out $(FLOW_BUILD)/early_rpe_partition
	cd $(RPE_ROOT) && signoff run signoff/sayama_rpe.toml --early $(TOP)/1_synth.v --out $(FLOW_BUILD)/early_sayama_rpe
