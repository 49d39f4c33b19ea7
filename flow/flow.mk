# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build
FLOW_LIB_DIR := $(FLOW_BUILD)/flow/lib
THREADS ?= 4
# Each level's stages run at a pinned thread count, so that a run repeats the
# one that made the level's figures (the tile of run r32 at 6 threads, the top
# of run r34 at 8). The detailed router shares its work out by thread, so
# another count can give other wires. THREADS sets the other tools.
rtu_tile_THREADS ?= 6
rtu_top_THREADS ?= 8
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
# The tile's core is held at the outline of the RTL freeze (doc/plan.rst),
# whose die of 21,510 um2 the locked goal bounds at 21,600 um2. The RTL of run
# r28 has 0.6% more cell area, and the outline computed from it (core 189.216
# x 113.400 um, die 21,760 um2) broke the goal. An empty value computes the
# outline from the netlist at TILE_UTILIZATION.
TILE_CORE_UM ?= 187.920x112.860
TILE_CHANNEL_UM ?= 12
TOP_MARGIN_UM ?= 6

# PLACEMENT
PLACE_DENSITY ?= 0.68
TILE_SCAN_CHAINS ?= 8
TOP_SCAN_CHAINS ?= 16
CLONE_FANOUT ?= 16
PLACE_SETUP_REPAIR ?= 1

# PARASITIC ESTIMATES
# Each level's estimate through global routing, as kind {R C} in kohm/um and
# fF/um, or kind LAYER. In the routed tile of run r15 the signal nets over
# 50 um (1,730 nets, 129 mm) lie 9% on M2, 28% on M3, 37% on M4, 10% on M5 and
# 15% on M6, and the clock nets over 50 um (176 nets) 9%, 20%, 46%, 21% and
# 4%. Their length-weighted layer averages are below; the platform's signal
# figure (0.0323) is the average of every net, short ones included, whose
# delay does not depend on R. The top keeps the platform's signal figure.
rtu_tile_WIRE_RC ?= signal {0.0259 0.1752} clock {0.0253 0.1776}
# The top's trunk is routed on M6 and M7 (run r15: 98% of each rib on M6), so
# its clock wires are estimated on M6.
rtu_top_WIRE_RC ?= clock M6

# CLONING WINDOW
# Registers are cloned before any timing repair, when the tile's worst slack
# is about -250 ps. The routed check counts a register as near-critical within
# 0.10 of the period of the routed worst slack. Between the two, repair gains
# about 150 ps on the worst path and up to 200 ps if the routed tile nears
# -50 ps, while paths it leaves alone lose the tree's and routing's 100 ps, so
# a register 0.10 from the routed worst stood up to 0.37 of the period from
# the placed worst. In run r15, leaf_path.launch (20 loads) stood 327 ps above
# the worst slack at placement and 96 ps above it when routed. The tile clones
# within 0.40; the top has not been measured and keeps 0.10. Loads are counted
# through buffers (flow/clone.tcl), since timing-driven placement buffers some
# register outputs first: in run r17 leaf_path.launch drove 11 loads directly
# when placed, and 20 unbuffered in r15.
rtu_tile_CLONE_WINDOW ?= 0.40
rtu_top_CLONE_WINDOW ?= 0.10

# SETUP MARGINS
# Each stage repairs setup to a margin that covers what the next stage costs.
# In run r15 the tile lost 5 ps in legalization after the placement repair
# (-47.0 to -52.3 ps), 50 ps from placement to the tree before its repair
# (-102.8 ps), and 50 ps from the repaired tree to the routed tile (-79.9 to
# -130.1 ps), so placement repairs to 60 ps and the tree to 45 ps. In run r17
# the tree's repair ended at +2.7 ps, short of its margin, and routing then
# took 79 ps. The top keeps 20 and 15 ps until its own stages are read again.
rtu_tile_PLACE_SETUP_MARGIN ?= 60
rtu_tile_CTS_SETUP_MARGIN ?= 45
rtu_top_PLACE_SETUP_MARGIN ?= 20
rtu_top_CTS_SETUP_MARGIN ?= 15

# ROUTING
# The router's own limit is 64 iterations. The top's routing of run r10 held
# 6 violations from iteration 6 to 12, at about 2 minutes an iteration, and
# the tile's of run r11 ended clean after 8 iterations: 20 bounds a stuck run.
ROUTE_END_ITER ?= 20

