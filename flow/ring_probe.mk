# Ring reset probe test

RING_PROBE_BUILD ?= build/ring_probe
RING_PROBE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fmu_top.json"))["files"]))')
RING_PROBE_TB := $(wildcard tb/models/*.sv) tb/probe_cells.sv tb/activity_clock_gates.sv model/fmu_model_pkg.sv tb/fmu_tb.sv

.PHONY: ring-probe ring-probe-selftest

# Build the testbench with its probes of the threshold copies, from the
# sources in argument 2, into folder argument 1
define ring_probe_build
	rm -rf $(1)
	mkdir -p $(1)
	nice verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFMU_TB_PROBES --top-module fmu_tb --x-initial unique --x-assign unique -Imodel -Itb -Irtl \
	  --Mdir $(1)/obj -o bench $(RING_PROBE_TB) $(2) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; echo "ring-probe: the build in $(1) failed"; exit 1; }
endef

# Assert ring_rst_n between core edges and read the core copies
# A copy that changes between two core_clk edges fails the run.
ring-probe:
	$(call ring_probe_build,$(RING_PROBE_BUILD)/run,$(RING_PROBE_RTL))
	$(RING_PROBE_BUILD)/run/obj/bench +test=reset_ring_edge | tee $(RING_PROBE_BUILD)/run/run.log
	@if ! grep -q "BENCH PASS" $(RING_PROBE_BUILD)/run/run.log || grep -q "BENCH FAIL" $(RING_PROBE_BUILD)/run/run.log; then \
	  echo "ring-probe: FAIL"; exit 1; fi
	@echo "ring-probe: PASS, the threshold copies change only at core_clk edges"

# The same test must fail on a ring whose copies the reset clears at once
ring-probe-selftest:
	$(call ring_probe_build,$(RING_PROBE_BUILD)/bad,$(subst rtl/fmu_ring.sv,tests/cases/fmu_ring_async_copies.sv,$(RING_PROBE_RTL)))
	$(RING_PROBE_BUILD)/bad/obj/bench +test=reset_ring_edge > $(RING_PROBE_BUILD)/bad/run.log 2>&1 || true
	@if grep -q "BENCH PASS" $(RING_PROBE_BUILD)/bad/run.log || ! grep -q "BENCH FAIL" $(RING_PROBE_BUILD)/bad/run.log; then \
	  tail -n 20 $(RING_PROBE_BUILD)/bad/run.log; echo "ring-probe-selftest: the probe passed a ring that clears its copies between edges"; exit 1; fi
	@grep -m1 "copies changed" $(RING_PROBE_BUILD)/bad/run.log || grep -m1 "ERROR" $(RING_PROBE_BUILD)/bad/run.log
	@echo "ring-probe-selftest: the probe failed the ring that clears its copies between edges, as it must"
