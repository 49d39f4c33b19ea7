r04: tile placed within the placed-timing target
================================================

The leaf path's wide adders (run r02) were replaced by explicit parallel-prefix adders in ``rtu_fp_mul``,
``rtu_fp_add``, ``rtu_fp_cross``, the offset conversion and the top's reciprocal, kept as trees so that
mapping does not chain them. The tile then synthesized to 75,749 cells. ``make THREADS=8 rtu_tile-place``
placed it twice.

First placement
---------------

The first try had ``repair_timing`` over every failing endpoint, which had not finished one pass after 25
minutes and was stopped. Its unrepaired report (``4_place_unrepaired.rpt``) showed a new worst path::

    Startpoint: leaf_path.start_ready$_SDFF_PN0_
    Endpoint: leaf_path.offset_2[23]$_DFF_P_
      93.1   93.1 v leaf_path.start_ready$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
     ...
     83.4  414.7 ^ place12360/Y (BUFx2_ASAP7_75t_L)
     ...
     36.0  798.3 v place10794/Y (BUFx6f_ASAP7_75t_L)
     ...
     45.4 1379.9 v _089598_/Y (OA211x2_ASAP7_75t_L)
      -326.1   slack (VIOLATED)

The ready flag chose between the picks of a new block and those of the next triangle, and it fanned out to
every vertex multiplexer ahead of the offset converters: 800 ps of select before 580 ps of conversion. A
second try with ``repair_timing -repair_tns 0`` reached -81 ps, with the next wall of endpoints in the
multipliers' first stage, also from ``start_ready``.

Fix
---

A block's first triangle now launches in the cycle after the start handshake, as every other triangle does,
so picks and axes always come from registers (``rtu_leaf_path``). The triangle latency at the tile's ports
grew from 31 to 32 cycles, its bound, and the workload rate went from 0.6136 to 0.6142 (top bench
``workload``). Both benches pass.

Second placement
----------------

::

    tile 187.920 x 112.860 um, planned utilization 0.525
    worst slack max -261.6                     (before repair)
    [INFO RSZ-0051] Resized 4469 instances: 371 up, 0 up match, 0 down, 4098 VT
    worst slack max -23.2                      (after repair)
    Design area 11606 um^2 55% utilization.
    worst slack max -31.3
    tns max -4163.2
    worst slack min -0.4

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r04
   * - cells after synthesis
     - 78,264
     - 75,749
   * - WNS after placement (ps)
     - -372
     - -31.3
   * - TNS (ns)
     - -209.2
     - -4.2
   * - area, utilization
     - 11,988 um², 55%
     - 11,606 um², 55%

The worst path left runs from ``start_ready`` into the first stage of multiplier ``fm1``. The placed tile is
within the -56 ps that the placed-timing target allows. The placement repairs the worst path of each endpoint
only. The setup repair over all endpoints is left to the clock tree stage. The repair swapped 4,098 cells to
a faster Vt, and the SLVT share has not been counted yet.

.. image:: r04_tile_place.png

Not run here: clock tree, routing, shift-mode timing, sign-off timing.
