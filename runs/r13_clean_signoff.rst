r13: make signoff from a clean checkout
=======================================

We ran ``make THREADS=10 signoff`` in a fresh worktree of commit e48dd04 with an empty build folder,
started at 16:58. Nothing was copied in. The tile's sign-off run went beside the top's build
(``make -j2 -k signoff-tile signoff-top``), at 4 cores, while scratch runs shared the machine.

Tile
----

Every stage gave the figures of run r11, and the router's iterations fell in the same steps
(32,626, 6,095, 4,981, 194, 9, 4, 4, 0), so the flow repeats at a fixed thread count. The routed netlist and
the abstract are byte-identical to r11's. The GDS differs in its header.

::

    placement:     worst slack max -52.3     tns max -8182.4     worst slack min -0.4
    tree:          worst slack max -79.9     tns max -18984.2    worst slack min 5.0
    global route:  worst slack max -116.5    tns max -50563.2    worst slack min -6.8
    route: 0 violations after detailed routing
    final:         worst slack max -130.1    tns max -54963.5    worst slack min -8.8

Synthesis to the three timing views took 74 minutes, with 24 of them in detailed routing.

The tile's sign-off run took 33 minutes and ended ``SIGNOFF FAIL``, with only the stale pending row
``rtu_tile:record`` failing, since ``--record`` had now written runs/signoff.csv::

    SIGNOFF FAIL rtu_tile (not signed off): 23 passed; failed: record; open: rtl, slack, electrical;
    not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -130.1 ps at SS (1,138 of 23,118 endpoints, 54.9 ns in all), ``hit_out_valid`` -27.7 ps,
       hold -3.2 ps at FF on 25 ``ret_data`` inputs, in both modes
   * - electrical
     - 141 pins over the 320 ps slew limit at SS (worst 374 ps), 30 at TT, 32 at FF
   * - rtl
     - 31 ``req_data`` outputs and 515 registers, both analysed since (signoff/pending)
   * - every other check
     - passed, DRC, LVS, routing, parasitics, clocks, IR drop and gatesim among them

The row ``rtu_tile:record`` is gone from signoff/pending, and the rtl rows now give the causes. The 31 outputs
are request bits that are constant in the RTL's only load and have no reset, which synthesis ties off. The 515
registers are the readers of ``fetch.select_hot_q[1]``, which synthesis merged into ``fetch.select_q``, and
the check does not pair them. A SAT miter in Yosys with that pairing proves every point equal.

Top
---

The top's floorplan began at 18:11 on the tile's views, and its stages gave::

    placement done at 19:09, tree at 19:24
    global route:  worst slack max -288.1    M7 0.02% of its tracks    worst slack min -65.2
    route: 12,950, 1,626, 971, 69, 9, 9, 24, 14, 0 violations (27 minutes)
    routed:        worst slack max -233.3    tns max -30.4 ns          worst slack min -81.4

The machine stopped at about 20:15, in the top's ECO and final stages, and took the build folder with it.
The top's sign-off run, the scan-shift and reset simulations on the routed netlists and flat timing did not
run, and runs/signoff.csv kept none of the tile's rows. Run r15 repeats the whole target.
