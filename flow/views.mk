# Hand-off views

VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func mbist shift

# Final files of each level
# A SPEF variable is the stem of the corner files, which the flow writes
# as STEM_slow.spef, STEM_typ.spef and STEM_fast.spef. The top's sessions
# read the partition's Liberty views from the top flow, at STEM_CORNER.lib.
VIEWS_PART_DB ?= build/fmu_part/final.odb
VIEWS_PART_GDS ?= build/fmu_part/final.gds
VIEWS_PART_NETLIST ?= build/fmu_part/final.v
VIEWS_PART_SPEF ?= build/fmu_part/final
VIEWS_TOP_DB ?= $(VIEWS_TOP_FINAL).odb
VIEWS_TOP_GDS ?= $(VIEWS_TOP_FINAL).gds
VIEWS_TOP_NETLIST ?= $(VIEWS_TOP_FINAL).v
VIEWS_TOP_SPEF ?= $(VIEWS_TOP_FINAL)
VIEWS_TOP_PART_LIB ?= $(TOP_VIEWS)/fmu_part

# Released top
VIEWS_TOP_FINAL := build/fmu_top/final

.PHONY: views-part views-top

views: views-part views-top
	@echo "views: $(VIEWS_DIR)/fmu_top holds the top as released, written from $(VIEWS_TOP_DB)"
	@echo "views: $(VIEWS_DIR)/fmu_part holds the partition as released, written from $(VIEWS_PART_DB)"

views-part: VIEW_LEVEL := fmu_part
views-part: VIEW_SDC = $(PART_SDC)
views-part: VIEW_DB = $(VIEWS_PART_DB)
views-part: VIEW_GDS = $(VIEWS_PART_GDS)
views-part: VIEW_NETLIST = $(VIEWS_PART_NETLIST)
views-part: VIEW_SPEF = $(VIEWS_PART_SPEF)
views-part: VIEW_PART_LIB =
views-part: VIEW_MODES = $(VIEWS_MODES)

views-top: VIEW_LEVEL := fmu_top
views-top: VIEW_SDC = $(TOP_SDC)
views-top: VIEW_DB = $(VIEWS_TOP_DB)
views-top: VIEW_GDS = $(VIEWS_TOP_GDS)
views-top: VIEW_NETLIST = $(VIEWS_TOP_NETLIST)
views-top: VIEW_SPEF = $(VIEWS_TOP_SPEF)
views-top: VIEW_PART_LIB = $(VIEWS_TOP_PART_LIB)
# Only the top has a capture mode
views-top: VIEW_MODES = $(VIEWS_MODES) capture

# Write and check every view of a level from its final files
# The inputs are checked here and are no prerequisites, so that the target
# never starts a layout stage. The old views are removed first, so that a
# failed run leaves none behind.
views-part views-top:
	rm -rf $(VIEWS_DIR)/$(VIEW_LEVEL)
	mkdir -p $(VIEWS_DIR)/$(VIEW_LEVEL)/logs
# Check every input
	for input in $(VIEW_DB) $(VIEW_GDS) $(VIEW_NETLIST) $(VIEW_SDC) \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEW_SPEF)_$(corner).spef) \
	  $(if $(VIEW_PART_LIB),$(foreach corner,$(VIEWS_CORNERS),$(VIEW_PART_LIB)_$(corner).lib)); do \
	  if [ ! -s $$input ]; then echo "views: $(VIEW_LEVEL) input $$input is missing or empty"; exit 1; fi; \
	done
# Copy the layout, netlist and parasitics
	cp $(VIEW_GDS) $(VIEWS_DIR)/$(VIEW_LEVEL)/$(VIEW_LEVEL).gds
	cp $(VIEW_NETLIST) $(VIEWS_DIR)/$(VIEW_LEVEL)/$(VIEW_LEVEL).v
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEW_SPEF)_$$corner.spef $(VIEWS_DIR)/$(VIEW_LEVEL)/$(VIEW_LEVEL)_$$corner.spef; \
	done
	$(PYTHON) flow/scripts/views_gds.py $(VIEWS_DIR)/$(VIEW_LEVEL)/$(VIEW_LEVEL).gds $(VIEW_LEVEL)
# Write the abstract, the models and the constraints, one session each
	for step in lef netlist $(VIEWS_CORNERS) $(VIEW_MODES); do \
	  VIEW_LEVEL=$(VIEW_LEVEL) VIEW_STEP=$$step VIEW_DB=$(VIEW_DB) VIEW_SDC=$(VIEW_SDC) \
	  VIEW_DIR=$(VIEWS_DIR)/$(VIEW_LEVEL) VIEW_PART_LIB=$(VIEW_PART_LIB) \
	    openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit \
	    -log $(VIEWS_DIR)/$(VIEW_LEVEL)/logs/$$step.log flow/scripts/views.tcl || exit 1; \
	done
	ls -l $(VIEWS_DIR)/$(VIEW_LEVEL)
