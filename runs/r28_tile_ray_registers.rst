r28: the tile with registered leaf ray operands, routed, repaired and signed off
================================================================================

We ran ``make THREADS=5 rtu_tile-gds rtu_tile-views`` at commit 94f6f3d, whose RTL loads the leaf path's ray
operands (origin and the three shears, 192 bits) into registers from the started leaf's slot in the start
cycle (doc/plan.rst, RTL freeze), and then the tile's whole ``signoff run signoff/rtu_tile.toml -j 4``. The
ECO stage repairs setup to 5 ps and hold to 5 ps (``rtu_tile_ECO_REPAIR=1``) and routes every net again
from its guides (``rtu_tile_ECO_REROUTE=all``). The flow took 2 hours at 5 threads beside other runs
(synthesis 10:55, placed 11:11, tree 11:15, global route 11:17, routed 12:01, ECO 12:50, views 12:54), the
sign-off run 26 minutes.

::

    cloning: 252 registers, 410 copies, worst slack -63.0, limit 381.4
    placement:     worst slack max 19.6
    tree:          worst slack max 30.6      tns max 0.0        worst slack min 4.6
    global route:  worst slack max -16.1     tns max -414.8     worst slack min -0.5
    groute: 0 pins over the slew limit
    route: 32,227, 6,290, 5,157, 304, 30, 1, 1, 0 violations
    routed:        worst slack max -40.3     tns max -2059.9    worst slack min -2.8
    ECO repair:    final | 0 | 180 | 0 | 0 | 0 | +0.0% | 6.239 | ... hit_output.data_n_q[37]
    ECO hold:      final | 0 | 73 | 0 | +0.1% | 5.010 | 0.000 | leaf_origin[88]
    eco: 171 Vt swaps
    eco: 80 new or resized cells
    eco: 80868 nets to route again
    ECO reroute: 32,128, 6,269, 5,151, 240, 2, 2, 0 violations (38 minutes), no DRT-1231
    final:         worst slack max -15.2     tns max -45.1      worst slack min 4.3

    SIGNOFF FAIL rtu_tile (not signed off): 20 passed; failed: routing, drc, lvs, goals, record;
    open: rtl, slack

.. list-table::
   :header-rows: 1

   * - stage
     - r23 (old RTL)
     - r26 (registered select)
     - r28 (operand registers)
   * - placed setup
     - -25.7 ps
     - +12.2 ps
     - +19.6 ps
   * - tree setup, hold
     - -38.8 ps, +4.6 ps
     - +17.4 ps, +4.8 ps
     - +30.6 ps, +4.6 ps
   * - global route setup, TNS
     - -70.4 ps, -11.0 ns
     - -54.2 ps, -3.83 ns
     - -16.1 ps, -0.41 ns
   * - routed setup, TNS
     - -79.5 ps, -11.47 ns
     - -64.8 ps, -6.08 ns
     - -40.3 ps, -2.06 ns
   * - after the ECO
     - no ECO
     - +3.7 ps before its reroute; stopped
     - +6.2 ps before its reroute, -15.2 ps after
   * - sign-off setup at SS, hold
     - -79.5 ps (537 endpoints), -1.5 ps
     - not run
     - -15.2 ps (15 of 24,327 endpoints, 45 ps in all), met
   * - cell area (routed)
     - 12,118 um², 57%
     - 12,169 um² (global route)
     - 12,053 um², 56%

What the sign-off run found:

- Setup -15.2 ps at SS on 15 endpoints, ``leaf_path.cross_second_select[0]`` into
  ``leaf_path.u_cross.small_s1[4]``. The select register is an SDFHx1 (RVT) whose output takes 112 ps into
  a BUFx24 (``place9856``) that drives the 63-bit select of the cross-product operands, and the mux cell
  behind it 100 ps (flow report of the final stage). Hold, slew, capacitance,
  clock pins and IR drop pass at every corner.
- The ECO's repair ended at +6.2 ps on its estimate (the routed SPEF for kept nets, global routes for the
  changed ones), and routing every net again took 21.4 ps of it back. The flow now repairs the tile's ECO to
  a margin of 25 ps (``rtu_tile_ECO_SETUP_MARGIN``), run r30.
- ``routing``, ``drc`` and ``lvs`` fail only on their pending rows, which no longer match anything: r23's
  short is gone, so the rows go.
- ``rtl`` is open under its ``tool:`` row (run r29).
- ``goals``: ``die_area_um2: 21760 (at most 21600)``. The operand registers add 0.6% of cell area (10,344
  against 10,285 um² before scan), and the floorplan's computed outline crossed a row pair (core 189.216 x
  113.400 um against 187.920 x 112.860). The flow now holds the tile's core at the outline of the RTL freeze
  (``TILE_CORE_UM``); a floorplan of this netlist there plans 52.8% utilization. Not yet placed or routed.
- ``record`` fails because this run was not started with ``--record`` (node latency 15, setup and endpoint
  count differ from r15's runs/signoff.csv).
- Bench, coverage, mutants, equivalence, gate-level simulation, crossings, clocks, power and IR pass.

Not run: the project's own checks on this tile (scan shift, reset simulation, design figures), and the top
on these views (run r31 started on them).
