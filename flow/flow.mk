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
	@$(FLOW_STAMP) $@ $(COMMON_SCRIPTS) $(RPE_ROOT)/flow/scripts/place.tcl $(RPE_ROOT)/flow/scripts/scan_stitch.tcl $(RPE_ROOT)/flow/scripts/report.tcl \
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

# clock tree, routing and the final database of a level, each stage restarted from its input's database

LEVEL_STAGE_SCRIPTS = $(COMMON_SCRIPTS) $(RPE_ROOT)/flow/scripts/corners.tcl $(RPE_ROOT)/flow/scripts/checks.tcl

define later_stages
cts-$(1): $(2)/4_cts.odb
grt-$(1): $(2)/5_1_grt.odb
route-$(1): $(2)/5_route.odb
eco-$(1): $(2)/5_eco.odb
final-$(1): $(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.png $(2)/6_final_gds.png
.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1)

$(2)/cts.sum: FORCE
	@$$(FLOW_STAMP) $$@ $$(LEVEL_STAGE_SCRIPTS) $$(RPE_ROOT)/flow/scripts/cts.tcl $$(RPE_ROOT)/flow/scripts/scan_restitch.tcl \
	  $$(if $$(filter sayama_rpe,$(5)),$$(RPE_ROOT)/flow/scripts/clock_trunk.tcl) $$(wildcard $$(RPE_ROOT)/flow/$(5)/cts_settings.tcl) $(3) -- $$(FLOW_SETTINGS)

$(2)/grt.sum: FORCE
	@$$(FLOW_STAMP) $$@ $$(LEVEL_STAGE_SCRIPTS) $$(RPE_ROOT)/flow/scripts/grt.tcl $$(if $$(filter sayama_rpe,$(5)),$$(RPE_ROOT)/flow/scripts/clock_trunk.tcl) $$(wildcard $$(RPE_ROOT)/flow/$(5)/grt_settings.tcl) $(3) -- $$(FLOW_SETTINGS)

$(2)/route.sum: FORCE
	@$$(FLOW_STAMP) $$@ $$(LEVEL_STAGE_SCRIPTS) $$(RPE_ROOT)/flow/scripts/route.tcl $$(wildcard $$(RPE_ROOT)/flow/$(5)/route_settings.tcl) $(3) -- $$(FLOW_SETTINGS)

$(2)/eco.sum: FORCE
	@$$(FLOW_STAMP) $$@ $$(LEVEL_STAGE_SCRIPTS) $$(RPE_ROOT)/flow/scripts/eco.tcl $$(RPE_ROOT)/flow/scripts/port_skew.tcl $$(RPE_ROOT)/flow/scripts/slew_swap.tcl $$(RPE_ROOT)/flow/scripts/hold_swap.tcl $$(RPE_ROOT)/flow/scripts/apply_swaps.py $$(wildcard $$(RPE_ROOT)/flow/$(5)/eco_settings.tcl) $(3) -- $$(FLOW_SETTINGS)

$(2)/final.sum: FORCE
	@$$(FLOW_STAMP) $$@ $$(LEVEL_STAGE_SCRIPTS) $$(RPE_ROOT)/flow/scripts/finish.tcl $$(RPE_ROOT)/flow/scripts/gds.sh $(3) -- $$(FLOW_SETTINGS)

$(2)/4_cts.odb: $(2)/3_place.odb $(2)/cts.sum
	cd $$(RPE_ROOT) && $$($(4)) $$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(2)/4_cts.log
	$$(RPE_ROOT)/flow/scripts/unmatched.sh $(2)/4_cts.log
	test -f $$@

# port buffers, ties, global route and repair on its parasitics, before detailed routing
$(2)/5_1_grt.odb: $(2)/4_cts.odb $(2)/grt.sum
	cd $$(RPE_ROOT) && $$($(4)) $$(OPENROAD) flow/scripts/grt.tcl 2>&1 | tee $(2)/5_1_grt.log
	$$(RPE_ROOT)/flow/scripts/unmatched.sh $(2)/5_1_grt.log
	test -f $$@