# GLOBAL ROUTE
# GRT_RESISTANCE_AWARE=1 weighs each net's resistance in layer assignment and
# gives the tenth of the nets with the worst slack precedence. On the top's
# tree of run r12 it took global-route setup from -287.4 to -149.7 ps (run r14);
# on the tile's tree of run r11 from -116.5 to -112.9 ps, and that tile's
# detailed route was not run to its end, so the tile keeps the routing of r11.
rtu_tile_GRT_RESISTANCE_AWARE ?= 0
rtu_top_GRT_RESISTANCE_AWARE ?= 1

# ECO
# ECO_REPAIR=0 keeps the ECO stage to the dead-cell sweep and the fill, =hold
# repairs hold alone and =1 setup and then hold. On the routed tile of run r11
# the repair took extracted setup from -130.1 to -98.3 ps and its hold to
# +0.1 ps, and routed clean (run r14). On the tile of run r17 the repair took
# the flow's setup from -75.9 to -26.9 ps, and the reroute of its 188 nets
# then stopped with DRT-1231 (a scan-enable pin without access point), again
# in run r24 with the wires of 1,973 nets around the new cells destroyed. With
# every net routed again (ECO_REROUTE=all) the reroute has no DRT-1231 (runs
# r26, r28): in r28 the repair took the routed tile from -40.3 to +6.2 ps and
# its hold from -2.8 to +5.0 ps. The routed top of run r27 missed setup by
# 21.1 ps inside the setup block and hold by 27.1 ps at its input ports, so it
# repairs both; its reroute takes the changed nets alone, since the top's full
# route takes 45 minutes.
rtu_tile_ECO_REPAIR ?= 1
rtu_top_ECO_REPAIR ?= 1
# ECO_REROUTE=all routes every net again from its guide after the repair, where
# a reroute of the changed nets alone stopped with DRT-1231 (runs r17, r24).
# With =changed the route runs in sessions of its own (flow/eco_route.sh), and
# an attempt that stops with DRT-1231 on a pin gives that pin's net to the
# next attempt to route as well (run r42: the top's ECO stopped on a
# scan-enable pin in run r41; a second route in the same session kept the
# stopped attempt's partial wires and ended with 2,070 violations).
rtu_tile_ECO_REROUTE ?= all
rtu_top_ECO_REROUTE ?= changed
# The ECO repairs setup to a margin over what its reroute takes back. In run
# r28 the repair ended at +6.2 ps against a margin of 5, and the tile read
# -15.2 ps after routing every net again, 21.4 ps less, so the tile repairs to
# 25 ps. The top reroutes only its changed nets.
rtu_tile_ECO_SETUP_MARGIN ?= 25
# The top's reroute took back 24.8 ps on two pass-through bits in run r34,
# which its margin of 5 ps left at -18.9 ps; at 30 ps its repair stopped at
# +10.4 ps on a clock gate's enable and the final stage read -1.1 ps (r35).
rtu_top_ECO_SETUP_MARGIN ?= 30
# Steps of one level inside the ECO stage (ECO_SCRIPTS) and the final stage
# (FINAL_SCRIPTS), and the files that their stamps hash. Each level's final
# stage makes the cells of paths under the setup margin faster by Vt, on the
# ECO's extracted wires (the top: -1.1 ps on two pass-through bits in run r35;
# the tile, whose ECO routes every net again: +15.6 ps after the repair and
# -35.0 ps on the leaf select's paths after the reroute in run r49), and first
# those of hold paths under 4 ps slower (-0.4 ps at FF on an input path in run
# r48, -0.7 ps in sign-off's view). A repeater
# that the top's ECO put ahead of the clock pin at 63.3 ps (run r34) met the
# slew, but the reroute of its leaf net cost another register on it 13 ps of
# clock wire and its hold (run r37); the tree stage puts it in now
# (flow/trunk.tcl). The top's one ECO step takes the channels' placement
# blockages (flow/channels.tcl) away ahead of its fill (flow/channel_fill.tcl).
# Whether the ECO and final stages read the SDC ahead of the wires (flow/eco.tcl,
# run r44). Neither does: the tile read it ahead until run r49, and its final
# stage then read hold -5.4 ps at FF on an input pin that sign-off read at
# +1.9 ps (run r48).
rtu_tile_SDC_AHEAD_OF_WIRES := 0
rtu_top_SDC_AHEAD_OF_WIRES := 0
rtu_tile_ECO_SCRIPTS :=
rtu_top_ECO_SCRIPTS := flow/channel_fill.tcl
rtu_tile_ECO_FILES :=
rtu_top_ECO_FILES := flow/channel_fill.tcl flow/channels.tcl flow/column_trim.tcl flow/clock_balance.tcl flow/clock_spread.tcl
rtu_tile_FINAL_SCRIPTS := flow/vt_swap.tcl
rtu_top_FINAL_SCRIPTS := flow/vt_swap.tcl
rtu_tile_FINAL_FILES := flow/vt_swap.tcl
rtu_top_FINAL_FILES := flow/vt_swap.tcl

