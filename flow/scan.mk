# Scan chains and netlist tests

SCAN_BUILD := build/scan
SCAN_THREADS := 2

# Netlists under test, the routed ones by default
SCAN_PART_NETLIST ?= build/fmu_part/final.v
SCAN_TOP_NETLIST ?= $(OWN_TOP_NETLIST)
MBIST_PART_NETLIST ?= build/fmu_part/final.v
MBIST_TOP_NETLIST ?= $(OWN_TOP_NETLIST)

# Stitch reports to hold the chain lengths to, if given
SCAN_PART_REPORT ?=
SCAN_TOP_REPORT ?=

.PHONY: scan-stitch-copies scan-shift-part scan-shift-top netlist-mbist scan-selftest

# Stitch copies of the placed levels
# The originals stay as they are. The copies give netlists for the shift
# runs until the routed ones exist.
scan-stitch-copies: build/fmu_part/placed.odb build/fmu_top/placed.odb
	mkdir -p $(SCAN_BUILD)
	STITCH_LEVEL=part STITCH_REPORT=$(SCAN_BUILD)/part_chains.txt STITCH_IN=build/fmu_part/placed.odb \
	  STITCH_OUT=$(SCAN_BUILD)/part_placed_stitched.odb STITCH_NETLIST=$(SCAN_BUILD)/part_stitched.v \
	  openroad -no_init -no_splash -threads $(SCAN_THREADS) -exit -log $(SCAN_BUILD)/part_stitch.log \
	  scripts/scan_stitch_copy.tcl
	STITCH_LEVEL=top STITCH_REPORT=$(SCAN_BUILD)/top_chains.txt STITCH_IN=build/fmu_top/placed.odb \
	  STITCH_OUT=$(SCAN_BUILD)/top_placed_stitched.odb STITCH_NETLIST=$(SCAN_BUILD)/top_stitched.v \
	  openroad -no_init -no_splash -threads $(SCAN_THREADS) -exit -log $(SCAN_BUILD)/top_stitch.log \
	  scripts/scan_stitch_copy.tcl

# Shift through every chain of the partition
scan-shift-part:
	$(PYTHON) scripts/scan_shift.py --level part --netlist $(SCAN_PART_NETLIST) \
	  $(addprefix --report ,$(SCAN_PART_REPORT)) --work $(SCAN_BUILD)/shift_part

# Shift through every chain of the top, the partitions' included
scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --level top --netlist $(SCAN_TOP_NETLIST) --part-netlist $(SCAN_PART_NETLIST) \
	  $(addprefix --report ,$(SCAN_TOP_REPORT) $(SCAN_PART_REPORT)) --work $(SCAN_BUILD)/shift_top

# Run the testbench's MBIST runs on the netlists
netlist-mbist:
	$(PYTHON) scripts/netlist_mbist.py --top-netlist $(MBIST_TOP_NETLIST) --part-netlist $(MBIST_PART_NETLIST) \
	  --threads $(SCAN_THREADS) \
	  --work $(SCAN_BUILD)/mbist_$(notdir $(basename $(MBIST_TOP_NETLIST)))_$(notdir $(basename $(MBIST_PART_NETLIST)))

# The shift run must fail on a broken scan input, on a dead scan enable and
# on a cell whose pin directions the kit's Liberty does not give
scan-selftest:
	mkdir -p $(SCAN_BUILD)/selftest
	for kind in data enable cell; do \
	  $(PYTHON) tests/cases/scan_break_link.py $(SCAN_PART_NETLIST) $(SCAN_BUILD)/selftest/broken_$$kind.v --break $$kind; \
	  if $(PYTHON) scripts/scan_shift.py --level part --netlist $(SCAN_BUILD)/selftest/broken_$$kind.v \
	    --work $(SCAN_BUILD)/selftest/$$kind > $(SCAN_BUILD)/selftest/$$kind.log 2>&1; then \
	    echo "scan-selftest: the shift run passed a netlist with a broken $$kind link"; exit 1; \
	  fi; \
	  grep "FAIL" $(SCAN_BUILD)/selftest/$$kind.log; \
	done
	grep -q "breaks at" $(SCAN_BUILD)/selftest/data.log
	grep -q "wrong bits" $(SCAN_BUILD)/selftest/enable.log
	grep -q "no Liberty view of cell" $(SCAN_BUILD)/selftest/cell.log
	echo "scan-selftest: the shift run failed all three broken netlists, as it must"