$(2)/5_route.odb: $(2)/5_1_grt.odb $(2)/route.sum
	cd $$(RPE_ROOT) && $$($(4)) $$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(2)/5_route.log
	test -f $$@

# repair on the extracted routed database, and the reroute of what it changed
$(2)/5_eco.odb: $(2)/5_route.odb $(2)/eco.sum
	cd $$(RPE_ROOT) && $$($(6)) $$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(2)/5_eco.log
	test -f $$@

$(2)/6_final.odb: $(2)/$(7).odb $(2)/final.sum
	cd $$(RPE_ROOT) && $$($(6)) FINAL_SOURCE=$(7) $$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(2)/6_final.log
	test -s $(2)/6_final.spef -a -s $(2)/6_final.v -a -s $(2)/6_final.def
	test -f $$@

$(2)/6_final.png: $(2)/6_final.odb $$(RPE_ROOT)/flow/scripts/picture.py
	openroad -python -exit $$(RPE_ROOT)/flow/scripts/picture.py $$< $$@ 600
endef

# picture of a level's GDS, metals from M3 up
$(FLOW_BUILD)/%/6_final_gds.png: $(FLOW_BUILD)/%/6_final.gds $(RPE_ROOT)/flow/scripts/gds_picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=800 -r $(RPE_ROOT)/flow/scripts/gds_picture.py

$(PARTITION)/6_final.gds: $(PARTITION)/6_final.odb
	$(RPE_ROOT)/flow/scripts/gds.sh $(PARTITION) rpe_partition 2>&1 | tee $(PARTITION)/6_gds.log
	test -f $@

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PARTITION)/6_final.gds $(PARTITION)/abstract/rpe_partition.lef
	$(RPE_ROOT)/flow/scripts/gds.sh $(TOP) sayama_rpe $(PARTITION)/abstract/rpe_partition.lef $(PARTITION)/6_final.gds 2>&1 | tee $(TOP)/6_gds.log
	test -f $@

# abstracts of the partition: one session for the LEF and one for each corner's Liberty, from the placed
# database for CI's early runs and from the final one for the top

ABSTRACT_CORNERS := slow typical fast
abstract-partition: $(PARTITION)/abstract/rpe_partition.lef $(foreach corner,$(ABSTRACT_CORNERS),$(PARTITION)/abstract/rpe_partition_$(corner).lib)
abstract-placed: $(PARTITION)/abstract_placed/rpe_partition.lef $(foreach corner,$(ABSTRACT_CORNERS),$(PARTITION)/abstract_placed/rpe_partition_$(corner).lib)

$(PARTITION)/abstract.sum: FORCE
	@$(FLOW_STAMP) $@ $(COMMON_SCRIPTS) $(RPE_ROOT)/flow/scripts/corners.tcl $(RPE_ROOT)/flow/scripts/abstract.tcl $(PARTITION_SDC) -- $(FLOW_SETTINGS)

$(PARTITION)/abstract_placed/rpe_partition.lef: $(PARTITION)/3_place.odb $(PARTITION)/abstract.sum
	mkdir -p $(@D)
	cd $(RPE_ROOT) && $(PARTITION_ENV) VIEW=lef SOURCE=3_place VIEW_DIR=$(@D) $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(@D)/lef.log
	test -f $@

$(PARTITION)/abstract_placed/rpe_partition_%.lib: $(PARTITION)/3_place.odb $(PARTITION)/abstract.sum
	mkdir -p $(@D)
	cd $(RPE_ROOT) && $(PARTITION_ENV) VIEW=$* SOURCE=3_place VIEW_DIR=$(@D) $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(@D)/$*.log
	test -f $@

# views of the partition after its clock tree, on which the top is built while the partition routes
abstract-cts: $(PARTITION)/abstract_cts/rpe_partition.lef $(foreach corner,$(ABSTRACT_CORNERS),$(PARTITION)/abstract_cts/rpe_partition_$(corner).lib)

