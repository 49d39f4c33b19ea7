r14: resistance-aware global route and timing repair on the routed database
===========================================================================

Scratch runs beside r13, from the databases of r11 (tile) and r12 (top on the tile of r11), with copies of
the flow scripts and 4 threads each. They decided the global-route options of ``flow/groute.tcl`` and
the repair sequence of ``flow/eco.tcl`` in the commit that adds this record.

Global route
------------

In r12 the top lost 244 ps between the tree and global route, with M7 almost unused. The worst path ran
from ``u_pass_west`` to ``u_pass_east``, 1.2 mm across the die, through twelve buffers on M2 to M4.
``global_route -resistance_aware -critical_nets_percentage 10`` on the same tree gave:

.. list-table::
   :header-rows: 1

   * - figure
     - top, r12
     - top, r14
     - tile, r11
     - tile, r14
   * - M6 tracks used
     - 2.80%
     - 17.15%
     - 10.81%
     - 18.53%
   * - M7 tracks used
     - 0.01%
     - 0.74%
     - 
     - 
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - setup at global route
     - -287.4 ps
     - -149.7 ps
     - -116.5 ps
     - -112.9 ps
   * - setup TNS at global route
     - -105.6 ns
     - -25.2 ns
     - -50.6 ns
     - -37.2 ns
   * - hold at global route
     - -69.8 ps
     - -39.8 ps
     - -6.8 ps
     - -5.0 ps

The top then routed clean in 7 iterations (20,321, 2,235, 1,276, 38, 20, 20, 0 violations; 83 minutes at
4 threads), where r10 had stopped at 6. After extraction::

    Design area 267785 um^2 56% utilization.
    worst slack max -161.9
    tns max -8405.2
    worst slack min -12.9
    tns min -475.5

The worst path is still ``u_pass_west.data_out`` into ``u_pass_east.data_out``. Its capture clock arrives
131 ps before its launch clock (812.9 against 943.7 ps of insertion), and that skew is most of the miss.
The tile's detailed route with the new options was started three times and stopped each time for memory,
beside r13. It was never finished, so the tile's options are judged at global route only.

.. image:: r14_top_route.png

*Top of r14, routed (tiles grey, registers of the spine coloured by unit).*

Timing repair after routing
---------------------------

In r11 ``repair_timing`` on the routed tile stopped at its first move with ``RSZ-0074``, since it builds a
changed net's tree from global routes and the incremental start has none for routed nets. Without the
incremental start it crashed in the global router's callback (``addDirtyNet``, signal 11). A full
``global_route`` on the routed database ahead of ``-start_incremental`` gives every net its routes, and
repair then ran. A swap between Vt flavours keeps the footprint and pins (the three LEFs differ only in the
implant obstructions), so such cells keep their place and wires, and only the other changed cells are
legalised and their nets routed again.

Tile, from r11's routed database::

    final |  1 | 1858 | 14 | 0 | 36 | +0.0% | -95.064 | ... | 1116 | leaf_path.u_fa0.near_s1[2]
    [INFO RSZ-0051] Resized 1858 instances: 24 up, 0 up match, 0 down, 1834 VT
    hold: final | 0 | 3 | 0 | +0.2% | 1.103 | 0.000
    eco: 1821 Vt swaps
    eco: 324 new or resized cells
    eco: 647 nets to route again
    (detailed route ended with 0 violations)
    worst slack max -98.3    tns max -43731.4    worst slack min 0.1    tns min 0.0

Repair took about 35 minutes, and the reroute a few more. With ``repair_design`` ahead of the setup repair,
repair stopped again with ``RSZ-0074`` on a net that ``repair_design`` had changed. On the routed top it
stopped there at once, on a scan-enable net of 66 pins whose global route reached 58. So the stage repairs
setup and hold only, and slew stays open.

Top, from the routed database above::

    final worst setup -189.0 ps (464 instances resized, 458 of them in Vt)
    hold: -13.1 to -9.6 ps (2 buffers)
    eco: 246 Vt swaps
    eco: 279 new or resized cells
    eco: 496 nets to route again
    (detailed route ended with 0 violations)

The flow's worst setup after repair (-189.0 ps) reads worse than before it (-161.9 ps), with TNS from
-8.4 to -4.2 ns. That figure mixes global-route estimates on the changed nets with extracted parasitics on
the rest. The extraction after the reroute was started, and the machine stopped before it ended, so the
top's result after repair was never read. The top therefore keeps ``ECO_REPAIR`` at 0 and the tile takes 1
(``flow/flow.mk``). The tile's routing with the new global-route options is likewise unproven, so only the
top takes them (``GRT_RESISTANCE_AWARE``).
