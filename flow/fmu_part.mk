# Sort partition flow

PART_BUILD := build/fmu_part
PART_ORFS := $(PART_BUILD)/orfs
PART_RESULTS := $(PART_ORFS)/results/ihp-sg13g2/fmu_part/base
PART_SDC ?= constraints/fmu_part.sdc

# Threads of each stage
# Synthesis, floorplan and placement run on 4 threads and the layout stages on
# 8. Results repeat exactly only at the same counts.
PART_EARLY_THREADS := 4
PART_THREADS := 8
PART_EARLY_OPENROAD := PART_BUILD=$(PART_BUILD) PART_SDC=$(PART_SDC) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(PART_EARLY_THREADS) -exit
PART_OPENROAD := PART_BUILD=$(PART_BUILD) PART_SDC=$(PART_SDC) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(PART_THREADS) -exit
# Run the stock flow's synthesis one job at a time
# Under make signoff's jobs its two Yosys steps ran side by side, and one
# read the memory dump that the other was writing (JSONDecodeError in
# mem_dump.py).
PART_ORFS_MAKE := $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/fmu_part/config.mk \
  WORK_HOME=$(CURDIR)/$(PART_ORFS) NUM_CORES=$(PART_EARLY_THREADS)

PART_RTL := rtl/fmu_pkg.sv $(sort $(wildcard rtl/fmu_part*.sv)) rtl/fmu_sram_2p.sv \
  rtl/fmu_mbist_collar.sv rtl/fmu_clock_gate.sv rtl/fmu_reset_sync.sv rtl/fmu_sync.sv
PART_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,kit.tcl floorplan.tcl macros.tcl macro_diodes.tcl pins.tcl scan.tcl pdn.tcl)
PART_PLACE_SCRIPTS := $(addprefix flow/scripts/,kit.tcl place.tcl checks.tcl global_place.tcl read_capture.tcl repair.tcl report.tcl)
# The tree is built on the placed database until the scan stitcher exists
PART_CTS_INPUT := $(if $(wildcard flow/scripts/scan_stitch.tcl),$(PART_BUILD)/stitched.odb,$(PART_BUILD)/placed.odb)
PART_STITCH_SCRIPTS := $(addprefix flow/scripts/,kit.tcl stitch.tcl scan_stitch.tcl)
PART_CTS_SCRIPTS := $(addprefix flow/scripts/,corners.tcl cts.tcl cts_repair.tcl repair_test_mode.tcl stage_report.tcl)
PART_GROUTE_SCRIPTS := $(addprefix flow/scripts/,corners.tcl global_route.tcl macro_diodes.tcl repair_test_mode.tcl stage_report.tcl)
PART_ROUTE_SCRIPTS := $(addprefix flow/scripts/,corners.tcl route.tcl route_antennas.tcl spef_corners.tcl stage_report.tcl)
PART_FINAL_SCRIPTS := $(addprefix flow/scripts/,corners.tcl electrical.tcl final.tcl macro_diodes.tcl repair_test_mode.tcl spef_corners.tcl stage_report.tcl stream.py \
  part_gds_antenna.sh antenna_gates.py) scripts/gds_antenna.sh

.PHONY: part-synth part-floorplan part-place part-stitch part-cts part-groute part-route part-final part-force

part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/floorplan.odb
part-place: $(PART_BUILD)/placed.odb
part-stitch: $(PART_BUILD)/stitched.odb
part-cts: $(PART_BUILD)/cts.odb
part-groute: $(PART_BUILD)/grouted.odb
part-route: $(PART_BUILD)/routed.odb
part-final: $(PART_BUILD)/final.gds