$(PARTITION)/abstract_cts/rpe_partition.lef: $(PARTITION)/4_cts.odb $(PARTITION)/abstract.sum
	mkdir -p $(@D)
	cd $(RPE_ROOT) && $(PARTITION_ENV) VIEW=lef SOURCE=4_cts VIEW_DIR=$(@D) $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(@D)/lef.log
	test -f $@

$(PARTITION)/abstract_cts/rpe_partition_%.lib: $(PARTITION)/4_cts.odb $(PARTITION)/abstract.sum
	mkdir -p $(@D)
	cd $(RPE_ROOT) && $(PARTITION_ENV) VIEW=$* SOURCE=4_cts VIEW_DIR=$(@D) $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(@D)/$*.log
	test -f $@

$(PARTITION)/abstract/rpe_partition.lef: $(PARTITION)/6_final.odb $(PARTITION)/abstract.sum
	mkdir -p $(@D)
	cd $(RPE_ROOT) && $(PARTITION_ENV) VIEW=lef SOURCE=6_final VIEW_DIR=$(@D) $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(@D)/lef.log
	test -f $@

$(PARTITION)/abstract/rpe_partition_%.lib: $(PARTITION)/6_final.odb $(PARTITION)/abstract.sum
	mkdir -p $(@D)
	cd $(RPE_ROOT) && $(PARTITION_ENV) VIEW=$* SOURCE=6_final VIEW_DIR=$(@D) $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(@D)/$*.log
	test -f $@

# floorplan and placement of the top

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb $(TOP)/3_place.png

# layout picture of a placed level
$(FLOW_BUILD)/%/3_place.png: $(FLOW_BUILD)/%/3_place.odb $(RPE_ROOT)/flow/scripts/picture.py
	openroad -python -exit $(RPE_ROOT)/flow/scripts/picture.py $< $@ 600

$(TOP)/floorplan.sum: FORCE
	@$(FLOW_STAMP) $@ $(COMMON_SCRIPTS) $(RPE_ROOT)/flow/scripts/floorplan_top.tcl $(RPE_ROOT)/flow/scripts/clone_broadcast.tcl $(RPE_ROOT)/flow/scripts/scan_swap.tcl \
	  $(RPE_ROOT)/flow/scripts/checks.tcl $(RPE_ROOT)/flow/sayama_rpe/config.mk $(TOP_SDC) -- $(FLOW_SETTINGS)

$(TOP)/place.sum: FORCE
	@$(FLOW_STAMP) $@ $(COMMON_SCRIPTS) $(RPE_ROOT)/flow/scripts/place.tcl $(RPE_ROOT)/flow/scripts/scan_stitch.tcl $(RPE_ROOT)/flow/scripts/report.tcl \
	  $(RPE_ROOT)/flow/scripts/checks.tcl $(TOP_SDC) -- $(FLOW_SETTINGS)

# The top is built on the partition's final views. On its clock-tree views, top-route-5 closed setup at +5.3 ps
# in the flow and missed it by 103.2 ps at sign-off, which times the final ones. Its hold is repaired at the
# typical corner too, where sign-off found tms's hold 29.5 ps short.
TOP_VIEWS := $(PARTITION)/abstract
TOP_ENV = LEVEL=sayama_rpe STAGE_DIR=$(TOP) PARTITION_VIEWS=$(TOP_VIEWS) FLOW_CORNERS='slow typical fast' \
  SDC_FILE=$(RPE_ROOT)/constraints/sayama_rpe/func.sdc \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER,sayama_rpe) \
  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER,sayama_rpe)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/floorplan.sum $(TOP_VIEWS)/rpe_partition.lef \
    $(foreach corner,$(ABSTRACT_CORNERS),$(TOP_VIEWS)/rpe_partition_$(corner).lib)
	cd $(RPE_ROOT) && $(TOP_ENV) $(OPENROAD) flow/scripts/floorplan_top.tcl 2>&1 | tee $(TOP)/2_floorplan.log
	$(RPE_ROOT)/flow/scripts/unmatched.sh $(TOP)/2_floorplan.log
	test -f $@

