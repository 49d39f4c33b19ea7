r49: a fresh leaf child's claim on a leaf buffer, and the top's long clock nets
==============================================================================

The tile testbench of r48 took no node-latency sample for a leaf child once the slot's own first leaf
request had set ``leaf_busy_until`` to NEVER, and any other slot's request spoiled every pending sample.
Commit 42936e0 follows the node tester, both leaf buffers, the leaf path and the request credits from the
tile's pins and takes a sample wherever the definition holds (doc/interface.rst, Tile latency). On r48's
RTL it fails the node bound in six runs::

    NOTE node latency 85 cycles: slot 3, child at 7460a0a0 tag 0e40, node start 3828, requested at edge 3913;
         in cycle 3843 buffer 0 FREE (...), buffer 1 HELD (...), 2 credits
    NOTE node latency 18 cycles: slot 3, child at bfa20ba0 tag 0e40, node start 101731, requested at edge 101749;
         in cycle 101746 buffer 0 FREE (...), buffer 1 FREE (...), 2 credits
    FIGURE node_latency_cycles 85                          (random +seed=6; workload 385, backpressure 59 and 90,
                                                            r2 43, r1 21)

``rtu_fetch`` served a slot waiting in its LEAF state before a fresh leaf child, and ``allocate_fresh``
required that no slot wanted a buffer. Commit 8e5dbe2 gives the fresh child the first free buffer and the
waiting slot the other one in the same cycle when both are free (doc/plan.rst, Node path).

The benches
-----------

With the mend, ``signoff run signoff/rtu_tile.toml --only lock,design,bench``: every run's worst node
latency is 16 (15 to an inner child), and the two ``latency`` runs fail on the triangle latency alone::

    random +seed=6   node latency: 3698 samples, 1178 skipped (812 without a request credit, 110 with the
                     slot's leaf in flight, 220 with no free leaf buffer, 32 in the tester's free order,
                     4 undecided); worst 15 to an inner child, 16 to a leaf child
    figures: bench_cycles=62544                            (r48: 62490)

