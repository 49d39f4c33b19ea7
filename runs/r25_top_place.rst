r25: the top placed on the new RTL
==================================

We placed the top of the new RTL with the flow of commit 726175b (balanced trunk, pass-through routing,
tile pins held to 320 ps, the scan swap that keeps fenced flops in their fences and the stitch that finds
each flop's clock), in a worktree of that commit at ``THREADS=6``, from 08:41 to 09:17. The tile's views
were those of run r22's tile at the tree stage (``ABSTRACT_STAGE=5_cts``), whose pins are those of r23's
routed tile. The first attempt, with placement blockages over the channels before global placement,
diverged in the global placer, which counted the blockages as fixed area inside both fences::

    [INFO GPL-0015] Region area:                  2196.880 um^2
    [INFO GPL-0017] Fixed instances area:        13289.962 um^2
    [INFO GPL-0019] Utilization:                    -1.364 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The second made the blockages after global placement, and detailed placement then failed on the 8,440 end
caps and taps in the channels, whose rows the blockages cut (``DPL-0004``, ``DPL-0033``). The third, with no
blockage, placed::

    scan: 7710 clk flops, 74 csr_clk flops
    placement:     worst slack max -40.6     tns max -2655.5     worst slack min -35.0

``scripts/check_floorplan.tcl`` on this placement passes every item but one. Both pass-through fences hold
their 576 flops (0 outside, against 576 and 576 in r15), every scan chain is on one clock (chain 13 held 67
``csr_clk`` flops in r15), and 16 chains hold all 7,784 flops::

    pass  u_pass_west inside fence_u_pass_west (0 of 576 cells outside, farthest 0.000 um)
    pass  u_pass_east inside fence_u_pass_east (0 of 576 cells outside, farthest 0.000 um)
    pass  every chain on one clock (0 mixed: )
    FAIL  logic in the spine and the end margins only (40 cells in channels, 0 beside the rows, 0 unplaced)

The 40 cells in the channels are repair buffers at tile pins, as in run r21. The top was not taken further
in this run: its tree, global route and routing on r23's views, and its sign-off, are the next step.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r25
   * - placed setup, TNS
     - -35.1 ps, -0.58 ns
     - -40.6 ps, -2.66 ns
   * - placed hold
     - -33.9 ps
     - -35.0 ps
   * - flops outside their fence
     - 1,152
     - 0
   * - chains on two clocks
     - 1
     - 0
   * - cells in the channels
     - 0
     - 40
