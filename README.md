# Digby-RTU

Digby-RTU is the ray traversal and intersection array of a GPU shader cluster's ray-tracing core, on ASAP7
at 900 MHz at the slow corner (SS, 0.63 V, 100 C). `rtu_top` takes rays from the cluster scheduler, computes
each ray's setup, dispatches it to one of twelve identical `rtu_tile` blocks, arbitrates their fetches onto
the cluster's L1 and returns one closest hit per ray. Each tile holds four rays with a four-entry short
stack and a restart trail, a node tester for four-wide nodes and a watertight triangle tester for
compressed shared-vertex leaves. There are no macros. The specification is in doc/.

![Routed top: two rows of six tiles around the spine](runs/r44_top_route.png)

*Routed top, run r44 (tiles grey, cells of the spine coloured by unit, pass-through fences at both ends; no
cell in the channels between tiles). The release run r40's picture is runs/r40_top_route.png.*

## Targets and results

The figures are from run r40 (runs/r40_release.rst), the release run: `make signoff` from an empty build
folder, with the checkout at commit 6021cb8 for the top's flow and its sign-off (the tile's stages ran at
commits whose tile files are the same; the record lists each). The tile's databases are those of run r32
byte for byte. The RTL was changed after run r15 for the reasons in doc/plan.rst (RTL freeze). Every
figure of this table is r40's but those of the tile's bench, coverage and mutants, which are from the present
tile bench (runs r46 and r47): it counts `hit_out_valid` 1 cycle after the closest-hit update, as
doc/interface.rst states, where r40's bench counted 2 and read a triangle latency of 32, and it takes the
node latency of a leaf child, which r46's bench skipped. The top of main's
flow since r40 follows in run r44. The runs are named in runs/README.rst.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, tile | 1.111 ns at SS | setup +22.1 ps at SS, hold +4.5 ps at FF (sign-off, both modes, every corner) | r40 | met |
| clock, top | 1.111 ns at SS | setup +15.5 ps at SS, hold +2.3 ps at FF (the worst paths of the sign-off's `func` reports; `slack` passes, 30 of 30 items); r34 missed by -18.9 ps | r40 | met |
| node latency at the tile ports | 16 cycles | 18 where the nearest hit child is a leaf (in case `lat_node_tri` the root's last beat is at the `ret_` inputs at edge 88 and its leaf child's first request at 106), 15 where it is a node; both `latency` runs fail on it | tile bench `latency`, r47 | missed |
| triangle latency at the tile ports | 32 cycles | 33: in case `lat_node_tri` the leaf's last beat is at the `ret_` inputs at edge 112 and the first triangle's closest-hit update comes at edge 145; both `latency` runs fail on it | tile bench `latency`, r46 | missed |
| sustained rate, 24-cycle L1 | 0.5 triangle tests a cycle | 0.61 over 9,939 cycles | top sign-off `bench` (`test=workload`), r40 | met |
| bit-exact hits against the model | every case | every case | `bench` at both levels (tile 13 of 15 items in r47, the two latency runs failing on the latency bounds alone; top 16 of 16 in r40) | met |
| first transfer after each reset | doc/interface.rst | every port at its edge in every top bench run | top sign-off `bench` | met |
| coverage, lines and branches | 90% | top 99.5% and 98.9% (r40); tile not judged, since its latency runs fail (97.7% and 96.2% in r40 under the earlier count) | sign-off `coverage`, r40 and r47 | top met; tile open |
| mutants caught, all and control | 85% and 70% | top 93.3% and 90% (r40); tile not judged, since its latency runs fail (96.7% and 90% in r40 under the earlier count) | sign-off `mutants`, r40 and r47 | top met; tile open |
| tile cells (synthesis cap 81,000) | 54,000 planned | 74,931 synthesized, 71,579 logic cells routed | r40 | under the cap, over the plan |
| top cells (synthesis cap 48,000) | 32,000 planned | 28,174 synthesized (the tiles not counted) | r40 | met |
| tile outline, utilization | 5:3 at 58%, die at most 21,600 um² | 188.784 x 113.940 um die (21,510 um²), the outline of the RTL freeze; 57% routed | r40 | met |
| top outline, channels | 3:1, channels at most 12 um | 1,204.848 x 401.760 um die (484,060 um², goal 485,000), channels 11.664 um | r40 | met |
| scan chains | tile 8, top 16 | shift simulation passes on every routed chain: tile 8 (12,129 cells), top 16 (12 through the tiles' 153,330 cells, 3 of 2,569 to 2,570 and 74 on `csr_clk`) | r40 | met |
| slew | 320 ps | 0 pins over at SS, TT and FF at both levels (sign-off `electrical`) | r40 | met |
| clock-pin slew, port skew | 60 ps at TT; doc/plan.rst | tile 56.4 ps (r40); top: `clocks` passes, 16 of 16 items (r40; the worst pin 53.4 ps at TT in the flow's own session, against 63.3 ps in r34) | r40 | met |
| top clock spread | about 20 ps between tile clock pins (doc/plan.rst) | routed: 19.5 ps at SS and 14.6 ps at FF (4.0 and 3.4 ps at global route); pass-through pair 4.5 ps against 15; 8 finer targets of `make clock-spread` miss, worst the one register behind the tree's far-sink repeater, 75.5 ps after the mean, so `make clock-spread` fails | r40 (`make clock-spread`) | tile pins and pass-through pair met; the check fails on 8 finer targets |
| static IR drop | tile 1.0%, top 2.0% | tile 0.29% at 17.3 mW; top 1.03% at 247.7 mW with the twelve tiles (r34: 1.03% on VDD, 0.93% on VSS) | r40 | met |
| routing, LVS, DRC | clean | clean at both levels (the top's DRC on 993 of 4,961 windows) | r40 | met |
| flat timing | 0 ps | setup +2.8 ps at SS and +167.5 ps at FF, hold +14.6 ps at SS and +2.3 ps at FF; across the tile ports setup +7.6 ps and hold +19.5 ps at worst; every item passes at both corners (r15: -206.7 ps) | r40 (`make flat-timing` alone after the sign-off; the fast corner run again alone, as the record says) | met |
| SLVT share, register fanout | at most 35%; 16 | routed: tile 6.1%, top 8.1% of cells; at most 16 loads on a near-critical register of the tile, 5 at the top | r40 (`make design-figures`) | met, the tile's fanout at the limit |
| RTL against netlist | every point | top: passes (19 of 32,067 points on 20,000 random cycles, r40); tile: 2,983 of 11,841 registers fail on the routed tile's register copies, which `equiv` proves equal to the synthesized netlist that passes (a fault of the check, run r29; the same with signoff 1.6d in r40 and alone after it) | r34, r40 | tile open (`tool:`) |

### The top after release 1.0: run r44

Run r44 (runs/r44_top_sdc_order.rst) is the top of main's flow since commit 637897a: r40's tile, r41's
placement blockages over the channels, the ECO's reroute in sessions of its own (r42), and two changes of
its own. The top's ECO and final stages read the SDC after the wires, so that the port budgets count from
the register that sign-off takes; read ahead of them, they counted from another one, and the ECO left two
delay cells on `tex_in[495]` that flat timing then failed on (r42: -8.0 ps at SS). The final stage gives
paths from inputs a margin of 20 ps, since flat timing counts the input budgets from a mean 13.5 ps later;
there one clock gate took its LVT twin. r44's ECO, final stage and sign-off ran on r41's routed top in a
copy of r42's build, with the stamps of the earlier stages held; it is not a clean `make signoff`. Where its
figures differ from the table above:

| target | limit | measured in r44 | status |
|---|---|---|---|
| clock, top | 1.111 ns at SS | setup +5.3 ps at SS (a pass-through bit's one-cycle crossing), hold +3.4 ps at FF; `slack` passes, 30 of 30 items | met |
| cells in the channels between tiles | none (doc/plan.rst) | 0 on the final database; the top's floorplan check passes every item (r40: 55) | met |
| top clock spread | about 20 ps between tile clock pins | 24.6 ps at SS and 18.7 ps at FF: detailed routing parts the trunk's two arms (the west half-hub 20.9 ps after the east at SS); `make clock-spread` fails on 10 targets | missed |
| clock-pin slew, port skew | 60 ps at TT; doc/plan.rst | 54.8 ps; port skew 31.4 ps; `clocks` passes, 16 of 16 items | met |
| static IR drop | top 2.0% | 1.03% at 247.7 mW with the twelve tiles | met |
| routing, LVS, DRC | clean | 0 router violations after the ECO's second route attempt; LVS and DRC pass (993 of 4,961 windows) | met |
| scan chains, reset | every chain; no unknown control output | shift passes on all 16 chains; the reset simulation passes with data inputs 0 and X | met |
| SLVT share, register fanout | at most 35%; 16 | top 8.42% of cells, at most 5 loads on a near-critical register | met |
| flat timing | 0 ps | setup +5.3 ps at SS and +174.5 ps at FF, hold +14.6 ps at SS and +3.3 ps at FF; across the tile ports setup +7.1 ps and hold +16.4 ps at worst; every item passes at both corners (r42: -8.0 ps at SS) | met |

Its sign-off ended `SIGNOFF OPEN rtu_top (not signed off): 28 passed; open: levels`, as r40's and r42's
did. Run r42 (runs/r42_top_eco_route.rst) had the same top with the SDC read ahead of the wires: the same
sign-off verdict, flat timing -8.0 ps at SS, 8 clock spread misses. Runs r43 and r45 (runs/r43_top_arm_trim.rst,
runs/r45_top_arm_trim_eco.rst) evened the trunk's arms by Vt, r43 by slowing the earlier arm in the final
stage and r45 by making the later arm faster ahead of the ECO's repair. Both met the tile-pin target
(7.3 and 7.4 ps at SS). r43 failed flat timing at SS (-15.4 ps); r45 passed flat timing at both corners, but with
+1.0 ps of hold at FF, and has no sign-off. Neither is on main.

The design is not signed off. With the present tile bench (r47, on the tile that r46 rebuilt from an empty
build) the tile's `signoff run --record` ended `SIGNOFF OPEN rtu_tile (not signed off): 21 passed; open: bench,
coverage, mutants, gatesim, rtl, goals`: the two latency runs fail on the node latency of a leaf child and on
the triangle latency, on the RTL and on both netlists, so coverage, mutants and the two latency goals are not judged; every other item is as in r40,
with r40's figures. In r40 the tile's `signoff run --record` ended `SIGNOFF OPEN rtu_tile (not
signed off): 26 passed; open: rtl`, with `rtl` open under its `tool:` row, and its `--release` run `SIGNOFF
FAIL rtu_tile (not signed off): 27 passed; failed: rtl`. Timing, die area, electrical, clocks, IR drop,
power, routing, DRC, LVS, equivalence, gate-level simulation, crossings, coverage and mutants pass.

The top of r40 has the flow changes of r37 to r39 against r34's two sign-off misses: SLVT swaps in the
final stage on paths under 5 ps, on the ECO's extracted wires, and a repeater in the tree stage for the one
register clock pin far from its driver. Its `signoff run --record` ended `SIGNOFF OPEN rtu_top (not signed
off): 28 passed; open: levels`. Setup (+15.5 ps at SS), hold (+2.3 ps at FF), clocks (53.3 ps), electrical,
IR drop, power, grid, routing, DRC, LVS, `rtl`, equivalence, gate-level simulation, crossings, coverage and
mutants pass. `levels` stays open while the tile's `rtl` row does. Of the own checks on r40's routed top,
scan shift, the reset simulation and the design figures pass; the floorplan check fails on the 55 channel
cells, and the clock spread check on 8 finer targets (its tile-pin target and pass-through pair pass). Flat timing, stopped for memory beside the sign-off, passes
at both corners when run alone (setup +2.8 ps at SS, hold +2.3 ps at FF). On r44's top the floorplan check,
scan shift, the reset simulation, the design figures and flat timing pass, and the clock spread check fails
on 10 targets, the tile clock pins among them.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL of both levels at full size (it
elaborates from 12 to 16 tiles; the flow's scan stitching is built for 12), both testbenches with every run
passing but the tile's two `latency` runs, and every port's first transfer after each reset checked, the
sustained rate,
constraints for `func` and `shift`, the flow from synthesis to GDS and the hand-off views at both levels
(`make handoff`), the tile at sign-off apart from its `rtl` row and the items that the two latencies
leave open (r46, rebuilt from an empty build, with r40's figures), the top at sign-off apart from `levels`
(r40), and the project's own checks, each seen to fail on a bad input (scan shift through every chain,
the four-state reset simulation, flat timing, design figures, the floorplan checks of both levels, the
clock spread). On r40's routed levels all of them pass but two at the top: the floorplan check (the channel cells) and the
clock spread (8 finer targets). The channel cells are closed in r42 (after release 1.0), and flat timing
on the same top in r44, where every own check passes but the clock spread.

Open:
- The node latency where the nearest hit child is a leaf: 18 cycles against 16 (run r47; 15 to an inner
  child). An inner child is requested by the fetch's bypass in the decide's cycle; a leaf child only after
  the slot's LEAF state, a leaf buffer's grant and the round-robin pick, 3 cycles more (doc/plan.rst, Node
  path). A mend is a change of the RTL and new layouts of both levels.
- The triangle latency: 33 cycles against 32 (run r46). The leaf path delivers its result 31 cycles after
  `start_valid`, and the pin register and the landing buffer take 2 cycles before it (doc/plan.rst, Triangle
  path). Both tile `latency` runs fail on it, so the tile's coverage and mutants are not judged, and a
  cycle less needs a change of the RTL and new layouts of both levels.
- The top's `levels` item, open on the tile's `rtl` row.
- The tile's `rtl` check on its register copies (r29, `tool:`): `equiv` on the routed tile and `rtl` on its
  synthesized netlist stand in.
- The clock spread check: 10 targets miss on r44's routed top, the tile clock pins among them (24.6 ps at
  SS against 20; r40 met it at 19.5 ps), since detailed routing parts the trunk's two arms; also the far-sink
  repeater's one register (75.4 ps after the mean), the columns' tile registers (up to 11.3 ps against 10,
  column 5 since r44's LVT clock gate) and a west pass-through register (6.8 ps against 5). The arm trims
  of r43 and r45 met the tile-pin target; r43 failed flat timing at SS; r45 passed it with +1.0 ps of hold and
  has no sign-off. Neither is on main.
- r42 and r44 are not clean `make signoff` runs: they ran from r41's routed top in copied builds.
- The tile is 74,931 cells against 27,000 estimated (doc/plan.rst, Cell count). `N_TILES` stays at 12.
- The release bars: both `--release` runs of r40 fail, the tile's on `rtl` and the top's on `levels`, which
  reads the tile's release report.
- The items in signoff/pending.

## Release 1.0

`VERSION` holds `1.0`. The release run is r40 (runs/r40_release.rst), a `make signoff` from an empty build
folder. Its tile ended `SIGNOFF OPEN rtu_tile (not signed off): 26 passed; open: rtl`, and the tile's
`signoff run signoff/rtu_tile.toml --release` ended `SIGNOFF FAIL rtu_tile (not signed off): 27 passed;
failed: rtl`, since a release run counts no pending row. The top ended `SIGNOFF OPEN rtu_top (not signed off): 28
passed; open: levels`, and its `signoff run signoff/rtu_top.toml --release` ended `SIGNOFF FAIL rtu_top (not
signed off): 29 passed; failed: levels`: `levels` reads the tile's release report, which failed on `rtl`, and
every other check of the top passed again. `make handoff` on r40's build wrote every view,
and its check passed 22 views of both levels. Release 1.0 is therefore not signed off. Nothing built is
committed. Each deliverable and where it is:

| deliverable | where |
|---|---|
| RTL of both levels, one module per file | `rtl/` (`rtu_top` with `N_TILES` = 12 copies of `rtu_tile`) |
| constraints for `func` and `shift` | `constraints/LEVEL.func.sdc`, `constraints/LEVEL.shift.sdc`, and the flow's `constraints/LEVEL.flow.sdc` |
| the flow, synthesis to GDS, and its settings | `Makefile`, `flow/` (one script a stage, `flow/flow.mk`) |
| hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, scan-inserted netlist, SPEF, SDC for `func` and `shift`, scan chains (STIL and table) | `make handoff` after `make signoff`, into `build/handoff/LEVEL` (not committed) |
| integration notes | doc/integration.rst, with the pin tables in doc/pins.rst |
| interface specification: ports, register map, resets | doc/interface.rst |
| design plan, margins, RTL freeze, reference model | doc/plan.rst; the design review and its coverage in doc/design_review.rst |
| reference model and its cases | `model/`, `tests/cases/` (`make cases`, `make check-cases`) |
| testbenches | `tb/`, run by `make test` and by the sign-off command |
| sign-off configurations, locked limits, open items | `signoff/` (`signoff/pending` lists every open item) |
| run records | runs/README.rst and one record a run |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (read in place, never copied).

## Use

| command | does |
|---|---|
| `make test` | the CI test: cases regenerated and compared, benches and mutants at both levels, the tile through placement and the top's floorplan and power grid on the placed tile's views, early checks, the floorplan and scan checks of both levels (the top's before placement) |
| `make cases` | regenerates tests/cases from the model (doc/plan.rst, Reference model); `make check-cases` compares them, `make model-selftest` checks the model itself |
| `make rtu_tile-place`, `make rtu_top-place` | synthesis, floorplan, power grid and placement of a level; `rtu_tile_PLACE_SETUP_MARGIN` and `rtu_tile_CTS_SETUP_MARGIN` set the setup margins of placement and the tree, `rtu_tile_CLONE_WINDOW` the cloning window and `rtu_tile_WIRE_RC` the wire estimates before routing (likewise `rtu_top_`) |
| `make rtu_tile-cts`, `-groute`, `-route`, `-eco`, `-final`, `-gds` (likewise `rtu_top`) | the later stages of a level, each from the one before; `ROUTE_END_ITER` caps the detailed router; `rtu_tile_ECO_REPAIR` (likewise `rtu_top_`) is 1 for setup and hold repair in the ECO stage (the default at both levels), `hold` for hold alone and 0 for the sweep and fill only, `rtu_tile_ECO_SETUP_MARGIN` its setup margin (tile 25 ps, top 30), and `rtu_tile_ECO_REROUTE` `all` to route every net again after the repair (the tile's default) or `changed` (the top's), whose route runs in sessions of its own and, after a stop with DRT-1231, routes the stopped pin's net too (`flow/eco_route.sh`); `rtu_top_SDC_AHEAD_OF_WIRES` is 0 where the ECO and final stages read the SDC after the wires (the top) and 1 where they read it first (the tile, whose databases are r32's); `rtu_top_GRT_RESISTANCE_AWARE` sets resistance-aware global routing; `TILE_CORE_UM` the tile's core (default the freeze outline, empty to compute it) |
| `make rtu_tile-views` | the tile's LEF and one Liberty view a corner, from `ABSTRACT_STAGE` (default `6_final`) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for `func` and `shift`, and the scan chains (STIL and a table), then a check that fails on any view missing, empty or not of its kind (doc/integration.rst, Views) |
| `make handoff-bad` | the same check on a copy of the hand-off with one view removed and one emptied, which passes only if the check fails on both |
| `make PIN_TABLE_RUN=rNN pin-tables` | regenerates the pin tables of the integration notes (doc/pins.rst) from the abstracts |
| `make check-floorplan`, `make check-floorplan-top` | hold the placed tile, and the top at `CHECK_TOP_STAGE` (default `4_place`), to their floorplan and scan targets; `check-floorplan-bad` and `check-floorplan-top-bad` show the checks failing on bad inputs |
| `make scan-shift`, `make reset-sim` | scan shift through every chain and the four-state reset simulation, on the netlists of `GATE_STAGE` |
| `make flat-timing`, `make design-figures` | flat timing across the hierarchy, and utilization, Vt mix, register fanout and pin sides, at `FIGURES_STAGE` |
| `make clock-spread` | the top's clock arrivals at SS and FF against the spread targets of doc/plan.rst (Clocking, Top), at `FIGURES_STAGE`; the global route stage runs the same check and fails on a miss |
| `signoff run signoff/rtu_tile.toml` | sign-off of the tile (likewise `rtu_top`) |
| `make signoff` | both levels to GDS and their hand-off views from the checkout, the sign-off command at both levels and the own checks beside it (6 h 20 min at `THREADS=10` in run r15, with the checks after the top's run; in r40 the tile's flow took 2 h 8 min and its sign-off 31 minutes, and the top's flow from 02:55 to its ECO at 05:35, beside the tile's sign-off and release run; the whole is longer than five hours) |

Build results go to `build/`, which may be a link to a cache folder.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbenches; `model/` the reference model;
  `tests/cases/` cases generated by `model/gen_cases.py`.
- `constraints/` SDC by level and mode; `flow/` the flow, one script a stage; `scripts/` the project's own
  checks and the layout picture.
- `signoff/` sign-off configurations and locked limits; `designs/` and `design.json` the design descriptions.
- `doc/` the specification and integration notes; `runs/` the run records.
