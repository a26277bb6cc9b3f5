# Own checks of the targets that sign-off does not measure

CHECKS_BUILD := build/checks
CHECKS_SELFTEST := $(CHECKS_BUILD)/selftest
CHECKS_THREADS := 2
CHECKS_OPENROAD := openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_STA := sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit
FLAT_MODES := func mbist shift capture
FLAT_CORNERS := slow fast
# Capture clocks the tree as shift does, and the partition has no capture mode
SLEW_MODES := func mbist shift

# Top-level inputs of the own checks
# Each defaults to the frozen top's file, and make signoff points them at
# the ECO'd top. A check is handed an input only where it differs from the
# default, so that with none set every command is the frozen top's. The
# partition's inputs stay the partition's and are named only to read a copy.
OWN_TOP_SIGNOFF_DEFAULT := build/signoff/fmu_top
OWN_TOP_DB_DEFAULT := build/fmu_top/final.odb
OWN_TOP_GDS_DEFAULT := build/fmu_top/final.gds
OWN_TOP_NETLIST_DEFAULT := build/fmu_top/final.v
OWN_TOP_SYNTH_DEFAULT := build/fmu_top/synth.v
OWN_TOP_SOURCE_DEFAULT := .
OWN_PART_SIGNOFF_DEFAULT := build/signoff/fmu_part
OWN_TOP_SIGNOFF ?= $(OWN_TOP_SIGNOFF_DEFAULT)
OWN_TOP_DB ?= $(OWN_TOP_DB_DEFAULT)
OWN_TOP_GDS ?= $(OWN_TOP_GDS_DEFAULT)
OWN_TOP_NETLIST ?= $(OWN_TOP_NETLIST_DEFAULT)
OWN_TOP_SYNTH ?= $(OWN_TOP_SYNTH_DEFAULT)
OWN_TOP_SOURCE ?= $(OWN_TOP_SOURCE_DEFAULT)
OWN_PART_SIGNOFF ?= $(OWN_PART_SIGNOFF_DEFAULT)

# Give the text in argument 2 when any input named in argument 1 is moved
own_moved = $(strip $(foreach input,$(1),$(filter-out $($(input)_DEFAULT),$($(input)))))
own_input = $(if $(call own_moved,$(1)),$(2) )

# Sign-off folder and corner name of the level and corner in the loop
own_signoff = $$(case $$level in (fmu_top) echo $(OWN_TOP_SIGNOFF);; (fmu_part) echo $(OWN_PART_SIGNOFF);; esac)
own_corner = $$(case $$corner in (slow) echo slow_1p08V_125C;; (fast) echo fast_1p32V_m40C;; esac)

# Flat inputs of both levels at the corner named in argument 1
own_flat = $(call own_input,OWN_TOP_SIGNOFF OWN_PART_SIGNOFF,FLAT_TOP_NETLIST=$(OWN_TOP_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(OWN_TOP_SIGNOFF)/parasitics/$(1).spef FLAT_PART_NETLIST=$(OWN_PART_SIGNOFF)/layout/final.v \
  FLAT_PART_SPEF=$(OWN_PART_SIGNOFF)/parasitics/$(1).spef)

# The frozen top is made here if it is out of date, and any other top is
# read where it lies
OWN_TOP_BUILT = $(if $(call own_moved,OWN_TOP_GDS),,$(OWN_TOP_GDS_DEFAULT))

.PHONY: own-checks own-selftest own-utilization own-channels own-clock-tree own-metal-spacing own-gds-antenna own-clock-slew own-link-loads flat-timing

# Run every check, and fail at the end if any failed
# The routed top is made here if it is out of date. Each level's sign-off
# netlist and parasitics are read where sign-off leaves them, and a check
# fails when its input is missing.
own-checks:
	$(MAKE) -k own-utilization own-channels own-clock-tree flat-timing own-metal-spacing own-gds-antenna own-clock-slew own-link-loads

# Utilization of each level on its final database, by the specification's
# definition: standard cells without fill over the free rows
own-utilization: build/fmu_part/final.gds $(OWN_TOP_BUILT)
	@mkdir -p $(CHECKS_BUILD)
	status=0; \
	for level in fmu_part fmu_top; do \
	  $(call own_input,OWN_TOP_DB,UTIL_DB=$$(case $$level in (fmu_top) echo $(OWN_TOP_DB);; (fmu_part) echo build/fmu_part/final.odb;; esac))UTIL_LEVEL=$$level $(CHECKS_OPENROAD) scripts/check_utilization.tcl 2>&1 | tee $(CHECKS_BUILD)/utilization_$$level.log || status=1; \
	done; \
	exit $$status

# Channels between the partitions of the routed top
own-channels: $(OWN_TOP_BUILT)
	@mkdir -p $(CHECKS_BUILD)
	$(call own_input,OWN_TOP_DB,CHANNEL_DB=$(OWN_TOP_DB))$(CHECKS_OPENROAD) scripts/check_channels.tcl 2>&1 | tee $(CHECKS_BUILD)/channels.log

# Clock insertion and skew over both levels, flat
own-clock-tree:
	@mkdir -p $(CHECKS_BUILD)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(call own_flat,$(own_corner))FLAT_CORNER=$$corner $(CHECKS_STA) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS_BUILD)/clock_tree_$$corner.log || status=1; \
	done; \
	exit $$status

