r41: placement blockages over the channels, a fourth attempt at the channel cells
=================================================================================

r40's routed top has 55 cells in the channels between tiles, and the top's floorplan check fails on
them ("logic in the spine and the end margins only"). Counted on r40's databases, 53 arrive in the
placement stage's legalization and 2 in global route's repair; the tree and the ECO add none. The global
placer itself leaves 133 cells over the channels, and legalization moves 80 of them into the spine.

Three earlier attempts missed: blockages over the whole channels before global placement made it diverge
(GPL-0305, r25), blockages made after global placement covered the rows' fixed edge cells and stopped
legalization (DPL-0033, r25), and taking the channels' row pieces out stopped legalization on the
pass-through fences (DPL-0008, r38).

The change
----------

A probe on r40's ``4_place_unrepaired.odb`` legalized it once as it is and once with hard placement
blockages over each channel row piece, less the fixed cells on it (the edge cap at its west end)::

    as it is:         channel cells after legalization: 53      fill cells in the channels: 29,569
    with blockages:   channel cells after legalization: 0       fill cells in the channels: 0
                      (the same displacement, 0.6 um on average and 17.4 um at most; check_placement clean)

The filler placer keeps out of blockages too, so they cannot stay to the end. The flow change:

- ``flow/channels.tcl``: the channels (the gaps between neighbouring tiles of a row, over the tiles'
  height), a blockage over each free stretch of each row piece in them, and a procedure that takes every
  blockage away.
- ``flow/fence.tcl`` (the top's placement only) puts an execution trace on ``detailed_placement``, so the
  blockages are made at the stage's first legalization, after global placement, and stay in the database
  for the tree's and global route's legalizations.
- ``flow/channel_fill.tcl``, the top's one ECO step (``rtu_top_ECO_SCRIPTS``), puts a trace on
  ``filler_placement``, so the blockages go after the ECO's own legalization and just before its fill. The
  route stage's fill leaves the channels empty, and the ECO removes all fill and places it again.

The run
-------

In a checkout of commit 96d0484 with the change (commit 56b1a24 on the branch ``channel-blockages``), on a build folder holding r40's tile and r40's top up to its power
grid (the same stamps), ``make rtu_top-groute`` and then ``make rtu_top-final`` at the top's 8 threads, 09:48
to 13:13::

    channels: 4220 placement blockages over 4220 row pieces in 10 channels
    placement:     worst slack max -304.7 (global placement), -124.1 (electrical repair), +4.6 (legalized)
                   worst slack min -46.3
    tree:          worst slack max -20.8    worst slack min -2.2
                   clock spread slow: tile clock pins 580.4 to 583.4 ps, 2.9 apart (limit 10.0)
    global route:  Total  36123854  4645441  12.86%  0 / 0 / 0
                   worst slack max -71.4    tns max -3054.9    worst slack min -11.0
                   clock spread slow: tile clock pins 570.7 to 574.8 ps, 4.0 apart (limit 10.0)
    route:         route: 0 violations after detailed routing
                   worst slack max -50.0    tns max -333.8     worst slack min -29.2
    ECO:           worst slack max 9.6 (repair, margin 30)    worst slack min 5.1
                   eco: 576 Vt swaps
                   eco: 218 new or resized cells
                   eco: 442 nets to route again
                   [ERROR DRT-1231] Pin u_fetch_arbiter.g_column\[3\].g_next.u_merge.skid_request\[2\]$_DFF_P_/SE does not have access point

Up to the tree the figures are r40's. At global route setup is 0.3 ps better and hold 0.2 ps better,
after routing -50.0 ps against r40's -61.6 ps and hold -29.2 against -24.1, and the ECO's repair ended at
+9.6 ps and +5.1 ps (r40: +10.5 and +5.1). The channels hold no logic at placement, at global route and on
the routed database. The top's floorplan check (``scripts/check_floorplan.tcl``) on the routed database
``6_route.odb`` passes every item::

    pass  logic in the spine and the end margins only (0 cells in channels, 0 beside the rows, 0 unplaced)
    FIGURE top_cells_in_end_margins 651
    check_floorplan: all passed

The ECO's detailed route stopped eight minutes in with DRT-1231, on the scan enable pin of a flop at
(741.9, 145.3) um, 25 um inside the spine and 130 um from the nearest channel, so no blockage lies near it.
Which of the ECO's 218 changed cells took the pin's access was not read. 'signoff help closing' (the
ASAP7 notes) describes this stop of an ECO's detailed route on nets that were not touched, and takes those
nets' wires away too before routing again, which ``flow/eco.tcl`` does not do. The run therefore has no final database and no sign-off, and the change was
not adopted: the flow of main is r40's. The channel cells stay open after four attempts, the fourth
missing only at the ECO's reroute (signoff/pending, ``check_floorplan``).

The picture is the routed database ``6_route.odb``, before the ECO, with the channels empty:

.. image:: r41_top_route.png