# LEVELS
FLOW_LEVELS := rtu_tile rtu_top
rtu_tile_BLACKBOXES :=
rtu_tile_PARAMS :=
rtu_top_BLACKBOXES := rtu_tile
rtu_top_PARAMS := N_TILES $(N_TILES)
rtu_tile_BLOCKS :=
rtu_tile_PLACE_FILES :=
rtu_top_PLACE_FILES := flow/fence.tcl flow/channels.tcl
rtu_top_BLOCKS := $(FLOW_BUILD)/rtu_tile/rtu_tile.lef
rtu_tile_VIEWS :=
rtu_top_VIEWS := $(FLOW_BUILD)/rtu_tile/rtu_tile.lef $(FLOW_BUILD)/rtu_tile/rtu_tile_slow.lib $(FLOW_BUILD)/rtu_tile/rtu_tile_fast.lib
rtu_tile_TYPICAL_VIEW := $(FLOW_BUILD)/rtu_tile/rtu_tile_typical.lib
rtu_tile_LATENCY :=
rtu_top_LATENCY := $(FLOW_BUILD)/rtu_tile/rtu_tile_latency_slow.txt $(FLOW_BUILD)/rtu_tile/rtu_tile_latency_fast.txt
rtu_tile_CTS_FILES := flow/clock_balance.tcl flow/gate_balance.tcl
rtu_top_CTS_FILES := flow/clock_balance.tcl flow/clock_spread.tcl flow/trunk.tcl
rtu_tile_GROUTE_FILES :=
rtu_top_GROUTE_FILES := flow/clock_spread.tcl

FLOW_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
  TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_GROWTH=$(TILE_GROWTH) TILE_ASPECT=$(TILE_ASPECT) \
  TILE_CORE_UM=$(TILE_CORE_UM) TILE_CHANNEL_UM=$(TILE_CHANNEL_UM) TOP_MARGIN_UM=$(TOP_MARGIN_UM) N_TILES=$(N_TILES) \
  PLACE_DENSITY=$(PLACE_DENSITY) TILE_SCAN_CHAINS=$(TILE_SCAN_CHAINS) \
  TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS) CLONE_FANOUT=$(CLONE_FANOUT) \
  PLACE_SETUP_REPAIR=$(PLACE_SETUP_REPAIR)

FLOW_ENV = env FLOW_HOME=$(FLOW_HOME) LIB_DIR=$(FLOW_LIB_DIR) THREADS=$(THREADS) $(FLOW_SETTINGS) \
  TILE_LATENCY_FILE=$(FLOW_BUILD)/rtu_tile/rtu_tile_latency_slow.txt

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

# GDS
# KLayout's technology is generated at run time for each level. Its LEF paths
# count from the folder of the DEF that it reads.
KLAYOUT ?= klayout
FLOW_CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)
FLOW_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
rtu_tile_GDS :=
rtu_top_GDS := $(FLOW_BUILD)/rtu_tile/6_final.gds

# STAGES
# Each stage has a stamp of its inputs' sha256 and of its settings. A stamp is
# rewritten only when that content changes, so the stage behind it reruns on
# content and not on dates.
define flow_level
$(1)_DIR := $(FLOW_BUILD)/$(1)
$(1)_FLOW_SDC := constraints/$(1).flow.sdc
$(1)_SETTINGS = "WIRE_RC=$$($(1)_WIRE_RC)" CLONE_WINDOW=$$($(1)_CLONE_WINDOW) \
  PLACE_SETUP_MARGIN=$$($(1)_PLACE_SETUP_MARGIN) CTS_SETUP_MARGIN=$$($(1)_CTS_SETUP_MARGIN)
$(1)_ENV = $$(FLOW_ENV) THREADS=$$($(1)_THREADS) $$($(1)_SETTINGS) DESIGN=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_FLOW_SDC) BLOCK_LEFS="$$($(1)_BLOCKS)"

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