# Flat setup and hold in every mode at both corners
flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call own_flat,$(own_corner))FLAT_OUT=$(CHECKS_BUILD)/flat FLAT_MODE=$$mode FLAT_CORNER=$$corner $(CHECKS_STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_BUILD)/flat/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	FLAT_OUT=$(CHECKS_BUILD)/flat FLAT_MODES="$(FLAT_MODES)" tclsh scripts/flat_summary.tcl || status=1; \
	cat $(CHECKS_BUILD)/flat/summary.txt; \
	exit $$status

# Spill-link capacitance and slew at the slow corner, flat
own-link-loads:
	@mkdir -p $(CHECKS_BUILD)
	$(call own_flat,slow_1p08V_125C)$(CHECKS_STA) scripts/link_loads.tcl 2>&1 | tee $(CHECKS_BUILD)/link_loads.log

# TopMetal2 spacing beside wide lines in the top's GDS
# Antenna ratios on the top's GDS, with the metal and gates inside the
# partitions and the macros, a layer joining a diode or driver only from
# the layer that reaches it (scripts/gds_antenna.sh)
own-gds-antenna: $(OWN_TOP_BUILT)
	@mkdir -p $(CHECKS_BUILD)
	scripts/gds_antenna.sh $(OWN_TOP_GDS) fmu_top $(CHECKS_BUILD)/gds_antenna 2>&1 | tee $(CHECKS_BUILD)/gds_antenna.log

own-metal-spacing: $(OWN_TOP_BUILT)
	@mkdir -p $(CHECKS_BUILD)
	$(call own_input,OWN_TOP_GDS,METAL_GDS=$(OWN_TOP_GDS))$(PYTHON) scripts/check_metal_spacing.py 2>&1 | tee $(CHECKS_BUILD)/metal_spacing.log

