r02: tile through placement
===========================

``make FLOW_BUILD=build/work THREADS=6 build/work/rtu_top/4_place.odb`` rebuilt the tile from dfec8e1 and
placed it (13 minutes for placement on 6 threads). Floorplan log::

    tile 190.944 x 114.480 um, planned utilization 0.525

Placement log::

    worst slack max -359.8
    Design area 11988 um^2 55% utilization.
    worst slack max -372.4
    tns max -209193.8
    worst slack min -0.5

Every one of the 400 worst endpoints lies in the leaf path's arithmetic (``report_checks -group_path_count
400 -endpoint_path_count 1`` on ``4_place.odb``)::

     73 leaf_path.u_fm1      58 leaf_path.u_fm0      38 leaf_path.u_fa1      23 leaf_path.u_convert_1
     62 leaf_path.u_fm2      51 leaf_path.u_fa0      27 leaf_path.u_fa2      23 leaf_path.u_convert_2 ...
    leaf_path.u_convert_1.q[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1054.81 1427.17 -372.36 (VIOLATED)

The wide carry-propagate adders of the multipliers, the FP32 adders and the offset conversion map to ripple
carry, so the miss is in the RTL and not in placement. The control units (slots, fetch, node tester) do not
appear among them. The next step is explicit parallel-prefix adders in those units. The flow has no
``repair_timing`` at placement yet, which hides nothing here since the misses are logic depth.

The picture (``runs/r02_tile_place.png``, scripts/layout_picture.py) shows registers coloured by unit: leaf
path orange at the top left, node tester blue at the top right, ray slots green and fetch violet along the pin
edge at the bottom, landing buffers (light blue and yellow) between them. Gates lose their unit names in
synthesis and are grey.

.. image:: r02_tile_place.png

Not run: clock tree, routing, hold repair, shift-mode timing, sign-off timing.
