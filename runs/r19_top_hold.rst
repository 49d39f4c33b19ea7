r19: top hold in the ECO stage
==============================

Scratch runs of the top's ECO stage on r15's routed database (``6_route.odb`` and its SPEF), with the tile
of r15, ``make THREADS=3 rtu_top_ECO_REPAIR=hold rtu_top-eco rtu_top-final`` with ``-o
build/rtu_top/6_route.odb``, so that no earlier stage ran again.

Why the top missed hold
-----------------------

r15's sign-off read::

    hold/func/SS  -0.056436 ns, l1_ret_tag[15] to u_return_dist.g_pair[2].g_input.u_stage.tile_out[3]$_DFF_P_/D; 3 of 23419 endpoints miss
    hold/func/TT  -0.049953 ns, same path; 7 of 23419 endpoints miss
    hold/func/FF  -0.048917 ns, same path; 164 of 23419 endpoints miss, by 1.176 ns in all

At FF the misses are 152 ``tex_in`` bits into ``u_pass_west``, ``l1_ret_tag[15:14]``, ``ray_valid`` and nine
scan hops into the SI pin of a flop on another branch of the tree (worst -11.2 ps, and -14.7 ps at SS from
``u_hit_collector.g_column[5]`` into ``u_fetch_arbiter.g_column[4]``). The shift mode reads the same. Every
``csr_wdata`` path met, the closest at +2.4 ps at FF.

The inputs' minimum delay is 0 from the mean clock arrival at the port registers (0.5815 ns at FF), so the
data reaches the register about 60 ps after the mean. Against that stand:

- the capture clock. ``tile_out[3]`` hangs on the gated branch of ``u_return_dist.g_pair[2]``, whose last
  leaf buffer takes 70.6 ps at FF, and arrives 42 ps after the reference pin (nominal). ``u_pass_west``
  hangs on column 0's tap, which arrives 71 ps after the mean at SS, the same skew that makes the setup miss
  into ``u_pass_east``;
- the derates. The port's launch counts from a reference pin with the early derate (0.95) and the capture
  with the late one (1.05), on about 0.6 ns of tree with no common path to credit, which costs about 60 ps
  at FF;
- 8 ps of hold uncertainty.

The tree stage's hold repair had left -69.6 ps on ``tile_out[2]`` (RSZ-0064), and the ``tex_in`` paths
already held two HB4xp67 cells each from it.

Repair
------

``ECO_REPAIR=hold`` skips the setup repair and runs ``repair_timing -hold -hold_margin 5 -setup_margin 10``
after the full global route that the stage needs. With the HB delay cells freed as in the tree stage, it
mended ``l1_ret_tag`` and stopped at -20.5 ps on ``tex_in[527]`` after 1,100 iterations (64 buffers). That
path had 109.6 ps of setup slack at SS and needed 25.5 ps at FF. An HB4xp67 adds 35 ps of rise delay at FF
but 105 ps of fall delay at SS, which would leave 4.6 ps, under the setup margin. BUFx2 costs 1.9 times its
FF delay at SS, HB4xp67 2.7 times. Without the HB cells the repair took the flow's hold from -57.2 to
+1.4 ps with 685 buffers and left setup at -123.0 ps::

    final |       0 |     685 |            0 |    +0.0% |   1.375 |   0.000 | u_pass_west.data_out[539]$_DFF_P_/D
    worst slack max -123.0
    worst slack min 1.4
    eco: 685 new or resized cells
    eco: 1366 nets to route again

The flow's view leaves ``scan_enable`` free and repairs 5 ps past 0, so it found 601 endpoints, where
sign-off counts 164.

Routed result
-------------

The reroute was killed four times by the machine's memory limit (the router at 15.6 to 16.1 GB beside
other jobs). The fifth attempt, at 4 threads from 06:41, routed the 1,366 nets to 0 violations in four
iterations (960, 96, 85, 0) and ended at 07:30, with no antenna violation. The final stage's extraction
then read::

    Design area 267745 um^2 56% utilization.
    worst slack max -123.3
    tns max -3675.8
    worst slack min -0.4
    tns min -0.4

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r19
   * - setup at SS (flow, extracted)
     - -123.0 ps, TNS -3.4 ns
     - -123.3 ps, TNS -3.68 ns
   * - hold (flow, extracted, slow and fast)
     - -57.2 ps
     - -0.4 ps
   * - hold at SS, TT, FF (sign-off)
     - -56.4, -50.0 and -48.9 ps (3, 7 and 164 endpoints)
     - not run
   * - router violations
     - 0
     - 0

Not run
-------

The sign-off's slack (``signoff run signoff/rtu_top.toml -j 4 --only slack``) was not run on this database
before the session's end, so ``rtu_top:slack`` stays as in r15. The flow's -0.4 ps on one endpoint and the
0.3 ps of setup lost are within what the repair's 5 ps hold margin and 10 ps setup margin were meant to cover,
but the reroute's own wires moved them, and only sign-off can say whether TT and FF meet.
