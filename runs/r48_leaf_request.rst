r48: a leaf child requested from the registered decide, 16 cycles
=================================================================

Run r47 measured 18 cycles from a node's last beat at the ``ret_`` inputs to the first request of its leaf
child, against the bound of 16 (doc/interface.rst, Tile latency), and 15 to an inner child. An inner child
left by the fetch's bypass in the decide's cycle. A leaf child's slot entered its LEAF state on the
registered decide (cycle 15), raised ``leaf_want`` and was granted a leaf buffer (cycle 16), and the
buffer's first beat then won the round-robin pick (cycle 17), so ``req_valid`` came in cycle 18.

Commit c1716e9 requests a leaf child from the registered decide: the slot raises ``leaf_fresh`` when none
of its leaves is in flight, the fetch takes a free buffer in that cycle (unless a slot waiting in LEAF wants
one) and puts its first beat into the request register after the node bypass and ahead of the round robin,
and the slot goes from NODE to POP (doc/plan.rst, Node path). The tile's RTL, the tile and the top were laid
out again, and both levels signed off.

The benches
-----------

``signoff run signoff/rtu_tile.toml --only lock,design,bench``: 13 of 15 items; both ``latency`` runs fail
on the triangle bound alone::

    node latency: 692 samples, 45 skipped; triangle latency: 101 samples, 81 skipped
    FIGURE node_latency_cycles 16
    FIGURE triangle_latency_cycles 33
    figures: bench_cycles=62490

``signoff run signoff/rtu_top.toml -j 4 --only lock,design,bench,coverage,mutants``::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      3 of 3 items passed      (survivors 6, 12, 101 and 105, as before)
    figures: bench_cycles=9795 bench_triangle_tests_per_cycle=0.619

The tile's coverage and mutants are not judged while the latency runs fail on the triangle latency
(signoff/pending).

The tile
--------

Both levels were built in a second checkout whose RTL, flow, constraints, scripts and benches are those of
commit c1716e9, from an empty build folder, and signed off from the main checkout on the same build.

``make`` of the tile's hand-off files, 6 threads, from an empty build (2026-12-27, 16:55 to 20:50)::

    placement:     worst slack max 54.0 (setup margin 60)
    tree:          worst slack max 46.0
    global route:  worst slack max -6.0     worst slack min -2.5     (r46: -61.0)
    route:         0 violations            worst slack max -30.3    worst slack min -6.0
    ECO:           worst slack max 29.1 (repair)
                   eco: 868 Vt swaps    eco: 135 new or resized cells    eco: 81076 nets to route again
    final:         worst slack max 24.4     worst slack min -5.4

The final stage's hold figure is the flow's own: the tile reads its SDC ahead of the wires, so the input
budgets count from the register that was at the mean before extraction. The one pin under 0,
``ret_data_q[231]``, reads +2.1 ps with the SDC read after the final SPEF, as sign-off reads it.

