# Top flow

TOP_BUILD := build/fmu_top
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/ihp-sg13g2/fmu_top/base
TOP_THREADS := 4
TOP_CONFIG := flow/fmu_top/config.mk
TOP_SDC ?= constraints/fmu_top.sdc
TOP_VIEWS ?= $(TOP_BUILD)/views
TOP_PART_SDC ?= constraints/fmu_part.sdc
TOP_PART_DB ?= $(firstword $(wildcard build/fmu_part/placed.odb) build/fmu_part/floorplan.odb)
TOP_RTL := $(filter-out rtl/fmu_part%,$(sort $(wildcard rtl/*.sv)))
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,fmu_part.lef fmu_part_slow.lib fmu_part_typ.lib fmu_part_fast.lib fmu_part_stub.v)

TOP_OPENROAD := TOP_CONFIG=$(TOP_CONFIG) TOP_SDC=$(TOP_SDC) TOP_VIEWS=$(TOP_VIEWS) TOP_IMAGE=$(TOP_BUILD)/placed.png \
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_ORFS_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  WORK_HOME=$(CURDIR)/$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
  PART_VIEWS=$(CURDIR)/$(TOP_VIEWS)
TOP_FLOORPLAN_STAGES := floorplan macros pins scan pdn
TOP_PLACE_STAGES := place repair

.PHONY: part-abstract top-synth top-floorplan top-place top-check top-force

part-abstract: $(TOP_VIEW_FILES)
top-synth: $(TOP_BUILD)/synth.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb

# Digest the stage inputs
# A digest is rewritten only when the files that it lists change, so a stage
# runs again when its inputs differ, whatever their dates.
$(TOP_BUILD)/abstract.digest: $(TOP_PART_DB) $(TOP_PART_SDC) flow/scripts/abstract.tcl top-force
$(TOP_BUILD)/synth.digest: $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) top-force
$(TOP_BUILD)/floorplan.digest: $(TOP_BUILD)/synth.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) \
  flow/scripts/top_load.tcl $(foreach stage,$(TOP_FLOORPLAN_STAGES),flow/scripts/top_$(stage).tcl) top-force
$(TOP_BUILD)/place.digest: $(TOP_BUILD)/floorplan.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) \
  flow/scripts/top_load.tcl $(foreach stage,$(TOP_PLACE_STAGES) report,flow/scripts/top_$(stage).tcl) top-force

$(TOP_BUILD)/%.digest:
	@mkdir -p $(@D)
	@md5sum $(filter-out top-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top $*: inputs changed"; fi

# Write the partition views, one session each
# Synthesis reads a port list made from the Liberty in place of the
# partition's RTL, whose local parameters the black box would otherwise carry.
$(TOP_VIEW_FILES) &: $(TOP_BUILD)/abstract.digest
	@mkdir -p $(TOP_VIEWS)
	for view in lef slow typ fast; do \
	  ABSTRACT_VIEW=$$view ABSTRACT_DIR=$(TOP_VIEWS) PART_DB=$(TOP_PART_DB) PART_SDC=$(TOP_PART_SDC) \
	  PART_CLOCK_TREE_BUILT=$(if $(findstring placed,$(TOP_PART_DB))$(findstring floorplan,$(TOP_PART_DB)),0,1) \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(TOP_VIEWS)/abstract_$$view.log \
	    flow/scripts/abstract.tcl || exit 1; \
	done
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(TOP_VIEWS)/fmu_part_slow.lib; write_verilog -noattr -blackboxes $(TOP_VIEWS)/fmu_part_stub.v"

# Synthesize with the partition and the macros as black boxes
$(TOP_BUILD)/synth.odb: $(TOP_BUILD)/synth.digest
	$(TOP_ORFS_MAKE) clean_synth
	$(TOP_ORFS_MAKE) synth
	cp $(TOP_ORFS)/reports/ihp-sg13g2/fmu_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $@

# Build the floorplan, partitions and macros, pins, scan flops and power grid
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.digest
	input=$(TOP_BUILD)/synth.odb; \
	for stage in $(TOP_FLOORPLAN_STAGES); do \
	  STAGE_IN=$$input STAGE_OUT=$(TOP_BUILD)/2_$$stage.odb \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/2_$$stage.log flow/scripts/top_$$stage.tcl || exit 1; \
	  input=$(TOP_BUILD)/2_$$stage.odb; \
	done; \
	cp $$input $@

# Place, repair and report
$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.digest
	input=$(TOP_BUILD)/floorplan.odb; \
	for stage in $(TOP_PLACE_STAGES); do \
	  STAGE_IN=$$input STAGE_OUT=$(TOP_BUILD)/3_$$stage.odb \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/3_$$stage.log flow/scripts/top_$$stage.tcl || exit 1; \
	  input=$(TOP_BUILD)/3_$$stage.odb; \
	done
	STAGE_IN=$(TOP_BUILD)/3_repair.odb $(TOP_OPENROAD) -log $(TOP_BUILD)/3_report.log flow/scripts/top_report.tcl
	cp $(TOP_BUILD)/3_repair.odb $@

# Hold the placed top to its floorplan and scan targets
top-check: $(TOP_BUILD)/placed.odb
	CHECK_LEVEL=top CHECK_DB=$< CHECK_CONFIG=$(TOP_CONFIG) \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/check_targets.tcl
