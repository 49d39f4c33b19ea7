# Digby-RTU

Digby-RTU is the ray traversal and intersection array of a GPU shader cluster's ray-tracing core, on ASAP7
at 900 MHz at the slow corner (SS, 0.63 V, 100 C). `rtu_top` takes rays from the cluster scheduler, computes
each ray's setup, dispatches it to one of twelve identical `rtu_tile` blocks, arbitrates their fetches onto
the cluster's L1 and returns one closest hit per ray. Each tile holds four rays with a four-entry short
stack and a restart trail, a node tester for four-wide nodes and a watertight triangle tester for
compressed shared-vertex leaves. There are no macros. The specification is in doc/.

![Placed top: two rows of six tiles around the spine](runs/r06_top_place.png)

*Placed top, run r06 (tiles grey, registers of the spine coloured by unit).*

## Targets and results

RTL is from commit 730180a and the flow from 9cb4302, and the figures are from the runs named
(runs/README.rst). Coverage and mutants are from `make test` on the tree of commit 730180a.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, tile | 1.111 ns at SS | placed -31.3 ps (placement target -56 ps); after the clock tree -85.5 ps setup, -29.8 ps hold | r04, r05 | open |
| clock, top | 1.111 ns at SS | placed -22.9 ps; after the clock tree -312 ps setup in `clk`, -298 ps hold | r06 | open |
| node latency at the tile ports | 16 cycles | 14 | tile bench `test=latency` | met |
| triangle latency at the tile ports | 32 cycles | 32 | tile bench `test=latency` | met, no margin |
| sustained rate, 24-cycle L1 | 0.5 triangle tests a cycle | 0.614 | top bench `test=workload` | met |
| bit-exact hits against the model | every case | every case | both benches, all runs | met |
| coverage, lines and branches | 90% | tile 97.7% and 96.2%, top 99.6% and 99.0% | `make test` | met |
| mutants caught, all and control | 85% and 70% | tile 96.7% and 75%, top 90% and 90% | `make test` | met |
| tile cells (synthesis cap 81,000) | 54,000 planned | 75,749 | r04 | under the cap, over the plan |
| top cells (synthesis cap 48,000) | 32,000 planned | 28,430 | r06 | met |
| tile outline | 5:3 at 58% | 187.9 x 112.9 um; 55% placed, 60% after the clock tree | r04, r05 | met at placement |
| top outline, channels | 3:1, channels at most 12 um | 1,204.8 x 401.8 um, channels 11.664 um | r06 | met |
| scan chains | tile 8, top 16 | tile 8; top 12 through the tiles, 3 `clk`, 1 `csr_clk` | r04, r06 | top shift simulated on the placed top |
| SLVT share | at most 35% | placed: tile 5.0%, top 9.1% of cells | `make design-figures` on r04, r06 | met at placement |
| register fanout on near-critical paths | 16 | placed tile: 4 registers at 17 or 18 | `make design-figures` on r04 | open |
| static IR drop | tile 1.0%, top 2.0% | not run | | open |
| routing, DRC, LVS, shift timing | sign-off | tile in detailed routing, top at global route; not measured | r05, r06 | open |

The design is not signed off. `signoff run` has passed lock, design, bench, coverage and mutants at both
levels, and the early checks on the placed tile and the top's netlist. Detailed routing of the tile had
started and the top was globally routed when these figures were taken. There is no GDS and no full sign-off
run yet.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the reference model and
its cases, the RTL of both levels at full size, both testbenches with every run passing, the latency bounds,
the sustained rate, constraints for `func` and `shift`, the flow through detailed placement at both levels
with the placed-timing target met at the tile, the clock tree stages of both levels, and the project's own
checks (scan shift through every chain, the four-state reset simulation, flat timing, design figures).

Open:
- Setup and hold at 900 MHz after the clock tree at both levels (runs r05 and r06). The tile's tree has about
  400 ps of insertion, and the top's about 1.1 ns, so OCV on the unshared part costs both setup and hold.
- Routing, GDS, views from the routed tile, and the full sign-off run at both levels. `make signoff` has not
  been run from a clean checkout.
- RTL freeze is not declared.
- The tile is 75,749 cells against 27,000 estimated, so the array is about 937,000 cells against 340,000
  (doc/plan.rst, Cell count, gives the reason). `N_TILES` stays at 12.
- The top's pass-through registers are not fenced to the edges (review finding S4): `tex_in` into
  `u_pass_west` misses by 312 ps after the clock tree.
- `ray_ready` rises at edge R + 15 in both the RTL bench and the gate-level reset run, against R + C + 10 =
  R + 16 in doc/interface.rst. The bench prints the figure but does not check it.
- The items in signoff/pending.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (read in place, never copied).

## Use

| command | does |
|---|---|
| `make test` | the CI test: cases regenerated and compared, benches and mutants at both levels, the tile through placement, early checks, floorplan and scan check |
| `make cases` | regenerates tests/cases from the model |
| `make rtu_tile-place`, `make rtu_top-place` | synthesis, floorplan, power grid and placement of a level |
| `make rtu_tile-cts`, `-route`, `-eco`, `-final`, `-gds` (likewise `rtu_top`) | the later stages of a level, each from the one before |
| `make rtu_tile-views` | the tile's LEF and one Liberty view a corner, from `ABSTRACT_STAGE` (default `6_final`) |
| `make check-floorplan` | holds the placed tile to its floorplan and scan targets |
| `make scan-shift`, `make reset-sim` | scan shift through every chain and the four-state reset simulation, on the netlists of `GATE_STAGE` |
| `make flat-timing`, `make design-figures` | flat timing across the hierarchy, and utilization, Vt mix, register fanout and pin sides, at `FIGURES_STAGE` |
| `signoff run signoff/rtu_tile.toml` | sign-off of the tile (likewise `rtu_top`) |
| `make signoff` | both levels to GDS from the checkout, then the sign-off command and the own checks (hours; not yet run through) |

Build results go to `build/`, which may be a link to a cache folder.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbenches; `model/` the reference model;
  `tests/cases/` cases generated by `model/gen_cases.py`.
- `constraints/` SDC by level and mode; `flow/` the flow, one script a stage; `scripts/` the project's own
  checks and the layout picture.
- `signoff/` sign-off configurations and locked limits; `designs/` and `design.json` the design descriptions.
- `doc/` the specification and integration notes; `runs/` the run records.
