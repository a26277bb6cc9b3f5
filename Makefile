# Fail-bitmap sort-merge unit
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

# Pin the thread count so that runs repeat exactly
THREADS ?= 4
SIGNOFF_CHECKS ?= lock,design,bench

.PHONY: ci bench bench-part bench-top early early-part early-top targets targets-selftest signoff clean

# Continuous integration
ci: bench part-place early targets targets-selftest

# Testbench, mutants and design checks of each level
bench: bench-part bench-top

bench-part:
	signoff run signoff/fmu_part.toml -j $(THREADS) --only $(SIGNOFF_CHECKS) --out build/signoff/fmu_part.ci

bench-top:
	signoff run signoff/fmu_top.toml -j $(THREADS) --only $(SIGNOFF_CHECKS) --out build/signoff/fmu_top.ci

# Constraints and taps before routing
early: early-part early-top

early-part: build/fmu_part/placed.odb
	signoff run signoff/fmu_part.toml -j $(THREADS) --early build/fmu_part/placed.odb --out build/signoff/fmu_part.early

early-top: build/fmu_top/synth.v
	signoff run signoff/fmu_top.toml -j $(THREADS) --early build/fmu_top/synth.v --out build/signoff/fmu_top.early

include flow/fmu_part.mk
include flow/fmu_top.mk

clean:
	rm -rf build/fmu_part build/fmu_top build/signoff
