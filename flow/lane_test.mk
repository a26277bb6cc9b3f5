# Line-list lane test

LANE_SRC ?= .
LANE_BUILD ?= build/lane_test
LANE_RTL := fmu_pkg.sv fmu_reg_fifo.sv fmu_ll_lane.sv fmu_ll_output.sv
LANE_TB := $(LANE_SRC)/model/fmu_model_pkg.sv $(LANE_SRC)/tb/fmu_ll_lane_tb.sv

.PHONY: lane-test

# Build the lane test on the lanes in folder $(2), into folder $(1)
define lane_test_build
	@for file in $(addprefix $(2)/,$(LANE_RTL)) $(LANE_TB); do \
	  if [ ! -f $$file ]; then echo "lane-test: $$file is missing"; exit 1; fi; \
	done
	rm -rf $(1)
	mkdir -p $(1)
	nice verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal --top-module fmu_ll_lane_tb \
	  --Mdir $(1)/obj -o lane_tb $(addprefix $(2)/,$(LANE_RTL)) $(LANE_TB) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; echo "lane-test: the build in $(1) failed"; exit 1; }
endef

# Run the lane test
lane-test:
	$(call lane_test_build,$(LANE_BUILD)/run,$(LANE_SRC)/rtl)
	$(LANE_BUILD)/run/obj/lane_tb | tee $(LANE_BUILD)/run/run.log
	@if ! grep -qx "LANE TEST PASS" $(LANE_BUILD)/run/run.log || grep -qx "LANE TEST FAIL" $(LANE_BUILD)/run/run.log; then \
	  echo "lane-test: FAIL on $(LANE_SRC)/rtl"; exit 1; fi
	@echo "lane-test: PASS on $(LANE_SRC)/rtl"
