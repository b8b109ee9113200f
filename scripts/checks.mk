CHECK_DIR := build/checks
PARTITION ?= build/flow/rpe_partition
TOP ?= build/flow/sayama_rpe
PYTHON ?= python3
CHECK_THREADS ?= 2
CHECK_STAGE ?= 6_final
CHECK_ODB_PYTHON = openroad -python -no_init -exit

# a failed check leaves the others to run, and the target fails at the end
CHECK_LIST = check-layout-partition check-layout-top check-scan-partition check-scan-top \
  check-clocks-partition check-clocks-top check-bench-figures

.PHONY: check-targets check-targets-placed check-targets-bad $(CHECK_LIST)

check-targets:
	@status=0; for check in $(CHECK_LIST); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# the same on the placed databases, which have no routing to judge
check-targets-placed:
	@status=0; for check in check-layout-partition check-layout-top check-scan-partition check-scan-top; do \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=3_place || status=1; done; exit $$status

$(CHECK_DIR):
	mkdir -p $@

# floorplan, keep-out, pins, routing layers and threshold share
check-layout-partition: | $(CHECK_DIR)
	$(CHECK_ODB_PYTHON) scripts/check_floorplan.py --level rpe_partition --odb $(PARTITION)/$(CHECK_STAGE).odb \
	  2>&1 | tee $(CHECK_DIR)/layout_rpe_partition.log

check-layout-top: | $(CHECK_DIR)
	$(CHECK_ODB_PYTHON) scripts/check_floorplan.py --level sayama_rpe --odb $(TOP)/$(CHECK_STAGE).odb \
	  2>&1 | tee $(CHECK_DIR)/layout_sayama_rpe.log

# scan chains, with the partition's own chains counted into the top's channels
check-scan-partition: | $(CHECK_DIR)
	$(CHECK_ODB_PYTHON) scripts/check_scan.py --level rpe_partition --odb $(PARTITION)/$(CHECK_STAGE).odb \
	  2>&1 | tee $(CHECK_DIR)/scan_rpe_partition.log

check-scan-top: | $(CHECK_DIR)
	$(CHECK_ODB_PYTHON) scripts/check_scan.py --level sayama_rpe --odb $(TOP)/$(CHECK_STAGE).odb \
	  --partition-odb $(PARTITION)/$(CHECK_STAGE).odb 2>&1 | tee $(CHECK_DIR)/scan_sayama_rpe.log

# clock arrival at the slow corner, where the top's check reads the partition's figures
check-clocks-partition: | $(CHECK_DIR)
	rm -f $(CHECK_DIR)/clocks_rpe_partition.txt
	LEVEL=rpe_partition CHECK_ODB=$(PARTITION)/$(CHECK_STAGE).odb CHECK_OUT=$(CHECK_DIR)/clocks_rpe_partition.txt \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/check_clocks.tcl > $(CHECK_DIR)/clocks_rpe_partition.log 2>&1 || true
	$(PYTHON) scripts/check_clocks.py --level rpe_partition --figures $(CHECK_DIR)/clocks_rpe_partition.txt \
	  2>&1 | tee -a $(CHECK_DIR)/clocks_rpe_partition.log

check-clocks-top: | $(CHECK_DIR)
	rm -f $(CHECK_DIR)/clocks_sayama_rpe.txt
	LEVEL=sayama_rpe PARTITION_VIEWS=$(PARTITION)/abstract CHECK_ODB=$(TOP)/$(CHECK_STAGE).odb \
	  CHECK_OUT=$(CHECK_DIR)/clocks_sayama_rpe.txt \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/check_clocks.tcl > $(CHECK_DIR)/clocks_sayama_rpe.log 2>&1 || true
	$(PYTHON) scripts/check_clocks.py --level sayama_rpe --figures $(CHECK_DIR)/clocks_sayama_rpe.txt \
	  --partition-figures $(CHECK_DIR)/clocks_rpe_partition.txt 2>&1 | tee -a $(CHECK_DIR)/clocks_sayama_rpe.log

# page time and demand-hit first beat, from a run of the bench with the hit monitor bound in
check-bench-figures: | $(CHECK_DIR)
	$(PYTHON) scripts/check_bench.py --run --jobs $(CHECK_THREADS) 2>&1 | tee $(CHECK_DIR)/bench_figures.log

# each check on a bad input must fail with the named item
expect_fail = grep -qF "FAIL $(2)" $(CHECK_DIR)/bad/$(1).log || { echo "no 'FAIL $(2)' in $(CHECK_DIR)/bad/$(1).log"; exit 1; }
TARGET_CASES := tests/cases/targets