The tile's workload run takes 54 cycles more than r48's RTL (62,544 against 62,490). The top bench passes
16 of 16 items with the same figures as r48 (``bench_cycles=9795 bench_triangle_tests_per_cycle=0.619``,
6,063 triangle tests against the model's 5,851).

The tile
--------

Built in the main checkout (RTL and flow of 8e5dbe2 and f4133ba, the tile's final stage of c58c455) from
r48's build with every stamp changed, 6 threads, from synthesis (2026-12-28, 14:45 to 18:08)::

    placement:     worst slack max 11.2 (setup margin 60)
    tree:          worst slack max 35.8    worst slack min 2.4
    global route:  worst slack max -39.1   worst slack min -2.9    (r48: -6.0)
    route:         0 violations            worst slack max -69.1   worst slack min -7.9   (r48: -30.3)
    ECO:           worst slack max 15.6 (repair, margin 25)    worst slack min 5.0
                   eco: 844 Vt swaps    eco: 140 new or resized cells    eco: 81376 nets to route again
    final:         worst slack max -35.0   worst slack min 3.5

The worst routed path starts at the leaf block select, ``fetch.select_q``, whose buffer tree drives 99
loads in 131 ps, and ends at ``leaf_path.offset_1``; the reroute of every net after the ECO's repair took
50 ps back, against 5 ps in r48. The tile's final stage now runs the Vt step of the top's
(``flow/vt_swap.tcl``, commit c58c455). Its final stage ran again (18:49 to 19:11), and the views after
it::

    vt_swap: before, setup -35.0 ps, hold 3.5 ps
    vt_swap: pass 1 round 1, 89 endpoints under 5.0 ps, 52 cells to SLVT, setup -7.5 ps
    vt_swap: 121 cells to SLVT, 0 undone, 0 slower for hold, setup 5.4 ps, hold 3.5 ps

The tile's ECO and final stages now read the SDC after the SPEF, as sign-off does (commit f4133ba). The
tile's insertion delay is 265.6 ps at SS and 169.0 ps at FF (r48: 246.2 and 158.2), and its LEF is the same
as r48's.

``signoff run signoff/rtu_tile.toml -j 4 --record`` on that build, from the main checkout (19:12 to
20:01)::

    PASS  slack        30 of 30 items passed
          setup/func/SS   0.0054 ns, fetch.select_q$_SDFFE_PN0P_ to leaf_path.offset_0[24]$_DFF_P_/D
          hold/func/FF    0.0035 ns, ray_data_q[32]$_DFF_P_ to slot[2].ray_slot.origin_n_q[32]$_DFF_P_/D
    PASS  clocks       10 of 10 items passed    (slew 48.384 ps at TT, port skew 20.8 ps at SS)
    PASS  ir           2 of 2 items passed      (VDD 0.25857 %, VSS 0.21757 %)
    PASS  electrical, parasitics, corners, power, equiv, routing, drc, lvs, grid, crossings, exceptions,
          constrained, sdc, placement, size, structure, design
    OPEN  bench        13 of 15 items passed    (both latency runs: triangle latency 33 cycles, bound 32)
    OPEN  gatesim, coverage, mutants, goals     (the same two runs)
    OPEN  rtl          3053 of 11866 registers' next states differ from the RTL (tool: row)
    SIGNOFF OPEN rtu_tile (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, rtl, goals
    figures: bench_node_latency_cycles=16 bench_cycles=62544 synth_cells=75182 die_area_um2=21510
             core_area_um2=21209 cell_area_um2=12053 wire_length_um=4.8745e+05 power_mw=17.186
             period_ns=1.111 setup_slack_ns=0.005361 hold_slack_ns=0.003498 timed_endpoints=48954

Against r48:

.. list-table::
   :header-rows: 1

   * - figure
     - r48
     - r49
   * - setup at SS (sign-off)
     - +24.4 ps
     - +5.4 ps
   * - hold at FF (sign-off)
     - +1.9 ps
     - +3.5 ps
   * - power
     - 17.09 mW
     - 17.19 mW
   * - synthesized cells
     - 75,106
     - 75,182
   * - clock-pin slew at TT
     - 53.7 ps
     - 48.4 ps
   * - IR drop
     - 0.24%
     - 0.26%
   * - registers under the ``rtl`` check's ``tool:`` row
     - 3,089 of 11,868
     - 3,053 of 11,866

Setup, power, cells and IR drop are worse than r48's, hold and the clock-pin slew better. Own checks on the
routed tile (``make`` of ``scan-shift-rtu_tile`` and ``reset-sim-rtu_tile`` with the flags of
``make signoff-own-tile``)::

    scan_shift: 8 chains passed, 1674 shifts at 10.0 ns
    reset_sim: passed, 3 control outputs known for 200 cycles after the resets (data inputs 0, and X)

.. image:: r49_tile_route.png

The top
-------

A first top, in a second checkout at the flow of f4133ba on r48's tile views and r48's placed top, was
routed (18:02) and stopped before its ECO stage: the tree's placement estimate still read up to 191.3 ps
at TT on a net of the builder's tree (registers and leaf buffers over 180 um) before the copies, global
route read setup -86.6 ps and hold -17.5 ps (r48: -69.9 and -8.3), and with the routing stage's SPEF a
copy of column 4's gate feed (``clone_1_clk_gate_feed_4``, six gates over 106 um), which the first form
of the copies did not take, read 70.9 ps at TT on its gates' clock pins; every other clock pin of a
register or gate read 39.8 ps or less (a session outside the flow). Routed, it read setup -15.9 ps and hold
-29.5 ps (r48: -38.6 and -13.5). Commit 73fbaa9 lets the copies take every placed buffer outside the trunk.

The top ran again from its tree stage on r49's tile views (19:12), in the same checkout at the flow of
73fbaa9, with 8 threads. The tree stage copied the buffers of 37 clock nets that read over 60 ps at SS on
its placement estimate, and 17 still read over 60 ps there after the copies (the worst 287.5 ps, on a leaf
net of the return distributor's second pair)::

    global route:  0 overflow   worst slack max -85.1   worst slack min -18.8   (r48: -69.9 and -8.3)
    route:         0 violations worst slack max -36.0   worst slack min -42.7   (21:37)

With the routing stage's SPEF every clock pin of a register or clock gate read 39.7 ps or less at TT (a
session outside the flow). The ECO stage (22:14 to 23:31) first trimmed the columns by Vt
(``flow/column_trim.tcl``, commit f4133ba)::

    column_trim: column 1 before, tile registers +19.4 ps at SS, +13.8 at FF from its registers
    column_trim: column 4 before, tile registers +19.6 ps at SS, +15.2 at FF from its registers
    column_trim: column 5 before, tile registers +13.7 ps at SS, +13.5 at FF from its registers
    column_trim: 17 cells one Vt step slower
    column_trim: column 4 after, tile registers -3.2 ps at SS, +6.3 at FF from its registers
    column_trim: column 5 after, tile registers -5.6 ps at SS, +4.2 at FF from its registers
    eco: 666 Vt swaps    eco: 86 new or resized cells    eco: 171 nets to route again
    worst slack max 1.3 (before the reroute)    worst slack min 5.1

Its final stage read hold -1.4 ps at FF after its Vt step, and a first sign-off run on that database (from
23:48, stopped at 00:46 once its timing had run) failed one item of ``slack``::

    fail hold/func/FF: -0.001736 ns (at least 0), scan_in[12] to
         u_setup.u_rcp.full_step$func$rtl/rtu_rcp.v:156$1064.$result[20]$_DFF_P_/SI
    fail pending/slew/*: nothing fails under the pending row rtu_top:clocks:slew/*: remove the row

The path runs from the port through a hold buffer and an input buffer, both RVT already, into an SLVT scan
register, so the hold rounds had no slower cell left, and the register's name, which holds the slash of its
source file, was not found in the database. Commit 5e9a9be gives such a path's capture register its next
slower twin and finds those names. The final stage ran again from the same ECO database (00:38 to 00:56)::

    vt_swap: hold round 2, 2 endpoints under 4.0 ps, 2 cells slower, hold -3.6 to 0.9 ps, setup 8.7 to 8.7 ps
    vt_swap: hold path cell u_setup.u_rcp.full_step$func$rtl\/rtu_rcp.v:156$1064.$result\[20\]$_DFF_P_
             SDFHx1_ASAP7_75t_SL -> SDFHx1_ASAP7_75t_L
    vt_swap: 1 cells to SLVT, 0 undone, 9 slower for hold, setup 22.4 ps, hold 3.1 ps

The clock-pin slew row left signoff/pending in the same commit.

``signoff run signoff/rtu_top.toml -j 12 --record`` on that build, from the main checkout at 5e9a9be
(00:56 to 03:36)::

    PASS  slack        30 of 30 items passed
          setup/func/SS   0.022417 ns, l1_ret_data[22] to u_return_dist.g_pair[2].g_input.u_stage.data_out[22]$_DFF_P_/D
          hold/func/FF    0.0028 ns, l1_ret_tag[14] to u_return_dist.g_pair[2].g_input.u_stage.tile_out[2]$_DFF_P_/D
    PASS  clocks       16 of 16 items passed
          slew/func/TT    39.722 ps (at most 60), g_dispatch[2].u_stage.valid_out[0]$_SDFF_PN0_/CLK; 0 of 7782 pins over
          port_skew/func/FF/clk  0.037497 ns (at most 0.05555)
    PASS  ir           2 of 2 items passed      (VDD 1.0219 %, VSS 0.93614 %)
    PASS  drc, lvs, routing, electrical, power, rtl, equiv, gatesim, bench, coverage, mutants, crossings, ...
    OPEN  levels       0 of 1 items passed      (rtu_tile: build/signoff/rtu_tile/report.json says OPEN)
    SIGNOFF OPEN rtu_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt,
                 faults, record
    figures: synth_cells=28174 cell_area_um2=10680.3 power_mw=247.709 setup_slack_ns=0.022417
             hold_slack_ns=0.0028 wire_length_um=2.65358e+06 bench_cycles=9795

Against r48's top:

.. list-table::
   :header-rows: 1

   * - figure
     - r48
     - r49
   * - setup at SS (sign-off)
     - +29.7 ps
     - +22.4 ps
   * - hold at FF (sign-off)
     - +4.7 ps
     - +2.8 ps
   * - clock-pin slew at TT
     - 67.1 ps (3 pins over 60)
     - 39.7 ps
   * - power
     - 246.4 mW
     - 247.7 mW
   * - IR drop, VDD and VSS
     - 1.02% and 0.93%
     - 1.02% and 0.94%
   * - column offsets at SS and FF (make clock-spread)
     - 21.2 and 15.8 ps
     - 5.6 and 7.1 ps
   * - misses of make clock-spread
     - 13
     - 6

The clock-pin slew and the column offsets are better; setup, hold, power and the drop on VSS are worse, and
the pass-through pair's offset rose from 3.8 to 11.5 ps (limit 15). Own checks on the routed top (the flags
of ``make signoff-own-top``)::

    scan_shift: 16 chains passed, 12272 shifts at 10.0 ns
    reset_sim: passed, 4 control outputs known for 200 cycles after the resets (data inputs 0, and X)
    design_figures: all passed            (top 10.13% SLVT cells, at most 8 loads on a near-critical register)
    check_floorplan: all passed           (and the -bad target fails on a moved tile and on the floorplan)
    clock_spread: 6 targets missed        (groups 37.5 ps at SS and 22.8 ps at FF; pass-through registers 7.3 ps)
    check_handoff: 22 views of rtu_tile rtu_top pass in build/handoff   (handoff-bad fails on both bad views)

Flat timing ran beside the sign-off with the kernel told to stop it first, and both corners were killed
for memory; it was not run alone, so r49 has no flat timing figure.

.. image:: r49_top_route.png
