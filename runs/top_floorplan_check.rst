Floorplan check of the top on r15's databases
=============================================

``scripts/check_floorplan.tcl`` now holds the top to its floorplan too. We ran ``make check-floorplan-top`` and
``make check-floorplan-top-bad`` with ``CHECK_TOP_STAGE`` at ``4_place`` and ``6_final`` on copies of r15's
databases, and the same check at ``3_pdn`` on a top floorplan built from r15's synthesized top and the
views of r15's placed tile, as CI now builds it. No flow stage was rebuilt.

Every item passed on both of r15's databases except the pass-through fences::

    pass  two rows of 6 tiles (6 north, 6 south)
    pass  north row R0, south row MX (0 not: )
    pass  spine between the rows, y 120.420 to 281.340 um
    pass  column c holds tiles 2c and 2c+1, aligned (0 not: )
    pass  10 channels of 11.664 to 11.664 um, at most 12 um
    pass  tile pins on the edge facing the spine (0 tiles not: )
    pass  logic in the spine and the end margins only (0 cells in channels, 0 beside the rows, 0 unplaced)
    pass  ports on the edge of their interface (0 on the wrong edge: )
    pass  ports within the spine's span (0 outside: )
    pass  no signal wire above M7 (60954 routed nets)
    pass  supply straps on M8 and M9 (2 supply nets, 0 not: )
    pass  16 complete scan chains, 16 expected
    pass  every tile chain on a top chain (96 of 96, 0 more than once)
    pass  u_pass_west holds 576 flops, one a bit of the 576-bit west bus port
    FAIL  u_pass_west inside fence_u_pass_west (576 of 576 cells outside, farthest 15.500 um)
    FAIL  u_pass_east inside fence_u_pass_east (576 of 576 cells outside, farthest 5.240 um)

Lines from ``6_final``. At ``4_place`` the west stage lies up to 12.8 um beyond its fence, and 412 cells of
logic lie in the margins at the ends of the rows (757 at ``6_final``), all of them within 20 um of the spine.

Global placement put all 576 flops of each stage inside its fence, as ``4_place_unrepaired.odb`` shows. The
scan swap of ``flow/place.tcl`` then destroys each flop and creates its scan twin, which is not a member of
the fence's group, so both groups are empty from then on. Detailed placement treats the exclusive region
as closed to every cell and moves each flop to its inner edge. The fences now hold only taps and fill.
The registers still sit near their own ends of the spine, so the bus still crosses the die between them.
Adding each stage's swapped flops to its group, or fencing after the swap, would keep them inside.
``flow/place.tcl`` was not changed here, and the miss is listed in signoff/pending.

Bad inputs:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - r15's ``6_final`` and ``4_place`` with ``g_tile[10]`` moved 3 um east (``scripts/move_tile.tcl``)
     - ``FAIL  10 channels of 11.664 to 14.664 um``, ``FAIL  column c holds tiles 2c and 2c+1, aligned``
   * - r15's ``2_floorplan.odb``
     - ``FAIL  supply straps on M8 and M9``, and with the placed items: 12 chains of 16, 7,800 plain flops,
       no fences, no routing layer limit

The top's floorplan and power grid on the placed tile's views took 61 s at 4 threads, and each check
under 10 s, so CI runs the check on them. Before placement it names the cell locations, chains, fences and
layer limit as not judged. On a placed database it takes 5 s, and 30 s on the routed one.