# the top's floorplan on the placed partition's views, which CI checks without routing the partition
TOP_PLACED := $(FLOW_BUILD)/sayama_rpe_placed
TOP_PLACED_ENV = $(TOP_ENV) STAGE_DIR=$(TOP_PLACED) PARTITION_VIEWS=$(PARTITION)/abstract_placed

$(TOP_PLACED)/1_synth.v: $(TOP)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

$(TOP_PLACED)/floorplan.sum: $(TOP)/floorplan.sum
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(TOP_PLACED)/2_floorplan.odb: $(TOP_PLACED)/1_synth.v $(TOP_PLACED)/floorplan.sum $(PARTITION)/abstract_placed/rpe_partition.lef \
    $(PARTITION)/abstract_placed/rpe_partition_slow.lib
	cd $(RPE_ROOT) && $(TOP_PLACED_ENV) $(OPENROAD) flow/scripts/floorplan_top.tcl 2>&1 | tee $(TOP_PLACED)/2_floorplan.log
	$(RPE_ROOT)/flow/scripts/unmatched.sh $(TOP_PLACED)/2_floorplan.log
	test -f $@

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP)/place.sum
	cd $(RPE_ROOT) && $(TOP_ENV) $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TOP)/3_place.log
	$(RPE_ROOT)/flow/scripts/unmatched.sh $(TOP)/3_place.log
	test -f $@

# constraints and taps of both levels before routing: the partition as placed by ci-place, the top as synthesized

# the top's early run reads the placed partition's views
early: $(PARTITION)/3_1_global.odb $(TOP)/1_synth.v $(PARTITION)/abstract_placed/rpe_partition.lef \
    $(foreach corner,$(ABSTRACT_CORNERS),$(PARTITION)/abstract_placed/rpe_partition_$(corner).lib)
	cd $(RPE_ROOT) && signoff run signoff/rpe_partition.toml --early $(PARTITION)/3_1_global.odb --out $(FLOW_BUILD)/early_rpe_partition
	cd $(RPE_ROOT) && signoff run signoff/sayama_rpe.toml -D partition_views=build/flow/rpe_partition/abstract_placed \
	  --early $(TOP)/1_synth.v --out $(FLOW_BUILD)/early_sayama_rpe

TOP_FINAL_ENV = $(TOP_ENV)

$(eval $(call later_stages,partition,$(PARTITION),$(PARTITION_SDC),PARTITION_ENV,rpe_partition,PARTITION_ENV,5_eco2))
$(eval $(call later_stages,top,$(TOP),$(TOP_SDC),TOP_ENV,sayama_rpe,TOP_FINAL_ENV,5_eco3))

# Each level's stages after its threshold swaps: cells where no swap reaches (hold cells, repeaters on wires over
# the slew limit, larger drivers of clock nets over the clock slew bound) with a reroute of the nets that they touch
# (flow/scripts/eco_insert.tcl), then the swaps again on that database's extraction (flow/scripts/eco.tcl from
# 5_insert.odb to 5_eco2.odb). The final stage of each level reads that.
define insert_stages
insert-$(5): $(1)/5_eco2.odb
.PHONY: insert-$(5)

$(1)/insert.sum: FORCE
	@$$(FLOW_STAMP) $$@ $$(LEVEL_STAGE_SCRIPTS) $$(RPE_ROOT)/flow/scripts/eco_insert.tcl $(2) -- $$(FLOW_SETTINGS)