$$($(1)_DIR)/2_floorplan.stamp: $$($(1)_DIR)/1_synth.v $$($(1)_BLOCKS) flow-force | $$($(1)_VIEWS)
	@$$(STAMP) $$@ $$($(1)_DIR)/1_synth.v $$($(1)_BLOCKS) flow/common.tcl flow/floorplan.tcl \
	  constraints/$(1).flow.sdc constraints/$(1).func.sdc -- $$(FLOW_SETTINGS)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	$$($(1)_ENV) FLOW_STAGE=flow/floorplan.tcl $$(OPENROAD) -exit -no_init flow/run_stage.tcl > $$($(1)_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/2_floorplan.log; exit 1; }
	@flow/check_log.sh $$($(1)_DIR)/logs/2_floorplan.log

$$($(1)_DIR)/3_pdn.stamp: $$($(1)_DIR)/2_floorplan.odb flow-force
	@$$(STAMP) $$@ $$($(1)_DIR)/2_floorplan.odb flow/common.tcl flow/pdn.tcl -- $$(FLOW_SETTINGS)

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.stamp
	$$($(1)_ENV) FLOW_STAGE=flow/pdn.tcl $$(OPENROAD) -exit -no_init flow/run_stage.tcl > $$($(1)_DIR)/logs/3_pdn.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/3_pdn.log; exit 1; }
	@flow/check_log.sh $$($(1)_DIR)/logs/3_pdn.log

$$($(1)_DIR)/4_place.stamp: $$($(1)_DIR)/3_pdn.odb flow-force
	@$$(STAMP) $$@ $$($(1)_DIR)/3_pdn.odb $$($(1)_DIR)/sync_first.txt flow/common.tcl flow/place.tcl \
	  flow/scan.tcl flow/sweep.tcl flow/clone.tcl $$($(1)_PLACE_FILES) constraints/$(1).flow.sdc constraints/$(1).func.sdc -- $$(FLOW_SETTINGS) $$($(1)_SETTINGS)

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/4_place.stamp
	$$($(1)_ENV) FLOW_STAGE=flow/place.tcl $$(OPENROAD) -exit -no_init flow/run_stage.tcl > $$($(1)_DIR)/logs/4_place.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/4_place.log; exit 1; }
	@flow/check_log.sh $$($(1)_DIR)/logs/4_place.log

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-cts: $$($(1)_DIR)/5_cts.odb
$(1)-groute: $$($(1)_DIR)/6_global_route.odb
$(1)-route: $$($(1)_DIR)/6_route.odb
$(1)-eco: $$($(1)_DIR)/6_eco.odb
$(1)-final: $$($(1)_DIR)/6_final.odb
$(1)-gds: $$($(1)_DIR)/6_final.gds

$$($(1)_DIR)/5_cts.stamp: $$($(1)_DIR)/4_place.odb $$($(1)_VIEWS) $$($(1)_LATENCY) flow-force
	@$$(STAMP) $$@ $$($(1)_DIR)/4_place.odb $$($(1)_VIEWS) $$($(1)_LATENCY) flow/common.tcl flow/cts.tcl \
	  $$($(1)_CTS_FILES) \
	  constraints/$(1).flow.sdc constraints/$(1).func.sdc -- $$(FLOW_SETTINGS) $$($(1)_SETTINGS)

$$($(1)_DIR)/5_cts.odb: $$($(1)_DIR)/5_cts.stamp
	$$($(1)_ENV) FLOW_STAGE=flow/cts.tcl $$(OPENROAD) -exit -no_init flow/run_stage.tcl > $$($(1)_DIR)/logs/5_cts.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/5_cts.log; exit 1; }
	@flow/check_log.sh $$($(1)_DIR)/logs/5_cts.log

$$($(1)_DIR)/6_groute.stamp: $$($(1)_DIR)/5_cts.odb flow-force
	@$$(STAMP) $$@ $$($(1)_DIR)/5_cts.odb flow/common.tcl flow/groute.tcl $$($(1)_GROUTE_FILES) \
	  constraints/$(1).flow.sdc constraints/$(1).func.sdc -- $$(FLOW_SETTINGS) $$($(1)_SETTINGS) \
	  GRT_RESISTANCE_AWARE=$$($(1)_GRT_RESISTANCE_AWARE)

$$($(1)_DIR)/6_global_route.odb: $$($(1)_DIR)/6_groute.stamp
	$$($(1)_ENV) GRT_RESISTANCE_AWARE=$$($(1)_GRT_RESISTANCE_AWARE) FLOW_STAGE=flow/groute.tcl $$(OPENROAD) -exit -no_init flow/run_stage.tcl > $$($(1)_DIR)/logs/6_groute.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/6_groute.log; exit 1; }
	@flow/check_log.sh $$($(1)_DIR)/logs/6_groute.log

