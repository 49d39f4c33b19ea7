r33: the top's hold repair at the tree, and a clean run stopped
================================================================

Two things were run: the start of a clean ``make signoff`` and, beside it, the top's tree stage and global
route on the placed top of run r25 with the hold repair of commit 9543107 and two variants of it.

Clean ``make signoff``, stopped
-------------------------------

``make THREADS=6 signoff`` in a fresh worktree of commit 71605aa with an empty build folder stopped at
once::

    make[1]: *** No rule to make target 'build/rtu_tile/scan_chains.txt', needed by 'build/rtu_tile/rtu_tile_scan.stil'.
    make[1]: *** No rule to make target 'build/rtu_top/scan_chains.txt', needed by 'build/rtu_top/rtu_top_scan.stil'.

The placement stage's scan stitching writes ``scan_chains.txt``, and no rule said so. Every earlier build
held the file from a placement run, so only an empty build shows it, and without it neither ``make handoff``
nor the sign-off targets could be made there. Commit cbcf6ac adds the rule; ``make -n THREADS=6 signoff`` on
the empty build then names no missing rule. The run started again at 17:19 on cbcf6ac. Synthesis of the tile
took 47 s, and the tile's netlist, placed, tree and global-route databases came out byte for byte as those
of run r32 (``cmp``; the tile's RTL and flow had not changed). It was stopped at 17:57 in the tile's
detailed routing, since the trial below showed that the top would stop at its global route.

The top's hold repair at the tree
---------------------------------

Commit 09288f0 had the top's tree stage repair hold with plain buffers and 10 ps of setup margin, in place
of the kit's delay cells, after the sign-off of run r27 missed setup by 12.9 ps on ``tex_in`` through two
HB4xp67 from that repair. The trial copied r25's placed top and r23's tile views into a build of its own
and ran ``make THREADS=4 rtu_top-groute`` with the earlier stages held (``make -o``).

::

    plain buffers, 10 ps:   [INFO RSZ-0032] Inserted 7830 hold buffers.
                            Total  36126850  4688466  12.98%  8 / 13 / 2129
                            Error: run_stage.tcl, 3 clock spread at global route: trunk net clk_tap_0_south 0.0% on M6 and M7; tile clock pins 10.4 ps apart at slow
    HB1xp67, HB2xp67, 10 ps: [INFO RSZ-0032] Inserted 3942 hold buffers.
                            Total  36126846  4653621  12.88%  2 / 3 / 15
                            clock spread: miss: trunk net clk_tap_0_south 0.0% on M6 and M7
    delay cells at 40 ps, then plain buffers at 10 ps:
                            [INFO RSZ-0032] Inserted 17 hold buffers.
                            [INFO RSZ-0033] No hold violations found.
                            Total  36126846  4629016  12.81%  0 / 0 / 0

.. list-table::
   :header-rows: 1

   * - hold repair at the top's tree
     - cells
     - tree setup
     - global-route overflow
     - setup after global route
     - clock spread at global route
   * - delay cells, no setup margin (r27)
     - 17
     - -42.1 ps
     - 0
     - -71.6 ps
     - passes
   * - plain buffers, 10 ps margin
     - 7,830 (6,176 in the west tenth of the die, 1,585 in the east)
     - -62.7 ps
     - 2,129
     - -228.6 ps
     - fails
   * - HB1xp67 and HB2xp67, 10 ps margin
     - 3,942
     - -44.2 ps
     - 15
     - -92.9 ps
     - fails
   * - delay cells at 40 ps, then plain buffers at 10 ps
     - 17, then none
     - -42.1 ps
     - 0
     - -71.6 ps
     - passes

Diagnosis. The 1,531 hold misses before repair (worst -109.9 ps, ``u_setup.port_ray[4]``) lie behind a few
input nets. A delay cell at the driver repairs all loads of such a net. With plain buffers and a setup
margin the repair went load by load, and put thousands of cells at the port ends of the spine. There they
took the tracks of the trunk's tap for column 0, which left M6 and M7, so the clock spread check of the
global route stage stopped the run. The plain-buffer repair is taken out of the tree stage. Since commit 330e077 the
top repairs first with the delay cells where they leave 40 ps of setup slack, and then with plain
buffers at 10 ps. On this placement that gives r27's 17 cells and the same global route.

The ``tex_in`` miss of r27 is then met in the ECO stage instead. Read in the flow with r27's routed
database and SPEF, ``tex_in[474]`` has -0.4 ps of setup at SS against the reference register
``u_fetch_arbiter.g_column[4]...entry_0[17]`` (808.5 ps). Sign-off chose
``u_hit_collector.g_column[5].g_last.u_merge.hit[120]`` (820.9 ps), hence its -12.9 ps. At FF the same path
has 63.4 ps of hold slack. The two HB4xp67 take 141 ps each at SS and 50 ps at FF. The tree stage put them
there for a miss of 13.9 ps at FF, measured on ``5_cts_tree.odb`` before the trunk's trims and routing. The ECO stage now makes each delay cell
whose output has less than 25 ps of setup slack the fastest of BUFx2, HB1xp67, HB2xp67 and HB3xp67 that
keeps 5 ps of hold. On r27's routed database (``6_route.odb`` and its SPEF, in a session of its own) that
step gave::

    eco: hold61368 HB4xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R, ...
    eco: 42 delay cells made faster on setup-critical paths, 0 kept

The 42 cells kept 13.2 ps of hold slack or more and reached 94.5 ps of setup or more. ``tex_in[474]``
went from -0.4 to +114.1 ps. The worst setup and hold of that database (-21.1 and -27.1 ps, elsewhere) did
not change. The ECO's setup and hold repair follow. This was not run through the whole ECO stage here;
run r34 is the first.

Not run: the placement stage with the tie step of commit 5e31cc6. Run r34 found it stopping the stage
(EST-0104).
