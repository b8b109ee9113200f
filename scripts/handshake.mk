HANDSHAKE_BUILD = $(BUILD)/handshake

.PHONY: check-handshake

# rpe_cdc_handshake alone, with every bit of the request word 0.2 to 0.9 ns late on the core side and a
# fabric reset at each edge after a launch; the run fails on any access whose word the fabric never sent
check-handshake:
	mkdir -p $(HANDSHAKE_BUILD)
	iverilog -g2012 -o $(HANDSHAKE_BUILD)/sim.vvp -s rpe_cdc_handshake_tb rtl/rpe_sync.sv rtl/rpe_cdc_handshake.sv \
	  tb/unit/rpe_cdc_handshake_tb.sv
	vvp -n $(HANDSHAKE_BUILD)/sim.vvp > $(HANDSHAKE_BUILD)/sim.log
	cat $(HANDSHAKE_BUILD)/sim.log
	grep -qx "HANDSHAKE PASS" $(HANDSHAKE_BUILD)/sim.log
