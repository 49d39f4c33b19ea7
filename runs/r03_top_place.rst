r03: top through placement
==========================

The same command placed the top with twelve copies of the placed tile's abstract (``rtu_tile.lef`` and its
slow and fast views written from r02). Die 1,217.808 x 406.080 um, two rows of six tiles, the spine
164.160 um tall. Placement log::

    worst slack max -239.9
    Design area 270149 um^2 55% utilization.
    worst slack max -241.6
    tns max -80345.4
    worst slack min -0.6

The worst path is inside ray setup's pipelined reciprocal (``u_setup.u_rcp``), the same ripple-carry cause
as in r02. The 576-bit pass-through and the spine buses do not appear among the worst paths. Scan: 15 chains
of 519 or 520 ``clk`` flops and one chain of 7 ``csr_clk`` flops.

The floorplan rounds each column's position to the 0.432 um grid, so two channels come out at 12.096 um,
over the 12 um limit. This is open.

.. image:: r03_top_place.png

Not run: the top's clock trunk and fishbone, routing, flat timing across the hierarchy.
