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
# scan check follow on the placed tile. The top's floorplan and power grid are
# built on the placed tile's views, about a minute at 4 threads, so that its
# floorplan check runs too. Its placement (45 minutes) is left to make signoff.
CI_OUT := build/ci
.PHONY: ci-function-tile ci-function-top ci-flow-tile ci-early
test: check-cases
	$(MAKE) -j3 ci-function-tile ci-function-top ci-flow-tile
	$(MAKE) PLACE_SETUP_REPAIR=0 ABSTRACT_STAGE=4_place CHECK_TOP_STAGE=3_pdn ci-early \
	  check-floorplan check-floorplan-bad check-floorplan-top check-floorplan-top-bad

ci-function-tile:
	$(SIGNOFF) run signoff/rtu_tile.toml -j 4 --only lock,design,bench,coverage,mutants

ci-function-top:
	$(SIGNOFF) run signoff/rtu_top.toml -j 4 --only lock,design,bench,coverage,mutants

ci-flow-tile:
	$(MAKE) THREADS=4 rtu_tile_THREADS=4 rtu_top_THREADS=4 PLACE_SETUP_REPAIR=0 ABSTRACT_STAGE=4_place rtu_tile-place rtu_top-pdn $(rtu_tile_TYPICAL_VIEW)

ci-early:
	$(SIGNOFF) run signoff/rtu_tile.toml --early build/rtu_tile/4_place.odb
	$(SIGNOFF) run signoff/rtu_top.toml --early build/rtu_top/1_synth.v

# GATE-LEVEL SIMULATION
# A netlist is written from each level's database at GATE_STAGE, after its
# chains are traced from port to port. scan-shift shifts a pattern through
# every chain and holds each length and polarity to scan_chains.txt. On the
# top the tiles are stubs, and chain t below N_TILES runs through the stub's
# model of the tile's eight chains, with the lengths of the tile's
# scan_chains.txt. reset-sim applies both resets at their minimum length from
# an unknown start and fails on any unknown control output, and on the top on a
# ray_ready that does not first rise at edge R + C + 9. The -bad targets
# pass only if the same checks fail, on a netlist with the chains in
# SCAN_CUT_CHAINS cut and on a run in which no reset is asserted. On the top
# one cut chain runs through a tile and one holds the top's own flops. These
# targets never build a database, and a missing one fails them.
GATE_STAGE ?= 4_place
GATE_DIR ?= $(FLOW_BUILD)/gatesim
rtu_tile_SCAN_CUT_CHAINS ?= 3
rtu_top_SCAN_CUT_CHAINS ?= 3 13
rtu_tile_GATE_DB ?= $(FLOW_BUILD)/rtu_tile/$(GATE_STAGE).odb
rtu_top_GATE_DB ?= $(FLOW_BUILD)/rtu_top/$(GATE_STAGE).odb
rtu_tile_GATE_CHAINS ?= $(dir $(rtu_tile_GATE_DB))scan_chains.txt
rtu_top_GATE_CHAINS ?= $(dir $(rtu_top_GATE_DB))scan_chains.txt
rtu_tile_GATE_BLOCKS ?=
rtu_top_GATE_BLOCKS ?= $(FLOW_BUILD)/rtu_tile/rtu_tile.lef
rtu_tile_GATE_SCAN_ARGS =
rtu_top_GATE_SCAN_ARGS = $(rtu_tile_GATE_CHAINS) $(N_TILES)

# Writes a netlist of level $(1) to $(2) with the extra settings $(3).
define gate_netlist
	@mkdir -p $(dir $(2))
	@for file in $($(1)_GATE_DB) $($(1)_GATE_BLOCKS); do \
	  test -f $$file || { echo "gate_netlist: $$file is missing"; exit 1; }; \
	done
	env FLOW_HOME=$(FLOW_HOME) GATE_ODB=$($(1)_GATE_DB) GATE_NETLIST=$(2) BLOCK_LEFS="$($(1)_GATE_BLOCKS)" $(3) \
	  $(OPENROAD) -exit -no_init scripts/gate_netlist.tcl > $(2:.v=_netlist.log) 2>&1 \
	  || { tail -20 $(2:.v=_netlist.log); rm -f $(2); exit 1; }
	@grep '^gate_netlist: ' $(2:.v=_netlist.log)
