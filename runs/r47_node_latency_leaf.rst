r47: the tile bench samples a leaf child's node latency, 18 cycles
=================================================================

The requirements bound a node result at 16 cycles after the node's data enters the tile, and
doc/interface.rst (Tile latency) takes the node result as ``req_valid`` of the first beat of the node's
nearest hit child, which can be a leaf. The tile bench skips a node's sample when its child is a leaf and
the slot had a leaf in flight when the node started. In ``note_request`` the leaf's own first request set
``leaf_busy_until[slot]`` to ``NEVER`` before that test, so every leaf child was skipped and the run printed
15, the figure of inner children alone.

The change
----------

``tb/rtu_tile_tb.sv``: the update of ``leaf_busy_until``, ``leaf_measured`` and ``leaf_followed`` on a
request now follows the node's sample, so the sample asks about the slot's earlier leaf. The RTL, the
constraints and the flow are unchanged, and so are both levels' layouts.

The runs
--------

On the checkout with the change, ``signoff run signoff/rtu_tile.toml --only lock,design,bench``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 46 s
    OPEN  bench        13 of 15 items passed, 75 s
            fail run/test=latency: BENCH FAIL: 2 errors, after: ERROR case all cycle 43727: node latency 18
                 cycles, bound 16, first at case lat_node_tri, child dc00c080 requested at cycle 106
            fail run/test=latency,park_rotate,seed=2: BENCH FAIL: 2 errors, after: ERROR case all cycle 42405:
                 node latency 18 cycles, bound 16, first at case lat_node_tri, child dc00c080 requested at cycle 116

From the ``latency`` run's log::

    node latency: 713 samples, 65 skipped; triangle latency: 111 samples, 88 skipped
    FIGURE node_latency_cycles 18
    FIGURE triangle_latency_cycles 33

151 ``NOTE node latency 18 cycles`` lines, one for each leaf child of a slot with no leaf in flight; every
inner child reads 15. In case ``lat_node_tri`` the root's last beat is at the ``ret_`` inputs at edge 88
and its leaf child's first request at edge 106. The other thirteen runs pass, the hits bit for bit against
the model.

Cause
-----

Read from the RTL. The node tester decides in cycle 14. An inner child's first beat goes out by the
fetch's bypass in that cycle (``issue_bypass``), and ``req_valid`` is at the pin in cycle 15. A leaf child
is requested by another route: the decide is registered in ``rtu_node_decide`` (``decided_q``, cycle 15),
the slot enters ``LEAF`` and raises ``leaf_want`` (cycle 16), which allocates a leaf buffer
(``BUFFER_FILL``), and the buffer's first beat then wins the round-robin pick of pending requests (cycle
17), so ``req_valid`` comes in cycle 18. A mend changes the RTL of the fetch and the slot and needs new
layouts of both levels; none is in this run. The miss is listed in signoff/pending, in the rows of the
latency runs, of coverage, mutants and gatesim, and of the two latency goals.

The tile signed off with the bench
----------------------------------

On r46's build (the tile rebuilt from an empty build, unchanged), at commit 883bb59, ``signoff run
signoff/rtu_tile.toml -j 4 --record`` (16:58 to 17:54, beside another tile's flow)::

    PASS  lock, placement, size, design, structure, crossings, lvs, grid, electrical, parasitics, slack,
          corners, power, routing, exceptions, constrained, clocks, sdc, equiv, ir, drc
    OPEN  coverage     1 of 2 items passed
    OPEN  bench        13 of 15 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      20 of 24 items passed
            fail synth/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL: ... node latency 18 cycles
            (and the same on synth/ and final/ for both latency runs)
    OPEN  rtl          4 of 5 items passed
            fail registers: 2983 of 11841 registers' next states differ from the RTL ... [open: tool: ...]
    OPEN  goals        1 of 3 items passed
    SIGNOFF OPEN rtu_tile (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, rtl, goals;
          not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The figures are r46's (and r40's): setup +22.1 ps, hold +4.5 ps, 17.27 mW, 74,931 synthesized cells, die
21,510 um², ``bench_cycles`` 62,515; ``--record`` left runs/signoff.csv as it was. The ``rtl`` item, run
again as its ``tool:`` row asks, reads as before. The own checks were not run again: the scan shift and
the reset simulation use their own benches, which did not change. The top was not signed off again.