# Clock-path slew of each level, where its constraints limit it
own-clock-slew:
	@mkdir -p $(CHECKS_BUILD)/clock_slew
	status=0; \
	for level in fmu_part fmu_top; do \
	  for mode in $(SLEW_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	      $(call own_input,OWN_TOP_SIGNOFF OWN_PART_SIGNOFF,SLEW_NETLIST=$(own_signoff)/layout/final.v \
	        SLEW_SPEF=$(own_signoff)/parasitics/$(own_corner).spef)SLEW_OUT=$(CHECKS_BUILD)/clock_slew SLEW_LEVEL=$$level SLEW_MODE=$$mode SLEW_CORNER=$$corner $(CHECKS_STA) scripts/check_clock_slew.tcl 2>&1 \
	        | tee $(CHECKS_BUILD)/clock_slew/$${level}_$${mode}_$$corner.log || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

# Run a check on a bad input and require its failure line
# Arguments: the command, its log, the check's name and the line expected.
expect_failure = if $(1) > $(2) 2>&1; then echo "own-selftest: $(3) passed a bad input"; exit 1; fi; \
  if ! grep -q '$(4)' $(2); then echo "own-selftest: $(3) failed without '$(4)', see $(2)"; exit 1; fi; \
  echo "own-selftest: $(3) failed as it must: $$(grep -m1 '$(4)' $(2))"

SMALL_FLAT := FLAT_TOP_NETLIST=$(CHECKS_SELFTEST)/flat_small_top.v FLAT_PART_NETLIST=$(CHECKS_SELFTEST)/flat_small_part.v \
  FLAT_TOP_SPEF=$(CHECKS_SELFTEST)/flat_small_top.spef FLAT_PART_SPEF=$(CHECKS_SELFTEST)/flat_small_part.spef \
  FLAT_SDC=tests/cases/flat_small.sdc FLAT_OUT=$(CHECKS_SELFTEST)/flat
SMALL_RING := FLAT_TOP_NETLIST=$(CHECKS_SELFTEST)/flat_small_ring_top.v FLAT_PART_NETLIST=$(CHECKS_SELFTEST)/flat_small_part.v \
  FLAT_TOP_SPEF=$(CHECKS_SELFTEST)/flat_small_ring_top.spef FLAT_PART_SPEF=$(CHECKS_SELFTEST)/flat_small_part.spef \
  FLAT_SDC=tests/cases/flat_small_ring.sdc FLAT_OUT=$(CHECKS_SELFTEST)/flat_ring
SMALL_SLEW := SLEW_LEVEL=fmu_part SLEW_MODE=func SLEW_CORNER=slow SLEW_OUT=$(CHECKS_SELFTEST)/clock_slew \
  SLEW_NETLIST=$(CHECKS_SELFTEST)/flat_small_part.v SLEW_SPEF=$(CHECKS_SELFTEST)/flat_small_part.spef

# Show every check failing on a bad input and on a missing one
own-selftest: build/fmu_part/placed.odb
	rm -rf $(CHECKS_SELFTEST)
	mkdir -p $(CHECKS_SELFTEST)
	MUTATE_IN=build/fmu_part/placed.odb MUTATE_OUT=$(CHECKS_SELFTEST)/part_blocked.odb \
	  $(CHECKS_OPENROAD) tests/cases/utilization_blockage.tcl
	$(call expect_failure,UTIL_LEVEL=fmu_part UTIL_DB=$(CHECKS_SELFTEST)/part_blocked.odb $(CHECKS_OPENROAD) scripts/check_utilization.tcl,$(CHECKS_SELFTEST)/utilization.log,utilization,^FAIL utilization_fmu_part:)
	$(call expect_failure,UTIL_LEVEL=fmu_top UTIL_DB=$(CHECKS_SELFTEST)/missing.odb $(CHECKS_OPENROAD) scripts/check_utilization.tcl,$(CHECKS_SELFTEST)/utilization_missing.log,utilization,^FAIL utilization: cannot measure)
	CASE_OUT=$(CHECKS_SELFTEST)/channel_wide.odb $(CHECKS_OPENROAD) tests/cases/channel_layout.tcl
	$(call expect_failure,CHANNEL_DB=$(CHECKS_SELFTEST)/channel_wide.odb $(CHECKS_OPENROAD) scripts/check_channels.tcl,$(CHECKS_SELFTEST)/channels.log,channels,^FAIL channel: u_part2 to u_part3)
	$(PYTHON) tests/cases/flat_small.py $(CHECKS_SELFTEST)
	$(call expect_failure,$(SMALL_FLAT) FLAT_CORNER=slow $(CHECKS_STA) scripts/check_clock_tree.tcl,$(CHECKS_SELFTEST)/clock_tree.log,clock tree,^FAIL clock_skew_slow:)
	grep -q '^FAIL clock_insertion_slow:' $(CHECKS_SELFTEST)/clock_tree.log
	$(call expect_failure,$(SMALL_FLAT) FLAT_MODE=func FLAT_CORNER=slow $(CHECKS_STA) scripts/flat_timing.tcl,$(CHECKS_SELFTEST)/flat_slow.log,flat timing,^FAIL flat_setup_func_slow:)
	$(call expect_failure,$(SMALL_FLAT) FLAT_MODE=func FLAT_CORNER=fast FLAT_PART_SPEF=$(CHECKS_SELFTEST)/missing.spef $(CHECKS_STA) scripts/flat_timing.tcl,$(CHECKS_SELFTEST)/flat_missing.log,flat timing,^FAIL flat_timing: cannot run)
	$(call expect_failure,$(SMALL_FLAT) FLAT_MODE=func FLAT_CORNER=fast FLAT_PART_SPEF=$(CHECKS_SELFTEST)/flat_small_part_open.spef $(CHECKS_STA) scripts/flat_timing.tcl,$(CHECKS_SELFTEST)/flat_open.log,flat timing,drivers without parasitics)
	$(call expect_failure,FLAT_OUT=$(CHECKS_SELFTEST)/flat FLAT_MODES=func tclsh scripts/flat_summary.tcl,$(CHECKS_SELFTEST)/flat_summary.log,flat summary,^FAIL flat_func_fast: no report)
	$(SMALL_RING) FLAT_MODE=func FLAT_CORNER=fast $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_SELFTEST)/flat_ring_func.log 2>&1 \
	  || { cat $(CHECKS_SELFTEST)/flat_ring_func.log; echo "own-selftest: flat timing failed the ring case in func mode, where its hold is cut"; exit 1; }
	@echo "own-selftest: flat timing passed the ring case in func mode, where its hold is cut"
	$(call expect_failure,$(SMALL_RING) FLAT_MODE=capture FLAT_CORNER=fast $(CHECKS_STA) scripts/flat_timing.tcl,$(CHECKS_SELFTEST)/flat_ring_capture.log,flat timing,^FAIL flat_hold_capture_fast:)
	$(call expect_failure,FLAT_OUT=$(CHECKS_SELFTEST)/flat_ring tclsh scripts/flat_summary.tcl,$(CHECKS_SELFTEST)/flat_ring_summary.log,flat summary,^FAIL flat_capture_slow: no report)
	$(call expect_failure,$(SMALL_FLAT) FLAT_SDC=tests/cases/link_small_cap.sdc LINK_PINS="din dout" $(CHECKS_STA) scripts/link_loads.tcl,$(CHECKS_SELFTEST)/link_loads.log,link loads,^FAIL link_loads_u_part0_max_capacitance:)
	$(call expect_failure,$(SMALL_SLEW) SLEW_SDC=tests/cases/flat_small_slew.sdc $(CHECKS_STA) scripts/check_clock_slew.tcl,$(CHECKS_SELFTEST)/clock_slew.log,clock slew,^FAIL clock_slew_fmu_part_func_slow:)
	$(PYTHON) tests/cases/metal_spacing_layout.py $(CHECKS_SELFTEST)/metal_good.gds $(CHECKS_SELFTEST)/metal_bad.gds
	METAL_GDS=$(CHECKS_SELFTEST)/metal_good.gds $(PYTHON) scripts/check_metal_spacing.py
	$(call expect_failure,METAL_GDS=$(CHECKS_SELFTEST)/metal_bad.gds $(PYTHON) scripts/check_metal_spacing.py,$(CHECKS_SELFTEST)/metal_spacing.log,metal spacing,^FAIL metal_spacing:)
	$(PYTHON) tests/cases/antenna_cases.py $(CHECKS_SELFTEST)/antenna
	scripts/gds_antenna.sh $(CHECKS_SELFTEST)/antenna/low_diode.gds antenna_case $(CHECKS_SELFTEST)/antenna/low_diode > $(CHECKS_SELFTEST)/antenna_low.log 2>&1 \
	  || { cat $(CHECKS_SELFTEST)/antenna_low.log; echo "own-selftest: the GDS antenna check failed a gate with a diode on Metal1"; exit 1; }
	$(call expect_failure,scripts/gds_antenna.sh $(CHECKS_SELFTEST)/antenna/bare.gds antenna_case $(CHECKS_SELFTEST)/antenna/bare,$(CHECKS_SELFTEST)/antenna_bare.log,GDS antenna,^gds_antenna: Ant.b_Metal3: 1 markers)
	$(call expect_failure,scripts/gds_antenna.sh $(CHECKS_SELFTEST)/antenna/high_diode.gds antenna_case $(CHECKS_SELFTEST)/antenna/high_diode,$(CHECKS_SELFTEST)/antenna_high.log,GDS antenna,^gds_antenna: Ant.b_Metal3: 1 markers)
	$(call expect_failure,scripts/gds_antenna.sh $(CHECKS_SELFTEST)/antenna/missing.gds antenna_case $(CHECKS_SELFTEST)/antenna/missing,$(CHECKS_SELFTEST)/antenna_missing.log,GDS antenna,^gds_antenna: FAIL no GDS)
	@echo "own-selftest: every check failed its bad input"
