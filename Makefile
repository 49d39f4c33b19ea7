# Digby-RTU build: cases, benches, flow and sign-off
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
export FLOW_HOME

.PHONY: all cases check-cases test bench-tile bench-top early ci-flow signoff model-selftest
all: rtu_top-place

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must be what the model generates now.
check-cases:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

include model/Makefile.inc
include flow/flow.mk

# FUNCTION
bench-tile:
	$(SIGNOFF) run signoff/rtu_tile.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/rtu_top.toml --only lock,design,bench

# CONTINUOUS INTEGRATION
# The test command of the README. Function at both levels and the tile's flow
# through placement run side by side; the early checks and the floorplan and
# scan check follow on the placed tile.
CI_OUT := build/ci
.PHONY: ci-function-tile ci-function-top ci-flow-tile ci-early
test: check-cases
	$(MAKE) -j3 ci-function-tile ci-function-top ci-flow-tile
	$(MAKE) PLACE_SETUP_REPAIR=0 ci-early check-floorplan check-floorplan-bad

ci-function-tile:
	$(SIGNOFF) run signoff/rtu_tile.toml -j 4 --only lock,design,bench,coverage,mutants

ci-function-top:
	$(SIGNOFF) run signoff/rtu_top.toml -j 4 --only lock,design,bench,coverage,mutants

ci-flow-tile:
	$(MAKE) THREADS=4 PLACE_SETUP_REPAIR=0 rtu_tile-place rtu_top-synth

ci-early:
	$(SIGNOFF) run signoff/rtu_tile.toml --early build/rtu_tile/4_place.odb
	$(SIGNOFF) run signoff/rtu_top.toml --early build/rtu_top/1_synth.v
