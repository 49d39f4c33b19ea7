# Digby-RTU

Digby-RTU is the ray traversal and intersection array of a GPU shader cluster's ray-tracing core, on ASAP7
at 900 MHz at the slow corner (SS, 0.63 V, 100 C). `rtu_top` takes rays from the cluster scheduler, computes
each ray's setup, dispatches it to one of twelve identical `rtu_tile` blocks, arbitrates their fetches onto
the cluster's L1 and returns one closest hit per ray. Each tile holds four rays with a four-entry short
stack and a restart trail, a node tester for four-wide nodes and a watertight triangle tester for
compressed shared-vertex leaves. There are no macros. The specification is in doc/.

![Routed top: two rows of six tiles around the spine](runs/r10_top_route.png)

*Routed top, run r10 (tiles grey, registers of the spine coloured by unit, pass-through fences at both ends).*

## Targets and results

RTL is frozen at commit 730180a (doc/plan.rst, RTL freeze). The tile's routed figures are from run r11
(runs/r11_tile_route.rst), made with the flow of the commit that adds that record. The top's routed figures
are from run r10 (runs/r10_top_route.rst), made with the flow of commit b711e63 and the earlier tile of run
r09, and the top has not yet been placed again on the tile of r11. The run of each figure is named
(runs/README.rst). Coverage and mutants are from `make test`, with RTL and benches unchanged since commit
730180a.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, tile | 1.111 ns at SS | routed, no repair after routing: setup -130.1 ps, hold -3.2 ps at FF (sign-off); after the tree -79.9 ps, hold +5.0 ps | r11 | open |
| clock, top | 1.111 ns at SS | routed, no repair after routing: setup -230.6 ps (`u_pass_west` to `u_pass_east`), hold -52.5 ps at FF; after the tree -19.5 ps, hold -82.0 ps | r10, r07 | open |
| node latency at the tile ports | 16 cycles | 14 | tile bench `test=latency` | met |
| triangle latency at the tile ports | 32 cycles | 32 | tile bench `test=latency` | met, no margin |
| sustained rate, 24-cycle L1 | 0.5 triangle tests a cycle | 0.614 | top bench `test=workload` | met |
| bit-exact hits against the model | every case | every case | both benches, all runs | met |
| coverage, lines and branches | 90% | tile 97.7% and 96.2%, top 99.6% and 99.0% | `make test` | met |
| mutants caught, all and control | 85% and 70% | tile 96.7% and 75%, top 90% and 90% | `make test` | met |
| tile cells (synthesis cap 81,000) | 54,000 planned | 74,746 synthesized (sign-off count), 82,651 after global route | r11 | under the cap, over the plan |
| top cells (synthesis cap 48,000) | 32,000 planned | 28,430 | r06 | met |
| tile outline, utilization | 5:3 at 58% | 188.784 x 113.940 um die; 57% routed | r11 | met |
| top outline, channels | 3:1, channels at most 12 um | 1,204.848 x 401.760 um die, channels 11.664 um | r07 | met |
| scan chains | tile 8, top 16 | shift simulation passes on all 8 routed tile chains (r11) and all 16 routed top chains, 12 through the tiles (r10) | r11, r10 | met |
| SLVT share | at most 35% | routed: tile 8.6%, top 6.9% of cells | `make design-figures` on r11, r10 | met |
| register fanout on near-critical paths | 16 | routed tile: at most 13 loads | `make design-figures` on r11 | met |
| static IR drop | tile 1.0%, top 2.0% | tile 0.21% at the workload power of 17.35 mW; top not measured yet | r11 | tile met, top open |
| routing and DRC | clean | tile: 0 router violations, sign-off routing and LVS pass; top: 6 router violations | r11, r10 | tile routing met, top open |

