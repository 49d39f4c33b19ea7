# Digby-RTU

Digby-RTU is the ray traversal and intersection array of a GPU shader cluster's ray-tracing core, on ASAP7
at 900 MHz at the slow corner (SS, 0.63 V, 100 C). `rtu_top` takes rays from the cluster scheduler, computes
each ray's setup, dispatches it to one of twelve identical `rtu_tile` blocks, arbitrates their fetches onto
the cluster's L1 and returns one closest hit per ray. Each tile holds four rays with a four-entry short
stack and a restart trail, a node tester for four-wide nodes and a watertight triangle tester for
compressed shared-vertex leaves. There are no macros. The specification is in doc/.

![Routed top: two rows of six tiles around the spine](runs/r49_top_route.png)

*Routed top, run r49 (tiles grey, cells of the spine coloured by unit, pass-through fences at both ends).
The release run r40's picture is runs/r40_top_route.png.*

## Targets and results

The figures are from run r49 (runs/r49_leaf_buffer.rst), on the RTL of commit 8e5dbe2, which gives a fresh
leaf child the first free leaf buffer so that the node latency of the tile bench of 42936e0 is met. The
tile was built with the flow of c58c455 and signed off. The top was built on that tile's views with the
flow of 73fbaa9, and its final stage and what follows it again at commit 5e9a9be, which changes only that
stage (a hold miss with no slower cell left takes its capture register's slower twin). The tile was
built from synthesis in r48's build folder, and the top from its tree stage on r48's placed top, whose
synthesized netlist was unchanged, with the make targets of `make signoff`; the sign-off runs and the own checks ran with the commands of `make
signoff`. It is not one `make signoff` invocation. The top's sign-off ran on the tree of 5e9a9be; commit
4715b9e then adds a fetch-order check to the top bench's `share` run, which the sign-off's `bench`,
`coverage` and `mutants` have not run (they pass under `make test` on 4715b9e). Commit e704bd3 adds the
case `far_t`, whose T lies in FP32's top binade, to the top bench's `directed` runs and the tile bench's
`random` runs, with no change to the RTL; the function checks of both levels (`make ci-function-top`,
`make ci-function-tile`) ran on it, and the sign-off's figures are still r49's. The RTL was changed after
run r15 for the reasons in doc/plan.rst (RTL freeze), last in run r49 (the leaf buffer claim). The runs
are named in runs/README.rst.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, tile | 1.111 ns at SS | setup +5.4 ps at SS on the leaf select's paths, hold +3.5 ps at FF on an input port path (sign-off, both modes, every corner; r48: +24.4 and +1.9 ps) | r49 | met (setup worse than r48) |
| clock, top | 1.111 ns at SS | setup +22.4 ps at SS on an input path (`l1_ret_data[22]`), hold +2.8 ps at FF on an input path (`l1_ret_tag[14]`) (sign-off, both modes, every corner; `slack` 30 of 30 items; r48: +29.7 and +4.7 ps) | r49 | met (both worse than r48) |
| node latency at the tile ports | 16 cycles | 16 where the nearest hit child is a leaf, 15 where it is a node, in all twelve tile bench runs (r48's RTL: up to 385 cycles under the bench of 42936e0) | tile bench and tile sign-off `bench`, r49 | met |
| triangle latency at the tile ports | 32 cycles | 33: in case `lat_node_tri` the leaf's last beat is at the `ret_` inputs at edge 112 and the first triangle's closest-hit update comes at edge 145; both `latency` runs fail on it | tile bench `latency`, r48 | missed |
| sustained rate, 24-cycle L1 | 0.5 triangle tests a cycle | 0.619 over 9,795 cycles (r40: 0.61 over 9,939) | top sign-off `bench` (`test=workload`), r49 | met |
| bit-exact hits against the model | every case | every case | `bench` at both levels (tile 13 of 15 items, the two latency runs failing on the triangle latency alone; top 16 of 16), r49 | met |
| first transfer after each reset | doc/interface.rst | every port at its edge in every top bench run | top sign-off `bench`, r49 | met |
| coverage, lines and branches | 90% | top 99.5% and 98.9% (sign-off); 99.6% and 99.0% with the bench of e704bd3 (`make ci-function-top`); tile not judged, since its latency runs fail | sign-off `coverage`, r49 | top met; tile open |
| mutants caught, all and control | 85% and 70% | top 93.3% and 90% (sign-off); 93.3% and 95% with the benches of 4715b9e (`make test`) and e704bd3 (`make ci-function-top`); tile not judged, since its latency runs fail | sign-off `mutants`, r49 | top met; tile open |
| tile cells (synthesis cap 81,000) | 54,000 planned | 75,182 synthesized (r48: 75,106 synthesized, 71,680 logic cells routed) | r49 | under the cap, over the plan |
| top cells (synthesis cap 48,000) | 32,000 planned | 28,174 synthesized (the tiles not counted) | r49 | met |
| tile outline, utilization | 5:3 at 58%, die at most 21,600 um² | 188.784 x 113.940 um die (21,510 um²), the outline of the RTL freeze; 57.0% routed | r48 | met |
| top outline, channels | 3:1, channels at most 12 um | 1,204.848 x 401.760 um die (484,060 um², goal 485,000), channels 11.664 um, no cell in them | r49 | met |
| scan chains | tile 8, top 16 | shift simulation passes on every routed chain: tile 8 (1,674 shifts), top 16 (12 through the tiles' 145,344 cells, 3 of 2,569 to 2,570 and 74 on `csr_clk`; 12,272 shifts) | r49 | met |
| slew | 320 ps | 0 pins over at SS, TT and FF at both levels (sign-off `electrical`) | r49 | met |
| clock-pin slew, port skew | 60 ps at TT; doc/plan.rst | tile 48.4 ps, port skew 20.8 ps at SS; top 39.7 ps (0 of 7,782 pins over; r48: 67.1 ps), port skew 37.5 ps at FF against 55.6 | r49 | met |
| top clock spread | about 20 ps between tile clock pins (doc/plan.rst) | routed: 5.8 ps at SS and 5.2 ps at FF (r48: 4.7 and 3.9); pass-through pair 11.5 ps against 15 (r48: 3.8); 6 finer targets of `make clock-spread` miss: two register groups 37.5 ps at SS and 22.8 ps at FF from the mean (target 10) and a pass-through register on each side (7.3 ps against 5); the column offsets are at most 7.1 ps (target 10; r48: 21.2) | r49 (`make clock-spread`) | tile pins and pass-through pair met; the check fails on 6 finer targets |
| static IR drop | tile 1.0%, top 2.0% | tile 0.26% at 17.19 mW; top 1.02% on `VDD` and 0.94% on `VSS` at 247.7 mW with the twelve tiles (r48: 1.02% and 0.93% at 246.4 mW) | r49 | met |
| routing, LVS, DRC | clean | router: 0 violations at both levels; sign-off `drc` and `lvs` pass at both levels | r49 | met |
| flat timing | 0 ps | not measured on r49 or r48: both corners were stopped for memory beside the top's sign-off, and r49's run alone did not finish within the session; r40 passed at both corners (setup +2.8 ps at SS, hold +2.3 ps at FF) | r49 (`make flat-timing`) | open (not run) |
| SLVT share, register fanout | at most 35%; 16 | routed: tile 6.57%, top 10.13% of cells; at most 16 loads on a near-critical register of the tile, 8 at the top | r49 (`make design-figures`) | met, the tile's fanout at the limit |
| RTL against netlist | every point | top: passes (19 of 7,783 registers not proved, 0 differences in 64 random runs of 20,000 cycles); tile: 3,053 of 11,866 registers fail on the routed tile's register copies, which `equiv` proves equal to the synthesized netlist that passes (a fault of the check, run r29; the same in r40, r48 and r49) | r49 | tile open (`tool:`) |

The design is not signed off. In r49 the tile's `signoff run --record` ended `SIGNOFF OPEN rtu_tile (not
signed off): 21 passed; open: bench, coverage, mutants, gatesim, rtl, goals`: the two latency runs fail on
the triangle latency, on the RTL and on both netlists, so coverage, mutants and the two latency goals are
not judged, and `rtl` is open under its `tool:` row. Timing, die area, electrical, clocks, IR drop, power,
routing, DRC, LVS, equivalence, crossings and the constraint checks pass. The top's ended `SIGNOFF OPEN
rtu_top (not signed off): 28 passed; open: levels`: every check but `levels` passes, which reads the tile's
report. A first sign-off run of r49's top, on its database before commit 5e9a9be, failed one hold item
(-1.7 ps at FF on `scan_in[12]`) and was stopped; the record of r49 gives its lines.

Before r48 the RTL requested a leaf child 18 cycles after its node's last beat (run r47, on the tile of r46,
which rebuilt r40's tile from an empty build). The release run r40 and the top's later flow runs r41 to r45
are in runs/README.rst.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL of both levels at full size (it
elaborates from 12 to 16 tiles; the flow's scan stitching is built for 12), both testbenches with every run
passing but the tile's two `latency` runs, which fail on the triangle latency alone, every port's first
transfer after each reset checked, the node latency and the sustained rate, constraints for `func` and
`shift`, the flow from synthesis to GDS and the hand-off views at both levels (`make handoff`), the tile at
sign-off apart from its `rtl` row and the items that the triangle latency leaves open, the top at
sign-off apart from `levels` (r49), and the project's own checks, each seen to fail on a bad input (scan
shift through every chain, the four-state reset simulation, flat timing, design figures, the floorplan
checks of both levels, the clock spread). On r49's routed levels scan shift, the reset simulation (data
inputs 0 and X), the design figures, the floorplan checks and `make handoff` (22 views) pass; the clock
spread check fails on 6 finer targets, and flat timing was not measured (stopped for memory beside the
top's sign-off).

Open:
- Figures of r49 worse than r48's. Tile: setup +5.4 ps against +24.4 (the leaf select's paths lost 50 ps
  in the ECO's reroute, and the final stage's Vt step took them from -35.0 ps to +5.4), 17.19 mW against
  17.09, 75,182 synthesized cells against 75,106, IR drop 0.26% against 0.24%. Top: setup +22.4 ps against
  +29.7, hold +2.8 ps against +4.7, IR drop on `VSS` 0.94% against 0.93%, the pass-through pair's
  clock offset 11.5 ps against 3.8 (limit 15), and the tile clock pins' spread 5.8 ps at SS against 4.7
  (limit 20).
- Flat timing of r49: both corners were stopped for memory beside the top's sign-off, as in r48. A run
  alone at 12 threads, started after the sign-off, had not finished its slow corner after 17 minutes when
  the session ended, so r49 has no flat timing figure.
- The triangle latency: 33 cycles against 32. The leaf path delivers its result 31 cycles after
  `start_valid`, and the pin register and the landing buffer take 2 cycles before it (doc/plan.rst, Triangle
  path). Both tile `latency` runs fail on it, on the RTL and on both netlists, so the tile's coverage,
  mutants and latency goals are not judged. A cycle less needs a change of the RTL and new layouts of both
  levels.
- The top's `levels` item, open on the tile's `rtl` row.
- The tile's `rtl` check on its register copies (`tool:`; 3,053 of 11,866 registers in r49): `equiv` on the
  routed tile and `rtl` on its synthesized netlist stand in.
- The clock spread check: 6 finer targets miss on r49's routed top. Two register groups lie off the mean,
  the clock gate of the hit collector's column 4 merge 37.5 ps at SS and a data gate of the return
  distributor's second pair 22.8 ps at FF (target 10), and one pass-through register on each side lies up
  to 7.3 ps from its group's mean (target 5). The column offsets (at most 7.1 ps; target 10), the tile clock
  pins (5.8 ps apart at SS) and the pass-through pair (11.5 ps against 15) meet theirs.
- Top mutant survivors 6, 12 and 101 (93.3% and 95% caught with the benches of 4715b9e and e704bd3). 6, bit 7 of the
  multiplier's rounded exponent, cannot be reached from the ports, since a direction component is
  multiplied by the reciprocal of the largest one. 12, the reset of column 4's queue count, leaves the
  count at 0 after any reset of the minimum length, since the merge empties the queue during it. 101, a hit
  merge that never turns back south, changes only the order of results, which the interface leaves free.
  These are reasons found by reading and by a probe simulation of one merge, not proofs: the sign-off's
  prover cannot model the design.
- The tile is 75,182 synthesized cells against 27,000 estimated (doc/plan.rst, Cell count). `N_TILES`
  stays at 12.
- The release bars: both `--release` runs of r40 fail, the tile's on `rtl` and the top's on `levels`, which
  reads the tile's release report. r48 and r49 had no `--release` run.
- The top bench's twelve runs against the bench's budget of 40 s: 42 s in all with the fetch-order check of
  4715b9e (38 s before it), and 30.2 s (the sum of the runs' Verilator wall
  times) with the bench of e704bd3 in `make ci-function-top`, beside the tile's function check. The figure
  depends on the machine's load, and no run has measured it alone.
- `make test`, the CI test, against a target of about 20 minutes: 23 minutes for commit d3bca7d's tree
  from an empty build folder and home with nothing else running (`.ci/run`), and 37 to 44 minutes for
  earlier trees beside other runs.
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