$$($(1)_DIR)/6_route.stamp: $$($(1)_DIR)/6_global_route.odb flow-force
	@$$(STAMP) $$@ $$($(1)_DIR)/6_global_route.odb flow/common.tcl flow/route.tcl \
	  constraints/$(1).flow.sdc constraints/$(1).func.sdc -- $$(FLOW_SETTINGS) $$($(1)_SETTINGS) ROUTE_END_ITER=$$(ROUTE_END_ITER)

$$($(1)_DIR)/6_route.odb: $$($(1)_DIR)/6_route.stamp
	$$($(1)_ENV) ROUTE_END_ITER=$$(ROUTE_END_ITER) FLOW_STAGE=flow/route.tcl $$(OPENROAD) -exit -no_init flow/run_stage.tcl > $$($(1)_DIR)/logs/6_route.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/6_route.log; exit 1; }
	@flow/check_log.sh $$($(1)_DIR)/logs/6_route.log

$$($(1)_DIR)/6_eco.stamp: $$($(1)_DIR)/6_route.odb $$($(1)_ECO_FILES) flow-force
	@$$(STAMP) $$@ $$($(1)_DIR)/6_route.odb flow/common.tcl flow/eco.tcl flow/sweep.tcl flow/eco_fill.tcl \
	  flow/eco_route.tcl flow/eco_route.sh $$($(1)_ECO_FILES) \
	  constraints/$(1).flow.sdc constraints/$(1).func.sdc -- $$(FLOW_SETTINGS) $$($(1)_SETTINGS) ECO_REPAIR=$$($(1)_ECO_REPAIR) \
	  ECO_REROUTE=$$($(1)_ECO_REROUTE) ECO_SETUP_MARGIN=$$($(1)_ECO_SETUP_MARGIN) ROUTE_END_ITER=$$(ROUTE_END_ITER) \
	  SDC_AHEAD_OF_WIRES=$$($(1)_SDC_AHEAD_OF_WIRES)

$$($(1)_DIR)/6_eco.odb: $$($(1)_DIR)/6_eco.stamp
	$$($(1)_ENV) SDC_AHEAD_OF_WIRES=$$($(1)_SDC_AHEAD_OF_WIRES) ECO_SCRIPTS="$$($(1)_ECO_SCRIPTS)" ECO_REPAIR=$$($(1)_ECO_REPAIR) ECO_REROUTE=$$($(1)_ECO_REROUTE) ECO_SETUP_MARGIN=$$($(1)_ECO_SETUP_MARGIN) ROUTE_END_ITER=$$(ROUTE_END_ITER) FLOW_STAGE=flow/eco.tcl $$(OPENROAD) -exit -no_init flow/run_stage.tcl > $$($(1)_DIR)/logs/6_eco.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/6_eco.log; exit 1; }
	@flow/check_log.sh $$($(1)_DIR)/logs/6_eco.log
	@if [ "$$($(1)_ECO_REROUTE)" = changed ]; then \
	  $$($(1)_ENV) ECO_SCRIPTS="$$($(1)_ECO_SCRIPTS)" ROUTE_END_ITER=$$(ROUTE_END_ITER) OPENROAD_BIN="$$(OPENROAD)" flow/eco_route.sh $$($(1)_DIR); \
	fi

$$($(1)_DIR)/6_final.stamp: $$($(1)_DIR)/6_eco.odb flow-force
	@$$(STAMP) $$@ $$($(1)_DIR)/6_eco.odb flow/common.tcl flow/final.tcl $$($(1)_FINAL_FILES) \
	  constraints/$(1).flow.sdc constraints/$(1).func.sdc -- $$(FLOW_SETTINGS) SDC_AHEAD_OF_WIRES=$$($(1)_SDC_AHEAD_OF_WIRES)

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.stamp
	$$($(1)_ENV) SDC_AHEAD_OF_WIRES=$$($(1)_SDC_AHEAD_OF_WIRES) FINAL_SCRIPTS="$$($(1)_FINAL_SCRIPTS)" FLOW_STAGE=flow/final.tcl $$(OPENROAD) -exit -no_init flow/run_stage.tcl > $$($(1)_DIR)/logs/6_final.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/6_final.log; exit 1; }
	@flow/check_log.sh $$($(1)_DIR)/logs/6_final.log

$$(addprefix $$($(1)_DIR)/6_final.,def v spef sdc): $$($(1)_DIR)/6_final.odb

