# ECO sources and synthesis

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_ORFS := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_ORFS)/results/ihp-sg13g2/fmu_top/base
ECO_THREADS ?= 4

# The patches go on in this order, each on the one before it
ECO_ORDER := $(addprefix eco/,rtl.patch model.patch tb.patch)
ECO_PATCHES ?= $(wildcard $(ECO_ORDER))
ECO_INPUTS := $(shell find rtl model tb -type f | LC_ALL=C sort)

# The patched top's sources, in the order that the frozen synthesis reads
ECO_RTL := $(ECO_SRC)/rtl/fmu_pkg.sv $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter-out rtl/fmu_pkg.sv,$(TOP_RTL)))

ECO_ORFS_MAKE := $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  WORK_HOME=$(CURDIR)/$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
  PART_VIEWS=$(CURDIR)/$(TOP_VIEWS) \
  VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL)) $(CURDIR)/$(TOP_VIEWS)/fmu_part_stub.v"

.PHONY: eco-source eco-synth eco-cells eco-force

eco-source: $(ECO_SRC)/applied

eco-synth: $(ECO_BUILD)/synth.v $(TOP_BUILD)/synth.odb
	$(MAKE) --no-print-directory eco-cells

# Compare the cell counts with the frozen top's
# Registers, clock gates, macros and partitions must stay as they are, and
# only logic cells may differ.
ECO_STAT ?= $(ECO_BUILD)/synth_stat.txt

eco-cells:
	@echo "eco-cells: cells that differ from the frozen top's (frozen, patched, change)"
	@awk 'FNR == 1 { file++ } \
	  NF == 3 && $$3 ~ /^(sg13g2_|RM_|fmu_part)/ { count[file, $$3] = $$1; seen[$$3] = 1; types[file]++ } \
	  NF == 3 && $$3 == "cells" { total[file] = $$1 } \
	  END { \
	    if (file != 2 || !types[1] || !types[2] || total[1] == "" || total[2] == "") { \
	      print "eco-cells: FAIL, a cell report has no cell counts"; exit 1 } \
	    for (name in seen) { \
	      frozen = count[1, name] + 0; patched = count[2, name] + 0; \
	      if (frozen == patched) continue; \
	      printf "  %-26s %6d %6d %+5d\n", name, frozen, patched, patched - frozen | "sort"; \
	      if (name ~ /^(RM_|fmu_part)|_s?df|_s?dl|lgcp/) held++ } \
	    close("sort"); \
	    printf "  %-26s %6d %6d %+5d\n", "all cells", total[1], total[2], total[2] - total[1]; \
	    if (held) { print "eco-cells: FAIL, registers, clock gates or macros differ"; exit 1 } \
	    print "eco-cells: registers, clock gates and macros as frozen" }' \
	  $(TOP_BUILD)/synth_stat.txt $(ECO_STAT)

