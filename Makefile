# Fail-bitmap sort-merge unit
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# Pin the thread count so that runs repeat exactly
THREADS ?= 4
SIGNOFF_JOBS ?= 8
# The partition's sign-off run shares the machine with the top's flow
PART_SIGNOFF_JOBS ?= 4
CHECKS ?= lock,design,bench,coverage,mutants
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
# The kit's layout scripts need a Python with the klayout module
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: pictures views ci results signoff signoff-part signoff-top signoff-top-clear own-run own-targets own-targets-selftest own-probe-miss bench bench-part bench-top early early-part early-top targets targets-selftest clean

# Continuous integration: the README's test command
ci: bench part-place early targets targets-selftest own-selftest own-targets-selftest lane-test ring-probe ring-probe-selftest mbist-cut mbist-cut-selftest thresh-burst-selftest reset-crossings reset-crossings-selftest

# Every result from committed files
results: signoff pictures

# Both levels to GDS, the sign-off command on each, and the own checks on
# the routed top
# The start, end and duration of the whole make go to
# build/signoff/duration.txt.
SIGNOFF_DURATION := build/signoff/duration.txt

signoff:
	@mkdir -p $(dir $(SIGNOFF_DURATION))
	@rm -f $(SIGNOFF_DURATION).status; date +%s > $(SIGNOFF_DURATION).start; \
	echo "make signoff of $$(git describe --always --dirty 2>/dev/null || echo 'a tree outside git')" > $(SIGNOFF_DURATION); \
	echo "start     $$(date -d @$$(cat $(SIGNOFF_DURATION).start) '+%Y-%m-%d %H:%M:%S')" >> $(SIGNOFF_DURATION)
	$(MAKE) -j 3 own-targets || echo $$? > $(SIGNOFF_DURATION).status
	@start=$$(cat $(SIGNOFF_DURATION).start); end=$$(date +%s); seconds=$$((end - start)); \
	status=$$(cat $(SIGNOFF_DURATION).status 2>/dev/null || echo 0); \
	echo "end       $$(date -d @$$end '+%Y-%m-%d %H:%M:%S')" >> $(SIGNOFF_DURATION); \
	printf 'duration  %d h %d min %d s (%d s)\n' $$((seconds / 3600)) $$((seconds % 3600 / 60)) $$((seconds % 60)) $$seconds >> $(SIGNOFF_DURATION); \
	echo "exit      $$status" >> $(SIGNOFF_DURATION); \
	cat $(SIGNOFF_DURATION); \
	exit $$status

# Once the partition is routed, its sign-off run overlaps the top's flow. The
# top's sign-off run waits for both, because its levels check reads the
# partition's report. The own checks start once the top's sign-off run has
# extracted its parasitics, and run beside its DRC deck.

# Each level's flow runs in a make of its own: the top's make finds the
# routed partition and writes its views from it.
.PHONY: part-built top-built
part-built:
	$(MAKE) part-final

top-built: part-built
	$(MAKE) top-final

# A sign-off run that does not pass leaves a note and lets the rest run, so
# that the top's run and the own checks still give their figures. The last
# step fails if any note is there.
signoff-part: part-built
	@mkdir -p build/signoff
	rm -f build/signoff/fmu_part.verdict
	signoff run signoff/fmu_part.toml -j $(PART_SIGNOFF_JOBS) --out build/signoff/fmu_part \
	  || echo "signoff fmu_part did not pass, see build/signoff/fmu_part" > build/signoff/fmu_part.verdict

# The last run's netlist and parasitics go first, so that the own checks
# wait for this run's
.PHONY: signoff-top-clear
signoff-top-clear: signoff-part top-built
	@mkdir -p build/signoff
	rm -f build/signoff/fmu_top.verdict
	rm -rf build/signoff/fmu_top/layout build/signoff/fmu_top/parasitics

signoff-top: signoff-top-clear
	signoff run signoff/fmu_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/fmu_top \
	  || echo "signoff fmu_top did not pass, see build/signoff/fmu_top" > build/signoff/fmu_top.verdict

# The frozen top's views are written beside its sign-off run
.PHONY: signoff-views
signoff-views: top-built
	$(MAKE) views

# The own checks read the sign-off runs' netlists and parasitics
.PHONY: own-run
own-run: signoff-top-clear signoff-views
	@mkdir -p build/own
	rm -f build/own/status
	status=0; \
	scripts/wait_extraction.sh && scripts/own_checks.sh || status=1; \
	echo $$status > build/own/status

own-targets: signoff-top own-run
	status=0; \
	if [ "$$(cat build/own/status 2>/dev/null)" != 0 ]; then echo "own checks did not pass, see build/own"; status=1; fi; \
	for level in fmu_part fmu_top; do \
	  if [ -s build/signoff/$$level.verdict ]; then cat build/signoff/$$level.verdict; status=1; fi; \
	done; \
	exit $$status