endef

define gate_level
$(1)_GATE_RUN := $$(GATE_DIR)/$(1)/$$(GATE_STAGE)

.PHONY: $(1)-gate-netlist $(1)-gate-netlist-cut
.PHONY: scan-shift-$(1) scan-shift-bad-$(1) reset-sim-$(1) reset-sim-bad-$(1)

$(1)-gate-netlist:
	$$(call gate_netlist,$(1),$$($(1)_GATE_RUN).v)

$(1)-gate-netlist-cut:
	$$(call gate_netlist,$(1),$$($(1)_GATE_RUN)_cut.v,SCAN_CUT_CHAINS="$$($(1)_SCAN_CUT_CHAINS)")

scan-shift-$(1): $(1)-gate-netlist
	scripts/scan_shift.sh $(1) $$($(1)_GATE_RUN).v $$($(1)_GATE_CHAINS) $$($(1)_GATE_RUN)_scan_shift $$($(1)_GATE_SCAN_ARGS)

scan-shift-bad-$(1): $(1)-gate-netlist-cut
	! scripts/scan_shift.sh $(1) $$($(1)_GATE_RUN)_cut.v $$($(1)_GATE_CHAINS) $$($(1)_GATE_RUN)_scan_shift_bad $$($(1)_GATE_SCAN_ARGS)
	for chain in $$($(1)_SCAN_CUT_CHAINS); do \
	  grep -q "^FAIL chain *$$$$chain " $$($(1)_GATE_RUN)_scan_shift_bad/scan_shift.log || exit 1; \
	done
	grep -q 'scan_shift: $$(words $$($(1)_SCAN_CUT_CHAINS)) of [0-9]* chains failed' $$($(1)_GATE_RUN)_scan_shift_bad/scan_shift.log

reset-sim-$(1): $(1)-gate-netlist
	scripts/reset_sim.sh $(1) $$($(1)_GATE_RUN).v $$($(1)_GATE_RUN)_reset_sim
	scripts/reset_sim.sh $(1) $$($(1)_GATE_RUN).v $$($(1)_GATE_RUN)_reset_sim_data_x +data_unknown

reset-sim-bad-$(1): $(1)-gate-netlist
	! scripts/reset_sim.sh $(1) $$($(1)_GATE_RUN).v $$($(1)_GATE_RUN)_reset_sim_bad +reset_cycles=0 +csr_reset_cycles=0
	grep -q 'reset_sim: [0-9]* unknown control output samples' $$($(1)_GATE_RUN)_reset_sim_bad/reset_sim.log
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call gate_level,$(level))))

.PHONY: scan-shift scan-shift-bad reset-sim reset-sim-bad
scan-shift: scan-shift-rtu_tile scan-shift-rtu_top
scan-shift-bad: scan-shift-bad-rtu_tile scan-shift-bad-rtu_top
reset-sim: reset-sim-rtu_tile reset-sim-rtu_top
reset-sim-bad: reset-sim-bad-rtu_tile reset-sim-bad-rtu_top

