# Partition port budgets

BUDGETS_BUILD := build/checks/port_budgets
BUDGETS_SELFTEST := $(BUDGETS_BUILD)/selftest
BUDGETS_STA := sta -no_init -no_splash -threads 2 -exit
BUDGET_MODES ?= func
BUDGET_CORNERS ?= slow fast

.PHONY: own-port-budgets own-port-budgets-selftest

# Split every path across a partition pin between the two levels
# Each level's netlist and parasitics are read where its sign-off run left
# them, and nothing here rebuilds them, so a missing file fails the check.
own-port-budgets:
	@mkdir -p $(BUDGETS_BUILD)
	status=0; \
	for mode in $(BUDGET_MODES); do \
	  for corner in $(BUDGET_CORNERS); do \
	    $(call own_flat,$(own_corner))BUDGET_OUT=$(BUDGETS_BUILD) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(BUDGETS_STA) scripts/port_budgets.tcl 2>&1 \
	      | tee $(BUDGETS_BUILD)/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Show the check failing on a missing netlist and on budgets that the layout cannot meet
own-port-budgets-selftest:
	rm -rf $(BUDGETS_SELFTEST)
	mkdir -p $(BUDGETS_SELFTEST)
	if BUDGET_OUT=$(BUDGETS_SELFTEST) FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP_NETLIST=$(BUDGETS_SELFTEST)/missing.v \
	  $(BUDGETS_STA) scripts/port_budgets.tcl > $(BUDGETS_SELFTEST)/missing.log 2>&1; then \
	  echo "own-port-budgets-selftest: a missing netlist passed"; exit 1; fi
	grep -m1 '^FAIL port_budgets: cannot run' $(BUDGETS_SELFTEST)/missing.log
	if BUDGET_OUT=$(BUDGETS_SELFTEST) BUDGET_CASE=tests/cases/port_budgets_tight.tcl FLAT_MODE=func FLAT_CORNER=slow \
	  $(BUDGETS_STA) scripts/port_budgets.tcl > $(BUDGETS_SELFTEST)/tight.log 2>&1; then \
	  echo "own-port-budgets-selftest: budgets past the layout passed"; exit 1; fi
	grep -m1 '^FAIL port_budget_ring_func_slow: partition side out setup' $(BUDGETS_SELFTEST)/tight.log
	grep -m1 '^FAIL port_budget_spare_func_slow: u_part0/spare_in matches no pin' $(BUDGETS_SELFTEST)/tight.log
	@echo "own-port-budgets-selftest: the check failed the missing netlist and both bad budgets, as it must"
