# prints the sources of a level's synthesis: make -f flow/files.mk RPE_ROOT=... LEVEL=...
include $(RPE_ROOT)/flow/$(LEVEL)/config.mk

.PHONY: print
print:
	@echo $(VERILOG_FILES)
