r22: the tile of the new RTL on r15's flow
==========================================

We ran ``make THREADS=5 rtu_tile-gds`` at commit e44b940, which holds the tile's RTL changes of run r16
(the registered pick of the node tester, the live request bits, the removed duplicate register) with the
flow of r15 and the scan stitch's two fixes. The run went from synthesis (05:01) to the end of detailed
route (06:43) beside other work, and its ECO stage stopped in the reroute.

::

    placement:     worst slack max -40.5     tns max -7426.1
    tree:          worst slack max -57.7     tns max -8476.4     worst slack min 4.8
    global route:  worst slack max -92.1     tns max -24836.8    worst slack min 1.4
    route:         ... 16, 2, 2, 0 violations
    routed:        worst slack max -93.1     tns max -25591.3    worst slack min -2.6
    repair:        final | 1 | 1383 | 37 | 0 | 92 | +0.1% | -53.186 | ... | leaf_path.u_fa1.near_s1[2]
    eco: 1146 Vt swaps, 378 new or resized cells, 748 nets to route again
    [ERROR DRT-1231] Pin ret_data_q\[40\]$_DFF_P_/SE does not have access point

The registered pick took the old worst path out of the top of every list. The tile now starts at -40.5 ps
placed and ends at -93.1 ps routed, against r15's -52.3 and -130.1 ps on the same flow, with less than half
the TNS. Its worst paths start at ``leaf_path.start_ready`` and end in the first stage of the triangle
tester's adders (``u_fa0.addend``, ``u_fa1.near_s1``), through about 40 gates of the vertex select. The
triangle path has no cycle to spare, so this path needs a fix other than a stage.

The ECO stage's repair reached -53.2 ps on the flow's estimate, and its reroute stopped with DRT-1231 on
a scan-enable pin that the repair had not touched, as in run r17. No extracted or sign-off figure exists
for this run.

.. list-table::
   :header-rows: 1

   * - stage
     - r15 (old RTL)
     - r22 (new RTL, r15's flow)
   * - placed setup, TNS
     - -52.3 ps, -8.18 ns
     - -40.5 ps, -7.43 ns
   * - tree setup, hold
     - -79.9 ps, +5.0 ps
     - -57.7 ps, +4.8 ps
   * - global route setup, TNS
     - -116.5 ps, -50.6 ns
     - -92.1 ps, -24.8 ns
   * - routed setup, TNS, hold
     - -130.1 ps, -55.0 ns, -8.8 ps
     - -93.1 ps, -25.6 ns, -2.6 ps
   * - ECO
     - -98.3 ps, routed clean
     - stopped in the reroute (DRT-1231)
