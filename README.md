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
flow this commit keeps. The run of each figure is named (runs/README.rst). Coverage and mutants are from
`make test`, with RTL and benches unchanged since commit 730180a.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, tile | 1.111 ns at SS | routed and repaired in the ECO stage: setup -98.3 ps (1,120 endpoints), hold met (sign-off) | r15 | open |
| clock, top | 1.111 ns at SS | routed, no repair after routing: setup -123.0 ps (`u_pass_west` to `u_pass_east`, 174 endpoints), hold -48.9 ps at FF and -56.4 ps at SS on input ports (sign-off) | r15 | open |
| node latency at the tile ports | 16 cycles | 14 | tile bench `test=latency` | met |
| triangle latency at the tile ports | 32 cycles | 32 | tile bench `test=latency` | met, no margin |
| sustained rate, 24-cycle L1 | 0.5 triangle tests a cycle | 0.614 | top bench `test=workload` | met |
| bit-exact hits against the model | every case | every case | both benches, all runs | met |
| coverage, lines and branches | 90% | tile 97.7% and 96.2%, top 99.6% and 99.0% | `make test` | met |
| mutants caught, all and control | 85% and 70% | tile 96.7% and 75%, top 90% and 90% | `make test` | met |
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
| RTL against netlist | every point | tile: `scripts/rtl_miter.sh` proves 11,811 points of the final netlist | r15 | met |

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
- The `rtl` check at both levels: the tile's merged register is a `tool:` row, and `make rtl-miter` stands
  in for it (see below). The constant request bits and the top's unread dispatch field are listed with their
  causes.
- The tile is 74,746 cells against 27,000 estimated (doc/plan.rst, Cell count). `N_TILES` stays at 12.
- `ray_ready` rises at edge R + 15 in both the RTL bench and the gate-level reset run, against R + C + 10 =
  R + 16 in doc/interface.rst. The bench prints the figure but does not check it.
- The items in signoff/pending.

The sign-off's `rtl` check does not pair `fetch.select_hot_q[1]` with `fetch.select_q`, into which
synthesis merged it, and so reports the 513 registers that read it. `make rtl-miter` proves the tile's
netlist against its RTL with that pairing and the other merges, renames, constants and one-hot codes of
synthesis listed in scripts/rtl_miter.pairs, and `make rtl-miter-bad` shows it failing on a netlist with one
gate changed. Both run in CI on the synthesized netlist. Each pairing is proved to hold from one cycle to
the next, not from reset, so the proof assumes matching start states.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (read in place, never copied).

## Use

| command | does |
|---|---|
| `make test` | the CI test: cases regenerated and compared, benches and mutants at both levels, the tile through placement, early checks, floorplan and scan check, and the RTL-against-netlist proof on the synthesized tile |
| `make cases` | regenerates tests/cases from the model |
| `make rtu_tile-place`, `make rtu_top-place` | synthesis, floorplan, power grid and placement of a level; `rtu_tile_PLACE_SETUP_MARGIN` and `rtu_tile_CTS_SETUP_MARGIN` set the setup margins of placement and the tree, `rtu_tile_CLONE_WINDOW` the cloning window and `rtu_tile_WIRE_RC` the wire estimates before routing (likewise `rtu_top_`) |
| `make rtu_tile-cts`, `-groute`, `-route`, `-eco`, `-final`, `-gds` (likewise `rtu_top`) | the later stages of a level, each from the one before; `ROUTE_END_ITER` caps the detailed router, `rtu_tile_ECO_REPAIR=1` (likewise `rtu_top_`, both 0 by default) adds timing repair to the ECO stage's sweep and fill, `rtu_top_GRT_RESISTANCE_AWARE` sets resistance-aware global routing |
| `make rtu_tile-views` | the tile's LEF and one Liberty view a corner, from `ABSTRACT_STAGE` (default `6_final`) |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF and Liberty of both levels |
| `make check-floorplan` | holds the placed tile to its floorplan and scan targets |
| `make scan-shift`, `make reset-sim` | scan shift through every chain and the four-state reset simulation, on the netlists of `GATE_STAGE` |
| `make rtl-miter`, `make rtl-miter-bad` | the tile's netlist at `MITER_STAGE` proved against its RTL, and the same check on a changed netlist |
| `make flat-timing`, `make design-figures` | flat timing across the hierarchy, and utilization, Vt mix, register fanout and pin sides, at `FIGURES_STAGE` |
| `signoff run signoff/rtu_tile.toml` | sign-off of the tile (likewise `rtu_top`) |
| `make signoff` | both levels to GDS and their hand-off views from the checkout, then the sign-off command and the own checks (about five hours at `THREADS=10`, run r15) |

Build results go to `build/`, which may be a link to a cache folder.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbenches; `model/` the reference model;
  `tests/cases/` cases generated by `model/gen_cases.py`.
- `constraints/` SDC by level and mode; `flow/` the flow, one script a stage; `scripts/` the project's own
  checks and the layout picture.
- `signoff/` sign-off configurations and locked limits; `designs/` and `design.json` the design descriptions.
- `doc/` the specification and integration notes; `runs/` the run records.
