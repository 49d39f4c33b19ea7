# Digby-RTU

Digby-RTU is the ray traversal and intersection array of a GPU shader cluster's ray-tracing core, on ASAP7
at 900 MHz at the slow corner (SS, 0.63 V, 100 C). `rtu_top` takes rays from the cluster scheduler, computes
each ray's setup, dispatches it to one of twelve identical `rtu_tile` blocks, arbitrates their fetches onto
the cluster's L1 and returns one closest hit per ray. Each tile holds four rays with a four-entry short
stack and a restart trail, a node tester for four-wide nodes and a watertight triangle tester for
compressed shared-vertex leaves. There are no macros. The specification is in doc/.

![Routed top: two rows of six tiles around the spine](runs/r15_top_route.png)

*Routed top, run r15 (tiles grey, registers of the spine coloured by unit, pass-through fences at both ends).
The top has not been routed since.*

## Targets and results

The RTL was changed after run r15 for the reasons in doc/plan.rst (RTL freeze): the node tester starts from
a registered pick, and the constant and duplicate registers that the `rtl` check found are gone. The tile's
figures are from run r23 (runs/r23_tile_new_flow.rst): that RTL with the present tile flow, to GDS and
through the tile's whole `signoff run`, at commit 39027f8. The top of the new RTL is placed only (run r25).
Its routed figures are still those of run r15 (`make signoff` from a clean checkout of 5589201), and its
new clock trunk (r18), ECO hold repair (r19), power grid (r20) and pass-through routing (r21) were each
judged on r15's databases. The function figures are from `signoff run signoff/LEVEL.toml --only
design,bench,coverage,mutants` at commit 699d77a, whose RTL and benches this commit keeps. The run of each
figure is named (runs/README.rst).

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, tile | 1.111 ns at SS | routed, no repair after routing: setup -79.5 ps (537 endpoints, 11.5 ns), hold -1.5 ps at FF on 7 endpoints (sign-off) | r23 | open |
| clock, top | 1.111 ns at SS | routed: setup -123.0 ps, hold -56.4 ps (sign-off, r15); balanced trunk at global route on r15's placement: setup -112.6 ps, all on the pass-through's data path (r18); the bus on M6 and M7: crossing 861.8 ps against 983 ps allowed (r21, scratch); ECO hold repair: hold -0.4 ps in the flow's extraction (r19) | r15, r18, r19, r21 | open |
| node latency at the tile ports | 16 cycles | 15 | tile bench `test=latency`, commit 699d77a | met |
| triangle latency at the tile ports | 32 cycles | 32 | tile bench `test=latency`, commit 699d77a | met, no margin |
| sustained rate, 24-cycle L1 | 0.5 triangle tests a cycle | 0.610 over 9,939 cycles | top bench `test=workload`, commit 699d77a | met |
| bit-exact hits against the model | every case | every case | both benches, all runs | met |
| first transfer after each reset | doc/interface.rst | every port at its edge in every top bench run | top bench, commit 699d77a | met |
| coverage, lines and branches | 90% | tile 97.7% and 96.2%, top 99.5% and 98.9% | sign-off `coverage`, commit 699d77a | met |
| mutants caught, all and control | 85% and 70% | tile 96.7% (29 of 30) and 90% (18 of 20), top 93.3% (28 of 30) and 90% (18 of 20) | sign-off `mutants`, commit 699d77a | met |
| tile cells (synthesis cap 81,000) | 54,000 planned | 74,596 (sign-off count) | r23 | under the cap, over the plan |
| top cells (synthesis cap 48,000) | 32,000 planned | 28,180 synthesized | commit 3d157d8 | met |
| tile outline, utilization | 5:3 at 58% | 188.784 x 113.940 um die (21,510 um², goal 21,600); 57% routed | r23 | met |
| top outline, channels | 3:1, channels at most 12 um | 1,204.848 x 401.760 um die (484,060 um², goal 485,000), channels 11.664 um | r15 | met |
| scan chains | tile 8, top 16 | shift simulation passes on all 8 routed tile chains and all 16 routed top chains (r15); every chain of the placed top on one clock (r25), where r15's chain 13 mixed `clk` and `csr_clk` | r15, r25 | met, top not yet routed |
| SLVT share | at most 35% | routed: tile 10.8%, top 7.2% of cells | r15 (`make design-figures`) | met |
| register fanout on near-critical paths | 16 | routed tile: at most 14 loads | r17 (`scripts/design_figures.tcl`) | met on r15's netlist |
| slew | 320 ps | tile: 0 pins over at SS, TT and FF (r23); top: 293 pins over at SS (r15), not measured since | r23, r15 | tile met, top open |
| clock-pin slew | 60 ps at TT | tile within it (r23); top 61.2 ps on one pin (r15) | r23, r15 | tile met, top open |
| static IR drop | tile 1.0%, top 2.0% | tile passes (r23, 17.94 mW); top 1.10% on VDD and 1.04% on VSS with the 5.4 um mesh, on r15's routed top (r20) | r23, r20 | met |
| routing, LVS, DRC | clean | tile: one M4 short to VSS that the router did not report (r23); top: clean (r15) | r23, r15 | tile open |
| flat timing | 0 ps | setup -206.7 ps at slow, hold -48.1 ps at slow and -33.8 ps at fast | r15 (`make flat-timing`) | open |
| RTL against netlist | every point | tile: 2,665 registers unmatched or differing on the routed tile with clones (r23), all proved on the placed tile without clones (r16); top: passes on its synthesized netlist | r23, r16 | open |

The design is not signed off. The tile's whole `signoff run` in r23 ended `SIGNOFF FAIL` on rtl, on the one
short (routing, DRC, LVS) and on `record`, since the run did not record its figures, with slack open. IR drop,
electrical, gatesim, equivalence, crossings, coverage and mutants pass. The top's last whole run (r15) ended
`SIGNOFF FAIL` on its IR drop, which the new mesh brings within its share (r20, on r15's routed top). A clean
`make signoff` of this commit has not been run.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL of both levels at full size, both
testbenches with every run passing and every port's first transfer after each reset checked, the latency
bounds, the sustained rate, constraints for `func` and `shift`, the flow from synthesis to GDS and the
hand-off views at both levels (`make handoff`, on r15's databases), the tile's slew, fanout, clock-pin slew
and IR drop, the top's IR drop on r15's routed top, and the project's own checks (scan shift through every
chain, the four-state reset simulation, flat timing, design figures, the floorplan checks of both levels).

Open:
- Timing at 900 MHz. The tile's worst paths start at `leaf_path.start_ready` and run about 40 gates into the
  triangle tester's first adder stage, which has no cycle to spare (r22, r23). The tile's ECO repair took the
  flow's estimate from -75.9 to -26.9 ps, but its reroute stops with `DRT-1231` on a scan-enable pin that it
  did not touch (r17, r24), so it is off and the tile also misses hold by 1.5 ps at FF.
- The top on the new tile: it is placed (r25, -40.6 ps), with the pass-through fences and every scan chain
  on one clock passing the floorplan check, and not yet taken through the tree. The balanced trunk holds the tile clock pins
  within 3.5 ps at global route (r18, 28.3 ps in r15's routed top), the pass-through bus is routed on M6 and
  M7 (r21), and the ECO stage repairs hold alone (r19). None of them has been routed together or signed off.
- The tile's `rtl` check on the routed tile with clones (r23), and one M4 short in the same tile.
- The top's slew (293 pins at r15), its port skew and one clock pin at 61.2 ps (r15), and flat timing
  (-206.7 ps at r15). The fixes for the fences and chain 13 hold on the placed top of r25.
- Repair buffers in the channels between tiles. With the tile pins held to 320 ps at the top, repair placed 43
  buffers there (r21). Placement blockages over the channels made the global placer diverge or cut the rows
  under their end caps (r25), so none is in the flow, and the placed top has 40 there.
- The tile is 74,596 cells against 27,000 estimated (doc/plan.rst, Cell count). `N_TILES` stays at 12, and
  `rtu_top` does not elaborate at 16 tiles.
- The items in signoff/pending.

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
| `make rtu_tile-cts`, `-groute`, `-route`, `-eco`, `-final`, `-gds` (likewise `rtu_top`) | the later stages of a level, each from the one before; `ROUTE_END_ITER` caps the detailed router, `rtu_tile_ECO_REPAIR=1` (likewise `rtu_top_`) adds timing repair to the ECO stage's sweep and fill, and `hold` hold repair alone (the tile's default is 0, the top's `hold`), `rtu_top_GRT_RESISTANCE_AWARE` sets resistance-aware global routing |
| `make rtu_tile-views` | the tile's LEF and one Liberty view a corner, from `ABSTRACT_STAGE` (default `6_final`) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for `func` and `shift`, and the scan chains (STIL and a table), then a check that fails on any view missing, empty or not of its kind (doc/integration.rst, Views) |
| `make handoff-bad` | the same check on a copy of the hand-off with one view removed and one emptied, which passes only if the check fails on both |
| `make PIN_TABLE_RUN=rNN pin-tables` | regenerates the pin tables of the integration notes (doc/pins.rst) from the abstracts |
| `make check-floorplan`, `make check-floorplan-top` | hold the placed tile, and the top at `CHECK_TOP_STAGE` (default `4_place`), to their floorplan and scan targets; `check-floorplan-bad` and `check-floorplan-top-bad` show the checks failing on bad inputs |
| `make scan-shift`, `make reset-sim` | scan shift through every chain and the four-state reset simulation, on the netlists of `GATE_STAGE` |
| `make flat-timing`, `make design-figures` | flat timing across the hierarchy, and utilization, Vt mix, register fanout and pin sides, at `FIGURES_STAGE` |
| `make clock-spread` | the top's clock arrivals at SS and FF against the spread targets of doc/plan.rst (Clocking, Top), at `FIGURES_STAGE`; the global route stage runs the same check and fails on a miss |
| `signoff run signoff/rtu_tile.toml` | sign-off of the tile (likewise `rtu_top`) |
| `make signoff` | both levels to GDS and their hand-off views from the checkout, the sign-off command at both levels and the own checks beside it (6 h 20 min at `THREADS=10` in run r15, with the checks after the top's run; about 4 h 45 min estimated from r15's stage times for the present schedule, not yet run) |

Build results go to `build/`, which may be a link to a cache folder.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbenches; `model/` the reference model;
  `tests/cases/` cases generated by `model/gen_cases.py`.
- `constraints/` SDC by level and mode; `flow/` the flow, one script a stage; `scripts/` the project's own
  checks and the layout picture.
- `signoff/` sign-off configurations and locked limits; `designs/` and `design.json` the design descriptions.
- `doc/` the specification and integration notes; `runs/` the run records.
