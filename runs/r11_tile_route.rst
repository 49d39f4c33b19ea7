r11: tile routed clean
======================

Run r09 left the tile with 24,818 router violations after a capped route. This run reads where they were,
changes the scan order and the hold cells, and takes the tile from placement to GDS with the stage scripts of
this commit (``make THREADS=7 rtu_tile-route``, then ``ECO_REPAIR=0 rtu_tile-final``, ``rtu_tile-gds`` and
``rtu_tile-views``).

Where r09 failed
----------------

Binned by position, 19,000 of r09's 24,818 violations lay in the 16 um in front of the pins, from x = 19 to
76 um, where the ray slots sit against the ray_in pins. Cell density there was the tile's average, but 1,594
of its 5,028 cells were hold buffers, against 9,994 in the whole tile. r08 had already shown that most hold
endpoints were scan inputs of neighbouring flops. The scan chains were ordered by position alone, so a flop of
one slot was followed by a flop of another slot, behind another clock gate, and the QN to SI hold check saw
the OCV of the whole tree below the root.

Changes
-------

- Scan chains keep the flops of one clock net together (``flow/scan.tcl``). Groups are walked in the
  serpentine order of their centres, and each group in a serpentine of its own.
- Hold repair may use the kit's delay cells HB1xp67 to HB4xp67 (``flow/cts.tcl``, ``flow/eco.tcl``), which
  the platform's ``*xp*`` pattern bars. All 886 hold buffers of this run are HB4xp67.
- Global placement is routability-driven as well. Its estimate stayed below the target (weighted congestion
  0.72 against 1.01), so it inflated nothing in this run.

A density band along the pin edge was tried beside this run and stopped once this run routed. Its first try
stopped in detailed placement (``DPL-0036``), which takes any placement blockage as a full one.

Results
-------

::

    [INFO RSZ-0046] Found 785 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 886 hold buffers.
    Design area 12020 um^2 57% utilization.
    Total          2932437        805542           27.47%             0 /  0 /  0

    iteration    0       1      2     3   4   5   6   7
    violations   32,626  6,095  4,981 194 9   4   4   0      (34 minutes on 7 threads)

.. list-table::
   :header-rows: 1

   * - figure
     - r08 / r09
     - r11
   * - hold endpoints and hold buffers after the tree
     - 5,547 and 8,357 (r08)
     - 785 and 886
   * - setup and hold after the tree (placement parasitics)
     - -68.7 and +3.0 ps (r08)
     - -79.9 and +5.0 ps
   * - cells after global route
     - 92,356 (r09, final)
     - 82,651
   * - global-route overflow and usage
     - 110 edges, 31.5% (r05)
     - 0, 27.5%
   * - router violations
     - 24,818 after 3 iterations (r09)
     - 0 after 8
   * - utilization after routing
     - 60.0%
     - 57%
   * - setup and hold after routing (flow, extracted)
     - -241.1 and -62.3 ps (r09)
     - -130.1 and -8.8 ps
   * - mean clock insertion delay, SS, FF, TT
     - 406.4, 238.3, 300.0 ps
     - 269.8, 171.6, 206.7 ps

The worst path after routing runs from ``ret_valid_q`` through 18 gates into ``node_tester.origin``, as in
r09. TNS is -55.0 ns over 1,155 endpoints.

Timing repair after routing
---------------------------

The ECO stage with ``ECO_REPAIR=1`` stopped at its first move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12376/Y' and net 'net12376'
      at grid (58995, 9975): found route to 1 pins, expected 5

It stopped in the same place with buffering left out (``-skip_buffering``), and again with placement
estimates made and the SPEF read back ahead of the repair. The repair works from the incremental global
route, which has no routes for the routed nets. ``ECO_REPAIR`` is 0 by default until that is mended, so the
routed tile goes to the final stage unrepaired, with its setup miss.

Sign-off
--------

``signoff run signoff/rtu_tile.toml -j 6`` on the final database (21 minutes)::

    SIGNOFF FAIL rtu_tile (not signed off): 19 passed; failed: routing, drc, lvs, parasitics, clocks;
      open: rtl, slack, electrical, record

Routing, DRC, LVS, parasitics and clocks each passed all their own items and failed only on their pending
rows from r09 ("nothing fails under the pending row ... remove the row"). Those rows are gone from
signoff/pending, and the run has not been repeated with the new list. What stays open:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -130.1 ps at SS (1,138 of 23,118 endpoints, 54.9 ns in all), ``hit_out_valid`` -27.7 ps; hold
       -3.2 ps at FF on 25 ``ret_data`` inputs
   * - electrical
     - 141 pins over the 320 ps slew limit at SS (worst 374 ps)
   * - rtl
     - 31 outputs and 515 registers differ from the RTL over random cycles, as in r09 (not analysed)
   * - record
     - no row in runs/signoff.csv
   * - passed
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, grid,
       power, ir, corners, sdc, constrained, exceptions, goals

The project's own checks on the final netlist: the scan shift simulation passes on all 8 chains (1,440 or
1,441 flops each), the four-state reset simulation passes, and ``make FIGURES_STAGE=6_final design-figures``
passes (SLVT 8.6% of cells, at most 13 loads on a near-critical register). The chain walks of
``scripts/gate_netlist.tcl`` and ``scripts/check_floorplan.tcl`` first stopped at the HB4xp67 hold buffers
and reported 6 broken chains. Both now pass through those cells as through other buffers.

Stages and stamps
-----------------

The run was made in a scratch folder from a copy of the checkout, with the stage scripts of this commit
except ``flow/place.tcl``, which then also held the density band, unused at ``TILE_PIN_BAND_UM=0``. Its
folder was put in place as ``build/rtu_tile`` and every stage stamp was written again with
``flow/stamp.sh`` for the new paths and the placement script, so that make takes the stages as current. A
clean checkout rebuilds this tile from placement on.

Not run in this record: timing repair after routing (above), flat timing, and the top on this tile.
