# gate-level simulations of the newest netlists in build/flow (6_final.v, else 3_place.v), or of those given
# as GATE_NETLISTS="--top FILE --partition FILE"

GATE_NETLISTS ?=
GATE_RUN = $(PYTHON) scripts/gate_run.py $(GATE_NETLISTS)
GATE_BUILD = $(BUILD)/gate

.PHONY: scan-sim scan-sim-bad xsim xsim-bad bist-netlist bist-netlist-bad gate gate-bad

gate: scan-sim xsim bist-netlist
gate-bad: scan-sim-bad xsim-bad bist-netlist-bad

scan-sim:
	$(GATE_RUN) scan --level rpe_partition
	$(GATE_RUN) scan --level sayama_rpe

xsim:
	$(GATE_RUN) xsim

bist-netlist:
	$(GATE_RUN) bist

# each check must fail on a bad input, and for the reason given
scan-sim-bad:
	mkdir -p $(GATE_BUILD)
	! $(GATE_RUN) scan --level rpe_partition --cut-chain 5 > $(GATE_BUILD)/scan_bad.log 2>&1
	grep -q "^chain 5: the marker did not come out" $(GATE_BUILD)/scan_bad.log
	grep -q "^SCAN SIM FAIL" $(GATE_BUILD)/scan_bad.log

xsim-bad:
	mkdir -p $(GATE_BUILD)
	! $(GATE_RUN) xsim --force-x > $(GATE_BUILD)/xsim_bad.log 2>&1
	grep -q "^control outputs unknown" $(GATE_BUILD)/xsim_bad.log
	grep -q "^XSIM FAIL" $(GATE_BUILD)/xsim_bad.log

bist-netlist-bad:
	mkdir -p $(GATE_BUILD)
	! $(GATE_RUN) bist --broken > $(GATE_BUILD)/bist_bad.log 2>&1
	grep -q "^partition 5: done 1, fail bits 1000000000" $(GATE_BUILD)/bist_bad.log
	grep -q "^BIST NETLIST FAIL" $(GATE_BUILD)/bist_bad.log
