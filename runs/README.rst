Runs
====

One row a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with the clock at
1.111 ns, ideal clocks and placement parasitics, from the flow's own reports (``4_place.log``). Hold, overflow
and DRC have no figure before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - r01
     - rtu_tile
     - 5910cab, dfec8e1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 84,607 to 78,264 cells
   * - r02
     - rtu_tile
     - dfec8e1 (flow as in a1551d0)
     - detailed placement
     - -372
     - -209.2
     - -0.5
     - not run
     - not run
     - 11,988 um², 55%, 190.9 x 114.5 um
   * - r03
     - rtu_top
     - dfec8e1 (flow as in a1551d0)
     - detailed placement
     - -242
     - -80.3
     - -0.6
     - not run
     - not run
     - 1,217.8 x 406.1 um, 55% of the spine
   * - r04
     - rtu_tile
     - this commit
     - detailed placement
     - -31.3
     - -4.2
     - -0.4
     - not run
     - not run
     - 11,606 um², 55%, 187.9 x 112.9 um

Records: r01_first_synthesis.rst, r02_tile_place.rst, r03_top_place.rst, r04_tile_place.rst.
