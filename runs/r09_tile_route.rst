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