# FLAT TIMING AND DESIGN FIGURES
# flat-timing times the top with its twelve tiles flat, from each level's
# netlist and SPEF, one corner a session. design-figures holds each level's
# database to the targets that sign-off does not measure. Each -bad target
# passes only if its check fails on a bad input. FIGURES_STAGE=4_place runs
# them on the placed databases, with netlists and placement parasitics written
# to FIGURES_DIR and ideal clocks. These targets never build a database.
FIGURES_DIR ?= $(FLOW_BUILD)/figures
FIGURES_STAGE ?= 6_final
FIGURES_THREADS ?= 4
STA ?= sta
FIGURES_ENV = env FLOW_HOME=$(FLOW_HOME) THREADS=$(FIGURES_THREADS)
FIGURES_RUN := $(FIGURES_DIR)/$(FIGURES_STAGE)
ifeq ($(FIGURES_STAGE),4_place)
FIGURES_CLOCK_TREE := 0
FLAT_VIEWS := $(FIGURES_RUN)
FIGURES_TILE_SPEF :=
FIGURES_TOP_SPEF :=
else
FIGURES_CLOCK_TREE := 1
FLAT_VIEWS :=
FIGURES_TILE_SPEF := $(FLOW_BUILD)/rtu_tile/$(FIGURES_STAGE).spef
FIGURES_TOP_SPEF := $(FLOW_BUILD)/rtu_top/$(FIGURES_STAGE).spef
endif
FLAT_SOURCE = $(if $(FLAT_VIEWS),$(FLAT_VIEWS)/$(1),$(FLOW_BUILD)/$(1)/$(FIGURES_STAGE))
FLAT_TOP_NETLIST ?= $(call FLAT_SOURCE,rtu_top).v
FLAT_TILE_NETLIST ?= $(call FLAT_SOURCE,rtu_tile).v
FLAT_TOP_SPEF ?= $(call FLAT_SOURCE,rtu_top).spef
FLAT_TILE_SPEF ?= $(call FLAT_SOURCE,rtu_tile).spef
FLAT_ENV = $(FIGURES_ENV) CLOCK_TREE=$(FIGURES_CLOCK_TREE) N_TILES=$(N_TILES)
FLAT_STA = $(STA) -no_init -no_splash -threads $(FIGURES_THREADS) -exit scripts/flat_timing.tcl
FIGURES_OPENROAD = $(OPENROAD) -exit -no_init scripts/design_figures.tcl
FIGURES_TILE_ENV = $(FIGURES_ENV) CLOCK_TREE=$(FIGURES_CLOCK_TREE) FIGURES_SPEF=$(FIGURES_TILE_SPEF) \
  FIGURES_ODB=$(FLOW_BUILD)/rtu_tile/$(FIGURES_STAGE).odb
FIGURES_TOP_ENV = $(FIGURES_ENV) CLOCK_TREE=$(FIGURES_CLOCK_TREE) FIGURES_SPEF=$(FIGURES_TOP_SPEF) \
  FIGURES_ODB=$(FLOW_BUILD)/rtu_top/$(FIGURES_STAGE).odb \
  BLOCK_LEFS=$(FLOW_BUILD)/rtu_tile/rtu_tile.lef BLOCK_LIBS=$(FLOW_BUILD)/rtu_tile/rtu_tile_slow.lib

.PHONY: flat-views flat-timing flat-timing-bad design-figures design-figures-bad

flat-views:
	@mkdir -p $(FIGURES_RUN)
	$(if $(FLAT_VIEWS),for level in rtu_tile rtu_top; do \
	  $(FIGURES_ENV) VIEW_ODB=$(FLOW_BUILD)/$$level/$(FIGURES_STAGE).odb VIEW_DIR=$(FLAT_VIEWS) VIEW_SPEF=1 \
	    $(OPENROAD) -exit -no_init scripts/flat_views.tcl > $(FIGURES_RUN)/$${level}_views.log 2>&1 \
	    || { tail -20 $(FIGURES_RUN)/$${level}_views.log; exit 1; }; \
	done,@true)

# Both corners run, and either failing fails the target.
flat-timing: flat-views
	status=0; for corner in slow fast; do \
	  $(FLAT_ENV) TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_CORNER=$$corner REPORT_DIR=$(FIGURES_RUN) \
	    $(FLAT_STA) > $(FIGURES_RUN)/flat_$$corner.log 2>&1 || status=1; \
	  grep '^FAIL\|^FIGURE\|^flat_timing\|^Error' $(FIGURES_RUN)/flat_$$corner.log; \
	done; exit $$status

