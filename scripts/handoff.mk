HANDOFF := $(RPE_ROOT)/build/handoff
HANDOFF_CHECK := $(RPE_ROOT)/build/handoff_check
HANDOFF_BAD := $(RPE_ROOT)/build/handoff_bad
HANDOFF_JOBS ?= 4

.PHONY: handoff check-handoff check-handoff-bad

# views of both levels for integration, from the final databases; the top's Liberty is written here against the
# partition's final views, so abstract-top serves only its LEF
handoff: final-partition final-top abstract-partition $(TOP)/abstract/sayama_rpe.lef $(PARTITION)/pins.csv $(TOP)/pins.csv
	$(RPE_ROOT)/scripts/handoff_views.sh --flow $(FLOW_BUILD) --out $(HANDOFF) --jobs $(HANDOFF_JOBS)

# every view read back in a fresh tool session, and the TAP sequences replayed on the bench
check-handoff:
	$(RPE_ROOT)/scripts/handoff_check.sh --handoff $(HANDOFF) --work $(HANDOFF_CHECK) --jobs $(HANDOFF_JOBS) \
	  2>&1 | tee $(HANDOFF_CHECK).log

# the read-back on a copy of the views with one SDC missing, the partition's SPEF cut in half, the top's SPEF cut
# after the net nearest its middle and the top's GDS without the partition cell must fail on each of them
check-handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/views
	cp -rs $(HANDOFF)/. $(HANDOFF_BAD)/views/
	rm $(HANDOFF_BAD)/views/sayama_rpe/sdc/tap.sdc $(HANDOFF_BAD)/views/rpe_partition/rpe_partition.spef \
	  $(HANDOFF_BAD)/views/sayama_rpe/sayama_rpe.spef $(HANDOFF_BAD)/views/sayama_rpe/sayama_rpe.gds
	head -n $$(( $$(wc -l < $(HANDOFF)/rpe_partition/rpe_partition.spef) / 2 )) $(HANDOFF)/rpe_partition/rpe_partition.spef \
	  > $(HANDOFF_BAD)/views/rpe_partition/rpe_partition.spef
	awk -v half=$$(( $$(wc -l < $(HANDOFF)/sayama_rpe/sayama_rpe.spef) / 2 )) '{print} NR > half && /^\*END/ {exit}' \
	  $(HANDOFF)/sayama_rpe/sayama_rpe.spef > $(HANDOFF_BAD)/views/sayama_rpe/sayama_rpe.spef
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.prune_cell(layout.cell("rpe_partition").cell_index(), -1); layout.write(sys.argv[2])' \
	  $(HANDOFF)/sayama_rpe/sayama_rpe.gds $(HANDOFF_BAD)/views/sayama_rpe/sayama_rpe.gds
	! $(RPE_ROOT)/scripts/handoff_check.sh --handoff $(HANDOFF_BAD)/views --work $(HANDOFF_BAD)/check --jobs $(HANDOFF_JOBS) \
	  --only 'sta_rpe_partition_func|sta_sayama_rpe_func|gds_sayama_rpe' > $(HANDOFF_BAD)/check.log 2>&1
	grep -q "^FAIL views/present .*missing sayama_rpe/sdc/tap.sdc" $(HANDOFF_BAD)/check.log
	grep -q "^FAIL views/checksums .*rpe_partition/rpe_partition.spef" $(HANDOFF_BAD)/check.log
	grep -q "^FAIL session/sta_rpe_partition_func .*syntax error" $(HANDOFF_BAD)/check.log
	grep -q "^FAIL session/sta_sayama_rpe_func .*drivers with loads lack parasitics" $(HANDOFF_BAD)/check.log
	grep -q "^FAIL gds/sayama_rpe .*rpe_partition missing" $(HANDOFF_BAD)/check.log
	grep -q "^HANDOFF READBACK FAIL" $(HANDOFF_BAD)/check.log
	@echo "the read-back failed on the missing SDC, both cut SPEF files and the GDS without its partition cell"
