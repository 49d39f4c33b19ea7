r09: tile detailed route, ECO, final, GDS and views
==================================================

The tile was routed from r05's global route, made by a copy of the stage with electrical repair only at
global route, which is what ``flow/groute.tcl`` now does. Its global-route
database was put in place as ``6_global_route.odb`` with the stamp refreshed by hand, because the tree and
placement scripts had changed since r05 (r08's settings). Routing then ran from the split stage
(``make THREADS=8 rtu_tile-route``).

Detailed route without a cap
----------------------------

The first run had the router's own limit of 64 iterations. Pin access took 7.5 minutes, and each iteration
about 15 minutes on 8 threads, beside the top's runs::

    iteration   violations   elapsed
    0           55,158       15:42
    1           26,488       14:34
    2           27,205       16:11
    3           20,079       20:17
    4           18,765       13:51
    5           18,334       14:48
    6           17,654       14:48
    7           17,487       15:23

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    771      0    450      0    143      0
    EOL                  0    400      0    489      0    443      0    204      0     55
    Metal Spacing        0    347      0    612      0    271      0    164      0     55
    Short                0   1498    159   1466     57   1455     49    524     29    109
    eolKeepOut           0   1692      0   1647      0   2857      0   1161      0    264

The violations are spread over M2 to M5 and fell by 1 to 3% an iteration from iteration 3 on, so the route
would not have converged within the session. Global routing had left 110 overflowing edges, all at the pin
edge (y below 8 um), but the detailed violations are not confined there: the tile is short of tracks over
its whole area at 60% utilization with signals on M2 to M6. The run was stopped after iteration 7.

Capped route
------------

``flow/route.tcl`` now takes ``ROUTE_END_ITER`` (default 64), and skips the antenna round on a route that
still has violations. The tile was routed again with ``ROUTE_END_ITER=2``, so that every later stage and
check has a figure, with the violations listed in signoff/pending.

The capped route::

    iteration 0: 55,158    iteration 1: 26,488    iteration 2: 27,205
    route: 24818 violations after detailed routing
    Design area 12732 um^2 60% utilization.
    worst slack max -241.1
    worst slack min -62.3

Its first run stopped in the fill with ``DPL-0050`` (no fillers for the RVT rows), after the router, so the
route was run a third time with fillers and decaps of all three Vt and a database saved after the router
(``6_detail_route.odb``).

ECO, final stage, GDS and views
-------------------------------

``make -o build/rtu_tile/6_route.odb ECO_REPAIR=0 ROUTE_END_ITER=2 rtu_tile-final``, then ``rtu_tile-gds``
and ``rtu_tile-views`` (one session a corner). Timing repair after routing would have rerouted on a database
with 25,000 violations and was left out, so the ECO stage only swept 128 dead cells and filled.

::

    sweep: 128 dead cells removed
    worst slack max -240.7      ret_valid_q -> node_tester.origin[16] (SS)
    tns max -99492.2
    worst slack min -62.3

The worst path runs through 20 gates from ``ret_valid_q`` with several detours of the capped route; the same
logic met placement at -31.3 ps (r04). The routed tile's mean insertion delay is 406.4 ps at SS, 238.3 ps at
FF and 300.0 ps at TT, against the 401.0 ps that the top's trunk was balanced to.

Sign-off
--------

``signoff run signoff/rtu_tile.toml -j 8`` (18 minutes)::

    SIGNOFF FAIL rtu_tile (not signed off): 18 passed; failed: rtl, structure, routing, drc, lvs,
      parasitics, clocks, electrical, record; open: slack

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - 154 open nets, 26,560 rule markers
   * - drc, lvs
     - spacing and cut rules on M2 to V5; 468 shorts and 154 opens
   * - parasitics
     - 154 of 92,431 loaded nets without full parasitics (the opens)
   * - electrical, clocks
     - 147 pins over the slew limit at SS; clock-pin slew 141 ps at TT on 20 pins
   * - slack
     - setup -240.7 ps at SS (1,036 endpoints, 99.35 ns), hold -60.8 ps at SS (381 endpoints)
   * - structure
     - 31 constant outputs and 12 unread inputs not listed; listed since with their reasons in
       ``signoff/rtu_tile.toml``, and ``--only structure`` then passes
   * - rtl
     - 31 outputs and 514 registers differ from the RTL over random cycles (not analysed)
   * - record
     - no row in runs/signoff.csv
   * - passed
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, crossings, placement, grid, power
       (17.68 mW), ir (0.22% drop),
       corners, sdc, constrained, exceptions, goals

The project's own checks on the routed netlist: the scan shift simulation passes on all 8 chains (1,440 or
1,441 flops each), the four-state reset simulation passes, and ``make FIGURES_STAGE=6_final design-figures``
passes (utilization 0.600, SLVT 7.0% of cells, at most 3 loads on a near-critical register). Flat timing was
killed for memory on the routed netlists (below, r10).
