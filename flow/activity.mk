# Idle power and four-state checks

ACTIVITY_BUILD := build/activity
ACTIVITY_STA := sta -no_init -no_splash -exit
ACTIVITY_SELFTEST := $(ACTIVITY_BUILD)/selftest
ACTIVITY_POWER := $(ACTIVITY_BUILD)/power_synth

# Run another top from a root of links
# The scripts read the top's sources, netlists and parasitics at fixed paths
# below their own folder's parent. For a top other than the frozen one, such
# as the ECO'd top, they run from a root that links those paths to its
# files, and write their results below it. Its files are read where they
# lie, so a missing one fails the check.
ACTIVITY_MOVED := $(call own_moved,OWN_TOP_NETLIST OWN_TOP_SYNTH OWN_TOP_SOURCE OWN_TOP_SIGNOFF OWN_PART_SIGNOFF)
ACTIVITY_ROOT := $(ACTIVITY_BUILD)/root
ACTIVITY_LINKS = scripts:scripts constraints:constraints designs:designs \
  rtl:$(OWN_TOP_SOURCE)/rtl model:$(OWN_TOP_SOURCE)/model tb:$(OWN_TOP_SOURCE)/tb \
  build/fmu_top/synth.v:$(OWN_TOP_SYNTH) build/fmu_top/final.v:$(OWN_TOP_NETLIST) \
  build/fmu_part/synth.v:build/fmu_part/synth.v build/fmu_part/final.v:build/fmu_part/final.v \
  build/signoff/fmu_top/parasitics:$(OWN_TOP_SIGNOFF)/parasitics build/signoff/fmu_part/parasitics:$(OWN_PART_SIGNOFF)/parasitics
ACTIVITY_LINK = mkdir -p $(ACTIVITY_ROOT) && flock $(ACTIVITY_ROOT).lock sh -ec 'for link in \
  $(foreach link,$(ACTIVITY_LINKS),$(firstword $(subst :, ,$(link))):$(abspath $(lastword $(subst :, ,$(link))))); do \
  mkdir -p $(ACTIVITY_ROOT)/$$(dirname $${link%%:*}); ln -sfn $${link\#*:} $(ACTIVITY_ROOT)/$${link%%:*}; done'; \
  echo "activity: running in $(ACTIVITY_ROOT), top netlist $(OWN_TOP_NETLIST), sources in $(OWN_TOP_SOURCE)"
ACTIVITY_RUN := $(if $(ACTIVITY_MOVED),$(ACTIVITY_ROOT)/)
ACTIVITY_NEEDS := $(if $(ACTIVITY_MOVED),,build/fmu_top/synth.odb build/fmu_part/synth.v)
ACTIVITY_FINAL := $(if $(ACTIVITY_MOVED),final,$(if $(wildcard build/fmu_top/final.v),$(if $(wildcard build/fmu_part/final.v),final)))

.PHONY: idle-power four-state activity-selftest

# Idle against full-load power on the synthesized netlists, and on the final
# ones once both levels have them
idle-power: $(ACTIVITY_NEEDS)
	$(if $(ACTIVITY_MOVED),$(ACTIVITY_LINK))
	$(ACTIVITY_RUN)scripts/idle_power.sh synth
	$(if $(ACTIVITY_FINAL),$(ACTIVITY_RUN)scripts/idle_power.sh final,@echo "idle-power: no final netlists yet, synthesized netlists only")

# Control outputs known after reset, on the RTL and the synthesized netlists
# Another top is run on its final netlists too, because an ECO's cells are
# in those alone.
four-state: $(ACTIVITY_NEEDS)
	$(if $(ACTIVITY_MOVED),$(ACTIVITY_LINK))
	$(ACTIVITY_RUN)scripts/four_state.sh rtl
	$(ACTIVITY_RUN)scripts/four_state.sh synth
	$(if $(ACTIVITY_MOVED),$(ACTIVITY_RUN)scripts/four_state.sh final)

