# Digby-RTU

Digby-RTU is the ray traversal and intersection array of a GPU shader cluster's ray-tracing core, on ASAP7
at 900 MHz at the slow corner (SS, 0.63 V, 100 C). `rtu_top` takes rays from the cluster scheduler, computes
each ray's setup, dispatches it to one of twelve identical `rtu_tile` blocks, arbitrates their fetches onto
the cluster's L1 and returns one closest hit per ray. Each tile holds four rays with a four-entry short
stack and a restart trail, a node tester for four-wide nodes and a watertight triangle tester for
compressed shared-vertex leaves. There are no macros. The specification is in doc/.

![Routed top: two rows of six tiles around the spine](runs/r27_top_route.png)

*Routed top, run r27 (tiles grey, cells of the spine coloured by unit, pass-through fences at both ends).*

## Targets and results

The RTL was changed after run r15 for the reasons in doc/plan.rst (RTL freeze): the node tester starts from
a registered pick, the constant and duplicate registers that the `rtl` check found are gone, and the leaf
path reads the ray operands from registers loaded at each leaf's start. The tile's figures are from run r32
(runs/r32_tile_freeze_outline.rst): the tile flow of commit e41af0f, whose RTL and flow this commit keeps,
to GDS and through the tile's whole `signoff run`. The top's are from run r27
(runs/r27_top_route.rst): the top of the new RTL, placed in r25, on the tile views of r23, routed with
the flow of branch top-r27 (merged) and run through the sign-off command. The function figures are from
CI's `signoff run signoff/LEVEL.toml -j 4 --only lock,design,bench,coverage,mutants` at commit e41af0f, whose RTL and benches
this commit keeps. Two changes of this flow have not yet been in a full run of the top: its tie cells
(`flow/ties.tcl`) and its hold repair at the tree with plain buffers. The run of each figure is named (runs/README.rst).

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, tile | 1.111 ns at SS | setup +22.1 ps at SS, hold +4.5 ps at FF (sign-off, both modes, every corner) | r32 | met |
| clock, top | 1.111 ns at SS | setup -12.9 ps at SS on 13 `tex_in` endpoints (two delay cells of the tree's hold repair), hold met at every corner (sign-off) | r27 | open |
| node latency at the tile ports | 16 cycles | 15 | tile bench `test=latency`, commit e41af0f | met |
| triangle latency at the tile ports | 32 cycles | 32 | tile bench `test=latency`, commit e41af0f | met, no margin |
| sustained rate, 24-cycle L1 | 0.5 triangle tests a cycle | 0.61 over 9,939 cycles | top bench `test=workload`, commit e41af0f | met |
| bit-exact hits against the model | every case | every case | both benches, all runs, commit e41af0f | met |
| first transfer after each reset | doc/interface.rst | every port at its edge in every top bench run | top bench, commit e41af0f | met |
| coverage, lines and branches | 90% | tile 97.7% and 96.2%, top 99.5% and 98.9% | sign-off `coverage`, commit e41af0f | met |
| mutants caught, all and control | 85% and 70% | tile 96.7% (29 of 30) and 90% (18 of 20), top 93.3% (28 of 30) and 90% (18 of 20) | sign-off `mutants`, commit e41af0f | met |
| tile cells (synthesis cap 81,000) | 54,000 planned | 74,931 synthesized, 71,579 logic cells routed | r32 | under the cap, over the plan |
| top cells (synthesis cap 48,000) | 32,000 planned | 28,180 synthesized | commit 3d157d8 | met |
| tile outline, utilization | 5:3 at 58%, die at most 21,600 um² | 188.784 x 113.940 um die (21,510 um²), the outline of the RTL freeze; 57% routed | r32 | met |
| top outline, channels | 3:1, channels at most 12 um | 1,204.848 x 401.760 um die (484,060 um², goal 485,000), channels 11.664 um | r27 | met |
| scan chains | tile 8, top 16 | shift simulation passes on all routed chains (r15); the routed top has 16 complete chains, each on one clock, every tile chain on a top chain (floorplan check, r27) | r15, r27 | met |
| SLVT share | at most 35% | routed: tile 10.8%, top 7.2% of cells | r15 (`make design-figures`) | met, not measured since |
| register fanout on near-critical paths | 16 | routed tile: at most 14 loads | r17 (`scripts/design_figures.tcl`) | met on r15's netlist, not measured since |
| slew | 320 ps | tile: 0 pins over at SS, TT and FF (r32); top: 18 pins over at SS, every one a buffer of a zero tag bit (r27) | r32, r27 | tile met, top open |
| clock-pin slew, port skew | 60 ps at TT; doc/plan.rst | tile 56.4 ps (r32); top: sign-off `clocks` passes every item (r15 had one pin at 61.2 ps and one port register 74.2 ps off) | r32, r27 | met |
| top clock spread | about 20 ps between tile clock pins (doc/plan.rst) | 10.0 ps at SS and 6.1 ps at FF after routing (123 to 133 ps in r15); pass-through pair 11.6 ps against 15; 11 finer targets of `make clock-spread` miss by up to 26 ps | r27 | met; finer targets open |
| static IR drop | tile 1.0%, top 2.0% | tile 0.29% at 17.3 mW (r32); top 1.10% on VDD and 1.04% on VSS at 245.6 mW with the tiles (r20, on r15's routed top); r27 reads 0.96% and 1.03% without the tiles' power, since its build held no tile sign-off run | r32, r20, r27 | met |
| routing, LVS, DRC | clean | tile clean (r32); top clean (r27, DRC on 993 of 4,961 windows) | r32, r27 | met |
| flat timing | 0 ps | setup -206.7 ps at slow, hold -48.1 ps at slow and -33.8 ps at fast | r15 (`make flat-timing`), not run since | open |
| RTL against netlist | every point | top: passes on the routed top (r27); tile: fails on the routed tile's register copies, which `equiv` proves equal to the synthesized netlist that passes (a fault of the check, run r29) | r27, r32, r29 | tile open (`tool:`) |

The design is not signed off. The tile's whole `signoff run` (r32) ended `SIGNOFF FAIL` only on `record`
(the run did not record its figures) and on the `goals` row of the pending list, which it no longer needed
and which is gone, with `rtl` open under its `tool:` row; timing, die area, electrical, clocks, IR drop,
power, routing, DRC, LVS, equivalence, gate-level simulation, crossings, coverage and mutants pass. The
top's (r27) ends
`SIGNOFF FAIL` in two parts, since the first was stopped out of memory: setup (-12.9 ps) and slew (18
pins) open, `clocks` failed only on its pending row from r15, now removed, `levels` open with no tile run
in its build, and `goals` not judged in the second part. `rtl`, routing, DRC, LVS, IR drop, equivalence,
gate-level simulation, crossings, coverage and mutants pass. A clean `make signoff` of this commit has not
been run.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL of both levels at full size, both
testbenches with every run passing and every port's first transfer after each reset checked, the latency
bounds, the sustained rate, constraints for `func` and `shift`, the flow from synthesis to GDS and the
hand-off views at both levels (`make handoff`, on r15's databases), the tile's timing, outline, slew,
clock-pin slew, IR drop, routing, DRC and LVS (r32), the top's hold, `rtl`, clocks, LVS and tile clock
spread, routing and DRC (r27) and its IR drop (r20), and the project's own
checks (scan shift through every chain, the four-state reset simulation, flat timing, design figures, the
floorplan checks of both levels, the clock spread).

Open:
- The top's setup at SS, -12.9 ps on `tex_in` through the tree stage's delay cells, and its 18 slew misses
  on the buffers of the zero tag bits (r27). Both causes are changed in the flow (plain hold buffers at the
  top's tree, one tie cell per constant load) and not yet run.
- The tile's `rtl` check on its register copies (r29, `tool:`): `equiv` on the routed tile and `rtl` on its
  synthesized netlist stand in.
- Flat timing, last run on r15 (-206.7 ps).
- Repair buffers in the channels between tiles: 40 in the placed (r25) and routed (r27) top. Placement
  blockages over the channels made the global placer diverge or cut the rows under their end caps, so none
  is in the flow.
- The clock spread's finer targets: the pass-through groups 15 to 26 ps before the mean of the top's
  registers, three columns' tile registers 11 to 21 ps after their own (r27).
- The tile is 74,931 cells against 27,000 estimated (doc/plan.rst, Cell count). `N_TILES` stays at 12, and
  `rtu_top` does not elaborate at 16 tiles.
- No release: a clean `make signoff` of one commit, its records and `VERSION` are still to come.
- The items in signoff/pending.

## Release 1.0

`VERSION` holds `1.0`. The release is this repository at the commit named above; nothing built is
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
| `make rtu_tile-cts`, `-groute`, `-route`, `-eco`, `-final`, `-gds` (likewise `rtu_top`) | the later stages of a level, each from the one before; `ROUTE_END_ITER` caps the detailed router; `rtu_tile_ECO_REPAIR` (likewise `rtu_top_`) is 1 for setup and hold repair in the ECO stage (the default at both levels), `hold` for hold alone and 0 for the sweep and fill only, `rtu_tile_ECO_SETUP_MARGIN` its setup margin (tile 25 ps, top 5), and `rtu_tile_ECO_REROUTE` `all` to route every net again after the repair (the tile's default) or `changed` (the top's); `rtu_top_GRT_RESISTANCE_AWARE` sets resistance-aware global routing; `TILE_CORE_UM` the tile's core (default the freeze outline, empty to compute it) |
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
