r08: tile clock tree with SLVT buffers and a smaller hold margin
================================================================

Run r05 left the tile at -85.5 ps setup and -29.8 ps hold after the tree, with 9,994 hold buffers. This run
reads where the hold endpoints come from and builds the tree again from the same placed database (r04) with
the stage script of this commit (``flow/cts.tcl``, run in a scratch folder with 4 threads).

Hold endpoints
--------------

On r05's tree before the gate balance (``5_cts_tree.odb``, placement parasitics, both corners), counted by the
endpoint pin and by the margin that repair adds over the 8 ps uncertainty:

.. list-table::
   :header-rows: 1

   * - endpoint pin
     - slack < 0
     - < 4 ps
     - < 8 ps
     - < 12 ps
     - < 20 ps
   * - SI (scan input of the next flop in a chain)
     - 2,345
     - 3,693
     - 5,245
     - 6,087
     - 9,182
   * - D
     - 816
     - 896
     - 980
     - 1,043
     - 1,336
   * - SE
     - 24
     - 25
     - 44
     - 70
     - 128

Most hold endpoints are scan inputs of neighbouring flops, whose Q-to-SI path is a short wire, and the
12 ps margin of r05 doubled their number against a 4 ps margin. The margin is now 5 ps, which covers the
4 to 6 ps by which hold inside a block reads worse in flat timing.

Changes
-------

- Tree buffers BUFx4 to BUFx12 in SLVT in place of LVT (clock buffers are under 2% of the cells).
- The gate balance of ``flow/clock_balance.tcl`` with its target fixed in the first round and up to four
  buffers a round (r05 used one buffer a round and a moving target).
- Setup repair with ``-skip_gate_cloning``, so that no clock gate is copied.
- Hold margin 5 ps in place of 12.

Results
-------

::

    clock balance round 0: group means from 224.4 ps, target 291.4 ps, 89 groups early
    clock balance round 2: group means from 282.0 ps, target 291.4 ps, 0 groups early
    clock balance: 116 delay buffers
    worst slack max -87.2
    worst slack min -50.6
    [INFO RSZ-0046] Found 5547 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8357 hold buffers.
    Design area 12560 um^2 59% utilization.
    worst slack max -68.7
    tns max -12823.3
    worst slack min 3.0

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r08
   * - register group means at SS before the balance
     - 256 to 339 ps
     - 224 to 291 ps
   * - after the balance
     - 409 to 427 ps (594 delay buffers)
     - 282 to 291 ps (116 delay buffers)
   * - setup WNS, TNS after repair
     - -85.5 ps, -26.2 ns
     - -68.7 ps, -12.8 ns
   * - hold endpoints, buffers
     - 10,058, 9,994
     - 5,547, 8,357
   * - hold WNS after repair
     - -29.8 ps
     - +3.0 ps
   * - area
     - 12,720 um², 60%
     - 12,560 um², 59%

The whole stage took about 85 minutes on 4 threads beside a detailed route, most of it in setup and hold
repair. The remaining setup miss is in the leaf path's fused multiply-adds (``leaf_path.u_fa0``).

This tree was not routed. The routed tile of this commit (r09) still carries r05's tree, because its
detailed route had started from r05's global route before this run ended. A rebuild from the checkout uses
this run's settings.
