# Ring reset probe, MBIST cut and reset crossing tests

RING_PROBE_BUILD ?= build/ring_probe
RING_PROBE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fmu_top.json"))["files"]))')
RING_PROBE_TB := $(wildcard tb/models/*.sv) tb/probe_cells.sv tb/activity_clock_gates.sv model/fmu_model_pkg.sv tb/fmu_tb.sv
RING_UNVALIDATED := tests/cases/fmu_ring_unvalidated.sv
RING_RESTARTED := tests/cases/fmu_ring_restarted.sv
# One faulty macro for the MBIST cut run: a read data bit of llbuf0 port A stuck at 1
MBIST_CUT_FAULT := u_llbuf0:A:12:1

.PHONY: ring-probe ring-probe-selftest mbist-cut mbist-cut-selftest thresh-burst thresh-burst-selftest \
  reset-crossings reset-crossings-selftest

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

$(RING_PROBE_BUILD)/run/obj/bench: $(RING_PROBE_TB) $(RING_PROBE_RTL)
	$(call ring_probe_build,$(RING_PROBE_BUILD)/run,$(RING_PROBE_RTL))

$(RING_PROBE_BUILD)/bad/obj/bench: $(RING_PROBE_TB) $(RING_PROBE_RTL) tests/cases/fmu_ring_async_copies.sv
	$(call ring_probe_build,$(RING_PROBE_BUILD)/bad,$(subst rtl/fmu_ring.sv,tests/cases/fmu_ring_async_copies.sv,$(RING_PROBE_RTL)))

$(RING_PROBE_BUILD)/unvalidated/obj/bench: $(RING_PROBE_TB) $(RING_PROBE_RTL) $(RING_UNVALIDATED)
	$(call ring_probe_build,$(RING_PROBE_BUILD)/unvalidated,$(subst rtl/fmu_ring.sv,$(RING_UNVALIDATED),$(RING_PROBE_RTL)))

$(RING_PROBE_BUILD)/restarted/obj/bench: $(RING_PROBE_TB) $(RING_PROBE_RTL) $(RING_RESTARTED)
	$(call ring_probe_build,$(RING_PROBE_BUILD)/restarted,$(subst rtl/fmu_ring.sv,$(RING_RESTARTED),$(RING_PROBE_RTL)))

# Assert ring_rst_n between core edges and read the core copies
# A copy that changes between two core_clk edges fails the run.
ring-probe: $(RING_PROBE_BUILD)/run/obj/bench
	$(RING_PROBE_BUILD)/run/obj/bench +test=reset_ring_edge | tee $(RING_PROBE_BUILD)/run/run.log
	@if ! grep -q "BENCH PASS" $(RING_PROBE_BUILD)/run/run.log || grep -q "BENCH FAIL" $(RING_PROBE_BUILD)/run/run.log; then \
	  echo "ring-probe: FAIL"; exit 1; fi
	@echo "ring-probe: PASS, the threshold copies change only at core_clk edges"

# The same test must fail on a ring whose copies the reset clears at once
ring-probe-selftest: $(RING_PROBE_BUILD)/bad/obj/bench
	$(RING_PROBE_BUILD)/bad/obj/bench +test=reset_ring_edge > $(RING_PROBE_BUILD)/bad/run.log 2>&1 || true
	@if grep -q "BENCH PASS" $(RING_PROBE_BUILD)/bad/run.log || ! grep -q "BENCH FAIL" $(RING_PROBE_BUILD)/bad/run.log; then \
	  tail -n 20 $(RING_PROBE_BUILD)/bad/run.log; echo "ring-probe-selftest: the probe passed a ring that clears its copies between edges"; exit 1; fi
	@grep -m1 "copies changed" $(RING_PROBE_BUILD)/bad/run.log || grep -m1 "ERROR" $(RING_PROBE_BUILD)/bad/run.log
	@echo "ring-probe-selftest: the probe failed the ring that clears its copies between edges, as it must"

# MBIST sessions with a faulty macro, cut by a core reset at each core edge
# from 44 before mbist_done to 4 after it; each must leave cleared results or
# the session's
mbist-cut: $(RING_PROBE_BUILD)/run/obj/bench
	$(RING_PROBE_BUILD)/run/obj/bench +test=mbist_cut +sram_fault=$(MBIST_CUT_FAULT) +period_ns=8.333 \
	  > $(RING_PROBE_BUILD)/run/mbist_cut.log 2>&1 || true
	@grep -v "ring read\|^- " $(RING_PROBE_BUILD)/run/mbist_cut.log | tail -n 8
	@if ! grep -q "BENCH PASS" $(RING_PROBE_BUILD)/run/mbist_cut.log || grep -q "BENCH FAIL" $(RING_PROBE_BUILD)/run/mbist_cut.log; then \
	  echo "mbist-cut: FAIL"; exit 1; fi
	@echo "mbist-cut: PASS, every cut session leaves cleared results or the session's"

# The same run must fail on the ring that takes the fail bits unvalidated
mbist-cut-selftest: $(RING_PROBE_BUILD)/unvalidated/obj/bench
	$(RING_PROBE_BUILD)/unvalidated/obj/bench +test=mbist_cut +sram_fault=$(MBIST_CUT_FAULT) +period_ns=8.333 \
	  > $(RING_PROBE_BUILD)/unvalidated/mbist_cut.log 2>&1 || true
	@if grep -q "BENCH PASS" $(RING_PROBE_BUILD)/unvalidated/mbist_cut.log || ! grep -q "STATUS 04, MBIST_HI 00, MBIST_LO 00" $(RING_PROBE_BUILD)/unvalidated/mbist_cut.log; then \
	  tail -n 20 $(RING_PROBE_BUILD)/unvalidated/mbist_cut.log; echo "mbist-cut-selftest: the run passed a ring that captures torn results"; exit 1; fi
	@grep -m1 "STATUS 04, MBIST_HI 00, MBIST_LO 00" $(RING_PROBE_BUILD)/unvalidated/mbist_cut.log
	@echo "mbist-cut-selftest: the run failed the ring that captures torn results, as it must"

# Threshold writes in back-to-back frames, made in the test-mode step of the
# reset_ring run, where the ring runs on core_clk
thresh-burst: $(RING_PROBE_BUILD)/run/obj/bench
	$(RING_PROBE_BUILD)/run/obj/bench +test=reset_ring > $(RING_PROBE_BUILD)/run/thresh_burst.log 2>&1 || true
	@grep "back-to-back\|data byte\|ERROR\|^BENCH" $(RING_PROBE_BUILD)/run/thresh_burst.log || true
	@if ! grep -q "BENCH PASS" $(RING_PROBE_BUILD)/run/thresh_burst.log || grep -q "BENCH FAIL" $(RING_PROBE_BUILD)/run/thresh_burst.log; then \
	  echo "thresh-burst: FAIL"; exit 1; fi
	@echo "thresh-burst: PASS, a threshold write reaches the lanes in time with two more writes behind it"

# The same run must fail on the ring whose threshold take restarts on each write
thresh-burst-selftest: $(RING_PROBE_BUILD)/restarted/obj/bench
	$(RING_PROBE_BUILD)/restarted/obj/bench +test=reset_ring > $(RING_PROBE_BUILD)/restarted/thresh_burst.log 2>&1 || true
	@if grep -q "BENCH PASS" $(RING_PROBE_BUILD)/restarted/thresh_burst.log || ! grep -q "core edges after the data byte of THRESH_ROW" $(RING_PROBE_BUILD)/restarted/thresh_burst.log; then \
	  tail -n 20 $(RING_PROBE_BUILD)/restarted/thresh_burst.log; echo "thresh-burst-selftest: the run passed a ring that restarts its threshold take"; exit 1; fi
	@grep -m1 "core edges after the data byte of THRESH_ROW" $(RING_PROBE_BUILD)/restarted/thresh_burst.log
	@echo "thresh-burst-selftest: the run failed the ring that restarts its threshold take, as it must"

# No register samples a register of another reset without a synchronizer or
# a listed protocol
reset-crossings:
	@mkdir -p $(RING_PROBE_BUILD)
	python3 scripts/check_reset_crossings.py --allowed constraints/reset_crossings.allowed \
	  --work $(RING_PROBE_BUILD)/crossings | tee $(RING_PROBE_BUILD)/crossings.log

# The check must fail on the ring whose copies and MBIST results take
# registers of the other reset unvalidated
reset-crossings-selftest:
	@mkdir -p $(RING_PROBE_BUILD)
	if python3 scripts/check_reset_crossings.py --allowed constraints/reset_crossings.allowed \
	  --work $(RING_PROBE_BUILD)/crossings_bad --replace rtl/fmu_ring.sv=$(RING_UNVALIDATED) \
	  > $(RING_PROBE_BUILD)/crossings_bad.log 2>&1; then \
	  cat $(RING_PROBE_BUILD)/crossings_bad.log; echo "reset-crossings-selftest: the check passed the unvalidated ring"; exit 1; fi
	grep "^CROSS  thresh_row <- u_ring.thresh_row_ring" $(RING_PROBE_BUILD)/crossings_bad.log
	grep "^CROSS  thresh_col <- u_ring.thresh_col_ring" $(RING_PROBE_BUILD)/crossings_bad.log
	grep "^CROSS  u_ring.mbist_result <- " $(RING_PROBE_BUILD)/crossings_bad.log
	@echo "reset-crossings-selftest: the check failed the unvalidated ring, as it must"
