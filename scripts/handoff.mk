HANDOFF := $(RPE_ROOT)/build/handoff
HANDOFF_JOBS ?= 4

.PHONY: handoff

# views of both levels for integration, from the final databases; the top's Liberty is written here against the
# partition's final views, so abstract-top serves only its LEF
handoff: final-partition final-top abstract-partition $(TOP)/abstract/sayama_rpe.lef $(PARTITION)/pins.csv $(TOP)/pins.csv
	$(RPE_ROOT)/scripts/handoff_views.sh --flow $(FLOW_BUILD) --out $(HANDOFF) --jobs $(HANDOFF_JOBS)
