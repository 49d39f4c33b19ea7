r23: the tile of the new RTL on the new flow, with its sign-off run
===================================================================

We ran ``make THREADS=8 rtu_tile-gds rtu_tile-views`` at commit 39027f8, which joins the RTL of run r16 with
the flow of run r17 (stage margins, routed-layer wire estimates, slew repair at global route, cloning
through buffers in a 0.40 window, no gate cloning, ECO repair off), and then the tile's whole ``signoff run
signoff/rtu_tile.toml -j 6``. The later commits up to this record change only the top's flow for the tile's
commands, except the tree's cluster diameter (25 um, run r24), which this run does not have. Synthesis to
the views took 82 minutes (07:03 to 08:25) beside other runs, 33 of them in detailed route. The sign-off run
took 19 minutes.

::

    cloning: 160 registers, 305 copies, worst slack -244.9, limit 199.5
    placement:     worst slack max -25.7     tns max -1429.0     worst slack min -0.2
    tree:          worst slack max -38.8     tns max -1108.1     worst slack min 4.6
    global route:  worst slack max -70.4     tns max -11016.9    worst slack min -6.0
    groute: 0 pins over the slew limit
    route: 32,831, 6,395, 5,010, 247, 20, 2, 2, 0 violations
    routed:        worst slack max -79.5     tns max -11467.5    worst slack min -1.5

    SIGNOFF FAIL rtu_tile (not signed off): 20 passed; failed: rtl, routing, drc, lvs, clocks, record;
    open: slack

What the sign-off run found:

- Setup -79.5 ps at SS, 537 of 23,736 endpoints, 11.47 ns in all, from ``leaf_path.start_ready`` into
  ``leaf_path.u_fa1.addend[0]``. Hold -1.5 ps at FF on 7 endpoints (``ray_data_q[133]`` into
  ``slot[0].ray_slot.inv_n_q[37]``), since no hold repair follows routing while the ECO repair is off.
- Slew, capacitance and fanout pass at every corner (``electrical`` 13 of 13), and the clock-pin slew of
  r17 is gone, so the pending row ``rtu_tile:clocks`` no longer fails and is removed.
- ``rtl``: 2,665 of 11,658 registers differ or are unmatched, against a pass on the placed tile of r16,
  which had no clones. Of the points, 2,608 are unmatched registers all over the tile, 57 differ in
  ``leaf_path.offset_0`` and ``axes_pick``, and 496 registers are on one side only. This run is the first
  with clones (305 copies named ``NAME_cloneN``). A scratch copy of r16's placed tile with
  ``leaf_path.since_launch[0]`` cloned by hand, four of its eight loads on the copy, passes the ``rtl`` check
  (``signoff run --only rtl``), so one clone alone does not cause it. The cause was not found.
- One short of a signal wire to VSS on M4 at (168.18, 49.13) um, ``slot_level[6]``, seen by routing, DRC
  (``M4.AUX.3``) and LVS. The router's own last iteration reported 0 violations.
- ``record`` fails because this run was not started with ``--record``: the figures differ from
  runs/signoff.csv (r15), as the node latency of 15 cycles, 17.94 mW and 47,848 timed endpoints show.
- IR drop, power, gatesim, equivalence with the synthesized netlist, crossings, coverage, mutants and the
  bench pass.

.. list-table::
   :header-rows: 1

   * - stage
     - r15 (old RTL and flow)
     - r22 (new RTL, old flow)
     - r23 (new RTL and flow)
   * - placed setup, TNS
     - -52.3 ps, -8.18 ns
     - -40.5 ps, -7.43 ns
     - -25.7 ps, -1.43 ns
   * - tree setup, hold
     - -79.9 ps, +5.0 ps
     - -57.7 ps, +4.8 ps
     - -38.8 ps, +4.6 ps
   * - global route setup, TNS
     - -116.5 ps, -50.6 ns
     - -92.1 ps, -24.8 ns
     - -70.4 ps, -11.0 ns
   * - sign-off setup at SS
     - -98.3 ps (after ECO repair), 1,120 endpoints
     - not run
     - -79.5 ps (no ECO repair), 537 endpoints
   * - sign-off slew misses at SS
     - 153
     - not run
     - 0

Not run: the project's own checks on this tile (scan shift, reset simulation, design figures) and the top
on its views, which run r25 takes up.

.. image:: r23_tile_route.png

The routed tile of r23, cells coloured by unit (``scripts/layout_picture.py``): the leaf path (orange) in the
west half, the node tester (blue) in the north-east, the ray slots (green) and landing buffers (light blue)
along the pin edge at the south. Grey cells belong to no named unit: repair, hold and clock buffers and the
cells that synthesis flattened out of the named units. The band along the north edge holds no cell.
