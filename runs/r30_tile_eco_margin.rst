r30: the ECO of r28's tile again, with a setup margin of 25 ps
===============================================================

We copied r28's tile databases up to the routed stage into a build folder of its own and ran the ECO,
final, GDS and view stages at commit 01fff5a (``make THREADS=6 -o build/rtu_tile/6_route.odb
rtu_tile-gds rtu_tile-views``), whose ECO repairs the tile's setup to 25 ps (``rtu_tile_ECO_SETUP_MARGIN``)
and then routes every net again, and then the tile's whole ``signoff run signoff/rtu_tile.toml -j 4``. The
ECO took 42 minutes (31.6 in the reroute), the sign-off run 29 minutes.

::

    routed:        worst slack max -40.3     worst slack min -2.8      (r28's route)
    ECO repair:    final | 0 | 691 | 5 | 0 | 1 | +0.0% | 12.085 | ... 15 | leaf_path.u_fm1.sum_s1[29]
    ECO hold:      final | 0 | 73 | 0 | +0.1% | 5.010 | 0.000 | leaf_origin[88]
    eco: 665 Vt swaps
    eco: 92 new or resized cells
    eco: 80873 nets to route again
    ECO reroute: 32,402, 6,347, 5,300, 265, 5, 5, 1, 1, 0 violations, no DRT-1231
    final:         worst slack max 12.2      tns max 0.0      worst slack min 4.2

The repair stopped at +12.1 ps with 15 endpoints under the 25 ps margin (665 Vt swaps against 171 in r28).
After every net was routed again the flow read +12.2 ps, where r28 lost 21.4 ps in the same reroute: the
reroute's change to the worst path is not systematic, so the margin covers its spread and not a bias.

::

    SIGNOFF FAIL rtu_tile (not signed off): 20 passed; failed: routing, drc, lvs, slack, goals, record;
    open: rtl; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

    setup_slack_func_SS_ns 0.012207    setup_slack_func_TT_ns 0.133096    setup_slack_func_FF_ns 0.188447
    hold_slack_func_FF_ns 0.004214     hold_slack_func_TT_ns 0.010462     hold_slack_func_SS_ns 0.011977
    clock_slew_ps 53.564               ir_drop_pct 0.330                  power_mw 17.20
    fail die_area_um2: 21760 (at most 21600)

Timing is met at every corner in both modes: setup +12.2 ps at SS, hold +4.2 ps at FF. Slew, capacitance,
clock pins (53.6 ps at TT against 60), IR drop (0.33% against the tile's 1.0%), power (17.2 mW), routing,
DRC and LVS pass; ``routing``, ``drc``, ``lvs`` and ``slack`` fail only on the rows that the pending list of
this commit still carried for r23's short and r28's setup, which now match nothing. ``rtl`` is open under its
``tool:`` row (run r29). ``record`` fails since the run was not started with ``--record``.

The outline is r28's (die 21,760 um²), so ``goals`` fails here as in r28; the flow now holds the core at the
outline of the RTL freeze (``TILE_CORE_UM``), which run r32 places and routes. The ``routing``, ``drc``,
``lvs`` and ``slack`` rows of the pending list that this commit carried match nothing and fail as stale.

Not run: the project's own checks on this tile, and the top on its views.
