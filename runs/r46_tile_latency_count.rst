r46: the tile bench counts the triangle latency as stated, 33 cycles
=====================================================================

The requirements bound a triangle result at 32 cycles after leaf data enters the tile, and
doc/interface.rst (Tile latency) counts from the cycle in which the leaf's last beat is at the ``ret_``
inputs, with ``hit_out_valid`` 1 cycle after the closest-hit update. The tile bench took the latency from
the edge of ``hit_out_valid`` less ``HIT_DELAY = 2``, one cycle more than the interface states, so it read
32 on an RTL whose update comes 33 cycles after the last beat, and its bound, and the goal
``bench_triangle_latency_cycles`` (at most 32), could not fail on it.

The change
----------

``tb/rtu_tile_tb.sv``: ``HIT_DELAY`` is 1, as stated. The same constant also set how long the bench
ignores ``hit_out_valid`` after an ack (doc/interface.rst, Tile transfers); that is now a constant of
its own, ``ACK_DROP = 2``, so the ack's rule is checked as before. The RTL, the constraints and the flow are
unchanged, and so are both levels' layouts.

The runs
--------

On the checkout with the change, ``signoff run signoff/rtu_tile.toml -j 6 --only design,bench``::

    PASS  design       14 of 14 items passed, 12 s
    FAIL  bench        13 of 15 items passed, 34 s
            fail run/test=latency: BENCH FAIL: 1 errors, after: ERROR case all cycle 43727: triangle latency
                 33 cycles, bound 32, first at case lat_node_tri, hit_out_valid at cycle 146
            fail run/test=latency,park_rotate,seed=2: BENCH FAIL: 1 errors, after: ERROR case all cycle 42405:
                 triangle latency 33 cycles, bound 32, first at case lat_node_tri, hit_out_valid at cycle 156
    figures: bench_cycles=62515

Every one-triangle sample of the ``latency`` run reads the same (``NOTE`` lines of its log)::

    NOTE triangle latency 33 cycles: slot 0, last leaf beat at cycle 112, 1 triangles, hit_out_valid at cycle 146
    NOTE triangle latency 33 cycles: slot 0, last leaf beat at cycle 198, 1 triangles, hit_out_valid at cycle 232

The leaf's last beat is sampled at edge 112, the slot's closest-hit update comes at edge 145 and
``hit_out_valid`` is first sampled high at edge 146: 146 − 1 − 112 = 33. The other ten runs pass, the
hits bit for bit against the model; the node latency of the same run is 15 (bound 16). Since the failing
runs print no figure to the sign-off, neither latency figure is recorded.

With the rows for the miss in signoff/pending, ``signoff run signoff/rtu_tile.toml -j 6 --only
lock,design,bench,coverage,mutants`` (the tile's part of ``make test``)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    OPEN  bench        13 of 15 items passed
    OPEN  coverage     1 of 2 items passed
            error run: run test=latency of rtu_tile_tb does not pass: BENCH FAIL: ... triangle latency 33 cycles
    OPEN  mutants      0 of 1 items passed
            error run: with no mutant on, run test=latency of rtu_tile_tb does not pass on the RTL as Yosys reads it
    SIGNOFF PARTIAL rtu_tile (not signed off): 2 passed; open: bench, coverage, mutants

Coverage and mutants need every run to pass, so neither is judged on the tile while the latency runs fail.
Without the rows the same run ends ``SIGNOFF FAIL`` on bench, coverage and mutants.

The tile rebuilt and signed off
-------------------------------

This machine began with an empty build folder. ``make`` of the tile's hand-off files at commit a1ff9eb with
the bench change, 6 threads (10:45 to 14:23, about twice r40's 2 h 8 min on this machine), then ``make -j2 -k
signoff-tile signoff-own-tile`` at commit babe203 with the two rows for gatesim and goals below (14:23 to
15:11). Detailed routing gave r32's violation counts at every iteration (31,691 after the first), the ECO's
reroute too (32,573, 6,113, 5,014, 240, 9, 0)::

    routed:  worst slack max -81.4     worst slack min -1.3
    ECO:     eco: 627 Vt swaps         eco: 101 new or resized cells     eco: 80941 nets to route again
    final:   worst slack max 18.9      worst slack min 3.6

The final database's sha256 is ``8d1253ca...``, not r32's ``dcee31a5...``; the cause was not looked
for. Its sign-off figures below are r40's (r32's) to the last digit shown.

``signoff run signoff/rtu_tile.toml -j 4 --record``, the items as they ended::

    PASS  lock, placement, size, structure, design, lvs, crossings, grid, parasitics, electrical, slack,
          corners, power, routing, exceptions, constrained, clocks, sdc, ir, equiv, drc
    OPEN  coverage     1 of 2 items passed
    OPEN  bench        13 of 15 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      20 of 24 items passed
            fail synth/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL: ... triangle latency 33
            fail synth/test=latency,park_rotate,seed=2: ...    (and the same two on final/)
    OPEN  rtl          4 of 5 items passed
            fail registers: 2983 of 11841 registers' next states differ from the RTL ... [open: tool: ...]
    OPEN  goals        1 of 3 items passed
            error bench_node_latency_cycles: this run measured no figure bench_node_latency_cycles
            error bench_triangle_latency_cycles: this run measured no figure bench_triangle_latency_cycles
    SIGNOFF OPEN rtu_tile (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, rtl, goals;
          not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +22.1 ps at SS, hold +4.5 ps at FF, 17.27 mW, IR drop 0.29%, clock-pin slew 56.4 ps, 74,931
synthesized cells, 71,579 logic cells, die 21,510 um². The gate-level runs fail on the two latency runs
alone, on both netlists and from every start; every other check that r40 passed passes again. The
``--record`` left the two latency figures out of runs/signoff.csv, since the run measured none. The own
checks beside it::

    scan_shift: 8 chains passed, 1677 shifts at 10.0 ns
    reset_sim: passed, 3 control outputs known for 200 cycles after the resets (data inputs 0, and X)

The top was not signed off again: its RTL, bench, constraints, flow and layout are unchanged, and its
``levels`` item was already open on the tile's ``rtl`` row. The top's flow started on this build at 14:24,
at lower priority, and had not ended when this record was written.

Cause
-----

The leaf path delivers its result 31 cycles after ``start_valid`` (``RESULT_TIME`` = 29 in
``rtl/rtu_leaf_path.v``, the launch one cycle after ``start_fire``), and the pin register and the landing
buffer take the 2 cycles before it (doc/plan.rst, Triangle path). The first triangle's launch went into a
cycle of its own after the start handshake in run r04, for a path 326 ps short, and the ``latency`` run
then read 32 with the bench's count of two.

A cycle less needs the RTL to change on one of these paths: the launch in the handshake's cycle (r04), the
registered leaf pick and start of the fetch (runs r26 and r28), or the leaf path's timetable, in which
multipliers 0 and 1 are busy in all eight slots and the final products wait one cycle for a free slot.
Each was a timing decision of the tile, and each needs new layouts of the tile and of the top, and sign-off
at both levels. None was tried in this run, and the miss is listed in signoff/pending.
