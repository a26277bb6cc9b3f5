# Must-repair ECO on the released top

ECO_BUILD ?= build/eco
ECO_START ?= build/fmu_top/final.odb
ECO_VIEWS ?= build/fmu_top/views
ECO_PART_GDS ?= build/fmu_part/final.gds
ECO_PART_LEF ?= $(ECO_VIEWS)/fmu_part.lef
ECO_THREADS ?= 4

# The start and the views are read where they lie and never made from
# here: the frozen top's own rules would build them again from their
# digests. Build the top first (make top-final) or point ECO_START,
# ECO_VIEWS and ECO_PART_GDS at a copy of its files.
ECO_SCRIPTS := $(addprefix flow/scripts/,eco_must_repair.tcl top_load.tcl top_timing.tcl spef_corners.tcl electrical.tcl top_stream.py)
ECO_START_FILES := $(ECO_START) $(basename $(ECO_START))_slow.spef $(basename $(ECO_START))_fast.spef \
  $(addprefix $(ECO_VIEWS)/fmu_part_,slow.lib fast.lib slow.latency fast.latency) $(ECO_PART_LEF) $(ECO_PART_GDS)

.PHONY: eco-layout
eco-layout: $(ECO_BUILD)/final.gds

# Digest the stage inputs
# The stage runs again when the content of its inputs changes, whatever
# their dates, as the top's stages do. The start files are digested without
# being prerequisites, and a lock keeps two makes from weighing the digest
# at once.
$(ECO_BUILD)/eco.digest: $(ECO_SCRIPTS) $(TOP_CONFIG) $(TOP_SDC) eco-force
	@for file in $(ECO_START_FILES); do \
	  if [ ! -f $$file ]; then echo "eco: $$file is missing; build the top first or point ECO_START at a copy"; exit 1; fi; \
	done
	@mkdir -p $(@D)
	@flock $@.lock sh -ec 'md5sum $(ECO_START_FILES) $(filter-out eco-force,$^) > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco layout: inputs changed"; fi'

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.digest
	STAGE_IN=$(ECO_START) STAGE_OUT=$@ TOP_STAGE=eco TOP_CORNERS="slow fast" TOP_CLOCK_TREE_BUILT=1 \
	  TOP_CONFIG=$(TOP_CONFIG) TOP_SDC=$(TOP_SDC) TOP_VIEWS=$(ECO_VIEWS) TOP_REPORTS=$(ECO_BUILD)/reports \
	  nice openroad -no_init -no_splash -threads $(ECO_THREADS) -exit -log $(ECO_BUILD)/eco.log \
	  flow/scripts/eco_must_repair.tcl

# Stream the GDS with the partition's own layout, as the top's final stage does
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	nice $(PYTHON_EXE) flow/scripts/top_stream.py $(ECO_BUILD)/final.def $(ECO_PART_GDS) $(ECO_PART_LEF) $@

# The ECO must stop on a start where a net of the patch is missing or
# ambiguous, or where lane 0's colmajor D is built otherwise
.PHONY: eco-selftest
eco-selftest:
	@mkdir -p build/selftest
	for kind in missing ambiguous keyorder hold; do \
	  MUTATE_IN=$(ECO_START) MUTATE_OUT=build/selftest/eco_$$kind.odb MUTATE_KIND=$$kind \
	    openroad -no_init -no_splash -threads $(ECO_THREADS) -exit tests/cases/eco_start_mutate.tcl; \
	  for corner in slow fast; do ln -sf $(abspath $(basename $(ECO_START)))_$$corner.spef build/selftest/eco_$${kind}_$$corner.spef; done; \
	  if STAGE_IN=build/selftest/eco_$$kind.odb STAGE_OUT=build/selftest/eco_$$kind.out.odb TOP_STAGE=eco TOP_CORNERS="slow fast" \
	    TOP_CLOCK_TREE_BUILT=1 TOP_CONFIG=$(TOP_CONFIG) TOP_SDC=$(TOP_SDC) TOP_VIEWS=$(ECO_VIEWS) TOP_REPORTS=build/selftest/eco_reports \
	    nice openroad -no_init -no_splash -threads $(ECO_THREADS) -exit flow/scripts/eco_must_repair.tcl > build/selftest/eco_$$kind.log 2>&1; then \
	    echo "eco-selftest: the ECO ran on a start with a $$kind register"; exit 1; fi; \
	done
	grep -q "eco: 0 registers named u_ring.thresh_row\[5\]" build/selftest/eco_missing.log
	grep -q "eco: 2 registers named u_ll_output.ll_valid" build/selftest/eco_ambiguous.log
	grep -q "eco: lane 0 colmajor D .* is not driven by an sg13g2_o21ai" build/selftest/eco_keyorder.log
	grep -q "eco: lane 0 colmajor D's B1 does not take the register's own Q" build/selftest/eco_hold.log
	echo "eco-selftest: the ECO stopped on a missing and an ambiguous register and on two changed colmajor gates, as it must"
