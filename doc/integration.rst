Integration notes
=================

Digby-RTU is integrated as one hard block, ``rtu_top``, with ``N_TILES`` = 12 copies of the hardened
``rtu_tile`` inside it. The chip sees only the top's ports. The function at those ports is specified in
doc/interface.rst and the design in doc/plan.rst.

Views
-----

Every view is built by ``make`` from a clean checkout with the installed tools. Nothing in this list is
committed, and none of it has been built yet. The tile's flow has run through placement and the top's
through floorplan, and neither has a clock tree or routing.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - ``rtu_top`` with the tiles merged in
   * - LEF
     - outline, pins on the west and east edges on M4 and M6, supply pins, obstructions up to M9
   * - Liberty
     - one view per corner (slow, fast and typical), each written in a session with that corner alone
   * - netlist
     - scan-inserted Verilog of the top and of the tile
   * - SPEF
     - extracted parasitics per corner for the top and for the tile
   * - SDC
     - one file per mode (``func`` and ``shift``)

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - note
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - enters at the middle of the west edge
   * - ``csr_clk``
     - 5.0 ns
     - 10 ns
     - asynchronous to ``clk``, local tree at the west end
   * - ``rst_n``
     - at least 64 ``clk`` cycles
     -
     - synchronous, ``clk`` must run during reset
   * - ``csr_rst_n``
     - at least 8 ``csr_clk`` cycles
     -
     - synchronous, ``csr_clk`` must run during reset

Setup uncertainty is 3% of the period and hold uncertainty 8 ps. Both resets are synchronized inside the
block, so they may be driven from any source that holds them for the minimum length. At power-on both must
be applied together. ``scan_enable`` is 0 in ``func`` and 1 in ``shift``.

Port budgets
------------

Budgets are the outside share of the period, counted from the mean clock arrival at the block's port
registers, with a minimum delay of 0. Every port is modelled with a ``BUFx4_ASAP7_75t_L`` driver and every
output with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside share (``func``)
   * - ``ray_valid``, ``ray_data``, ``ray_tag``, ``ray_ready``
     - west
     - 45% of ``clk``
   * - ``hit_valid``, ``hit_data``, ``hit_tag``, ``hit_ready``
     - west
     - 40% of ``clk``
   * - ``tex_in``
     - west
     - 55% of ``clk``
   * - ``tex_out``
     - east
     - 55% of ``clk``
   * - ``l1_req_*``, ``l1_ret_*``
     - east
     - 50% of ``clk``
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``, ``csr_ack``, ``csr_rdata``
     - west
     - 45% of ``csr_clk``
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - west
     - 50% of the 10 ns shift period, in ``shift``

``tex_out`` is ``tex_in`` delayed by exactly two ``clk`` edges, through two register stages owned by this
block. Its registers sit at the west and east edges.

Power
-----

The supply pins are ``VDD`` and ``VSS``. The block has an M8 and M9 mesh over the whole outline, and it is
fed at the cluster's bump pattern. The static drop budget is 2.0% of the supply in the top and 1.0% in each
tile, 3% in all. M8 and M9 carry no signal, top-level signals route up to M7, and the tiles use M1 to M6.

Scan
----

The block has 16 scan chains on ``scan_in`` and ``scan_out``, shifted at 100 MHz with ``scan_enable`` at 1.
Chains 0 to 11 each pass through the 8 chains of one tile, chains 12 to 14 hold the top's other ``clk``
flops, and chain 15 holds the ``csr_clk`` flops. The scan flops have only an inverting output, so the data inverts at
every flop, and the chain map that the flow writes gives the polarity of every cell.

Outline
-------

The block is a 3:1 rectangle derived by ``flow/floorplan.tcl`` from the tile's outline (plan, Floorplan).
The top's floorplan run gives 1,217.808 by 406.080 um, with the ports inside the spine's span of
164.160 um on each short edge. The tile in that run is 190.9 by 114.5 um. These figures change with every
change of the tile's cell area.

Sign-off status
---------------

``signoff run --only lock,design,bench`` passes at both levels, which covers the design checks and every
testbench run (doc/design_review.rst). Nothing beyond that has been signed off.

* Size. The tile synthesizes to 75,749 cells (run r04) (Yosys, ``flow/synth.tcl``, ASAP7 SS), under the cap of
  81,000, and the whole block to about 937,000 cells against about 340,000 planned, with ``N_TILES`` at 12
  (plan, Cell count).
* Timing. The tile's flow run through placement, before the clock tree and without ``repair_timing``, has
  a worst slack of −372 ps at SS and a total negative slack of −209 ns, all of it in the leaf path's
  arithmetic. This is open.
* Not run. Clock tree, routing, shift-mode timing, port timing of the top, scan insertion in the top, static drop
  analysis and the views above.
