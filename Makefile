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
