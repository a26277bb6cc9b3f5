# Top flow

TOP_BUILD ?= build/fmu_top
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/ihp-sg13g2/fmu_top/base
TOP_REPORTS := $(TOP_BUILD)/reports
# The top's stages run on 12 threads, beside the partition's sign-off run on
# 4; results repeat exactly only at that count.
TOP_THREADS ?= 12
TOP_CONFIG := flow/fmu_top/config.mk
TOP_SDC ?= constraints/fmu_top.sdc
TOP_VIEWS ?= $(TOP_BUILD)/views
TOP_PART_SDC ?= constraints/fmu_part.sdc
TOP_PART_DB ?= $(firstword $(wildcard build/fmu_part/final.odb build/fmu_part/placed.odb) build/fmu_part/floorplan.odb)
TOP_PART_GDS ?= build/fmu_part/final.gds
TOP_RTL := $(filter-out rtl/fmu_part%,$(sort $(wildcard rtl/*.sv)))
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,fmu_part.lef fmu_part_slow.lib fmu_part_typ.lib fmu_part_fast.lib fmu_part_stub.v \
  fmu_part_slow.latency fmu_part_typ.latency fmu_part_fast.latency)

TOP_OPENROAD := TOP_CONFIG=$(TOP_CONFIG) TOP_SDC=$(TOP_SDC) TOP_VIEWS=$(TOP_VIEWS) TOP_IMAGE=$(TOP_BUILD)/placed.png \
  TOP_REPORTS=$(TOP_REPORTS) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
# Run the stock flow's synthesis one job at a time
# Under make signoff's jobs its two Yosys steps ran side by side, and one
# read the memory dump that the other was writing (JSONDecodeError in
# mem_dump.py).
TOP_ORFS_MAKE := $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  WORK_HOME=$(CURDIR)/$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
  PART_VIEWS=$(CURDIR)/$(TOP_VIEWS)
TOP_FLOORPLAN_STAGES := floorplan macros pins scan pdn
TOP_PLACE_STAGES := place repair

.PHONY: part-abstract top-synth top-floorplan top-place top-stitch top-cts top-groute top-route top-final top-check top-force

part-abstract: $(TOP_VIEW_FILES)
top-synth: $(TOP_BUILD)/synth.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-stitch: $(TOP_BUILD)/stitched.odb
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/grouted.odb
top-route: $(TOP_BUILD)/routed.odb
top-final: $(TOP_BUILD)/final.gds

# Digest the stage inputs
# A digest is rewritten only when the files that it lists change, so a stage
# runs again when its inputs differ, whatever their dates.
$(TOP_BUILD)/abstract.digest: $(TOP_PART_DB) $(wildcard $(basename $(TOP_PART_DB))_*.spef) $(TOP_PART_SDC) \
  flow/scripts/abstract.tcl top-force
$(TOP_BUILD)/synth.digest: $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) top-force
$(TOP_BUILD)/floorplan.digest: $(TOP_BUILD)/synth.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) \
  flow/scripts/top_load.tcl flow/scripts/macro_diodes.tcl $(foreach stage,$(TOP_FLOORPLAN_STAGES),flow/scripts/top_$(stage).tcl) top-force
$(TOP_BUILD)/place.digest: $(TOP_BUILD)/floorplan.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) \
  flow/scripts/top_load.tcl flow/scripts/top_interface.tcl flow/scripts/read_capture.tcl flow/scripts/top_clock.tcl \
  flow/scripts/top_detours.tcl $(foreach stage,$(TOP_PLACE_STAGES) report,flow/scripts/top_$(stage).tcl) top-force

$(TOP_BUILD)/stitch.digest: $(TOP_BUILD)/placed.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) \
  flow/scripts/top_load.tcl flow/scripts/top_stitch.tcl flow/scripts/scan_stitch.tcl top-force
$(TOP_BUILD)/cts.digest: $(TOP_BUILD)/stitched.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) \
  $(addprefix flow/scripts/top_,load.tcl clock.tcl cts.tcl balance.tcl cts_repair.tcl timing.tcl) flow/scripts/electrical.tcl top-force
$(TOP_BUILD)/groute.digest: $(TOP_BUILD)/cts.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) \
  $(addprefix flow/scripts/top_,load.tcl groute.tcl timing.tcl) flow/scripts/macro_diodes.tcl flow/scripts/electrical.tcl top-force
$(TOP_BUILD)/route.digest: $(TOP_BUILD)/grouted.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) \
  $(addprefix flow/scripts/top_,load.tcl route.tcl timing.tcl) flow/scripts/electrical.tcl top-force

$(TOP_BUILD)/repaired.digest: $(TOP_BUILD)/routed.odb $(TOP_VIEWS)/fmu_part.lef $(TOP_CONFIG) $(TOP_SDC) \
  $(TOP_VIEW_FILES) $(addprefix flow/scripts/top_,load.tcl final.tcl timing.tcl) flow/scripts/macro_diodes.tcl flow/scripts/electrical.tcl flow/scripts/spef_corners.tcl top-force
$(TOP_BUILD)/eco.digest: $(TOP_BUILD)/repaired.odb $(TOP_VIEWS)/fmu_part.lef $(TOP_CONFIG) $(TOP_SDC) \
  $(TOP_VIEW_FILES) $(addprefix flow/scripts/top_,load.tcl eco.tcl timing.tcl) flow/scripts/macro_diodes.tcl flow/scripts/electrical.tcl flow/scripts/spef_corners.tcl top-force
$(TOP_BUILD)/final.digest: $(TOP_BUILD)/eco.odb $(TOP_VIEWS)/fmu_part.lef $(TOP_CONFIG) $(TOP_SDC) \
  $(TOP_VIEW_FILES) $(addprefix flow/scripts/top_,load.tcl touchup.tcl timing.tcl stream.py) flow/scripts/macro_diodes.tcl flow/scripts/electrical.tcl flow/scripts/spef_corners.tcl top-force

# The partition's GDS is read where it lies, never built from here, so it is
# digested without being a prerequisite.
# Several makes may weigh the same digest at once (the own checks run four),
# and one rewriting the .new file while another compares it read as a change
# in the sixth pass and ran the top's final stage again. A lock on each digest
# makes the weighing one at a time.
$(TOP_BUILD)/%.digest:
	@mkdir -p $(@D)
	@flock $@.lock sh -ec 'md5sum $(filter-out top-force,$^) $(if $(filter final,$*),$(TOP_PART_GDS)) > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top $*: inputs changed"; fi'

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

# Stitch the top's own scan chains
$(TOP_BUILD)/stitched.odb: $(TOP_BUILD)/stitch.digest
	STAGE_IN=$(TOP_BUILD)/placed.odb STAGE_OUT=$(TOP_BUILD)/4_stitch.odb \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/4_stitch.log flow/scripts/top_stitch.tcl
	cp $(TOP_BUILD)/4_stitch.odb $@

# Build and balance the clock tree, then repair both corners
# Each step runs in a session of its own. The tree builder fails when run
# twice in one session, and repair_design can fail on a timing graph that
# has seen the tree's database edits.
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.digest
	STAGE_IN=$(TOP_BUILD)/stitched.odb STAGE_OUT=$(TOP_BUILD)/4_tree.odb \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/4_tree.log flow/scripts/top_cts.tcl
	STAGE_IN=$(TOP_BUILD)/4_tree.odb STAGE_OUT=$(TOP_BUILD)/4_balance.odb \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/4_balance.log flow/scripts/top_balance.tcl
	STAGE_IN=$(TOP_BUILD)/4_balance.odb STAGE_OUT=$(TOP_BUILD)/4_cts.odb TOP_STAGE=cts \
	  TOP_CORNERS="slow fast" TOP_CLOCK_TREE_BUILT=1 \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/4_cts.log flow/scripts/top_cts_repair.tcl
	cp $(TOP_BUILD)/4_cts.odb $@

# Route globally, repair and protect the partition pins
$(TOP_BUILD)/grouted.odb: $(TOP_BUILD)/groute.digest
	STAGE_IN=$(TOP_BUILD)/cts.odb STAGE_OUT=$(TOP_BUILD)/5_groute.odb TOP_STAGE=groute \
	  TOP_CORNERS="slow fast" TOP_CLOCK_TREE_BUILT=1 \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/5_groute.log flow/scripts/top_groute.tcl
	cp $(TOP_BUILD)/5_groute.odb $@

# Fill and route in detail
$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/route.digest
	STAGE_IN=$(TOP_BUILD)/grouted.odb STAGE_OUT=$(TOP_BUILD)/5_route.odb TOP_STAGE=route \
	  TOP_CORNERS="slow fast" TOP_CLOCK_TREE_BUILT=1 \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/5_route.log flow/scripts/top_route.tcl
	cp $(TOP_BUILD)/5_route.spef $(TOP_BUILD)/routed.spef
	cp $(TOP_BUILD)/5_route.odb $@

# Repair the last misses on the routes, write the hand-off files and
# stream the GDS with the partition's own layout in its four instances
# The repair on the route stage's extraction is followed by an ECO on its
# own extraction, and a touch-up on the ECO's, each a stage of its own.
$(TOP_BUILD)/repaired.odb: $(TOP_BUILD)/repaired.digest
	STAGE_IN=$(TOP_BUILD)/routed.odb STAGE_OUT=$(TOP_BUILD)/repaired.odb TOP_STAGE=repaired \
	  TOP_CORNERS="slow fast" TOP_CLOCK_TREE_BUILT=1 \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/6_repaired.log flow/scripts/top_final.tcl

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.digest
	STAGE_IN=$(TOP_BUILD)/repaired.odb STAGE_OUT=$(TOP_BUILD)/eco.odb TOP_STAGE=eco \
	  TOP_CORNERS="slow fast" TOP_CLOCK_TREE_BUILT=1 \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/6_eco.log flow/scripts/top_eco.tcl

# Touch up what the ECO's reroute left near a limit, on its own extraction
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.digest
	STAGE_IN=$(TOP_BUILD)/eco.odb STAGE_OUT=$(TOP_BUILD)/final.odb TOP_STAGE=final \
	  TOP_CORNERS="slow fast" TOP_CLOCK_TREE_BUILT=1 \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/6_final.log flow/scripts/top_touchup.tcl
	$(PYTHON_EXE) flow/scripts/top_stream.py $(TOP_BUILD)/final.def $(TOP_PART_GDS) $(TOP_VIEWS)/fmu_part.lef $@

# Hold the placed top to its floorplan and scan targets
top-check: $(TOP_BUILD)/placed.odb
	CHECK_LEVEL=top CHECK_DB=$< CHECK_CONFIG=$(TOP_CONFIG) \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/check_targets.tcl
