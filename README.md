# Digby-RTU

Digby-RTU is the ray traversal and intersection array of a GPU shader cluster's ray-tracing core, on ASAP7
at 900 MHz at the slow corner (SS, 0.63 V, 100 C). `rtu_top` takes rays from the cluster scheduler, computes
each ray's setup, dispatches it to one of twelve identical `rtu_tile` blocks, arbitrates their fetches onto
the cluster's L1 and returns one closest hit per ray. Each tile holds four rays with a four-entry short
stack and a restart trail, a node tester for four-wide nodes and a watertight triangle tester for
compressed shared-vertex leaves. There are no macros. The specification is in doc/.

![Routed top: two rows of six tiles around the spine](runs/r15_top_route.png)

*Routed top, run r15 (tiles grey, registers of the spine coloured by unit, pass-through fences at both ends).*

## Targets and results

RTL is frozen at commit 730180a (doc/plan.rst, RTL freeze). The routed figures of both levels are from run
r15 (runs/r15_clean_signoff.rst), `make THREADS=10 signoff` from a clean checkout of commit 5589201, whose
flow this commit keeps. The run of each figure is named (runs/README.rst). Coverage, mutants, the tile
latencies and the sustained rate are from `signoff run signoff/LEVEL.toml -j 3 --only
design,bench,coverage,mutants` at both levels on commit 699d77a, which holds the RTL changed after r15
(doc/plan.rst, RTL freeze) and the top bench's checks of the first transfers after every reset.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, tile | 1.111 ns at SS | routed and repaired in the ECO stage: setup -98.3 ps (1,120 endpoints), hold met (sign-off) | r15 | open |
| clock, top | 1.111 ns at SS | routed, no repair after routing: setup -123.0 ps (`u_pass_west` to `u_pass_east`, 174 endpoints), hold -48.9 ps at FF and -56.4 ps at SS on input ports (sign-off) | r15 | open |
| node latency at the tile ports | 16 cycles | 15 | tile bench `test=latency`, commit 699d77a | met |
| triangle latency at the tile ports | 32 cycles | 32 | tile bench `test=latency`, commit 699d77a | met, no margin |
| sustained rate, 24-cycle L1 | 0.5 triangle tests a cycle | 0.610 over 9,939 cycles | top bench `test=workload`, commit 699d77a | met |
| bit-exact hits against the model | every case | every case | both benches, all runs | met |
| coverage, lines and branches | 90% | tile 97.7% and 96.2%, top 99.5% and 98.9% | sign-off `coverage`, commit 699d77a | met |
| mutants caught, all and control | 85% and 70% | tile 96.7% (29 of 30) and 90% (18 of 20), top 93.3% (28 of 30) and 90% (18 of 20) | sign-off `mutants`, commit 699d77a | met |
| tile cells (synthesis cap 81,000) | 54,000 planned | 74,746 synthesized (sign-off count) | r15 | under the cap, over the plan |
| top cells (synthesis cap 48,000) | 32,000 planned | 28,172 (sign-off count) | r15 | met |
| tile outline, utilization | 5:3 at 58% | 188.784 x 113.940 um die; 57% routed | r15 | met |
| top outline, channels | 3:1, channels at most 12 um | 1,204.848 x 401.760 um die, channels 11.664 um; 55% routed | r15 | met |
| scan chains | tile 8, top 16 | shift simulation passes on all 8 routed tile chains and all 16 routed top chains, 12 through the tiles | r15 (`make scan-shift`) | met |
| SLVT share | at most 35% | routed: tile 10.8%, top 7.2% of cells | r15 (`make design-figures`) | met |
| register fanout on near-critical paths | 16 | routed tile: 4 registers with 17 to 20 loads; top at most 6 | r15 (`make design-figures`) | tile open, top met |
| slew | 320 ps | tile 153 pins over at SS (worst 375 ps), top 293 (worst 611 ps) | r15 | open |
| static IR drop | tile 1.0%, top 2.0% | tile 0.21% at the workload power of 17.44 mW; top 2.68% on VDD and 2.32% on VSS at 245.6 mW, from the bump pattern of `signoff/rtu_top.power.toml` | r15 | tile met, top open |
| routing, LVS, DRC | clean | tile: 0 router violations, sign-off routing, LVS and DRC pass; top: 0 router violations, sign-off routing, LVS and DRC pass | r15 | met |
| flat timing | 0 ps | setup -206.7 ps at slow, hold -48.1 ps at slow and -33.8 ps at fast | r15 (`make flat-timing`) | open |
| RTL against netlist | every point | sign-off `rtl` check: tile passes on the placed tile of the new RTL (211 outputs, 11,578 registers, 0 differences), top on its synthesized netlist | r16 | met before routing |

The project's own checks ran on r15's routed netlists at the end of `make signoff`. Scan shift passed
through all 8 tile chains (11,527 flops) and all 16 top chains, 12 of them through the tiles, and the
four-state reset simulation passed at both levels with data inputs at 0 and at X. Flat timing, with the
twelve tiles flat and each with its SPEF, read setup -206.7 ps at slow on the path from `g_dispatch[2]` into
tile 11, whose capture clock arrives 133 ps before the launch clock, and hold -48.1 ps at slow and
-33.8 ps at fast. Design figures failed on register fanout, since the repaired tile has four near-critical
registers with 17 to 20 loads (`leaf_path.launch`, `leaf_path.axes_pick[1]`, `[3]`, `[7]`).