# Stage inputs by content
# Each digest is rewritten only when a file that it lists changes, so make
# restarts from the first stage whose inputs differ, whatever their dates.
$(PART_BUILD)/synth.digest: $(PART_RTL) flow/fmu_part/config.mk part-force
$(PART_BUILD)/floorplan.digest: $(PART_BUILD)/synth.v $(PART_FLOORPLAN_SCRIPTS) part-force
$(PART_BUILD)/place.digest: $(PART_BUILD)/floorplan.odb $(PART_PLACE_SCRIPTS) $(PART_SDC) part-force
$(PART_BUILD)/stitch.digest: $(PART_BUILD)/placed.odb $(PART_STITCH_SCRIPTS) part-force
$(PART_BUILD)/cts.digest: $(PART_CTS_INPUT) $(PART_CTS_SCRIPTS) $(PART_SDC) part-force
$(PART_BUILD)/groute.digest: $(PART_BUILD)/cts.odb $(PART_GROUTE_SCRIPTS) $(PART_SDC) part-force
$(PART_BUILD)/route.digest: $(PART_BUILD)/grouted.odb $(PART_ROUTE_SCRIPTS) $(PART_SDC) part-force
$(PART_BUILD)/final.digest: $(PART_BUILD)/routed.odb $(PART_FINAL_SCRIPTS) $(PART_SDC) part-force

# Several makes may weigh the same digest at once (the own checks run four),
# and one rewriting the .new file while another compares it read as a change
# in the sixth pass and ran the top's final stage again. A lock on each digest
# makes the weighing one at a time.
$(PART_BUILD)/%.digest:
	@mkdir -p $(@D)
	@flock $@.lock sh -ec 'md5sum $(filter-out part-force,$^) > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi'

# Synthesis
$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.digest
	$(PART_ORFS_MAKE) clean_synth
	$(PART_ORFS_MAKE) synth
	cp $(PART_ORFS)/reports/ihp-sg13g2/fmu_part/base/synth_stat.txt $(PART_BUILD)/synth_stat.txt
	cp $(PART_RESULTS)/1_2_yosys.v $@

# Floorplan, pins, scan flops and power grid
$(PART_BUILD)/floorplan.odb: $(PART_BUILD)/floorplan.digest
	$(PART_EARLY_OPENROAD) -log $(PART_BUILD)/floorplan.log flow/scripts/floorplan.tcl

# Placement, repair, checks and report
$(PART_BUILD)/placed.odb: $(PART_BUILD)/place.digest
	$(PART_EARLY_OPENROAD) -log $(PART_BUILD)/place.log flow/scripts/place.tcl

# Scan chains, stitched by location
$(PART_BUILD)/stitched.odb: $(PART_BUILD)/stitch.digest
	$(PART_OPENROAD) -log $(PART_BUILD)/stitch.log flow/scripts/stitch.tcl

# Clock tree and repair at both corners
$(PART_BUILD)/cts.odb: $(PART_BUILD)/cts.digest
	PART_CTS_DB=$(PART_CTS_INPUT) $(PART_OPENROAD) -log $(PART_BUILD)/cts.log flow/scripts/cts.tcl
	$(PART_OPENROAD) -log $(PART_BUILD)/cts_repair.log flow/scripts/cts_repair.tcl

# Input diodes, global routes and antenna repair
$(PART_BUILD)/grouted.odb: $(PART_BUILD)/groute.digest
	$(PART_OPENROAD) -log $(PART_BUILD)/groute.log flow/scripts/global_route.tcl

# Fill and detailed routes
$(PART_BUILD)/routed.odb: $(PART_BUILD)/route.digest
	$(PART_OPENROAD) -log $(PART_BUILD)/route.log flow/scripts/route.tcl

# Timing repair on the routes, netlist, parasitics and GDS
# Two rounds, each in a session of its own: the first on the route stage's
# extraction, the second on the first one's. Then the antenna repair from
# the GDS check, which writes the final files again where it adds diodes.
PART_ECO ?= 1
$(PART_BUILD)/final.gds: $(PART_BUILD)/final.digest
	PART_ECO=$(PART_ECO) PART_FINAL_IN=routed PART_FINAL_OUT=repaired \
	  $(PART_OPENROAD) -log $(PART_BUILD)/repaired.log flow/scripts/final.tcl
	PART_ECO=$(PART_ECO) PART_FINAL_IN=repaired PART_FINAL_OUT=final \
	  $(PART_OPENROAD) -log $(PART_BUILD)/final.log flow/scripts/final.tcl
	$(PYTHON_EXE) flow/scripts/stream.py $(PART_BUILD)/final.def $@
	PART_BUILD=$(PART_BUILD) PART_SDC=$(PART_SDC) PART_THREADS=$(PART_THREADS) flow/scripts/part_gds_antenna.sh
