r05: tile clock tree and routing
================================

``make THREADS=8 rtu_tile-cts rtu_tile-route`` took the placed tile of run r04 through the clock tree, the
balance of its clock-gate groups, timing repair and routing (``flow/cts.tcl``, ``flow/gate_balance.tcl``,
``flow/route.tcl``).

Clock tree
----------

The tree builder's own tree left the mean arrivals of the 97 register groups (96 clock gates and the ungated
registers) 256 to 339 ps apart at SS, because it balances the gates at their clock pins and not at the
registers below them::

    gate balance round 0: 9816 gated registers at 303.9 ps, 1711 ungated at 324.2 ps
    (by group)  256 node_tester.slab.shift_gate ... 339 node_tester.base.c_gate

A first balance of the ungated registers against the gated mean inserted nothing, since the means agreed.
Balancing every group to the latest, one delay buffer a round ahead of its gate, took twelve rounds and 594
buffers::

    gate balance round 0: group means 255.9 to 338.7 ps, 82 groups early
    gate balance round 11: group means 408.9 to 426.7 ps, 42 groups early

The spread fell from 83 to 18 ps, but the latest group moved 88 ps later while the others caught up, so the
tile's mean insertion delay is 401 ps at SS (235 ps at FF). The procedure now inserts up to four buffers a round
against a target fixed in the first round (``flow/clock_balance.tcl``), which the top uses. The tile's tree
here was made with the earlier one-buffer version.

Repair after the tree::

    worst slack max -108.4        (after the tree, port budgets from the tree's mean arrival)
    final | ... | -84.167 | ... leaf_path.u_fa1.addend[0]$_DFF_P_/D
    [INFO RSZ-0046] Found 10058 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9994 hold buffers.
    Design area 12720 um^2 60% utilization.
    worst slack max -85.5
    tns max -26174.1
    worst slack min -29.8

The worst hold path left is the return port (``ret_data_q``), whose input has a minimum delay of 0 from the
mean arrival. The 10,058 hold endpoints come from the deep tree: with 5% OCV on about 400 ps of clock that
the registers of different gates do not share, each flop-to-flop path loses about 30 ps of hold.

Global route
------------

With the kit's 25% adjustment on every layer (50% on M2) global routing ran 66 of 100 congestion
iterations in 40 minutes without clearing and was stopped. A trial with 30% on M2 and 15% above used 31.6% of
the resources and ended with 110 overflowing edges, all at single g-cells (at most 1 or 2 over on any
edge)::

    M2              483152        239535           49.58%             1 /  0 / 13
    ...
    Total          2932435        925820           31.57%             4 /  3 / 101

The routing stage now takes those adjustments and lets global routing end with that residual overflow, which
the detailed router resolves::

    Total          2932435        924078           31.51%             4 /  4 / 110
    worst slack max -177.7       (global-route parasitics)
    worst slack min -51.8

Repair at global route was slow on this tile. A setup pass over all 1,242 failing endpoints had not ended
after 20 minutes and was stopped. With only the worst path of each endpoint it took 15 minutes::

    final | 1 | 2116 | 54 | 5 | 175 | +0.1% | -107.289 | -18285.2 | -36948.0 | 1063 | leaf_path.u_fm2.sum_s1[35]

The hold pass that followed, over 4,079 endpoints, had not ended after 45 minutes. A second run without
timing repair at global route then stopped at the incremental global route, which refused the residual
overflow (``GRT-0116``), so that call also allows it now. The run that continues to detailed routing has
electrical repair only at global route (``route_b``, the stage script with the two ``repair_timing`` calls
taken out), so its timing is the tree's timing on routed wires.

Detailed route
--------------

The ``route_b`` run reached detailed routing after 6 minutes of pin access::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 55158.
    [INFO DRT-0195] Start 1st optimization iteration.

The first iteration took 14 minutes on 8 threads, and the run had not ended when these records were written,
so there is no routed database, GDS, DRC count or extracted timing for the tile yet, and no views from a
routed tile. The ECO stage (dead-cell sweep, then timing repair) and the final stage have not run on it.

Not run: detailed routing to the end, the ECO and final stages, GDS, sign-off, flat timing and the scan
shift simulation on a routed netlist.