The design is not signed off. The tile's whole `signoff run` of r11 passes routing, LVS, parasitics and
clocks, which failed in r09, and fails on slew and slack with no timing repair after routing, every miss
listed in signoff/pending. The clean run r13 repeated these tile figures exactly. Both whole
runs of the top were killed by the kernel for memory after the corners check (the run's own process at 44 and
47 GB on this 47 GB machine), so its routing, LVS and DRC checks never reported. These stand open in
signoff/pending, and the checks that finished are in runs/r10_top_route.rst. On r10's database the top's crossings, sdc, constrained and
exceptions checks pass with the configuration and constraints of this commit (`signoff run --only`).

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL of both levels at full size (frozen),
both testbenches with every run passing, the latency bounds, the sustained rate, constraints for `func` and
`shift`, the whole flow from synthesis to GDS and hand-off views at both levels (`make handoff`), the tile's
and the top's clock trees, the pass-through fences, the tile's clean route (r11), the register port's
crossings, and the project's own checks (scan shift through every chain, the four-state reset simulation,
flat timing, design figures), of which scan shift, reset simulation and design figures pass on the routed
netlists of both levels.

Open:
- Timing at 900 MHz after routing at both levels. The ECO stage now routes every net globally before
  repair, which mends `RSZ-0074`: on the routed tile of r11 it gave -98.3 ps setup and +0.1 ps hold in the
  flow's report (run r14), not yet signed off. Slew is not repaired after routing (`RSZ-0074` again with
  `repair_design`). The top keeps `ECO_REPAIR` at 0 until its repaired figure has been extracted.
- The top on the tile of r11: its routed figures are from r10, on the earlier tile, and its `macros` check
  fails on the older tile abstract. Run r12 took it through global route on the new tile with no overflow,
  but at -287.4 ps, with almost nothing on M7 (runs/r12_top_groute.rst).
- The top's IR drop is measured only from the bump pattern of `signoff/rtu_top.power.toml`, generated by
  `scripts/power_sources.tcl`, which the repeated run is the first to use.
- `make signoff` from a clean checkout (run r13, commit e48dd04) took the tile through its sign-off run and
  the top through detailed routing with 0 router violations, and stopped with the machine in the top's ECO
  stage, so the top's sign-off run and the own checks on the routed netlists did not run
  (runs/r13_clean_signoff.rst).
- The tile is 74,746 cells against 27,000 estimated (doc/plan.rst, Cell count). `N_TILES` stays at 12.
- `ray_ready` rises at edge R + 15 in both the RTL bench and the gate-level reset run, against R + C + 10 =
  R + 16 in doc/interface.rst. The bench prints the figure but does not check it.
- `signoff run` could not finish the top on this machine (memory, above). A retry of only its routing, LVS
  and DRC checks with signoff 1.6d stayed near 8 GB. Its routing check found the router's 6 markers, all at
  the west edge of `g_tile[0]`, and its DRC had not reported when these notes were written.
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
| `make rtu_tile-cts`, `-groute`, `-route`, `-eco`, `-final`, `-gds` (likewise `rtu_top`) | the later stages of a level, each from the one before; `ROUTE_END_ITER` caps the detailed router, `rtu_tile_ECO_REPAIR=0` (likewise `rtu_top_`) leaves the ECO stage to the sweep and fill, `rtu_top_GRT_RESISTANCE_AWARE` sets resistance-aware global routing |
| `make rtu_tile-views` | the tile's LEF and one Liberty view a corner, from `ABSTRACT_STAGE` (default `6_final`) |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF and Liberty of both levels |
| `make check-floorplan` | holds the placed tile to its floorplan and scan targets |
| `make scan-shift`, `make reset-sim` | scan shift through every chain and the four-state reset simulation, on the netlists of `GATE_STAGE` |
| `make flat-timing`, `make design-figures` | flat timing across the hierarchy, and utilization, Vt mix, register fanout and pin sides, at `FIGURES_STAGE` |
| `signoff run signoff/rtu_tile.toml` | sign-off of the tile (likewise `rtu_top`) |
| `make signoff` | both levels to GDS and their hand-off views from the checkout, then the sign-off command and the own checks (hours: run r13 had reached the top's ECO stage after 3 h 15 min at `THREADS=10`) |

Build results go to `build/`, which may be a link to a cache folder.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbenches; `model/` the reference model;
  `tests/cases/` cases generated by `model/gen_cases.py`.
- `constraints/` SDC by level and mode; `flow/` the flow, one script a stage; `scripts/` the project's own
  checks and the layout picture.
- `signoff/` sign-off configurations and locked limits; `designs/` and `design.json` the design descriptions.
- `doc/` the specification and integration notes; `runs/` the run records.