``signoff run signoff/rtu_tile.toml -j 4 --record`` on that build, from the checkout with the lock
(00:46 to 01:42 the next day)::

    PASS  slack        30 of 30 items passed
          setup/func/SS   0.02442 ns, fetch.select_n_q$_SDFFE_PN1P_/QN to leaf_path.u_fa1.near_s1[11]$_DFF_P_/D
          hold/func/FF    0.001924 ns, ret_data[231] to ret_data_q[231]$_DFF_P_/D
    PASS  clocks       10 of 10 items passed    (slew 53.659 ps at TT, port skew 12.8 ps at SS)
    PASS  ir           2 of 2 items passed      (VSS 0.24243 %, VDD 0.22 %)
    PASS  electrical, parasitics, corners, power, equiv, routing, drc, lvs, grid, crossings, exceptions,
          constrained, sdc
    OPEN  bench        13 of 15 items passed    (both latency runs: triangle latency 33 cycles, bound 32)
    OPEN  gatesim, coverage, mutants, goals     (the same two runs)
    OPEN  rtl          3089 of 11868 registers' next states differ from the RTL (tool: row)
    SIGNOFF OPEN rtu_tile (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, rtl, goals
    figures: bench_cycles=62490 synth_cells=75106 die_area_um2=21510 core_area_um2=21209 cell_area_um2=12030
             wire_length_um=4.8573e+05 power_mw=17.089 period_ns=1.111 setup_slack_ns=0.02442
             hold_slack_ns=0.001924 timed_endpoints=49090 exceptions=2 excepted_endpoints=0

Against r46 and r40 (the same tile RTL but the leaf request): setup +24.4 ps (r40 +22.1), hold +1.9 ps at FF
(r40 +4.5, on ``ret_data[231]``, an input port path), 17.09 mW (17.27), 75,106 synthesized cells (74,931),
clock pin slew 53.7 ps (56.4), IR drop 0.24% (0.29%). bench, gatesim and goals are open on the triangle
latency alone; ``rtl`` reads 3,089 of 11,868 registers under its ``tool:`` row (2,983 of 11,841 in r47).
Own checks on the routed tile: ``scan_shift: 8 chains passed, 1679 shifts at 10.0 ns``; the reset
simulation passes.

.. image:: r48_tile_route.png

The top
-------

``make`` of the top's hand-off files on that tile, 8 threads, in the same build: from 2026-12-27 20:50 to
global route (23:33); detailed routing, stopped by the end of that session, ran again from the saved global
route on 2026-12-28 from 00:46, and the ECO stage ended at 03:41::

    placement:     worst slack max -218.7 (global placement), -143.5 (electrical repair), -23.6 (setup repair)
                   (r40: +4.6; the worst path a pass-through bit, 531, west to east)
    tree:          trunk: repeaters for two registers of u_return_dist far from their drivers
                   [INFO RSZ-0032] Inserted 113 hold buffers.
                   worst slack max -17.6    tns max -1134.7    worst slack min 0.4
    global route:  Total  36123459  4635480  12.83%  0 / 0 / 0
                   worst slack max -69.9    tns max -2944.9    worst slack min -8.3    (r40: -71.7, -3078.2, -11.2)
                   groute: 29 pins over the slew limit
                   clock spread slow: tile clock pins 573.1 to 576.5 ps, 3.4 apart (limit 10.0)
                   clock spread slow: pass-through worst pair bit 426, launch -12.0 ps after capture (limit 15)
                   clock spread fast: tile clock pins 383.0 to 385.9 ps, 2.9 apart (limit 10.0)
    route:         route: 0 violations after detailed routing (1 h 36 min)
                   worst slack max -38.6    tns max -122.6    worst slack min -13.5   (r40: -61.6, -459.5, -24.1)
    ECO:           worst slack max 7.7 (repair, margin 30)    worst slack min 5.1
                   eco: 37 delay cells made faster on setup-critical paths
                   eco: 109 new or resized cells    eco: 212 nets to route again
                   eco_route: 0 violations after detailed routing

The mended tile's insertion delay is 246.2 ps at SS and 158.2 ps at FF (r46: 283.5 and 179.8): the tile's
latest register group came out earlier, and its clock balance target fell from 308.0 to 268.6 ps. At the
tree stage the clock spread check reported each column's tile registers 16.5 to 24.9 ps (SS) from the
column's own registers; at global route, on the routed taps, they lie within 6.9 ps at both corners, so
those figures were the placement estimate of the tap wires.

The final stage's first form (commit c1716e9's ``flow/vt_swap.tcl``) read hold -0.4 ps at FF on one input
path, ``l1_ret_tag[14]`` through its input buffer ``wire14063`` and two RVT hold buffers into
``u_return_dist.g_pair[2].g_input.u_stage.tile_out[2]``, a register behind the tree's far-sink repeater.
A hold round in the final stage that made ``wire14063`` LVT and ``input56403`` RVT read +1.3 ps, but the
top's sign-off on that database read -0.658 ps (``FAIL slack 28 of 30``: ``hold/func/FF`` and
``hold/shift/FF``, 1 of 23,390 endpoints): its reference register for the port budgets,
``u_setup.entry_fixed[162]``, lies 2.0 ps before the flow's at FF. That sign-off was stopped after 25
minutes, with size, structure, equiv, design, bench, crossings, coverage, gatesim, mutants, grid,
placement, rtl, macros, parasitics, electrical and corners passed. In commit 9d8161e the hold rounds come
first, with a margin of 4 ps, and the input-path step then makes the other cells of an input path under
20 ps faster::

    vt_swap: before, setup 26.8 ps, hold -0.4 ps
    vt_swap: hold round 1, 2 endpoints under 4.0 ps, 2 cells slower, hold -0.4 to 1.3 ps, setup 26.8 to 26.7 ps, 0 to 0 electrical violations, kept
    vt_swap: hold path cell wire14063 BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
    vt_swap: hold path cell input56403 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
    vt_swap: hold round 2, 1 endpoints under 4.0 ps, 1 cells slower, hold 1.3 to 4.7 ps, setup 26.7 to 14.0 ps, 0 to 0 electrical violations, kept
    vt_swap: hold path cell wire14063 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R
    vt_swap: 1 input paths under 20.0 ps, 1 cells faster, setup 29.5 ps, hold 4.7 ps, kept
    vt_swap: input path cell u_return_dist.g_pair\[2\].g_input.u_stage.u_data_gate.u_icg ICGx2_ASAP7_75t_R -> ICGx2_ASAP7_75t_L
    worst slack max 29.5    tns max 0.0    worst slack min 4.7    tns min 0.0

