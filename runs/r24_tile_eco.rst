r24: tile ECO reroute and clock-pin slew
========================================

We started from r17's databases of the tile (r15's netlist with r17's flow), copied into a build folder of
our own. The ECO stage ran with ``make THREADS=3 rtu_tile_ECO_REPAIR=1 -o build/rtu_tile/6_route.odb
rtu_tile-eco rtu_tile-final``, so that no earlier stage ran again. The tree stage ran directly as the Makefile
runs it (``FLOW_STAGE=flow/cts.tcl``, r17's placed tile, one thread), into a folder of its own, so that the
routed databases of r17 stayed as they were. Clock-pin slew and arrivals were measured in scratch sessions
at TT and SS, on placement estimates with the tile's wire figures (``rtu_tile_WIRE_RC``), and on r17's
sign-off SPEF for the routed tile.

ECO reroute
-----------

The ECO's repair is the same as in r17 (``-26.861`` ps in the flow, 1,376 Vt swaps, 92 new or resized
cells). In r17 its reroute of the 188 nets on those cells stopped with ``DRT-1231`` on the scan enable of
``ray_data_q[296]``, a flop at (91.5, 12.7) um whose own cell the repair did not change. Its SE pin is an M2
bar along the cell's edge (0.211 to 1.229 um wide, 18 nm from the rail). SDFHx1 is the same in the L, R and SL
views but for its implant layers, so a Vt swap of the flop would not change its access.

A first attempt destroyed the wires of every signal net on a cell within 1 um and one row of a new or
resized cell as well, and caught ``DRT-1231`` to destroy the wires of the named pins' nets and route again::

    eco: 1973 nets to route again, 188 on new or resized cells and 1785 on 903 cells beside them
    [ERROR DRT-1231] Pin ray_data_q\[296\]$_DFF_P_/SE does not have access point
    Error: run_stage.tcl, 3 DRT-1231

The router stopped on the same pin at the same point (30 to 40% of its first pass, 5 minutes in, after
17 minutes of pin access). The pin's net had already lost its wire as a neighbour net, so the retry had
nothing left to destroy and gave up. A second attempt legalized each new or resized cell with one free site
on either side (``set_placement_padding``, 1,932 nets then, on 890 cells beside them), in case a new cell
abutting the flop took its access points::

    max displacement            8.7 u
    eco: 1932 nets to route again, 188 on new or resized cells and 1744 on 890 cells beside them
    [ERROR DRT-1231] Pin ray_data_q\[296\]$_DFF_P_/SE does not have access point
    eco: route 1 stopped on pins whose nets had no wire left

It stopped on the same pin again. Neither the pin's own wiring nor a new cell beside it is therefore the
cause, and the cause was not found. The pin had access in r17's own detailed route of the same placement
less the repair's cells. The ECO's pin access runs with the kept wires in place, and we suspect that kept
wires of other nets over the SE bar block its vias, but this was not checked. We took out the neighbour
nets, the padding and the retry again, since none of them helped, and the tile's ECO repair stays off.

Clock-pin slew
--------------

The five pins over 60 ps at TT lie on ``clknet_leaf_12_clk_regs``, one leaf of the ungated register tree
(``clk_regs``, 1,883 sinks in 95 clusters). Its 20 registers and one dummy load span x 12.0 to 81.1 um and
y 58.3 to 77.0 um around a BUFx8 at (45.3, 72.1): eight copies of cloned registers and ``u_fm1.valid_s1`` at
the west end, the seven ``u_rcp`` phase and valid registers at the east end. The option was a diameter of 40
(``CTS-0029``), yet the cluster is 69 um wide. The cluster spans the same 69 um in the tree database before
any repair, so the builder formed it and no later move did. Placement estimates read 49.4 ps on its far pins
at TT, the next net 45.7 ps; extracted, 60.2 ps, the next net 52.5 ps.

With a diameter of 25 (``flow/cts.tcl``) the clusters of ``clk_regs`` become 97, and ``u_fa3.valid_s1``'s
leaf holds 11 pins within 19 by 19 um. Sizes of 16 at a diameter of 40 also split the leaf, but added 72
leaf nets against 7, so the tile keeps a size of 20.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (tree stage, placement estimates)
     - r17 (diameter 40)
     - r24 (diameter 25)
   * - worst clock-pin slew at TT, at SS
     - 49.7 ps, 59.7 ps (``clknet_leaf_12_clk_regs``)
     - 45.7 ps, 49.0 ps (``clknet_4_9__leaf_slot[2].ray_slot.best_clk``)
   * - register clock arrivals at SS, mean
     - 252.2 to 305.6 ps, 286.8 ps
     - 269.8 to 303.2 ps, 284.4 ps
   * - gate balance target, delay buffers
     - 269.3 ps, 91
     - 266.7 ps, 76
   * - setup before and after repair, hold
     - -44.7 and +2.7 ps, +5.1 ps (1,035 hold buffers)
     - -43.4 and -0.6 ps, +5.0 ps (1,091 hold buffers)
   * - area
     - 12,133 um2
     - 12,145 um2

The new worst pin lies on a leaf that reads 45.7 ps in both trees, and in r17's routed tile every pin off
``clknet_leaf_12_clk_regs`` stayed at or below 52.5 ps at TT. The r17 leaf's extracted slew was 1.22 times
its placement estimate. The new tree was not routed, so its extracted slew is not known.

Tree margin
-----------

In r17 the tree's repair worked on 213 of 1,069 endpoints under its 45 ps margin and ended at +4.0 ps
(``RSZ-0062 Unable to repair all setup violations``, 2,499 Vt swaps and 99 buffers), +2.7 ps after the hold
buffers. It fell 41 ps short of the margin, so a larger margin would add endpoints below it but not move the
worst path. The worst paths start at ``leaf_path.start_ready``; routed, one of them loses 99.2 ps in the last
buffer of its fanout tree (``place12066``, BUFx6f). Routing took 53.2 ps to global route (-50.5 ps) and 25.4 ps
more to the routed tile (-75.9 ps), and the ECO's repair on extracted parasitics recovered 49 ps of it. We
keep ``rtu_tile_CTS_SETUP_MARGIN`` at 45: the loss is recovered where the wire is known, at global route and
in the ECO.

Times and what was not run
--------------------------

At 3 threads the ECO took 18 minutes from the routed database to its reroute, then 17 minutes of pin access
(beside the one-thread tree run on the same cores) and 5 of routing before it stopped (first attempt, 41
minutes in all). The second attempt took 30 minutes (pin access 10.5). The tree stage took 17.5 minutes on
one thread.

No ECO reroute completed, so no database with the repair exists, ``rtu_tile_ECO_REPAIR`` stays 0, and the
flow's -26.9 ps after the repair is still not an extracted figure. The new tree was not routed, and no
sign-off check ran on a new database: the sign-off figures of the tile are r17's (setup -75.9 ps at SS,
hold met, slew met, clock-pin slew 60.2 ps at TT on 5 pins). The scan stitch and the RTL miter did not run.
