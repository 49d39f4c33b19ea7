# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build
FLOW_LIB_DIR := $(FLOW_BUILD)/flow/lib
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
STAMP := flow/stamp.sh

# DESIGN
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
N_TILES ?= 12
CLOCK_PERIOD_PS ?= 1111

# SYNTHESIS
SYNTH_VT ?= LVT
SYNTH_MODE ?= noabc

# FLOORPLAN
TILE_UTILIZATION ?= 0.58
TILE_GROWTH ?= 0.10
TILE_ASPECT ?= 5:3
TILE_CHANNEL_UM ?= 12
TOP_MARGIN_UM ?= 6

# PLACEMENT
PLACE_DENSITY ?= 0.68
TILE_SCAN_CHAINS ?= 8
TOP_SCAN_CHAINS ?= 16
CLONE_FANOUT ?= 16
CLONE_WINDOW ?= 0.10

# LEVELS
FLOW_LEVELS := rtu_tile rtu_top
rtu_tile_BLACKBOXES :=
rtu_tile_PARAMS :=
rtu_top_BLACKBOXES := rtu_tile
rtu_top_PARAMS := N_TILES $(N_TILES)
rtu_tile_BLOCKS :=
rtu_top_BLOCKS := $(FLOW_BUILD)/rtu_tile/rtu_tile.lef
rtu_tile_VIEWS :=
rtu_top_VIEWS := $(FLOW_BUILD)/rtu_tile/rtu_tile.lef $(FLOW_BUILD)/rtu_tile/rtu_tile_slow.lib $(FLOW_BUILD)/rtu_tile/rtu_tile_fast.lib
rtu_tile_TYPICAL_VIEW := $(FLOW_BUILD)/rtu_tile/rtu_tile_typical.lib

FLOW_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
  TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_GROWTH=$(TILE_GROWTH) TILE_ASPECT=$(TILE_ASPECT) \
  TILE_CHANNEL_UM=$(TILE_CHANNEL_UM) TOP_MARGIN_UM=$(TOP_MARGIN_UM) N_TILES=$(N_TILES) \
  PLACE_DENSITY=$(PLACE_DENSITY) TILE_SCAN_CHAINS=$(TILE_SCAN_CHAINS) \
  TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS) CLONE_FANOUT=$(CLONE_FANOUT) CLONE_WINDOW=$(CLONE_WINDOW)

FLOW_ENV = env FLOW_HOME=$(FLOW_HOME) LIB_DIR=$(FLOW_LIB_DIR) THREADS=$(THREADS) $(FLOW_SETTINGS)

.PHONY: flow-force flow-libs
flow-force:

# LIBERTY
# ABC reads no compressed Liberty, so the kit's views are unpacked at run time.
FLOW_LIB_STAMP := $(FLOW_LIB_DIR)/.unpacked
flow-libs: $(FLOW_LIB_STAMP)
$(FLOW_LIB_STAMP):
	@mkdir -p $(FLOW_LIB_DIR)
	@for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gzip -dc $$lib > $(FLOW_LIB_DIR)/$$name ;; *) cp $$lib $(FLOW_LIB_DIR)/$$name ;; esac; \
	done
	@touch $@

# STAGES
# Each stage has a stamp of its inputs' sha256 and of its settings. A stamp is
# rewritten only when that content changes, so the stage behind it reruns on
# content and not on dates.
define flow_level
$(1)_DIR := $(FLOW_BUILD)/$(1)
$(1)_FLOW_SDC := constraints/$(1).flow.sdc
$(1)_ENV = $$(FLOW_ENV) DESIGN=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_FLOW_SDC) BLOCK_LEFS="$$($(1)_BLOCKS)"

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-pdn: $$($(1)_DIR)/3_pdn.odb
$(1)-place: $$($(1)_DIR)/4_place.odb

