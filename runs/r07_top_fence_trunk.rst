r07: top pass-through fences, trunk balance and reset constraints
=================================================================

Run r06 ended the top's tree at -312 ps setup and -298 ps hold, and its hold repair stopped at the buffer
limit after 15,224 buffers. This run reads the cause on r06's tree database, fixes the trunk's balance, the
placement of the pass-through registers and two reset constraints, and places the top again and builds its
tree (``make THREADS=4 rtu_top-place rtu_top-cts``, with the tile's views of r05 held by ``make -o``).

Cause of the hold misses
------------------------

Each column had one feed for both its registers and its clock gates, and the balance treated the column's
register group and each gated group as independent groups. The gates hang below the feed, so every gated
group was delayed twice, by the feed's 11 to 20 delay buffers and by its own 5 to 11. On r06's tree at SS
alone, the gated groups' means lay at 1,310 to 1,472 ps against the 1,085 ps target, and the mean arrival
from which the port budgets count rose to 1,253 ps. Hold then failed from the column registers into the late
gated groups. The balance reported only the early side, so "within 6 ps" in r06 did not show it.

Hold at FF on r06's tree, by start and end, before repair (one corner loaded a session, placement
parasitics), and after the trunk fix below, rebuilt from the same placement:

.. list-table::
   :header-rows: 1

   * - start to end
     - r06: endpoints, worst
     - fixed trunk: endpoints, worst
   * - top register to flop SI
     - 1,260, -284.3 ps
     - 933, -76.5 ps
   * - top register to flop D
     - 1,041, -198.5 ps
     - 263, -52.0 ps
   * - tile pin to flop D
     - 1,577, -163.8 ps
     - 0
   * - input port to flop D
     - 538, -144.9 ps
     - 600, -110.2 ps
   * - ``scan_enable`` to flop SE
     - 80, -53.3 ps
     - 201, -52.6 ps
   * - top register to gate ENA
     - 37, -84.2 ps
     - 0

Loading both corners in one session gave the same failing paths within 6.6 ps, so the corners did not mix.
The input ports keep their misses because their minimum delay is 0 from the mean arrival, and the reference
pin's path gets no common-path credit, so each pays about 110 ps of the 5% derate at SS on 1.1 ns of clock.

Fixes
-----

- Trunk (``flow/trunk.tcl``): each column has a head buffer on its rib, and below it one feed for the
  registers and one for the clock gates. The groups of a column are balanced to the column's latest first,
  and then the columns and the tile taps to the common target, by delay ahead of the heads, which a column's
  groups share. The balance now reports the spread on both sides.
- Fences (``flow/fence.tcl``): placement had put both stages of the texture bus side by side in the middle of
  the die (``u_pass_west`` at x = 652 to 697 um, ``u_pass_east`` at 661 to 705 um), 650 um from the
  ``tex_in`` pins. Each stage is now fenced to a 14 um strip at its own edge of the spine (review S4).
- ``rst_n`` and ``csr_rst_n`` delays count from the clock edge. With the mean arrival as reference, the
  synchronizer's one-period bound carried 1.1 ns of launch latency that ``-ignore_clock_latency`` does not
  remove, and failed by 702 ps. The flow SDC no longer checks setup from ``scan_enable`` into the ``csr_clk``
  flops (-805 ps), which shift mode times at the 10 ns shift clock.

Results
-------

::

    fence: 576 cells of u_pass_west in x 0.432 to 14.432, y 122.420 to 279.340 um
    fence: 576 cells of u_pass_east in x 1190.416 to 1204.416, y 122.420 to 279.340 um
    worst slack max -28.3       (placed; -11.5 without the fences, but -143 before repair)
    trunk: group means from 1072.4 ps (u_setup.u_hold_gate.u_icg) to 1094.4 ps (clk_column_4)
    worst slack max -119.7      (after the tree, before repair)
    worst slack min -132.3
    Design area 267072 um^2 55% utilization.
    worst slack max -19.5       (u_pass_west.data_out[518] to u_pass_east.data_out[518])
    tns max -194.7
    worst slack min -82.0

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - placed WNS, TNS
     - -22.9 ps, -11.6 ns
     - -28.3 ps, -0.18 ns
   * - delay buffers in the trunk balance
     - 680
     - 340
   * - group means at SS
     - 1,068 to 1,472 ps (reported as within 6 ps)
     - 1,072 to 1,094 ps
   * - setup WNS, TNS after repair
     - -312 ps, not recorded
     - -19.5 ps, -0.19 ns
   * - hold WNS after repair
     - -298 ps (15,224 buffers, limit reached)
     - -82.0 ps

Hold repair ended with ``RSZ-0064`` (unable to repair all hold checks within margin), which cut the hold TNS
from -168.5 ns to -25.3 ns. The worst hold paths left run from ``l1_ret_data`` into the return stage, an input
port with a minimum delay of 0. The tile's views here are those of r05's tree (401 ps of insertion at SS),
and the top is balanced against them.

.. image:: r07_top_place.png

*Placed top with the fences (registers coloured by unit; the pass-through stages are the grey strips at the
west and east ends of the spine).*

Not run here: the top's routing (r10) and the routed tile's views.
