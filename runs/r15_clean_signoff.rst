r15: make signoff from a clean checkout
=======================================

We ran ``make THREADS=10 signoff`` in a fresh worktree of commit 5589201 with an empty build folder,
started at 20:35. Nothing was copied in. That worktree lies outside the project's folder, so both sign-off
runs found no lock to compare (``lock`` not applicable). ``signoff run --only lock`` in the project's
checkout passed at both levels afterwards. That commit takes the tile's ECO stage through timing repair on
the routed database and the top's global route through resistance-aware layer assignment (run r14). The
tile's sign-off run went beside the top's build at 4 cores. Scratch work on the machine was kept to two
small Yosys runs of at most 2 GB.

Tile
----

Every stage up to detailed routing gave the figures of runs r11 and r13, with the router's iterations in
the same steps (32,626, 6,095, 4,981, 194, 9, 4, 4, 0). The ECO stage then gave the figures of the scratch
run of r14 to the last digit:

::

    route:         worst slack max -130.1    tns max -54963.5    worst slack min -8.8
    repair:        final | 1 | 1858 | 14 | 0 | 36 | +0.0% | -95.064 | ... | leaf_path.u_fa0.near_s1[2]
    hold repair:   final | 0 | 3 | 0 | +0.2% | 1.103 | 0.000
    eco: 1821 Vt swaps, 324 new or resized cells, 647 nets to route again, 0 violations after rerouting
    final:         worst slack max -98.3     tns max -43731.4    worst slack min 0.1

Synthesis to the three timing views took 83 minutes (20:35 to 21:58), 31 of them in the ECO stage.

The tile's sign-off run took 29 minutes::

    SIGNOFF OPEN rtu_tile (not signed off): 23 passed; open: rtl, slack, electrical;
    not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r13 (no repair after routing)
     - r15
   * - setup at SS
     - -130.1 ps, 1,138 endpoints, 54.9 ns
     - -98.3 ps, 1,120 endpoints, 43.7 ns
   * - ``hit_out_valid``
     - -27.7 ps
     - -26.1 ps
   * - hold at FF
     - -3.2 ps on 25 ``ret_data`` inputs
     - met
   * - slew at SS
     - 141 pins, worst 374 ps
     - 153 pins, worst 375 ps
   * - rtl
     - 31 outputs, 515 registers
     - 31 outputs, 513 registers

The Vt swaps of the repair raised the slew misses by 12 pins, since no slew repair follows the setup
repair. All other checks passed, DRC, LVS, routing, parasitics, clocks, IR drop (17.44 mW) and gatesim
among them. ``scripts/rtl_miter.sh`` proves r15's final tile netlist equal to the RTL in 94 s
(11,811 points, 0 differing, 0 undecided). With one AND2 in the D cone of ``credit_q`` changed to an OR2
it reports exactly that register.

Top
---