$$($(1)_DIR)/klayout.lyt: $$($(1)_BLOCKS)
	@mkdir -p $$(@D)
	$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$@ --lef-files $$(FLOW_CELL_LEFS) $$($(1)_BLOCKS) --reference-dir $$(@D) \
	  --map-files $$(wildcard $$(PLATFORM_DIR)/*map)

$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/klayout.lyt $$($(1)_GDS)
	$$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$$($(1)_DIR)/6_final.def \
	  -rd in_files="$$(FLOW_CELL_GDS) $$($(1)_GDS)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$$($(1)_DIR)/klayout.lyt -rd layer_map= -rd allow_empty= \
	  -r $$(FLOW_HOME)/util/def2stream.py > $$($(1)_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/6_gds.log; rm -f $$@; exit 1; }
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# TILE ABSTRACT
# The top reads the tile as a block: its outline, pins and supply pins, and a
# timing view per corner, each written in a session of its own.

# ABSTRACT_STAGE is 6_final for hand-off. 4_place or 5_cts lets the top start
# before the tile is routed.
ABSTRACT_STAGE ?= 6_final
$(FLOW_BUILD)/rtu_tile/rtu_tile_%.lib: $(FLOW_BUILD)/rtu_tile/$(ABSTRACT_STAGE).odb flow/abstract.tcl constraints/rtu_tile.func.sdc
	$(rtu_tile_ENV) FLOW_CORNERS=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) -exit -no_init flow/abstract.tcl > $(FLOW_BUILD)/rtu_tile/logs/abstract_$*.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/rtu_tile/logs/abstract_$*.log; exit 1; }

$(FLOW_BUILD)/rtu_tile/rtu_tile.lef: $(FLOW_BUILD)/rtu_tile/rtu_tile_slow.lib
$(FLOW_BUILD)/rtu_tile/rtu_tile_latency_slow.txt: $(FLOW_BUILD)/rtu_tile/rtu_tile_slow.lib
$(FLOW_BUILD)/rtu_tile/rtu_tile_latency_fast.txt: $(FLOW_BUILD)/rtu_tile/rtu_tile_fast.lib

# FLOORPLAN AND SCAN CHECK
# check-floorplan holds the placed tile to its targets. check-floorplan-bad
# runs the same check on the unstitched floorplan and passes only if the check
# fails there, to show that it can fail.
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_BUILD)/rtu_tile/4_place.odb
	env FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-bad: $(FLOW_BUILD)/rtu_tile/2_floorplan.odb
	! env FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# check-floorplan-top holds the top's database at CHECK_TOP_STAGE to its
# targets. Before placement (2_floorplan, 3_pdn) the cell locations, chains,
# fences and routing layer limit are named as not judged. check-floorplan-top-bad
# passes only if the check fails on a copy of that database with one tile
# moved 3 um east, on its channel and column items, and on the floorplan
# database, which has no power grid.
CHECK_TOP_STAGE ?= 4_place
CHECK_TOP_ODB := $(FLOW_BUILD)/rtu_top/$(CHECK_TOP_STAGE).odb
CHECK_TOP_DIR := $(FLOW_BUILD)/check_floorplan/$(CHECK_TOP_STAGE)
CHECK_TOP = env FLOW_HOME=$(FLOW_HOME) N_TILES=$(N_TILES) \
  CHECK_PLACED=$(if $(filter 2_floorplan 3_pdn,$(CHECK_TOP_STAGE)),0,1) \
  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
.PHONY: check-floorplan-top check-floorplan-top-bad
check-floorplan-top: $(CHECK_TOP_ODB)
	@mkdir -p $(CHECK_TOP_DIR)
	CHECK_ODB=$< $(CHECK_TOP) > $(CHECK_TOP_DIR)/rtu_top.log 2>&1; status=$$?; \
	  grep '^pass\|^FAIL\|^FIGURE\|^note\|^check_floorplan\|^Error' $(CHECK_TOP_DIR)/rtu_top.log; exit $$status

check-floorplan-top-bad: $(CHECK_TOP_ODB) $(FLOW_BUILD)/rtu_top/2_floorplan.odb
	@mkdir -p $(CHECK_TOP_DIR)
	env MOVE_ODB=$< MOVE_OUT=$(CHECK_TOP_DIR)/rtu_top_moved.odb $(OPENROAD) -exit -no_init scripts/move_tile.tcl \
	  > $(CHECK_TOP_DIR)/move_tile.log 2>&1 || { tail -20 $(CHECK_TOP_DIR)/move_tile.log; exit 1; }
	grep '^move_tile: ' $(CHECK_TOP_DIR)/move_tile.log
	! CHECK_ODB=$(CHECK_TOP_DIR)/rtu_top_moved.odb $(CHECK_TOP) > $(CHECK_TOP_DIR)/rtu_top_moved.log 2>&1
	grep '^FAIL  [0-9]* channels of' $(CHECK_TOP_DIR)/rtu_top_moved.log
	grep '^FAIL  column c holds' $(CHECK_TOP_DIR)/rtu_top_moved.log
	! CHECK_ODB=$(FLOW_BUILD)/rtu_top/2_floorplan.odb $(CHECK_TOP) > $(CHECK_TOP_DIR)/rtu_top_floorplan.log 2>&1
	grep '^FAIL  supply straps on M8 and M9' $(CHECK_TOP_DIR)/rtu_top_floorplan.log
	rm -f $(CHECK_TOP_DIR)/rtu_top_moved.odb

.PHONY: rtu_tile-views
rtu_tile-views: $(rtu_top_VIEWS) $(rtu_tile_TYPICAL_VIEW)

# HAND-OFF VIEWS
# The top's own abstract and timing views, from its routed database with the
# tiles' views of the same corner.
$(FLOW_BUILD)/rtu_top/rtu_top_%.lib: $(FLOW_BUILD)/rtu_top/6_final.odb $(FLOW_BUILD)/rtu_tile/rtu_tile_%.lib flow/abstract.tcl constraints/rtu_top.func.sdc
	$(rtu_top_ENV) FLOW_CORNERS=$* ABSTRACT_STAGE=6_final $(OPENROAD) -exit -no_init flow/abstract.tcl > $(FLOW_BUILD)/rtu_top/logs/abstract_$*.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/rtu_top/logs/abstract_$*.log; exit 1; }

$(FLOW_BUILD)/rtu_top/rtu_top.lef: $(FLOW_BUILD)/rtu_top/rtu_top_slow.lib

# MODE CONSTRAINTS
# One session a level and mode, on the routed database with its SPEF at all
# three corners, so that the port delays name the register nearest the routed
# tree's mean arrival at each.
rtu_tile_HANDOFF_BLOCK_VIEWS :=
rtu_top_HANDOFF_BLOCK_VIEWS := $(rtu_top_VIEWS) $(rtu_tile_TYPICAL_VIEW)
define handoff_level
$(FLOW_BUILD)/$(1)/$(1)_%.sdc: $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.spef constraints/$(1).%.sdc \
    flow/mode_sdc.tcl flow/common.tcl $$($(1)_HANDOFF_BLOCK_VIEWS)
	$$($(1)_ENV) FLOW_CORNERS="slow typical fast" HANDOFF_MODE=$$* HANDOFF_SDC=$$@ $$(OPENROAD) -exit -no_init flow/mode_sdc.tcl > $(FLOW_BUILD)/$(1)/logs/mode_$$*.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/mode_$$*.log; rm -f $$@; exit 1; }
	@grep '^mode_sdc: ' $(FLOW_BUILD)/$(1)/logs/mode_$$*.log
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(level))))

# SCAN CHAINS
# Each chain traced from its scan_in port on the routed database. The top's
# chains through the tiles take the cell order of the tile's own description.
rtu_tile_SCAN_MAP_INPUTS :=
rtu_tile_SCAN_MAP_ENV :=
rtu_top_SCAN_MAP_INPUTS := $(rtu_top_BLOCKS) $(FLOW_BUILD)/rtu_tile/rtu_tile_scan.stil
rtu_top_SCAN_MAP_ENV := BLOCK_LEFS="$(rtu_top_BLOCKS)" BLOCK_STIL=$(FLOW_BUILD)/rtu_tile/rtu_tile_scan.stil
define scan_map_level
$(FLOW_BUILD)/$(1)/$(1)_scan.stil: $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/scan_chains.txt \
    scripts/scan_map.tcl scripts/chain_walk.tcl $$($(1)_SCAN_MAP_INPUTS)
	env FLOW_HOME=$$(FLOW_HOME) SCAN_ODB=$(FLOW_BUILD)/$(1)/6_final.odb SCAN_RECORD=$(FLOW_BUILD)/$(1)/scan_chains.txt \
	  SCAN_STIL=$$@ SCAN_SUMMARY=$(FLOW_BUILD)/$(1)/$(1)_scan_chains.txt $$($(1)_SCAN_MAP_ENV) \
	  $$(OPENROAD) -exit -no_init scripts/scan_map.tcl > $(FLOW_BUILD)/$(1)/logs/scan_map.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/scan_map.log; rm -f $$@ $(FLOW_BUILD)/$(1)/$(1)_scan_chains.txt; exit 1; }
	@grep '^scan_map: ' $(FLOW_BUILD)/$(1)/logs/scan_map.log

$(FLOW_BUILD)/$(1)/$(1)_scan_chains.txt: $(FLOW_BUILD)/$(1)/$(1)_scan.stil ;

# The placement stage's scan stitching (flow/scan.tcl) writes the record.
$(FLOW_BUILD)/$(1)/scan_chains.txt: $(FLOW_BUILD)/$(1)/4_place.odb ;
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call scan_map_level,$(level))))

# ASSEMBLY AND CHECK
# Every view goes to $(HANDOFF_DIR)/LEVEL under the level's name, and
# scripts/check_handoff.sh then fails on any view that is missing, empty or
# not of its kind. The kit's extraction rules hold one RC corner, so one SPEF
# serves the slow, typical and fast timing; the hand-off stops here if the
# rules ever give more.
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
handoff_views = 6_final.gds:$(1).gds $(1).lef:$(1).lef 6_final.v:$(1).v 6_final.spef:$(1).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib:$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc:$(1)_$(mode).sdc) \
  $(1)_scan.stil:$(1)_scan.stil $(1)_scan_chains.txt:$(1)_scan_chains.txt
HANDOFF_PAIRS := $(foreach level,$(FLOW_LEVELS),$(addprefix $(level)/,$(call handoff_views,$(level))))
HANDOFF_FILES := $(foreach pair,$(HANDOFF_PAIRS),$(FLOW_BUILD)/$(firstword $(subst :, ,$(pair))))

.PHONY: handoff handoff-bad
handoff: $(HANDOFF_FILES) scripts/check_handoff.sh
	test "$$(grep -c '^DensityModel' $(HANDOFF_RULES))" -eq 1
	rm -rf $(HANDOFF_DIR)
	$(foreach level,$(FLOW_LEVELS),mkdir -p $(HANDOFF_DIR)/$(level);)
	@$(foreach pair,$(HANDOFF_PAIRS),cp $(FLOW_BUILD)/$(firstword $(subst :, ,$(pair))) \
	  $(HANDOFF_DIR)/$(dir $(pair))$(lastword $(subst :, ,$(pair))) &&) true
	cd $(HANDOFF_DIR) && sha256sum */* > SHA256SUMS
	scripts/check_handoff.sh $(HANDOFF_DIR) $(FLOW_LEVELS)

# Passes only if the check fails on a copy of the hand-off with one view
# removed and one emptied, and names both.
HANDOFF_BAD_DIR := $(FLOW_BUILD)/handoff_bad
handoff-bad:
	test -d $(HANDOFF_DIR)/rtu_tile
	rm -rf $(HANDOFF_BAD_DIR) && cp -al $(HANDOFF_DIR) $(HANDOFF_BAD_DIR)
	rm $(HANDOFF_BAD_DIR)/rtu_tile/rtu_tile_typical.lib $(HANDOFF_BAD_DIR)/rtu_top/rtu_top_shift.sdc
	touch $(HANDOFF_BAD_DIR)/rtu_top/rtu_top_shift.sdc
	! scripts/check_handoff.sh $(HANDOFF_BAD_DIR) $(FLOW_LEVELS) > $(HANDOFF_BAD_DIR).log 2>&1
	cat $(HANDOFF_BAD_DIR).log
	grep -q 'FAIL rtu_tile/rtu_tile_typical.lib: missing' $(HANDOFF_BAD_DIR).log
	grep -q 'FAIL rtu_top/rtu_top_shift.sdc: empty' $(HANDOFF_BAD_DIR).log

# PIN TABLES
# doc/pins.rst holds the integration notes' pin tables, generated from the
# abstracts of the run named by PIN_TABLE_RUN (make PIN_TABLE_RUN=r15 pin-tables).
.PHONY: pin-tables
pin-tables: $(FLOW_BUILD)/rtu_top/rtu_top.lef $(FLOW_BUILD)/rtu_tile/rtu_tile.lef
	test -n "$(PIN_TABLE_RUN)"
	$(PYTHON) scripts/pin_table.py --run $(PIN_TABLE_RUN) --out doc/pins.rst $^
