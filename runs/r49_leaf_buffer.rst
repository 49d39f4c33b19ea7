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

The top runs again from its tree stage on r49's tile views (from 19:12), in the same checkout at the flow
of 73fbaa9. It had not ended when this record was written, and no sign-off, own check, flat timing or
``make handoff`` has run on r49's top.