# The own-check run must fail on a miss that the pending list does not hold
own-targets-selftest:
	mkdir -p build/selftest
	if OWN_CHECKS="probe:own-probe-miss" OWN_PENDING=/dev/null OWN_SUMMARY=build/selftest/own_summary.txt \
	  scripts/own_checks.sh > build/selftest/own_unlisted.log 2>&1; then \
	  echo "own-targets-selftest: an unlisted miss passed"; exit 1; fi
	grep -q "^FAIL probe" build/selftest/own_unlisted.log
	OWN_CHECKS="probe:own-probe-miss" OWN_PENDING=tests/cases/own_pending_probe OWN_SUMMARY=build/selftest/own_summary.txt \
	  scripts/own_checks.sh > build/selftest/own_listed.log 2>&1
	grep -q "^OPEN probe" build/selftest/own_listed.log
	echo "own-targets-selftest: an unlisted miss fails and a listed one stays open, as they must"
	rm -rf build/selftest/wait
	mkdir -p build/selftest/wait/out
	touch -d "1 minute ago" build/selftest/wait/since
	echo "{}" > build/selftest/wait/out/report.json
	if WAIT_OUT=build/selftest/wait/out WAIT_SINCE=build/selftest/wait/since \
	  scripts/wait_extraction.sh > build/selftest/wait_ended.log 2>&1; then \
	  echo "own-targets-selftest: the wait passed a sign-off run without parasitics"; exit 1; fi
	grep -q "^wait_extraction: FAIL, the sign-off run in build/selftest/wait/out ended without" build/selftest/wait_ended.log
	if WAIT_OUT=build/selftest/wait/out WAIT_SINCE=build/selftest/wait/missing \
	  scripts/wait_extraction.sh > build/selftest/wait_missing.log 2>&1; then \
	  echo "own-targets-selftest: the wait passed without the top's GDS"; exit 1; fi
	grep -q "^wait_extraction: FAIL, build/selftest/wait/missing is missing" build/selftest/wait_missing.log
	echo "own-targets-selftest: the wait for the sign-off parasitics failed a run without them, as it must"

own-probe-miss:
	@echo "probe: FAIL, a miss made on purpose"
	@exit 1

# Testbench, mutants and design checks of each level
bench: bench-part bench-top

bench-part:
	signoff run signoff/fmu_part.toml -j $(SIGNOFF_JOBS) --only $(CHECKS) --out build/signoff/fmu_part.ci

bench-top:
	signoff run signoff/fmu_top.toml -j $(SIGNOFF_JOBS) --only $(CHECKS) --out build/signoff/fmu_top.ci

# Constraints and taps before routing
early: early-part early-top

early-part: build/fmu_part/placed.odb
	signoff run signoff/fmu_part.toml -j $(SIGNOFF_JOBS) --early build/fmu_part/placed.odb --out build/signoff/fmu_part.early

early-top: build/fmu_top/synth.odb
	signoff run signoff/fmu_top.toml -j $(SIGNOFF_JOBS) --early build/fmu_top/synth.v --out build/signoff/fmu_top.early

# Floorplan and scan targets of the placed partition
targets: build/fmu_part/placed.odb
	CHECK_LEVEL=part CHECK_DB=build/fmu_part/placed.odb CHECK_CONFIG=flow/fmu_part/config.mk \
	  $(OPENROAD) scripts/check_targets.tcl

# The target check must fail on a turned macro and a misplaced pin
targets-selftest: build/fmu_part/placed.odb
	mkdir -p build/selftest
	MUTATE_IN=build/fmu_part/placed.odb MUTATE_OUT=build/selftest/bad_part.odb \
	  $(OPENROAD) tests/cases/check_targets_mutate.tcl
	if CHECK_LEVEL=part CHECK_DB=build/selftest/bad_part.odb CHECK_CONFIG=flow/fmu_part/config.mk \
	  $(OPENROAD) scripts/check_targets.tcl > build/selftest/targets.log 2>&1; then \
	  echo "targets-selftest: the target check passed a broken database"; exit 1; fi
	grep -q "^FAIL macros" build/selftest/targets.log
	grep -q "^FAIL pins" build/selftest/targets.log
	echo "targets-selftest: the target check failed the broken database, as it must"

include flow/fmu_part.mk
include flow/fmu_top.mk
include flow/views.mk
include flow/lane_test.mk
include flow/ring_probe.mk
-include flow/scan.mk
-include flow/targets.mk
-include flow/budgets.mk
-include flow/activity.mk

clean:
	rm -rf build/fmu_part build/fmu_top build/signoff build/selftest

# Small layout pictures for the README, made from the routed databases
pictures: build/fmu_part/final.odb build/fmu_top/final.odb
	PICTURE_DB=build/fmu_top/final.odb PICTURE_PNG=doc/images/fmu_top_routed.png PICTURE_WIDTH=800 \
	  $(OPENROAD) scripts/picture.tcl
	PICTURE_DB=build/fmu_part/final.odb PICTURE_PNG=doc/images/fmu_part_routed.png PICTURE_WIDTH=300 \
	  $(OPENROAD) scripts/picture.tcl