# A missing SPEF, the top's netlist in place of the tile's, and the top's SPEF
# read into every tile.
flat-timing-bad: flat-views
	@mkdir -p $(FIGURES_RUN)/bad
	! $(FLAT_ENV) TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  TOP_SPEF=$(FIGURES_RUN)/bad/missing.spef TILE_SPEF=$(FLAT_TILE_SPEF) REPORT_DIR=$(FIGURES_RUN)/bad \
	  $(FLAT_STA) > $(FIGURES_RUN)/bad/flat_missing.log 2>&1
	grep 'missing .*missing.spef' $(FIGURES_RUN)/bad/flat_missing.log
	! $(FLAT_ENV) TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TOP_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) REPORT_DIR=$(FIGURES_RUN)/bad \
	  $(FLAT_STA) > $(FIGURES_RUN)/bad/flat_unlinked.log 2>&1
	grep '^FAIL  [0-9]* unlinked instances' $(FIGURES_RUN)/bad/flat_unlinked.log
	! $(FLAT_ENV) TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TOP_SPEF) REPORT_DIR=$(FIGURES_RUN)/bad \
	  $(FLAT_STA) > $(FIGURES_RUN)/bad/flat_spef.log 2>&1
	grep '^FAIL  every loaded driver annotated' $(FIGURES_RUN)/bad/flat_spef.log

# Both levels run, and either failing fails the target.
design-figures:
	@mkdir -p $(FIGURES_RUN)
	status=0; \
	$(FIGURES_TILE_ENV) $(FIGURES_OPENROAD) > $(FIGURES_RUN)/rtu_tile_figures.log 2>&1 || status=1; \
	$(FIGURES_TOP_ENV) $(FIGURES_OPENROAD) > $(FIGURES_RUN)/rtu_top_figures.log 2>&1 || status=1; \
	grep -h '^FAIL\|^FIGURE\|^design_figures\|^check_floorplan\|^Error' $(FIGURES_RUN)/rtu_*_figures.log; \
	exit $$status

# The tile with its clock pin moved to the north edge and every limit
# tightened, and the top with a texture output moved to the west edge. Each
# limit must show its own failure.
design-figures-bad:
	@mkdir -p $(FIGURES_RUN)/bad
	$(FIGURES_ENV) MOVE_ODB=$(FLOW_BUILD)/rtu_tile/$(FIGURES_STAGE).odb MOVE_PIN=clk MOVE_EDGE=north MOVE_LAYER=M5 \
	  MOVE_OUT=$(FIGURES_RUN)/bad/rtu_tile.odb $(OPENROAD) -exit -no_init scripts/move_pin.tcl \
	  > $(FIGURES_RUN)/bad/rtu_tile_move.log 2>&1
	! $(FIGURES_TILE_ENV) FIGURES_ODB=$(FIGURES_RUN)/bad/rtu_tile.odb UTILIZATION_TOLERANCE=0 SLVT_MAX_SHARE=0 FANOUT_MAX=1 \
	  $(FIGURES_OPENROAD) > $(FIGURES_RUN)/bad/rtu_tile_figures.log 2>&1
	for check in 'utilization' 'signal pins on the south edge' 'SLVT' 'near-critical registers drive'; do \
	  grep "^FAIL  $$check" $(FIGURES_RUN)/bad/rtu_tile_figures.log || { echo "no failure of $$check"; exit 1; }; \
	done
	$(FIGURES_ENV) MOVE_ODB=$(FLOW_BUILD)/rtu_top/$(FIGURES_STAGE).odb MOVE_PIN='tex_out[0]' MOVE_EDGE=west MOVE_LAYER=M4 \
	  MOVE_OUT=$(FIGURES_RUN)/bad/rtu_top.odb $(OPENROAD) -exit -no_init scripts/move_pin.tcl \
	  > $(FIGURES_RUN)/bad/rtu_top_move.log 2>&1
	! $(FIGURES_TOP_ENV) FIGURES_ODB=$(FIGURES_RUN)/bad/rtu_top.odb $(FIGURES_OPENROAD) > $(FIGURES_RUN)/bad/rtu_top_figures.log 2>&1
	grep '^FAIL  ports on the edge of their interface' $(FIGURES_RUN)/bad/rtu_top_figures.log