The top's floorplan began at 21:58 on the tile's views. Resistance-aware global routing kept the spine's
long nets off M2 to M4, and the router needed 44 minutes::

    placement:     worst slack max -35.1     tns max -0.58 ns    worst slack min -33.9
    tree:          worst slack max -55.3     tns max -11.9 ns    worst slack min -69.5
    global route:  worst slack max -125.7    tns max -24.3 ns    worst slack min -48.1   (M6 18.4%, M7 1.1%, 0 overflow)
    route: 21,174, 2,344, 1,370, 50, 14, 14, 0 violations
    routed:        worst slack max -123.0    tns max -3.4 ns     worst slack min -57.2
    eco: 0 Vt swaps, 0 new or resized cells, 0 nets to route again

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (r12's global route)
     - r15
   * - setup at global route
     - -288.1 ps
     - -125.7 ps
   * - setup, routed
     - -233.3 ps, TNS -30.4 ns
     - -123.0 ps, TNS -3.4 ns
   * - hold, routed (flow's report)
     - -81.4 ps
     - -57.2 ps
   * - router iterations to 0 violations
     - 9 (27 minutes)
     - 7 (44 minutes)

The top's sign-off run began at 00:05, at 6 cores, and took 2 h 6 min, its process under 12 GB. DRC took
most of it (993 windows)::

    SIGNOFF FAIL rtu_top (not signed off): 19 passed; failed: macros, routing, ir, lvs; open: rtl, slack,
    clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record


.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -123.0 ps at SS on 174 of 23,410 endpoints (3.55 ns in all); hold -56.4 ps at SS on 3 endpoints
       and -48.9 ps at FF on 164 (1.18 ns in all), every one an input port into its first register
       (``l1_ret_tag``, ``tex_in``, ``csr_wdata``)
   * - electrical
     - 293 pins over the slew limit at SS (worst 611 ps at ``_30271_/Y``), 11 at TT, 5 at FF
   * - clocks
     - port skew 74.2 ps against 55.6 ps on one of 1,957 port registers, and one clock pin at 61.2 ps against
       60 ps at TT
   * - rtl
     - the 72 differences at the tiles' unread ``ray_in_data[325:320]`` of r10
   * - ir
     - VDD 2.68% (18.8 mV at ``g_tile[3]``) and VSS 2.32% against 2%, at the 192 bump points of
       ``signoff/rtu_top.power.toml`` and 245.6 mW
   * - levels
     - open, since the tile's run is open
   * - macros, lvs, routing
     - passed; they failed only on their stale pending rows, which are gone now
   * - drc
     - passed
   * - size, design, equiv, structure, crossings, placement, bench, grid, coverage, gatesim, mutants, power,
       parasitics, corners, constrained, exceptions, sdc
     - passed

The worst setup path runs from ``u_pass_west.data_out[562]`` to ``u_pass_east.data_out[562]`` through
eleven buffers, 1.08 ns of data path. Its launch clock arrives at 0.964 ns through column 0's tap and its
capture clock at 0.841 ns through column 5's, so the 123 ps of skew is the whole miss. The two pass-through
registers hang on the taps of the tile columns at the two ends, and balancing those taps against each other,
not only against the tile's insertion delay, is the next step. The hold misses are input ports with a minimum
input delay of 0 ps, which the top's ECO stage would repair with delay cells if ``rtu_top_ECO_REPAIR`` were 1.

.. image:: r15_top_route.png

*Top of r15, routed.*

Own checks
----------

``make signoff`` then ran the project's own checks on the routed netlists, from 02:12 to 02:55::

    scan_shift: 8 chains passed, 1601 shifts at 10.0 ns                      (tile)
    scan_shift: 16 chains passed, 11687 shifts at 10.0 ns                    (top, 12 through the tiles)
    reset_sim: passed, 3 control outputs known for 200 cycles after the resets  (tile, data 0 and X)
    reset_sim: passed, 4 control outputs known for 200 cycles after the resets  (top, data 0 and X)
    flat_timing: 1053914 cells, 58315 in the top and 82957 in each tile
    FIGURE flat_setup_slack_slow_ps -206.7       FIGURE flat_setup_tns_slow_ns -544.568
    FIGURE flat_hold_slack_slow_ps -48.1         FIGURE flat_hold_slack_fast_ps -33.8
    FIGURE flat_tile_port_setup_slack_slow_ps -206.7   FIGURE flat_tile_port_hold_slack_fast_ps -7.5
    FIGURE tile_utilization 0.568
    FIGURE rtu_tile_slvt_cells_pct 10.78         FIGURE rtu_top_slvt_cells_pct 7.22
    FAIL  near-critical registers drive at most 16 loads (4 over: leaf_path.axes_pick[1], [3], [7], leaf_path.launch)

Flat timing's worst path runs from ``g_dispatch[2].u_stage.data_out[34]`` into tile 11's ``ray_data_q[34]``,
launched at 968.5 ps and captured at 835.8 ps into the tree, so the same column-to-column skew as the
pass-through path costs 133 ps there. The top's sign-off run, which times each tile by its Liberty view, did
not see it. The repair on the tile moved the near-critical window (within 12.8 ps of the worst slack), and
four registers with 17 to 20 loads now fall in it. Both stay open.