$(1)/eco2.sum: FORCE
	@$$(FLOW_STAMP) $$@ $$(LEVEL_STAGE_SCRIPTS) $$(RPE_ROOT)/flow/scripts/eco.tcl $$(RPE_ROOT)/flow/scripts/port_skew.tcl \
	  $$(RPE_ROOT)/flow/scripts/slew_swap.tcl $$(RPE_ROOT)/flow/scripts/hold_swap.tcl $$(RPE_ROOT)/flow/scripts/apply_swaps.py \
	  $$(RPE_ROOT)/flow/$(4)/eco_settings.tcl $(2) -- $$(FLOW_SETTINGS)

$(1)/5_insert.odb: $(1)/5_eco.odb $(1)/insert.sum
	cd $$(RPE_ROOT) && $$($(3)) $$(OPENROAD) flow/scripts/eco_insert.tcl 2>&1 | tee $(1)/5_insert.log
	test -f $$@

$(1)/5_eco2.odb: $(1)/5_insert.odb $(1)/eco2.sum
	cd $$(RPE_ROOT) && $$($(3)) ECO_SOURCE=5_insert ECO_TARGET=5_eco2 $$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(1)/5_eco2.log
	test -f $$@
endef

$(eval $(call insert_stages,$(PARTITION),$(PARTITION_SDC),PARTITION_ENV,rpe_partition,partition))
$(eval $(call insert_stages,$(TOP),$(TOP_SDC),TOP_FINAL_ENV,sayama_rpe,top))

# The top's last repair (flow/scripts/eco_late.tcl, 5_eco2.odb to 5_eco3.odb): what a session of one corner, as
# sign-off times, reads on the swapped database and the flow's three-corner session does not (a repeater at half
# the routed length of a wire over the slew limit, a partition's clock driver one threshold slower where its inputs lack
# setup), with a reroute of the nets that it touches. The top's final stage reads its database.
late-top: $(TOP)/5_eco3.odb
.PHONY: late-top

$(TOP)/late.sum: FORCE
	@$(FLOW_STAMP) $@ $(LEVEL_STAGE_SCRIPTS) $(RPE_ROOT)/flow/scripts/eco_late.tcl $(RPE_ROOT)/flow/sayama_rpe/eco_settings.tcl \
	  $(TOP_SDC) -- $(FLOW_SETTINGS)

$(TOP)/5_eco3.odb: $(TOP)/5_eco2.odb $(TOP)/late.sum
	cd $(RPE_ROOT) && $(TOP_FINAL_ENV) $(OPENROAD) flow/scripts/eco_late.tcl 2>&1 | tee $(TOP)/5_eco3.log
	test -f $@


# views of the whole design for integration, from the top's final database
abstract-top: $(TOP)/abstract/sayama_rpe.lef $(foreach corner,$(ABSTRACT_CORNERS),$(TOP)/abstract/sayama_rpe_$(corner).lib)

$(TOP)/abstract.sum: FORCE
	@$(FLOW_STAMP) $@ $(COMMON_SCRIPTS) $(RPE_ROOT)/flow/scripts/corners.tcl $(RPE_ROOT)/flow/scripts/abstract.tcl $(TOP_SDC) -- $(FLOW_SETTINGS)

$(TOP)/abstract/sayama_rpe.lef: $(TOP)/6_final.odb $(TOP)/abstract.sum
	mkdir -p $(@D)
	cd $(RPE_ROOT) && $(TOP_ENV) VIEW=lef SOURCE=6_final VIEW_DIR=$(@D) $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(@D)/lef.log
	test -f $@

$(TOP)/abstract/sayama_rpe_%.lib: $(TOP)/6_final.odb $(TOP)/abstract.sum
	mkdir -p $(@D)
	cd $(RPE_ROOT) && $(TOP_ENV) VIEW=$* SOURCE=6_final VIEW_DIR=$(@D) $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(@D)/$*.log
	test -f $@

# pin orders of both levels
$(FLOW_BUILD)/%/pins.csv: $(FLOW_BUILD)/%/6_final.odb $(RPE_ROOT)/flow/scripts/pin_order.py
	openroad -python -exit $(RPE_ROOT)/flow/scripts/pin_order.py $< $@
.PHONY: abstract-top abstract-cts