# Digest the sources and the patches
# A listed patch that is missing, or a patch in eco/ that the order does not
# name, stops the build, so the copy never goes out with a patch left off.
$(ECO_BUILD)/src.digest: $(ECO_INPUTS) flow/eco_source.mk eco-force
	@mkdir -p $(@D)
	@for patch in $(ECO_PATCHES); do \
	  if [ ! -f $$patch ]; then echo "eco-source: FAIL, $$patch is listed but missing"; exit 1; fi; \
	done
	@for patch in $(wildcard eco/*.patch); do \
	  case " $(ECO_ORDER) " in *" $$patch "*) ;; *) echo "eco-source: FAIL, $$patch is not in the order"; exit 1;; esac; \
	done
	@flock $@.lock sh -ec 'md5sum $(ECO_INPUTS) $(ECO_PATCHES) flow/eco_source.mk > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco src: inputs changed"; fi'

# Copy the frozen sources and apply the patches
# The copy is made beside the old one and moved in whole, so a patch that
# fails leaves no half-patched tree.
$(ECO_SRC)/applied: $(ECO_BUILD)/src.digest
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl model tb $(ECO_SRC).new/
	: > $(ECO_SRC).new/applied
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch \
	    || { echo "eco-source: FAIL, $$patch does not apply"; exit 1; }; \
	  md5sum $$patch >> $(ECO_SRC).new/applied; \
	done
	@for patch in $(filter-out $(ECO_PATCHES),$(ECO_ORDER)); do \
	  echo "eco-source: $$patch not applied"; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	echo "eco-source: $(ECO_SRC) is ready, $(words $(ECO_PATCHES)) of $(words $(ECO_ORDER)) patches applied"

$(ECO_BUILD)/synth.digest: $(ECO_SRC)/applied $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) eco-force
	@flock $@.lock sh -ec 'md5sum $(ECO_RTL) $(filter-out eco-force $(ECO_SRC)/applied,$^) > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synth: inputs changed"; fi'

# Synthesize the patched top as the frozen one, in its own work folder
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.digest
	$(ECO_ORFS_MAKE) clean_synth
	$(ECO_ORFS_MAKE) synth
	cp $(ECO_ORFS)/reports/ihp-sg13g2/fmu_top/base/synth_stat.txt $(ECO_BUILD)/synth_stat.txt
	cp $(ECO_RESULTS)/1_synth.odb $(ECO_BUILD)/synth.odb
	cp $(ECO_RESULTS)/1_2_yosys.v $@

# Prove the patched lanes equal to the gate-level patch
# The frozen and the patched line-list lanes and output stage are mapped the
# way the top is, the gate-level patch is added to the frozen netlist, and
# Yosys must prove every register of the two equal.
ECO_EQUIV := $(ECO_BUILD)/equiv
ECO_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LANE_RTL := fmu_pkg.sv fmu_reg_fifo.sv fmu_ll_lane.sv fmu_ll_output.sv

.PHONY: eco-equiv
eco-equiv: $(ECO_SRC)/applied
	@mkdir -p $(ECO_EQUIV)
	for side in frozen:rtl patched:$(ECO_SRC)/rtl; do \
	  yosys -q -l $(ECO_EQUIV)/$${side%%:*}_synth.log -p "read_slang -D SYNTHESIS --ignore-assertions \
	    $(addprefix $${side#*:}/,$(ECO_LANE_RTL)) tests/cases/eco_lanes.sv --top eco_lanes; \
	    synth -flatten -top eco_lanes; rename -wire t:\$$_DFF*; dfflibmap -liberty $(ECO_LIB); \
	    abc -liberty $(ECO_LIB); opt_clean -purge; write_verilog -noattr $(ECO_EQUIV)/$${side%%:*}.v" || exit 1; \
	done
	$(PYTHON) tests/cases/eco_repair_netlist.py $(ECO_EQUIV)/frozen.v $(ECO_EQUIV)/gold.v $(if $(ECO_EQUIV_BARE),,--patch)
	$(PYTHON) tests/cases/eco_repair_netlist.py $(ECO_EQUIV)/patched.v $(ECO_EQUIV)/gate.v
	yosys -q -l $(ECO_EQUIV)/equiv.log -p "read_liberty -ignore_miss_func $(ECO_LIB); \
	  read_verilog $(ECO_EQUIV)/gold.v; rename eco_lanes gold; read_verilog $(ECO_EQUIV)/gate.v; rename eco_lanes gate; \
	  flatten gold gate; delete gold/t:\$$scopeinfo gate/t:\$$scopeinfo; rename -hide gold/w:_* gate/w:_*; \
	  async2sync gold gate; opt_clean gold gate; equiv_make gold gate equiv; hierarchy -top equiv; \
	  equiv_simple; equiv_induct; equiv_status -assert" \
	  || { echo "eco-equiv: FAIL, see $(ECO_EQUIV)/equiv.log"; exit 1; }
	grep "Of those cells" $(ECO_EQUIV)/equiv.log
	echo "eco-equiv: the patched lanes equal the frozen lanes with the gate-level patch"