# Both checks must fail on bad inputs
# The four-state check gets an output stage with an unreset flag. The power
# check gets a missing dump, the runs swapped, and a scope that names no
# design net, from the dumps that idle-power left.
activity-selftest:
	@mkdir -p $(ACTIVITY_SELFTEST)
	tests/cases/four_state_unreset.sh $(ACTIVITY_SELFTEST)/fmu_ll_output.sv
	if FOUR_STATE_SWAP=rtl/fmu_ll_output.sv:$(ACTIVITY_SELFTEST)/fmu_ll_output.sv \
	  scripts/four_state.sh rtl > $(ACTIVITY_SELFTEST)/four_state.log 2>&1; then \
	  echo "activity-selftest: the four-state check passed an unreset ll_colmajor"; exit 1; fi
	grep -q "ERROR ll_colmajor is [01]*x" $(ACTIVITY_SELFTEST)/four_state.log
	@echo "activity-selftest: the four-state check failed the unreset ll_colmajor, as it must"
	@test -f $(ACTIVITY_POWER)/workload.vcd -a -f $(ACTIVITY_POWER)/idle.vcd || \
	  { echo "activity-selftest: run make idle-power first"; exit 1; }
	POWER_CLOCK_SLEW_NS=0.19 POWER_NETLISTS="$(ACTIVITY_POWER)/netlists/fmu_top.v $(ACTIVITY_POWER)/netlists/fmu_part.v" POWER_FULL_VCD=$(ACTIVITY_SELFTEST)/missing.vcd \
	  POWER_IDLE_VCD=$(ACTIVITY_POWER)/idle.vcd POWER_SCOPE=fmu_tb/dut POWER_LIMIT_PCT=15 POWER_ANNOTATED_MIN_PCT=95 \
	  POWER_REPORT=$(ACTIVITY_SELFTEST)/missing.rpt $(ACTIVITY_STA) scripts/idle_power.tcl \
	  > $(ACTIVITY_SELFTEST)/missing.log 2>&1 || true
	if grep -q "^idle-power: PASS" $(ACTIVITY_SELFTEST)/missing.log; then \
	  echo "activity-selftest: the power check passed without a dump"; exit 1; fi
	grep -q "cannot read .*missing.vcd" $(ACTIVITY_SELFTEST)/missing.log
	@echo "activity-selftest: the power check failed without a dump, as it must"
	POWER_CLOCK_SLEW_NS=0.19 POWER_NETLISTS="$(ACTIVITY_POWER)/netlists/fmu_top.v $(ACTIVITY_POWER)/netlists/fmu_part.v" POWER_FULL_VCD=$(ACTIVITY_POWER)/idle.vcd \
	  POWER_IDLE_VCD=$(ACTIVITY_POWER)/workload.vcd POWER_SCOPE=fmu_tb/dut POWER_LIMIT_PCT=15 POWER_ANNOTATED_MIN_PCT=95 \
	  POWER_REPORT=$(ACTIVITY_SELFTEST)/swapped.rpt $(ACTIVITY_STA) scripts/idle_power.tcl \
	  > $(ACTIVITY_SELFTEST)/swapped.log 2>&1 || true
	if grep -q "^idle-power: PASS" $(ACTIVITY_SELFTEST)/swapped.log; then \
	  echo "activity-selftest: the power check passed with the runs swapped"; exit 1; fi
	grep -q "^idle-power: FAIL idle power is .* above 15%" $(ACTIVITY_SELFTEST)/swapped.log
	@echo "activity-selftest: the power check failed with the runs swapped, as it must"
	POWER_CLOCK_SLEW_NS=0.19 POWER_NETLISTS="$(ACTIVITY_POWER)/netlists/fmu_top.v $(ACTIVITY_POWER)/netlists/fmu_part.v" POWER_FULL_VCD=$(ACTIVITY_POWER)/workload.vcd \
	  POWER_IDLE_VCD=$(ACTIVITY_POWER)/idle.vcd POWER_SCOPE=fmu_tb POWER_LIMIT_PCT=15 POWER_ANNOTATED_MIN_PCT=95 \
	  POWER_REPORT=$(ACTIVITY_SELFTEST)/scope.rpt $(ACTIVITY_STA) scripts/idle_power.tcl \
	  > $(ACTIVITY_SELFTEST)/scope.log 2>&1 || true
	if grep -q "^idle-power: PASS" $(ACTIVITY_SELFTEST)/scope.log; then \
	  echo "activity-selftest: the power check passed with the wrong scope"; exit 1; fi
	grep -q "^idle-power: FAIL workload annotates" $(ACTIVITY_SELFTEST)/scope.log
	@echo "activity-selftest: the power check failed with the wrong scope, as it must"
