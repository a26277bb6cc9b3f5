# Line-list lane test

# The patched copy comes from make eco-source
LANE_SRC ?= build/eco/src
LANE_BUILD ?= build/lane_test
LANE_RTL := fmu_pkg.sv fmu_reg_fifo.sv fmu_ll_lane.sv fmu_ll_output.sv
LANE_TB := $(LANE_SRC)/model/fmu_model_pkg.sv $(LANE_SRC)/tb/fmu_ll_lane_tb.sv

.PHONY: lane-test lane-test-frozen

# Build the patched lane test on the lanes in folder $(2), into folder $(1)
define lane_test_build
	@for file in $(addprefix $(2)/,$(LANE_RTL)) $(LANE_TB); do \
	  if [ ! -f $$file ]; then echo "lane-test: $$file is missing (make eco-source, or set LANE_SRC)"; exit 1; fi; \
	done
	rm -rf $(1)
	mkdir -p $(1)
	nice verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal --top-module fmu_ll_lane_tb \
	  --Mdir $(1)/obj -o lane_tb $(addprefix $(2)/,$(LANE_RTL)) $(LANE_TB) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; echo "lane-test: the build in $(1) failed"; exit 1; }
endef

# Run the lane test on the patched lanes
lane-test:
	$(call lane_test_build,$(LANE_BUILD)/patched,$(LANE_SRC)/rtl)
	$(LANE_BUILD)/patched/obj/lane_tb | tee $(LANE_BUILD)/patched/run.log
	@if ! grep -qx "LANE TEST PASS" $(LANE_BUILD)/patched/run.log || grep -qx "LANE TEST FAIL" $(LANE_BUILD)/patched/run.log; then \
	  echo "lane-test: FAIL on $(LANE_SRC)/rtl"; exit 1; fi
	@echo "lane-test: PASS on $(LANE_SRC)/rtl"

# Run the same test on the frozen lanes, where it must fail. Only the
# test's own FAIL line counts: a crash, an assertion or a missing line
# fails this target.
lane-test-frozen:
	$(call lane_test_build,$(LANE_BUILD)/frozen,rtl)
	@echo "lane-test-frozen: running $(LANE_BUILD)/frozen/obj/lane_tb, the lane test of $(LANE_SRC) on the lanes in rtl/"
	@status=0; $(LANE_BUILD)/frozen/obj/lane_tb > $(LANE_BUILD)/frozen/run.log 2>&1 || status=$$?; \
	cat $(LANE_BUILD)/frozen/run.log; \
	if [ $$status != 0 ]; then echo "lane-test-frozen: the test ended with status $$status on rtl/, not with its own FAIL line"; exit 1; fi; \
	if grep -qx "LANE TEST PASS" $(LANE_BUILD)/frozen/run.log || ! grep -qx "LANE TEST FAIL" $(LANE_BUILD)/frozen/run.log; then \
	  echo "lane-test-frozen: the test did not fail on the frozen lanes in rtl/"; exit 1; fi
	@echo "lane-test-frozen: the lane test fails on the frozen lanes in rtl/, as it must"