# CLOCK SPREAD
# The top's clock arrivals at SS and FF against the plan's spread targets, on
# the database of FIGURES_STAGE with its SPEF (placement estimates before
# routing). The global route stage runs the same check and fails on it.
.PHONY: clock-spread
clock-spread:
	@mkdir -p $(FIGURES_RUN)
	$(FIGURES_ENV) SPREAD_ODB=$(FLOW_BUILD)/rtu_top/$(FIGURES_STAGE).odb SPREAD_SPEF=$(FIGURES_TOP_SPEF) \
	  TILE_DIR=$(FLOW_BUILD)/rtu_tile $(OPENROAD) -exit -no_init scripts/clock_spread.tcl \
	  > $(FIGURES_RUN)/clock_spread.log 2>&1; status=$$?; \
	grep '^clock\|^FIGURE\|^Error' $(FIGURES_RUN)/clock_spread.log; exit $$status

# SIGN-OFF
# Both levels from the checkout to GDS and their hand-off views, the sign-off
# command at both levels and the project's own checks on the routed netlists.
# Each run records its figures in runs/signoff.csv. A failed build stops its
# level. Every check runs, and any that fails fails the target at the end.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_TILE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_OWN_THREADS ?= 3
TILE_HANDOFF_FILES := $(filter $(FLOW_BUILD)/rtu_tile/%,$(HANDOFF_FILES))
TOP_HANDOFF_FILES := $(filter $(FLOW_BUILD)/rtu_top/%,$(HANDOFF_FILES))

# In run r15 the own checks followed the top's sign-off run, and the target
# took 6 h 20 min at THREADS=10. The top's run took 2 h 6 min at 6 cores and
# under 12 GB, 110 minutes of it in DRC windows of one core each, so it gets 12
# cores. The own checks run one at a time beside the sign-off runs on the other
# 3 cores: the tile's gate-level checks beside the top's build, the rest beside
# the top's run. Flat timing (about 27 GB) gets a raised OOM score, so that the
# kernel stops it and not the sign-off run if memory runs out (run r10). The
# tile's checks build nothing, so no two makes hash the same stamps at once.
SIGNOFF_OWN_FLAGS = -j1 -k GATE_STAGE=6_final FIGURES_STAGE=6_final \
  CHECK_TOP_STAGE=6_final FIGURES_THREADS=$(SIGNOFF_OWN_THREADS)

.PHONY: signoff signoff-tile signoff-top signoff-own-tile signoff-own-top
signoff:
	$(MAKE) -j4 -k signoff-tile signoff-own-tile signoff-top signoff-own-top

signoff-tile: $(TILE_HANDOFF_FILES)
	$(SIGNOFF) run signoff/rtu_tile.toml -j $(SIGNOFF_TILE_JOBS) --record --out $(SIGNOFF_OUT)/rtu_tile

signoff-top: $(TOP_HANDOFF_FILES)
	$(SIGNOFF) run signoff/rtu_top.toml -j $(SIGNOFF_TOP_JOBS) --record --out $(SIGNOFF_OUT)/rtu_top

signoff-own-tile: $(TILE_HANDOFF_FILES)
	$(MAKE) $(SIGNOFF_OWN_FLAGS) scan-shift-rtu_tile reset-sim-rtu_tile

signoff-own-top: $(TILE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	$(MAKE) $(SIGNOFF_OWN_FLAGS) STA='choom -n 500 -- $(STA)' scan-shift-rtu_top reset-sim-rtu_top flat-timing design-figures clock-spread \
	  check-floorplan-top check-floorplan-top-bad