check-targets-bad:
	mkdir -p $(CHECK_DIR)/bad
	! $(PYTHON) scripts/check_floorplan.py --level rpe_partition --facts $(TARGET_CASES)/keepout_partition.json --only keepout \
	  > $(CHECK_DIR)/bad/keepout.log
	$(call expect_fail,keepout,keepout/cells )
	$(call expect_fail,keepout,keepout/signal_wires )
	$(call expect_fail,keepout,keepout/rails )
	$(call expect_fail,keepout,keepout/straps )
	$(call expect_fail,keepout,keepout/grid_vias )
	! $(PYTHON) scripts/check_floorplan.py --level rpe_partition --facts $(TARGET_CASES)/layers_partition.json --only layers \
	  > $(CHECK_DIR)/bad/layers.log
	$(call expect_fail,layers,layers/pins )
	$(call expect_fail,layers,layers/signal_wires )
	! $(PYTHON) scripts/check_floorplan.py --level sayama_rpe --facts $(TARGET_CASES)/outline_top.json --only outline,channels,pins \
	  > $(CHECK_DIR)/bad/outline.log
	$(call expect_fail,outline,aspect )
	$(call expect_fail,outline,channels )
	$(call expect_fail,outline,pins/job_ahb_north/edge )
	! $(PYTHON) scripts/check_floorplan.py --level rpe_partition --facts $(TARGET_CASES)/slvt_partition.json --only slvt \
	  > $(CHECK_DIR)/bad/slvt.log
	$(call expect_fail,slvt,slvt/share )
	! $(PYTHON) scripts/check_floorplan.py --level rpe_partition --odb $(CHECK_DIR)/bad/absent.odb > $(CHECK_DIR)/bad/layout_input.log
	$(call expect_fail,layout_input,input missing)
	! $(PYTHON) scripts/check_scan.py --level rpe_partition --facts $(TARGET_CASES)/scan_partition.json > $(CHECK_DIR)/bad/scan_partition.log
	$(call expect_fail,scan_partition,chains/traced )
	$(call expect_fail,scan_partition,chains/balance )
	$(call expect_fail,scan_partition,chains/end_latch )
	$(call expect_fail,scan_partition,chains/lockups )
	$(call expect_fail,scan_partition,chains/coverage )
	$(call expect_fail,scan_partition,chains/sync_order )
	$(call expect_fail,scan_partition,chains/sync_end )
	$(call expect_fail,scan_partition,scan/enable )
	! $(PYTHON) scripts/check_scan.py --level sayama_rpe --facts $(TARGET_CASES)/scan_top.json > $(CHECK_DIR)/bad/scan_top.log
	$(call expect_fail,scan_top,channels/order )
	$(call expect_fail,scan_top,channels/top_first )
	$(call expect_fail,scan_top,channels/balance )
	$(call expect_fail,scan_top,chains/end_latch )
	! $(PYTHON) scripts/check_scan.py --level rpe_partition --facts $(TARGET_CASES)/scan_isolated_partition.json \
	  > $(CHECK_DIR)/bad/isolated_partition.log
	$(call expect_fail,isolated_partition,scan/isolated 1 stray sinks on 16 scan_in and 16 scan_out nets limit 0  scan_in[5] to _1042_/B)
	! $(PYTHON) scripts/check_scan.py --level rpe_partition --facts $(TARGET_CASES)/scan_isolated_partition_out.json \
	  > $(CHECK_DIR)/bad/isolated_partition_out.log
	$(call expect_fail,isolated_partition_out,scan/isolated 1 stray sinks on 16 scan_in and 16 scan_out nets limit 0  scan_out[7] to f7_1/D)
	! $(PYTHON) scripts/check_scan.py --level sayama_rpe --facts $(TARGET_CASES)/scan_isolated_top.json > $(CHECK_DIR)/bad/isolated_top.log
	$(call expect_fail,isolated_top,scan/isolated 1 stray sinks on 8 scan_in and 128 partition_scan_in and 8 scan_out nets limit 0  scan_out[3] to u_bist.done_q/D)
	! $(PYTHON) scripts/check_scan.py --level rpe_partition --odb $(CHECK_DIR)/bad/absent.odb > $(CHECK_DIR)/bad/scan_input.log
	$(call expect_fail,scan_input,input missing)
	! $(PYTHON) scripts/check_clocks.py --level sayama_rpe --figures $(TARGET_CASES)/clocks_top.txt \
	  --partition-figures $(TARGET_CASES)/clocks_partition.txt > $(CHECK_DIR)/bad/clocks.log
	$(call expect_fail,clocks,clocks/hclk/registers )
	$(call expect_fail,clocks,clocks/levels/g_part[2].u_part )
	! LEVEL=rpe_partition CHECK_ODB=$(CHECK_DIR)/bad/absent.odb CHECK_OUT=$(CHECK_DIR)/bad/clocks_input.txt \
	  openroad -no_init -exit scripts/check_clocks.tcl > /dev/null 2>&1
	! $(PYTHON) scripts/check_clocks.py --level rpe_partition --figures $(CHECK_DIR)/bad/clocks_input.txt > $(CHECK_DIR)/bad/clocks_input.log
	$(call expect_fail,clocks_input,clocks/input )
	! $(PYTHON) scripts/check_bench.py --logs $(TARGET_CASES)/bench_workload_slow.log $(TARGET_CASES)/bench_hits_late.log > $(CHECK_DIR)/bad/bench.log
	$(call expect_fail,bench,bench/page_cycles 471)
	$(call expect_fail,bench,bench/hit_first_beat 9)
	! $(PYTHON) scripts/check_bench.py --logs $(TARGET_CASES)/bench_no_figures.log > $(CHECK_DIR)/bad/bench_lines.log
	$(call expect_fail,bench_lines,bench/page_cycles no )
	$(call expect_fail,bench_lines,bench/hit_first_beat no )
	@echo "every check failed on its bad inputs as expected"
