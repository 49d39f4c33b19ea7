r06: top placement, trunk and fishbone
======================================

The top was placed again after the prefix adders, with scan chains 0 to 11 running through the tiles and the
tile's placed abstract (``make THREADS=6 ABSTRACT_STAGE=4_place rtu_top-place``). Its clock tree was then
built from the tile's views after the tile's clock tree (run r05), whose insertion delay is 401 ps at SS.

Placement
---------

::

    top 1204.848 x 401.760 um, spine 160.920 um tall
    scan: 12 chains run through blocks, 4 to stitch
    sweep: 70 dead cells removed
    chain 12 clk  2597 flops ... chain 15 csr_clk  7 flops
    worst slack max -22.9
    tns max -11642.2
    worst slack min -0.3

The column pitch is 200.448 um and every channel is 11.664 um. The top synthesizes to 28,430 cells without
the tiles. A first try stitched all 16 chains, because placement had buffered the scan ports on their way to
the tiles before the stitch looked at them; the scan ports are now sorted before global placement.

.. image:: r06_top_place.png

Clock
-----

Three structures were tried, each read from the arrivals of every register group (one group per clock
gate, per column feed, and per column of tiles with the tile's insertion delay added):

.. list-table::
   :header-rows: 1

   * - structure
     - result
   * - tree builder for the top's registers, trunk and arms for the tiles
     - register groups 899 to 1,819 ps; the builder's one tree spans the whole 1.2 mm spine
   * - trunk to the hub, one arm buffer a half, taps and column feeds on the arm
     - tile pins 578 to 739 ps, the arm net alone 220 ps; the balance chased a moving target and
       diverged
   * - repeated trunk to the hub, a repeated rib to each column, tap and column feed there
     - groups within 6 ps of 1,085 ps after 671 delay buffers, one outlier left out

The third is the flow's (``flow/trunk.tcl``). The outlier is a clock gate that timing repair in placement
had copied, whose 372 registers the tree builder left without a tree (1,444 ps). The trunk script now gives
such a net a tree in a second pass.

The first full tree stage ended with::

    worst slack max -895.3   scan_enable -> u_csr.u_done_sync.sync_meta (flow SDC, scan_enable free)
    -328.0   u_setup.head_pointer -> clone_1_u_dispatch.u_data_gate.u_icg (enable of the copied gate)
    [INFO RSZ-0032] Inserted 15220 hold buffers.
    cts: hold repair stopped: RSZ-0060
    worst slack min -570.3   u_setup.scale_z[10] -> u_dispatch.dispatch_data[134] (behind the copied gate)

Insertion near 1.1 ns is set by the tile's 401 ps and about 600 ps of repeated wire from the west port
across half the die, so every clock-gate enable on the top loses the difference between its gate's clock pin
and the launching registers.

Routing
-------

The top's global route used 13.4% of its resources with no overflow. With global-route parasitics the
worst setup slack is -1,012 ps (the flow SDC's free ``scan_enable`` into the register port's synchronizer)
and the worst hold slack -304 ps. Hold repair at global route was still running when these records were
written, so detailed routing has not started at the top.
This run uses a copy of the routing stage from before its last two fixes (the incremental global route
allowing overflow and the detailed router's layer options), edited in place to drop the layer options.
