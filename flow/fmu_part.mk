# Sort partition flow

PART_BUILD := build/fmu_part
PART_ORFS := $(PART_BUILD)/orfs
PART_RESULTS := $(PART_ORFS)/results/ihp-sg13g2/fmu_part/base
PART_THREADS := 4
PART_SDC ?= constraints/fmu_part.sdc
PART_OPENROAD := PART_BUILD=$(PART_BUILD) PART_SDC=$(PART_SDC) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(PART_THREADS) -exit
PART_ORFS_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/fmu_part/config.mk \
  WORK_HOME=$(CURDIR)/$(PART_ORFS) NUM_CORES=$(PART_THREADS)

PART_RTL := rtl/fmu_pkg.sv $(sort $(wildcard rtl/fmu_part*.sv)) rtl/fmu_sram_2p.sv \
  rtl/fmu_mbist_collar.sv rtl/fmu_clock_gate.sv rtl/fmu_reset_sync.sv rtl/fmu_sync.sv
PART_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,kit.tcl floorplan.tcl macros.tcl pins.tcl scan.tcl pdn.tcl)
PART_PLACE_SCRIPTS := $(addprefix flow/scripts/,kit.tcl place.tcl checks.tcl global_place.tcl repair.tcl report.tcl)

.PHONY: part-synth part-floorplan part-place part-force

part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/floorplan.odb
part-place: $(PART_BUILD)/placed.odb

# Stage inputs by content
# Each digest is rewritten only when a file that it lists changes, so make
# restarts from the first stage whose inputs differ, whatever their dates.
$(PART_BUILD)/synth.digest: $(PART_RTL) flow/fmu_part/config.mk part-force
$(PART_BUILD)/floorplan.digest: $(PART_BUILD)/synth.v $(PART_FLOORPLAN_SCRIPTS) part-force
$(PART_BUILD)/place.digest: $(PART_BUILD)/floorplan.odb $(PART_PLACE_SCRIPTS) $(PART_SDC) part-force

$(PART_BUILD)/%.digest:
	@mkdir -p $(@D)
	@md5sum $(filter-out part-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# Synthesis
$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.digest
	$(PART_ORFS_MAKE) clean_synth
	$(PART_ORFS_MAKE) synth
	cp $(PART_ORFS)/reports/ihp-sg13g2/fmu_part/base/synth_stat.txt $(PART_BUILD)/synth_stat.txt
	cp $(PART_RESULTS)/1_2_yosys.v $@

# Floorplan, pins, scan flops and power grid
$(PART_BUILD)/floorplan.odb: $(PART_BUILD)/floorplan.digest
	$(PART_OPENROAD) -log $(PART_BUILD)/floorplan.log flow/scripts/floorplan.tcl

# Placement, repair, checks and report
$(PART_BUILD)/placed.odb: $(PART_BUILD)/place.digest
	$(PART_OPENROAD) -log $(PART_BUILD)/place.log flow/scripts/place.tcl