$$($(1)_DIR)/1_synth.stamp: $$(RTL_FILES) flow/synth.tcl flow/abc_delay.script $$(FLOW_LIB_STAMP) flow-force
	@mkdir -p $$(@D)/logs
	@$$(STAMP) $$@ $$(RTL_FILES) flow/synth.tcl flow/abc_delay.script -- "RTL=$$(RTL_FILES)" "VT=$$(SYNTH_VT)" \
	  "MODE=$$(SYNTH_MODE)" "PERIOD=$$(CLOCK_PERIOD_PS)" "PARAMS=$$($(1)_PARAMS)"

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	$$($(1)_ENV) RTL_FILES="$$(RTL_FILES)" SYNTH_VT="$$(SYNTH_VT)" SYNTH_MODE=$$(SYNTH_MODE) \
	  BLACKBOXES="$$($(1)_BLACKBOXES)" TOP_PARAMS="$$($(1)_PARAMS)" \
	  $$(YOSYS) -c flow/synth.tcl > $$($(1)_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/1_synth.log; exit 1; }

$$($(1)_DIR)/2_floorplan.stamp: $$($(1)_DIR)/1_synth.v $$($(1)_VIEWS) flow-force
	@$$(STAMP) $$@ $$($(1)_DIR)/1_synth.v $$($(1)_VIEWS) flow/common.tcl flow/floorplan.tcl \
	  constraints/$(1).flow.sdc constraints/$(1).func.sdc -- $$(FLOW_SETTINGS)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	$$($(1)_ENV) $$(OPENROAD) -exit -no_init flow/floorplan.tcl > $$($(1)_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/2_floorplan.log; exit 1; }
	@flow/check_log.sh $$($(1)_DIR)/logs/2_floorplan.log

$$($(1)_DIR)/3_pdn.stamp: $$($(1)_DIR)/2_floorplan.odb flow-force
	@$$(STAMP) $$@ $$($(1)_DIR)/2_floorplan.odb flow/common.tcl flow/pdn.tcl -- $$(FLOW_SETTINGS)

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.stamp
	$$($(1)_ENV) $$(OPENROAD) -exit -no_init flow/pdn.tcl > $$($(1)_DIR)/logs/3_pdn.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/3_pdn.log; exit 1; }
	@flow/check_log.sh $$($(1)_DIR)/logs/3_pdn.log

$$($(1)_DIR)/4_place.stamp: $$($(1)_DIR)/3_pdn.odb flow-force
	@$$(STAMP) $$@ $$($(1)_DIR)/3_pdn.odb $$($(1)_DIR)/sync_first.txt flow/common.tcl flow/place.tcl \
	  flow/scan.tcl flow/clone.tcl constraints/$(1).flow.sdc constraints/$(1).func.sdc -- $$(FLOW_SETTINGS)

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/4_place.stamp
	$$($(1)_ENV) $$(OPENROAD) -exit -no_init flow/place.tcl > $$($(1)_DIR)/logs/4_place.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/4_place.log; exit 1; }
	@flow/check_log.sh $$($(1)_DIR)/logs/4_place.log
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# TILE ABSTRACT
# The top reads the tile as a block: its outline, pins and supply pins, and a
# timing view per corner, each written in a session of its own.

$(FLOW_BUILD)/rtu_tile/rtu_tile_%.lib: $(FLOW_BUILD)/rtu_tile/4_place.odb flow/abstract.tcl constraints/rtu_tile.func.sdc
	$(rtu_tile_ENV) FLOW_CORNERS=$* $(OPENROAD) -exit -no_init flow/abstract.tcl > $(FLOW_BUILD)/rtu_tile/logs/abstract_$*.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/rtu_tile/logs/abstract_$*.log; exit 1; }

$(FLOW_BUILD)/rtu_tile/rtu_tile.lef: $(FLOW_BUILD)/rtu_tile/rtu_tile_slow.lib

# FLOORPLAN AND SCAN CHECK
# check-floorplan holds the placed tile to its targets. check-floorplan-bad
# runs the same check on the unstitched floorplan and passes only if the check
# fails there, to show that it can fail.
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_BUILD)/rtu_tile/4_place.odb
	env FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-bad: $(FLOW_BUILD)/rtu_tile/2_floorplan.odb
	! env FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

.PHONY: rtu_tile-views
rtu_tile-views: $(rtu_top_VIEWS) $(rtu_tile_TYPICAL_VIEW)
