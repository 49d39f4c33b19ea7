Integration notes
=================

Digby-RTU is integrated as one hard block, ``rtu_top``, which holds ``N_TILES`` = 12 placed copies of the
hardened ``rtu_tile``. The chip connects only to the top's ports. Their function, the register map and the
behaviour across resets are specified in "Digby-RTU interface", and the design in "Digby-RTU plan".

The block is not signed off (Open items). Every figure below names the run that made it. The figures of
both levels come from run r48 (runs/r48_leaf_request.rst), the tile and the top routed on it with the RTL
and flow of commit c1716e9 (the top's final stage at 9d8161e); ``make handoff`` was not run on them. The
top's sign-off ended
`SIGNOFF FAIL rtu_top (not signed off): 27 passed; failed: clocks; open: levels`. Figures of earlier runs are named as such; release 1.0 is run r40 (runs/r40_release.rst). The insertion delays, drop figures and slack are in tables with a run column, and the pin tables are
generated, so that a later run replaces them without other edits.

Outline
-------

The outline is derived by ``flow/floorplan.tcl`` from the tile's cell area ("Digby-RTU plan", Floorplan),
so it changes with every change of the tile. Both levels have their origin at the lower left corner.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - signal layers
     - supply pins
     - blocked in the abstract
     - run
   * - ``rtu_top``
     - 1,204.848 x 401.760
     - M1 to M7
     - ``VDD``, ``VSS``, fed on the M9 straps (the abstract lists the whole grid, M1 to M9)
     - M1 to M9 over the whole outline
     - r48
   * - ``rtu_tile``
     - 188.784 x 113.940
     - M1 to M6
     - ``VDD``, ``VSS`` on M6 straps
     - M1 to M6 over the whole outline
     - r48

The chip routes no signal over the block. Inside the top, tile ``2c`` of column ``c`` is placed R0 in the
north row and tile ``2c + 1`` MX in the south row, so every tile's pin edge faces the spine between the rows.

Pins
----

Every top pin lies on the west or east edge, inside the spine's span. Along each edge the pins alternate
between M4 and M6, except where an M6 supply strap meets the edge, which only M4 pins pass. The west edge carries the ray port, the hit return, the register port, resets, scan, both clocks
and ``tex_in``. The east edge carries the L1 ports and ``tex_out``. Within a bus the bits ascend from south
to north. ``clk`` sits among the ``tex_in`` pins at the spine's centre line. Positions are measured from the
lower left corner along the edge. The tile's pins are listed as well, for a reader of the tile's own views.

.. include:: pins.rst

Supply and static drop
----------------------

``VDD`` and ``VSS`` are fed from the cluster's bumps onto the top's M9 straps. Each rail has a bump every
50 um in x and y, starting at (25, 25) um for ``VDD``, with ``VSS`` 25 um east of ``VDD``, and a 16 um pad.
That gives 192 bumps a rail over the outline. ``scripts/power_sources.tcl`` turns the pattern into the feed
points of ``signoff/rtu_top.power.toml``, on the M9 straps under each pad, and sign-off computes the drop
from those points. A different bump pattern on the chip needs that file rewritten and the drop analysed
again.

The 3% static drop limit of each rail is shared between the levels, since their drops add at the tile's
cells. The top takes 2.0% from the bumps to the tile's M6 pins and to its own cells, and the tile 1.0% from
its pins to its cells. The drop is computed at TT (0.70 V) with the power of the top testbench's workload run.

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - drop
     - power
     - run
   * - ``rtu_tile``
     - 1.0%
     - 0.24% (1.70 mV)
     - 17.09 mW (0.21 mW leakage)
     - r48, met
   * - ``rtu_top``
     - 2.0%
     - ``VDD`` 1.02%, ``VSS`` 0.93%
     - 246.4 mW, of which 205.1 mW in the twelve tiles (17.09 mW each, the tile's own run)
     - r48, met

The top's drop is computed with the tiles' power, from the tile's sign-off run in the same build. With the
mesh of M8 and M9 at a pitch of 5.4 um (run r20) the top drops 1.02% on ``VDD`` (7.11 mV, over tile
``g_tile[3]``) and 0.93% on ``VSS`` (6.49 mV, at the east edge) in r48, within its share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - enters
     - tree
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - west edge, on the spine's centre line (M4)
     - repeated trunk to a hub at the middle of the die, one tap a tile column, a built tree for the top's
       own registers
   * - ``csr_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - west edge (M4)
     - its own built tree, at the west end of the spine

The block was closed with each clock port driven by ``BUFx4_ASAP7_75t_L`` from an ideal edge, 3% setup
uncertainty, 8 ps hold uncertainty and 5% on-chip variation (derates of 0.95 and 1.05). The insertion delay is the mean clock arrival at the
registers, measured on the routed database with its extracted parasitics. The
tile's registers inside the top are balanced to the top's own by the trunk ("Digby-RTU plan", Clocking).

.. list-table:: Insertion delay from the clock port (ps)
   :header-rows: 1

   * - clock and registers
     - port
     - SS
     - TT
     - FF
     - run
   * - ``clk``, the top's registers
     - ideal edge
     - 720.3
     - 570.7
     - 485.3
     - r48
   * - ``clk``, the top's registers
     - behind ``BUFx4``
     - 745.6
     - 585.3
     - 494.9
     - r48
   * - ``csr_clk``, the top's registers
     - behind ``BUFx4``
     - 61.1
     - 46.5
     - 38.2
     - r48
   * - ``clk`` of ``rtu_tile``, from the tile's pin
     - ideal edge
     - 246.2
     - 189.5
     - 158.2
     - r48

The ideal-edge figures come from the timing-view sessions of ``flow/abstract.tcl``, one corner each, whose
constraints have no driving cell. The others come from the ``func`` sessions of ``flow/mode_sdc.tcl``, whose
constraints drive every input with ``BUFx4_ASAP7_75t_L``, the clock ports included, which adds 25.3 ps
at SS at the top (r48; r40: 26.1 ps).

The Liberty views count every arc from the clock port, so they carry the insertion delay. A chip that
balances its own registers against the block treats ``clk`` as a sink with the insertion delay of the
corner as its pin delay. The port budgets below count from the mean arrival and not from the port, so a
change of the block's tree moves the port timing by the change in its insertion delay.

Port budgets
------------

Each budget is the outside share of the period, counted from the mean clock arrival at the block's
registers. The written SDC of each mode names a register whose arrival lies nearest that mean at all three
corners, as ``-reference_pin``. The minimum delay outside is 0 ps on every port. Every input is modelled
with a ``BUFx4_ASAP7_75t_L`` driver and every output with a 10 fF load.

.. list-table:: Outside share of the period
   :header-rows: 1

   * - ports
     - edge
     - ``func``
     - ``shift``
   * - ``ray_valid``, ``ray_data``, ``ray_tag``, ``ray_ready``
     - west
     - 45% of ``clk`` (500.0 ps)
     - 45% of 10 ns
   * - ``hit_valid``, ``hit_data``, ``hit_tag``, ``hit_ready``
     - west
     - 40% of ``clk`` (444.4 ps)
     - 40% of 10 ns
   * - ``tex_in``, ``tex_out``
     - west, east
     - 55% of ``clk`` (611.1 ps)
     - 55% of 10 ns
   * - ``l1_req_*``, ``l1_ret_*``
     - east
     - 50% of ``clk`` (555.5 ps)
     - 50% of 10 ns
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``, ``csr_ack``, ``csr_rdata``
     - west
     - 45% of ``csr_clk`` (2,250 ps)
     - 45% of 10 ns
   * - ``scan_in``, ``scan_out``
     - west
     - hold only, since with ``scan_enable`` at 0 no scan mux selects ``scan_in`` and ``scan_out`` is read
       only in ``shift``
     - 50% of 10 ns, chain 15 of ``csr_clk``, the others of ``clk``
   * - ``scan_enable``
     - west
     - constant 0
     - constant 1
   * - ``rst_n``, ``csr_rst_n``
     - west
     - one period of their own clock to the synchronizer's first stage, no hold check
     - the same at 10 ns

In ``func``, ``tex_out`` is ``tex_in`` delayed by exactly two ``clk`` edges. The two crossings between ``clk`` and
``csr_clk`` are bounded by one ``clk`` period and have no hold check.

The routed top of run r48 meets setup (+29.7 ps at SS) and hold (+4.7 ps at FF) at every corner at
sign-off, the ports included, so the budgets above hold as written.

Resets
------

``rst_n`` resets the core and ``csr_rst_n`` the ``csr_clk`` side of the register port. Both are active low and
synchronous, and each enters a two-flop synchronizer of its own clock, so either may come from any source.
Both clocks must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clock
   * - ``rst_n``
     - 64 cycles
     - ``clk``
   * - ``csr_rst_n``
     - 8 cycles
     - ``csr_clk``

At power-on both resets are applied together, with both clocks running, for at least their minimum lengths.
After the release of ``rst_n`` the block raises ``ray_ready`` once every tile and the spine have left reset. Either reset may also be applied alone later. What each does at the ports,
edge by edge, is specified in "Digby-RTU interface", sections Resets, Core reset and Register port reset.

Scan
----

Scan is full, with SDFHx1 flops, which have only an inverting output. ``shift`` mode holds ``scan_enable`` at
1 and runs ``clk`` and ``csr_clk`` at 10 ns as separate tester clocks. ``func`` holds it at 0. The block has
16 chains, each on ``scan_in[n]`` and ``scan_out[n]``. The hand-off's chain table and STIL file give the
cells of each chain in shift order, traced on the routed database.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - cells each
     - contents
     - run
   * - 0 to 11
     - ``clk``
     - 12,146
     - the 8 chains of tile n in series (six of 1,518 and two of 1,519)
     - r48
   * - 12, 13, 14
     - ``clk``
     - 2,569, 2,569, 2,570
     - the top's own ``clk`` flops
     - r48
   * - 15
     - ``csr_clk``
     - 74
     - the ``csr_clk`` flops of the register port
     - r48

A load of the longest chain takes 12,146 shifts, 121.5 us at 100 MHz. The data inverts at every cell, so
stage k of a chain holds the bit shifted in inverted k − 1 times, and ``scan_out`` gives it inverted once for
each cell of the chain. Every chain keeps to one clock, so no lockup latch is needed: ``scripts/scan_map.tcl``
traced the 16 chains of r48's routed top (153,534 cells) for the hand-off's chain table, which gives one
clock for each chain, and the top's floorplan check on that database passes "every chain on one clock". The
shift simulation (``make scan-shift``) passes through every chain of both routed levels of r48: the tile's 8
(1,679 shifts) and the top's 16 (12,306 shifts), at 10 ns. No test patterns are part of the hand-off.

Views
-----

``make handoff`` writes every view from the committed scripts and the routed databases
(``build/LEVEL/6_final.odb``) into ``build/handoff/LEVEL``, with ``SHA256SUMS`` over them, and
``scripts/check_handoff.sh`` then fails on any view that is missing, empty or not of its kind. ``make
handoff-bad`` shows that check failing on a copy with one view removed and one emptied. Nothing in the list
is committed. Times are in ps and capacitances in fF, the units of the kit's Liberty, and the written SDC files
carry no ``set_units``.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 14 14 28

   * - view
     - file
     - stage
     - corner
     - constraints
     - made by
   * - GDS
     - ``LEVEL.gds``
     - final DEF
     - none
     - none
     - KLayout's DEF-to-stream with the kit's cell GDS. The top's has the tile's merged in
   * - abstract
     - ``LEVEL.lef``
     - 6_final
     - none
     - none
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/abstract.tcl``
   * - timing views
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - 6_final with its SPEF
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, one a session
     - ``func`` without driving cells, propagated clocks
     - ``write_timing_model`` in ``flow/abstract.tcl``, with only that corner's Liberty loaded. The top's
       view reads the tile's view of the same corner
   * - netlist
     - ``LEVEL.v``
     - 6_final, after the ECO stage
     - none
     - none
     - ``write_verilog`` in ``flow/final.tcl``, scan chains stitched. The top's netlist instantiates
       ``rtu_tile``, which the tile's netlist defines
   * - parasitics
     - ``LEVEL.spef``
     - 6_final
     - the kit's one RC corner
     - none
     - ``extract_parasitics`` in ``flow/final.tcl`` with the kit's extraction rules
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - 6_final with its SPEF
     - SS, TT and FF in one session
     - the mode's file in ``constraints/``, propagated clocks
     - ``write_sdc`` in ``flow/mode_sdc.tcl``, one session a mode
   * - scan chains
     - ``LEVEL_scan.stil``, ``LEVEL_scan_chains.txt``
     - 6_final
     - none
     - none
     - ``scripts/scan_map.tcl``, which traces each chain from its ``scan_in`` port. STIL scan structures
       (ports, ``scan_enable``, clock, length, inversion and the cells from scan-in to scan-out, with ``!``
       for the inversion after each cell) and a table of the chains. The top's chains through the tiles
       list the tile's cells under each instance's name

The timing views leave out driving cells because ``write_timing_model`` counts the clock port's driving
cell into every arc.

``make handoff`` on the databases of r40 wrote all 22 views, and the check passed them. The read-back
below was made on r15's views and was not repeated on r40's. Read back at SS on the routed databases of r15, each with its SPEF, the ``func`` SDC gives the setup
slack of sign-off at both levels (−98.3 ps at the tile, −123.0 ps at the top). The top's hold reads
−55.1 ps against sign-off's −56.4 ps. The written file names one reference register, chosen over all three
corners at once, and we did not trace the 1.3 ps further.

The kit's extraction rules hold one RC corner, so one SPEF serves SS, TT and FF. ``make handoff`` stops if
the rules ever hold more. On r15 the flow's SPEF of each level equals, apart from its date line, the SS, TT
and FF files that sign-off extracted for itself.

The timing views model the ``func`` mode only. A capture at 10 ns with ``scan_enable`` at 0 times the paths
of ``func`` with a longer period, so the ``func`` views cover it, and shift is timed by the ``shift``
constraints inside the block.

Threshold voltage and power
---------------------------

.. list-table::
   :header-rows: 1

   * - level
     - LVT
     - RVT
     - SLVT (limit 35%)
     - workload power at TT
     - run
   * - ``rtu_tile``
     - 92.3%
     - 2.3%
     - 5.4%
     - 17.09 mW
     - r48
   * - ``rtu_top``, own cells
     - 71.2%
     - 18.7%
     - 10.2%
     - 41.3 mW (246.4 mW less the twelve tiles)
     - r48

Shares are of the placed logic cells, without taps, fillers and decaps (``make design-figures``). The power
is sign-off's, from the activity of the top testbench's workload run, and the top's own figure is its total
less the twelve tiles.

Open items
----------

The block is not signed off. In run r49 the tile's sign-off ended ``SIGNOFF OPEN rtu_tile (not signed
off): 21 passed; open: bench, coverage, mutants, gatesim, rtl, goals``: the two ``latency`` runs of its bench
fail on the triangle latency (33 cycles against 32), which leaves coverage, mutants and the latency goals
unjudged, and ``rtl`` is open under its ``tool:`` row. The top's ended ``SIGNOFF OPEN rtu_top (not signed
off): 28 passed; open: levels``, with setup +22.4 ps at SS, hold +2.8 ps at FF, clock-pin slew 39.7 ps at
TT and IR drop 1.02% (VDD) at 247.7 mW, and ``levels`` open on the tile's items.
Release 1.0 (run r40) failed its ``--release`` runs (which count no pending row) at both levels, the tile's
on ``rtl`` and the top's on ``levels`` alone. Every row below stands in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 22 63 15

   * - item
     - figure
     - run
   * - triangle latency
     - 33 cycles at the tile's ports against 32: the leaf path delivers its result 31 cycles after
       ``start_valid``, and the pin register and the landing buffer take 2 cycles before it ("Digby-RTU
       plan", Triangle path)
     - r46, r48, r49
   * - tile ``rtl`` check, and with it the top's ``levels``
     - 3,053 of 11,866 registers fail on the routed tile's register copies, which ``equiv`` proves equal to
       the synthesized netlist, which passes (a fault of the check, ``tool:``)
     - r29, r40, r48, r49
   * - clock spread, finer targets
     - 6 targets of ``make clock-spread`` miss on the routed top: two register groups off the mean, the
       clock gate of the hit collector's column 4 merge 37.5 ps at SS and a data gate of the return
       distributor's second pair 22.8 ps at FF (target 10), and one pass-through register on each side, up
       to 7.3 ps from its group's mean (target 5). The columns' tile registers lie at most 7.1 ps from the
       columns' own (target 10; r48: 21.2 ps), the tile clock pins 5.8 ps apart at SS (limit 20) and the
       pass-through pair 11.5 ps (limit 15), which pass
     - r40, r44, r48, r49

Closed since r34:

.. list-table::
   :header-rows: 1
   :widths: 22 63 15

   * - item
     - figure
     - run
   * - node latency of a leaf child
     - r47: 18 cycles at the tile's ports against 16, where the node's nearest hit child is a leaf (15 to an
       inner child). A leaf child is now requested from the registered decide, and a fresh leaf child takes
       the first free leaf buffer: 16 cycles in every tile bench run (r49)
     - r47, r48, r49
   * - top clock-pin slew
     - r48: 3 of 7,782 clock pins over 60 ps at TT, the worst 67.1 ps on a leaf net of 16 loads. The top's
       tree stage copies the buffer of each clock net over 60 ps at SS on its placement estimate: 39.7 ps,
       0 pins over (r49)
     - r48, r49
   * - channel cells
     - r40: 55 cells in the channels between tiles on the routed top (project's floorplan check), placement
       repair buffers at the mouths of three channels. Placement blockages over the channels' free row
       sites from the placement stage's legalization to the ECO's fill (r41), with the ECO's reroute in
       sessions of its own (r42), leave none on r42's final database, where the floorplan check passes
       every item. r42 came after release 1.0, and its sign-off ended as r40's (OPEN on ``levels``, setup
       +5.3 ps at SS, hold +4.4 ps at FF). On r48's final database the check passes every item as well
     - r40, r42, r48
   * - flat timing on r42
     - setup -8.0 ps at SS on ``tex_in[495]`` into ``u_pass_west``: the ECO and final stages read the SDC
       ahead of the wires and counted the port budgets from another register than sign-off's, so two delay
       cells stayed on the path. With the SDC after the wires, and a final-stage margin of 20 ps on input
       paths (one clock gate to LVT), flat timing passes at both corners on r44 (setup +5.3 ps at SS, hold
       +3.3 ps at FF), whose sign-off ended as r42's (setup +5.3 ps, hold +3.4 ps)
     - r42, r44
   * - top setup
     - r34: −18.9 ps at SS on 3 of 23,379 endpoints (two bits of the pass-through bus after the ECO's
       reroute, and ``u_csr.rays_inside[4]``). The final stage's Vt swaps on the ECO's extracted wires took
       r35's −1.1 ps to +26.5 ps (r37); r40's sign-off read +15.5 ps
     - r34, r40
   * - flat timing
     - r15: setup −206.7 ps at SS, hold −48.1 ps at SS and −33.8 ps at FF. r40, each corner alone after the
       sign-off: setup +2.8 ps at SS and +167.5 ps at FF, hold +14.6 ps at SS and +2.3 ps at FF, and across
       the tile ports setup +7.6 ps at SS and hold +19.5 ps at FF. On r48 both corners were stopped for
       memory beside the top's sign-off and were not run alone, so r48 has no flat timing figure
     - r15, r40, r48