The design is not signed off. The tile's whole `signoff run` in r15 ended `SIGNOFF OPEN` with 23 checks
passed and rtl, slack and electrical open, every miss listed in signoff/pending. The top's whole run, the first
to finish on this machine, took 2 h 6 min and ended `SIGNOFF FAIL` on its IR drop (2.68% against 2%) and on
three pending rows that no longer failed (macros, routing, LVS), which are gone now. Its DRC, LVS, routing,
crossings and constraints checks pass, and slack, slew, clocks, levels and rtl stay open.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL of both levels at full size (frozen),
both testbenches with every run passing, the latency bounds, the sustained rate, constraints for `func` and
`shift`, the whole flow from synthesis to GDS and hand-off views at both levels (`make handoff`), `make
signoff` from a clean checkout through both levels' sign-off runs (r15), the tile's and the top's clock
trees, the pass-through fences, clean routes at both levels, timing repair on the routed tile, the register
port's crossings, and the project's own checks (scan shift through every chain, the four-state reset
simulation, flat timing, design figures, the RTL-against-netlist proof of the tile).

Open:
- Timing at 900 MHz after routing at both levels. The tile's ECO repair took it from -130.1 to -98.3 ps.
  The top's worst paths cross the die between the two pass-through registers, whose capture clock arrives
  123 ps before the launch clock: the column taps at the two ends need balancing against each other. The
  top's ECO stage repairs nothing yet (`rtu_top_ECO_REPAIR` 0), so its input-port hold misses stand.
- Slew after routing at both levels. `repair_design` on the routed database stops with `RSZ-0074`
  (run r14).
- The top's IR drop (2.68% on VDD against 2%) from the bump pattern of `signoff/rtu_top.power.toml`.
- The top's clock port skew (74.2 ps against 55.6 ps on one register) and one clock pin at 61.2 ps
  against 60 ps at TT.
- Register fanout on the repaired tile's near-critical paths (four registers over 16 loads), and flat
  timing across the hierarchy (-206.7 ps at the tiles' ports, the dispatch stage to the far tile).
- The `rtl` check at both levels failed in r15, on constant request bits and a duplicate register that
  synthesis merged in the tile, and on constant bits in unreset dispatch registers at the top. The RTL no
  longer holds any of them. The tile's check passes on the placed tile of the new RTL (run r16), the top's on
  its synthesized netlist; neither has been run on a routed database since.
- The tile is 74,746 cells against 27,000 estimated (doc/plan.rst, Cell count). `N_TILES` stays at 12.
- The top bench holds every port to the first transfer after each reset that doc/interface.rst gives
  (First transfer after a reset), and every one of its runs passes at commit 699d77a. The gate-level reset
  run holds `ray_ready` to edge R + C + 9 = R + 15 too. It passed on the placed top and tile of r15
  (`make reset-sim` with `rtu_top_GATE_DB` and `rtu_tile_GATE_DB` set to r15's `4_place.odb`), and it has
  not been run on a database of the present RTL, which has not been placed.
- Scan chain 13 of r15's routed top holds 67 `csr_clk` flops of the register port between `clk` flops, with no
  lockup latch, because `flow/scan.tcl` took every `csr_clk` flop whose name has a bus index for a `clk`
  flop. The stitch now compares unescaped names and stops on a flop of no clock; the top has not been
  placed again since. `make handoff` traces the chains (doc/integration.rst, Scan).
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
| `make rtu_tile-cts`, `-groute`, `-route`, `-eco`, `-final`, `-gds` (likewise `rtu_top`) | the later stages of a level, each from the one before; `ROUTE_END_ITER` caps the detailed router, `rtu_tile_ECO_REPAIR=1` (likewise `rtu_top_`, both 0 by default) adds timing repair to the ECO stage's sweep and fill, `rtu_top_GRT_RESISTANCE_AWARE` sets resistance-aware global routing |
| `make rtu_tile-views` | the tile's LEF and one Liberty view a corner, from `ABSTRACT_STAGE` (default `6_final`) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for `func` and `shift`, and the scan chains (STIL and a table), then a check that fails on any view missing, empty or not of its kind (doc/integration.rst, Views) |
| `make handoff-bad` | the same check on a copy of the hand-off with one view removed and one emptied, which passes only if the check fails on both |
| `make PIN_TABLE_RUN=rNN pin-tables` | regenerates the pin tables of the integration notes (doc/pins.rst) from the abstracts |
| `make check-floorplan`, `make check-floorplan-top` | hold the placed tile, and the top at `CHECK_TOP_STAGE` (default `4_place`), to their floorplan and scan targets; `check-floorplan-bad` and `check-floorplan-top-bad` show the checks failing on bad inputs |
| `make scan-shift`, `make reset-sim` | scan shift through every chain and the four-state reset simulation, on the netlists of `GATE_STAGE` |
| `make flat-timing`, `make design-figures` | flat timing across the hierarchy, and utilization, Vt mix, register fanout and pin sides, at `FIGURES_STAGE` |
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
