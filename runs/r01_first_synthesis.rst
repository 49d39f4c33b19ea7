r01: first synthesis of the tile
================================

``make FLOW_BUILD=build/work build/work/rtu_tile/1_synth.v`` (flow/synth.tcl, ASAP7 SS, LVT first) on the
RTL at 5910cab gave 84,607 cells for ``rtu_tile``, over the synthesis cap of 1.5 x 54,000 = 81,000. The
flops map to ``DFFHQNx1``, which has only an inverted output, so every register that is loaded from another
register had its own inverter (about 6,400 inverters against 11,800 flops). A 768-bit select of the leaf
block also mapped at about three cells a bit.

Fix (dfec8e1): registers that are loaded from registers hold the complement and read it back inverted, and
the leaf block select became two registered one-hot selects, one AND-OR cell a bit.

.. list-table::
   :header-rows: 1

   * - unit
     - before
     - after
   * - whole tile
     - 84,607
     - 78,264
   * - tile glue
     - 3,029
     - 941
   * - leaf buffers (2)
     - 1,536
     - 808
   * - node buffers (4)
     - 856
     - 428
   * - ray slot (one of 4)
     - 2,859
     - 2,186

``signoff run signoff/rtu_tile.toml --only size`` on the netlist before the fix read synth_cells=84192
and passed the cap on logic cells (buffers and ties aside). The top, with the tile as a black box, is about
23,400 cells against 16,000 planned, most of the excess in ray setup's reciprocal and multiplier. The tile is
2.9 times its 27,000-cell estimate; doc/plan.rst gives the reason and keeps ``N_TILES`` at 12.
