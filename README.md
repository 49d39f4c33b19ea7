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

RTL is frozen at commit 730180a (doc/plan.rst, RTL freeze). The routed figures are from the flow of commit
b711e63 and the sign-off runs recorded in runs/r09_tile_route.rst and runs/r10_top_route.rst; the run of each
figure is named (runs/README.rst). Coverage and mutants are from `make test`, with RTL and benches unchanged
since commit 730180a.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock, tile | 1.111 ns at SS | routed, no repair after routing: setup -240.7 ps, hold -60.8 ps (r05's tree); tree of r08 before routing: -68.7 ps, hold +3.0 ps | r09, r08 | open |
| clock, top | 1.111 ns at SS | routed, no repair after routing: setup -230.6 ps (`u_pass_west` to `u_pass_east`), hold -52.5 ps at FF; after the tree -19.5 ps, hold -82.0 ps | r10, r07 | open |
| node latency at the tile ports | 16 cycles | 14 | tile bench `test=latency` | met |
| triangle latency at the tile ports | 32 cycles | 32 | tile bench `test=latency` | met, no margin |
| sustained rate, 24-cycle L1 | 0.5 triangle tests a cycle | 0.614 | top bench `test=workload` | met |
| bit-exact hits against the model | every case | every case | both benches, all runs | met |
| coverage, lines and branches | 90% | tile 97.7% and 96.2%, top 99.6% and 99.0% | `make test` | met |
| mutants caught, all and control | 85% and 70% | tile 96.7% and 75%, top 90% and 90% | `make test` | met |
| tile cells (synthesis cap 81,000) | 54,000 planned | 74,746 synthesized (sign-off count) | r09 | under the cap, over the plan |
| top cells (synthesis cap 48,000) | 32,000 planned | 28,430 | r06 | met |
| tile outline, utilization | 5:3 at 58% | 188.784 x 113.940 um die; 60.0% routed | r09 | met |
| top outline, channels | 3:1, channels at most 12 um | 1,204.848 x 401.760 um die, channels 11.664 um | r07 | met |
| scan chains | tile 8, top 16 | shift simulation passes on all 8 routed tile chains and all 16 routed top chains (12 through the tiles) | r09, r10 | met |
| SLVT share | at most 35% | routed: tile 7.0%, top 6.9% of cells | `make design-figures` on r09, r10 | met |
| register fanout on near-critical paths | 16 | routed tile: at most 3 loads | `make design-figures` on r09 | met |
| static IR drop | tile 1.0%, top 2.0% | tile 0.22% at the workload power of 17.68 mW; top not measured yet | r09 | tile met, top open |
| routing and DRC | clean | tile: 24,818 router violations after a route capped at 3 iterations; top: 6 | r09, r10 | open |

The design is not signed off. The tile's whole `signoff run` ends in FAIL (routing, DRC, LVS, parasitics,
electrical, clocks, RTL comparison and record fail, slack is open), every miss listed in signoff/pending. Both
whole runs of the top were killed by the kernel for memory after the corners check (the run's own process at
44 and 47 GB on this 47 GB machine), so its routing, LVS and DRC checks never reported. These stand open in
signoff/pending as `tool:` rows, with the router's own count of 6 violations in their place, and the checks
that finished are in runs/r10_top_route.rst.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL of both levels at full size (frozen),
both testbenches with every run passing, the latency bounds, the sustained rate, constraints for `func` and
`shift`, the whole flow from synthesis to GDS and hand-off views at both levels (`make handoff`), the tile's
and the top's clock trees, the pass-through fences, and the project's own checks (scan shift through every
chain, the four-state reset simulation, flat timing, design figures), of which scan shift, reset simulation and
design figures pass on the routed netlists of both levels.

Open:
- The tile does not route clean at 60% utilization on M2 to M6. Its route was capped at 3 iterations so that
  every later check has a figure (run r09).
- Timing at 900 MHz after routing at both levels. No timing repair ran after routing, and the routed tile has
  r05's tree, not r08's.
- The register port loads its hold registers with `csr_req` as the enable ahead of its synchronizer, which the
  crossing check rejects. The fix is an RTL change after freeze.
- The top's IR drop is measured only from the bump pattern of `signoff/rtu_top.power.toml`, generated by
  `scripts/power_sources.tcl`, which the repeated run is the first to use.
- `make signoff` has not been run from a clean checkout; the routed databases of r09 and r10 come from stages
  rerun one by one with `make -o` (the records say which).
- The tile is 74,746 cells against 27,000 estimated (doc/plan.rst, Cell count). `N_TILES` stays at 12.
- `ray_ready` rises at edge R + 15 in both the RTL bench and the gate-level reset run, against R + C + 10 =
  R + 16 in doc/interface.rst. The bench prints the figure but does not check it.
- `signoff run` cannot finish the top on this machine (memory, above).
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
| `make rtu_tile-cts`, `-groute`, `-route`, `-eco`, `-final`, `-gds` (likewise `rtu_top`) | the later stages of a level, each from the one before; `ROUTE_END_ITER` caps the detailed router, `ECO_REPAIR=0` leaves the ECO stage to the sweep and fill |
| `make rtu_tile-views` | the tile's LEF and one Liberty view a corner, from `ABSTRACT_STAGE` (default `6_final`) |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF and Liberty of both levels |
| `make check-floorplan` | holds the placed tile to its floorplan and scan targets |
| `make scan-shift`, `make reset-sim` | scan shift through every chain and the four-state reset simulation, on the netlists of `GATE_STAGE` |
| `make flat-timing`, `make design-figures` | flat timing across the hierarchy, and utilization, Vt mix, register fanout and pin sides, at `FIGURES_STAGE` |
| `signoff run signoff/rtu_tile.toml` | sign-off of the tile (likewise `rtu_top`) |
| `make signoff` | both levels to GDS and their hand-off views from the checkout, then the sign-off command and the own checks (hours; not yet run through) |

Build results go to `build/`, which may be a link to a cache folder.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbenches; `model/` the reference model;
  `tests/cases/` cases generated by `model/gen_cases.py`.
- `constraints/` SDC by level and mode; `flow/` the flow, one script a stage; `scripts/` the project's own
  checks and the layout picture.
- `signoff/` sign-off configurations and locked limits; `designs/` and `design.json` the design descriptions.
- `doc/` the specification and integration notes; `runs/` the run records.