The gate is the capture register's own clock gate; the input path under 20 ps after round 2 ended at its
enable (``wire14063`` drives two loads; which one the path took was not read). The
final stage, GDS and views ran from 04:56 to 05:15 at commit 9d8161e; only the top's final stage hashes
``flow/vt_swap.tcl``, so no earlier stage ran again.

``signoff run signoff/rtu_top.toml -j 12 --record`` on that build, from the checkout with the lock (05:15
to 08:02), items as they ended::

    PASS  size, design, equiv, structure, crossings, bench (16 of 16), coverage, placement, mutants, gatesim,
          grid, rtl, macros, parasitics, electrical (13 of 13), corners, power, exceptions, constrained, sdc,
          lvs, ir, drc, routing, goals
    PASS  slack        30 of 30 items passed
          setup/func/SS   0.02971 ns, tex_in[514] to u_pass_west.data_out[514]$_DFF_P_/D
          hold/func/FF    0.004717 ns, csr_wdata[31] to u_csr.wdata_hold[26]$_DFFE_PP_/D
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 67.135 ps (at most 60), g_dispatch[2].u_stage.data_out[77]$_DFF_P_/CLK; 3 of 7782 pins over
          fail slew/shift/TT: (the same)
    PASS  coverage     lines 99.496 %, branches 98.904 %
    PASS  mutants      all 93.333 % (28 of 30), control 90 % (18 of 20); survivors 6, 12, 101 and 105
    PASS  ir           VDD 1.0161 %, VSS 0.92771 %
    figures: bench_cycles=9795 bench_triangle_tests_per_cycle=0.619 synth_cells=28174 die_area_um2=4.8406e+05
             core_area_um2=4.8241e+05 cell_area_um2=10678 wire_length_um=2.6524e+06 power_mw=246.38
             period_ns=1.111 setup_slack_ns=0.02971 hold_slack_ns=0.004717 timed_endpoints=48376 exceptions=20
    SIGNOFF FAIL rtu_top (not signed off): 27 passed; failed: clocks; open: levels; not applicable: frozen,
             antenna, rebuilt, faults, record

A session at TT on the final database (outside the flow) read the three pins and their leaf nets::

    g_dispatch[2].u_stage.data_out[77]   67.1 ps   clknet_3_0__leaf_g_dispatch[2].u_stage.data_clk, BUFx12_ASAP7_75t_SL, 16 loads
    g_dispatch[1].u_stage.data_out[365]  61.9 ps   clknet_3_7_0_g_dispatch[1].u_stage.data_clk, BUFx12_ASAP7_75t_SL, 10 loads
    u_fetch_arbiter.g_column[0].g_first.u_merge.g_queue[0].u_queue.read_pointer   61.5 ps   clknet_2_3_0_clk_column_0, 8 loads

The tree stage left these leaf nets over the limit, and no stage of the flow checks clock-pin slew; r40's
worst, 53.3 ps in its sign-off, came with a different tree. The miss is listed in signoff/pending
(``rtu_top:clocks:slew/*``, written after the run); a mend is a change of the top's tree stage and a new
layout of the top from it.

Own checks on the routed top (``make signoff-own-top``'s targets beside the sign-off)::

    reset_sim: rtu_top passed (data inputs 0, and X)
    check_floorplan: all passed            (logic in the spine and the end margins only: 0 cells in channels)
    FIGURE rtu_top_slvt_cells_pct 10.16    (tile 5.35)
    FIGURE rtu_top_near_critical_max_loads 8   (tile 16, the limit)
    clock spread slow: tile clock pins 504.7 to 509.4 ps, 4.7 apart (limit 20.0)
    clock spread fast: tile clock pins 344.4 to 348.2 ps, 3.9 apart (limit 20.0)
    clock spread slow: pass-through worst pair bit 426, launch -3.8 ps after capture (limit 15)
    clock spread slow: 82 register groups, worst 38.0 ps from the mean (clk_far61466)
    clock spread slow: column 4 tile registers 752.8 ps, 21.2 from its 651 registers
    clock_spread: 13 targets missed
    scan_shift: timed out after 300 s      (twice, beside the sign-off)
    flat_timing: Killed                    (slow corner; the fast corner was stopped as well)

scripts/gate_sim.sh's time limit is now 900 s; run again beside the sign-off's DRC::

    scan_shift: 16 chains passed, 12306 shifts at 10.0 ns
    scan_shift: rtu_top passed in 314 s

Flat timing ran again beside the DRC and was stopped for memory at the slow corner, then stopped by hand at
the fast corner; r48 has no flat timing figure.

.. image:: r48_top_route.png

