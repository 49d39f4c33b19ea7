r32: the tile in the outline of the RTL freeze
===============================================

We ran ``make THREADS=6 rtu_tile-gds rtu_tile-views`` at commit e41af0f, the RTL of r28 with the tile's
core held at the outline of the RTL freeze (``TILE_CORE_UM``, 187.920 x 112.860 um), the ECO repair to a
setup margin of 25 ps and the reroute of every net, and then the tile's whole ``signoff run
signoff/rtu_tile.toml -j 8`` with signoff/pending of commit 9179acb. The flow took 2 h 12 min at 6
threads beside the top's sign-off (synthesis 14:04, placed 14:25, tree 14:35, global route 14:37, routed
15:26, ECO 16:15, final 16:16), the sign-off run 21 minutes.

::

    tile 187.920 x 112.860 um, planned utilization 0.528
    cloning: 242 registers, 408 copies, worst slack -94.1, limit 350.3
    placement:     worst slack max 8.8
    tree:          worst slack max 23.0      tns max 0.0        worst slack min 4.9
    global route:  worst slack max -61.0     tns max -3513.6    worst slack min 0.4
    route: 31,691, 6,265, 5,350, 315, 14, 0 violations
    routed:        worst slack max -81.4     tns max -5719.2    worst slack min -1.3
    ECO repair:    final | 0 | 643 | 4 | 0 | 1 | +0.0% | 22.913 | ... 6 | fetch.buffer_addr_q[0] ...
    ECO hold:      final | 0 | 83 | 0 | +0.1% | 5.038 | 0.000 | slot[2].ray_slot.origin_n_q[81]/SI
    eco: 627 Vt swaps
    eco: 101 new or resized cells
    eco: 80941 nets to route again
    ECO reroute: 32,573, 6,113, 5,014, 240, 9, 0 violations (36.5 minutes), no DRT-1231
    final:         worst slack max 18.9      tns max 0.0        worst slack min 3.6

.. list-table::
   :header-rows: 1

   * - stage
     - r28 (computed outline, core 189.216 x 113.400 um)
     - r32 (freeze outline, core 187.920 x 112.860 um)
   * - placed, tree setup
     - +19.6, +30.6 ps
     - +8.8, +23.0 ps
   * - global route, routed setup
     - -16.1, -40.3 ps
     - -61.0, -81.4 ps
   * - after the ECO (flow)
     - -15.2 ps (margin 5); +12.2 ps in r30 (margin 25)
     - +18.9 ps (margin 25)
   * - cell area, utilization
     - 12,053 um², 56%
     - 12,062 um², 57%

The outline is 1.2% smaller than r28's. Global route took 84 ps from the tree against 47 ps in r28, and the
ECO's repair recovered 104 ps of the routed -81.4 ps.

::

    PASS  slack        30 of 30 items passed, 234 s
    OPEN  rtl          4 of 5 items passed, 1238 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/*: nothing fails under the pending row rtu_tile:goals: remove the row
    FAIL  record       14 of 17 items passed, 0 s
    SIGNOFF FAIL rtu_tile (not signed off): 24 passed; failed: goals, record; open: rtl

    setup_slack_func_SS_ns 0.022146    hold_slack_func_FF_ns 0.004461    clock_slew_ps 56.367
    die_area_um2 21510.04896           ir_drop_pct 0.287                  power_mw 17.27

Every check passes but three. Setup is +22.1 ps at SS and hold +4.5 ps at FF, in both modes at every
corner, and the die is 21,510 um² against the goal of 21,600. ``goals`` fails only on its pending row,
which this run no longer needs and which goes. ``rtl`` is open under its ``tool:`` row (run r29), and
``record`` fails since the run was not started with ``--record``. Routing, DRC, LVS, electrical, clocks,
IR drop, power, equivalence, gate-level simulation, crossings, bench, coverage and mutants pass.

Not run: the project's own checks on this tile, and the top on its views.

.. image:: r32_tile_route.png

The routed tile of r32, cells coloured by unit (``scripts/layout_picture.py``).
