r21: long data nets at the top
==============================

Two long top nets set the top's worst paths in run r15: the pass-through bus between ``u_pass_west`` and
``u_pass_east``, and the dispatch wires into the far tiles. We measured both on copies of r15's databases,
changed the global route, the top's flow constraints and the tile's timing view, and ran the changed stages
again on r15's clock tree and on a new placement of the top. The tile was not rebuilt, and no sign-off run
or flat timing was made on the new databases.

Pass-through crossing
---------------------

In r15's routed top the worst setup path is ``u_pass_west.data_out[562]`` into ``u_pass_east``, with
1,081 ps from the launch clock pin to D::

    72.9 1036.9 ^ u_pass_west.data_out[562]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    40.0 1077.0 ^ place52504/Y (BUFx3_ASAP7_75t_SL)
    66.2 1143.2 v _29629_/Y (INVx8_ASAP7_75t_R)
   115.3 1369.4 v place52249/Y (BUFx6f_ASAP7_75t_L)
   108.1 1477.5 v place52248/Y (BUFx6f_ASAP7_75t_L)
    ...
    67.2 2045.2 v u_pass_east.data_out[562]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The balanced trunk leaves the crossing 948 ps (doc/plan.rst, Pass-through crossing). The 7,884 nets of the
578 crossing paths (576 data bits and two scan links) carry 41% of their wire on M2, 11% on M4 and 47% on
M6 in r15's ``6_final.def``. The paths whose wire lies mostly on M6 take about 550 ps of wire, and those
mostly on M2 about 1,000 ps. Repeated chains of LVT buffers at fixed spacings, timed at SS with each
layer's RC, give 0.83 ps/um on M2, 0.57 on M4, 0.43 on M6 and 0.39 on M7 with BUFx12f at their best
spacing, so the bus cannot cross on M2 and crosses with margin on M6. The resistance-aware layer assignment
of r14 gives precedence to the critical tenth of the nets but assigns the rest by congestion, and left most
of the worst bits on M2.

``global_route`` has no per-net layer range, and an NDR changes width and spacing only. The global route
stage now ends with an incremental pass for the bus alone: the nets of every path from ``u_pass_west`` to
``u_pass_east`` are found by ``find_timing_paths``, the routing layers are set to M6 and M7, and each net
is made anew with its own name and pins, then routed again. The incremental router takes up only nets whose
pins moved to another cell of its grid. Reconnecting a pin rerouted no net, and mirroring each repeater in
its footprint rerouted 5,801 of the 7,884 nets and left 1,644 with more than 20 um on M2 or M4, so both
were dropped. The layers are set back to M2 to M7 before the reports. On r15's tree the pass rerouted all
7,884 nets with no overflow, and took M6 from 18.4% to 29.6% of its resources and M2 from 27.3% to
19.0%::

    [INFO GRT-0009] rerouting 7884 nets.
    M2             5879381       1114990           18.96%             0 /  0 /  0
    M6             4206081       1246795           29.64%             0 /  0 /  0

Figures are the 578 crossing paths from the launch clock pin to D, at SS. Placement has ideal clocks and the
platform's average wire, global route the global routes of the session.

.. list-table::
   :header-rows: 1

   * - database
     - stage
     - crossing max (ps)
     - median (ps)
     - paths over 948 ps
     - bus wire on M2 / M4 / M6
     - worst setup (ps)
   * - r15
     - placement (``4_place.odb``)
     - 1,079.3
     - 1,005.4
     - 482
     - 
     - -35.1
   * - r15
     - global route (scratch, r15's tree and options)
     - 1,105.8
     - 922.8
     - 263
     - 41% / 10% / 48%
     - -125.7
   * - r15
     - routed, extracted (``6_final``)
     - 1,081.2
     - 834.8
     - 29
     - 41% / 11% / 47%
     - -123.0
   * - r15's tree, bus pass only (scratch)
     - global route
     - 861.8
     - 740.6
     - 0
     - 0% / 12% / 87%
     - -81.6
   * - new placement, this branch
     - placement
     - 1,072.3
     - 1,028.4
     - 501 of 577
     - 
     - -33.1

At placement the crossing is timed with the platform's average wire, between M2 and M4, so the new
placement reads as r15's did. The layers are chosen at global route, and that is where the crossing falls.

The worst bits after the pass still end in BUFx3 and BUFx5 repeaters that ``repair_design`` sized for slew
at placement, and each path starts with about 115 ps of clock to output, buffer and inverter. Planned
BUFx12f repeaters at about 140 um would bring the crossing near 630 ps. They are not in this change.

Dispatch into the far tiles
---------------------------

Flat timing of r15 has its worst setup at ``g_dispatch[2].u_stage.data_out[34]`` into
``g_tile[11].u_tile/ray_data_q[34]`` (-206.7 ps), with one stage of 796 ps::

    43.9 1301.8 v place42277/Y (BUFx3_ASAP7_75t_L)
   796.2 2098.0 v g_tile[11].u_tile/hold16664/Y (HB4xp67_ASAP7_75t_R)
    41.6 2139.6 v g_tile[11].u_tile/input14912/Y (BUFx2_ASAP7_75t_L)

The top's own view of the same net, with r15's SPEF, reads a 1,059 ps edge at the tile pin and still
139.7 ps of slack::

     2   60.0   64.1   40.1 1301.9 v place42277/Y (BUFx3_ASAP7_75t_L)
              1059.3  353.4 1655.2 v g_tile[11].u_tile/ray_in_data[34] (rtu_tile)
                      113.1 1795.0   library setup time

``place42277`` stands at the north side of the spine, at x 846 um, and drives the pins of tiles 9 and 11 on
the south side, about 360 um of wire and 60 fF. The tile's pin capacitance in its view (1.73 fF) does hold
the tile's own wire to the hold buffer. Two things hid the slow edge from the top's flow. The tile's
Liberty view has no transition limit on its pins, so neither ``repair_design`` nor the electrical report
checked them. And its checks are scalar, written at a sharp input edge, so the slow edge cost nothing in
the top's timing. The tile's own timing of the pin to its register gives:

.. list-table::
   :header-rows: 1

   * - edge at ``ray_in_data[34]`` (ps)
     - 0
     - 100
     - 200
     - 320
     - 500
     - 1,059
   * - pin to D inside the tile (ps)
     - 147.8
     - 181.7
     - 217.7
     - 255.1
     - 311.2
     - 484.7

With ``set_max_transition 320`` on the design in ``constraints/rtu_top.flow.sdc``, every tile pin is held
to the specification's limit like any cell pin. On r15's routed top 886 tile inputs exceed 320 ps (worst
5,458 ps at ``g_tile[10].u_tile/scan_in[0]``); the sign-off's electrical list of 293 pins holds none of them.
On r15's placed top 1,517 of 7,956 tile inputs exceed it, and ``repair_design`` with the limit leaves 84
(``RSZ-0034`` 899 slew violations, 1,807 buffers in 899 nets). A tile view that takes setup at a 320 ps
edge and hold at a sharp edge (tried in ``flow/abstract.tcl``, and not kept, for the pessimism below) moves the setup of the 647 checked tile inputs
by 36 to 105 ps at SS (``ray_in_data[34]`` from -113.1 to -10.8 ps) and leaves hold as it was. The tile's
insertion delay and its LEF are unchanged.

On the new placement 84 of 7,956 tile inputs exceed 320 ps: the 12 clock pins, before the tree, and 72
``ret_tag`` pins. ``ray_in_data[34]`` of tile 11 now has a 69.7 ps edge at its pin, behind a BUFx16f, a
BUFx12f and a BUFx3::

    17.8   21.5   38.3  418.6 v wire59277/Y (BUFx16f_ASAP7_75t_R)
    16.7   21.1   68.4  487.0 v wire59276/Y (BUFx12f_ASAP7_75t_R)
    14.2   49.6   71.4  558.4 v place43171/Y (BUFx3_ASAP7_75t_L)
           69.7   17.0  575.4 v g_tile[11].u_tile/ray_in_data[34] (rtu_tile)

Inside the tile that edge gives about 170 ps from the pin to the register, against 485 ps at r15's
1,059 ps edge, and the top's arrival at the pin at placement (ideal clocks) moves from 655.8 to 575.4 ps.
Together that is about 390 ps on the path that flat timing put at -206.7 ps, whose capture clock also
arrives 133 ps early, which the trunk is to balance. This is an estimate from the two levels' own timing,
not a flat run.

Both changes cost something that the next run has to take up:

- The view at a 320 ps edge is pessimistic by up to 107 ps for an input whose top wire keeps its edge
  sharp. With the new views the worst path into a tile pin on r15's placement moves from -4.7 to
  -109.6 ps (``g_tile[4].u_tile/ret_data[107]``), and the placed top's TNS from -0.58 to -7.3 ns. The new
  placement, repaired with the old views, reads -33.1 ps with them and -126.3 ps with the new ones. A
  transition limit written into the view's input pins, with setup taken at that limit, would let the top
  trade repeaters against that margin, for example 100 ps for 34 ps of pessimism at ``ray_in_data[34]``.
  That was not tried. On the new placement's clock tree the views account for about 18 ns of TNS
  (-53.6 ns with the new views, -35.6 ns with the old, placement parasitics), though the worst path there
  is not at a tile pin (below).
- The new placement puts 44 cells in the channels between tiles, where r15 had none, and the top's
  floorplan check fails on them (``FAIL  logic in the spine and the end margins only (44 cells in
  channels...)``). 43 of them are repair buffers that drive a tile pin near a tile's corner, legalized
  into the channel rows beside it. A placement blockage over the channels would keep them out. It is not
  in this change. The same check passes both fences with all 576 flops inside (the scan swap's fix of
  b5fec7e), and every other item.

Run and not run
---------------

Scratch runs, outside the repository, on copies of r15's databases: the layer count of the bus in
``6_final.def``, the repeated-wire chains, global route on r15's ``5_cts.odb`` with the bus pass in three
forms, the tile-pin slews and ``repair_design`` on r15's ``4_place.odb``, and the tile's pin-to-register
timing on r15's routed tile.

Flow stages, in ``build/`` with copies of r15's ``rtu_tile``, ``rtu_top`` and ``flow`` folders, each with the
command that ``make -n`` prints for it:

- the tile's three timing views from r15's routed tile, with the changed ``flow/abstract.tcl``;
- the top's global route stage on r15's ``5_cts.odb``, in ``build/r15_groute``, at 1 thread. We stopped
  it after 45 minutes in its ``repair_design``, which had reported no progress. The stack showed every
  repeater that it makes starting the incremental global router over the whole grid
  (``RepairDesign::makeRepeater``, ``EstimateParasitics::ensureWireParasitic``,
  ``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``). On r15's tree the new slew limit leaves
  about 900 tile-pin nets to repair at that point (899 on r15's placement), against 418 nets in r15's own
  stage, so the stage has no figure. A placement made with the limit repairs those nets before global
  route;
- the top's placement from r15's ``3_pdn.odb``, at 2 threads, which also carries the scan swap's fence
  fix (b5fec7e). It read the tile's old views, since the views were made again while it ran.
- the top's clock tree on the new placement, at 3 threads, with ``flow/cts.tcl`` and ``flow/trunk.tcl``
  as in r15 and the new views. It ends at -121.2 ps and -52.1 ns (r15's tree: -55.3 ps and -11.9 ns), with
  the worst path into the clock gate of ``u_return_dist.g_pair[2].g_input``; it started from -217.8 ps on
  ``g_tile[1].u_tile/ret_data[107]``. The placement differs from r15's in its fenced flops, its tile-pin
  repeaters and the views, and we did not separate their shares beyond the views' TNS above;
- the top's global route stage on that tree, from 06:50. Its first global route took 13 min 24 s and ended
  with 17 overflowed edges, M6 at 8.2% and M2 at 34.1% of their resources (r15: 18.4% and 27.3%, no
  overflow), and worst setup -326.9 ps before repair. We stopped it at 07:17, 13 minutes into its
  ``repair_design`` with no progress line, in the same incremental routing for each repeater, so the bus
  pass never ran on this tree.

The runtime of ``repair_design`` at global route under the new limit is therefore open. Both stopped runs
point at the repeaters that it makes on tile-pin nets, each of which reroutes the dirty nets over the whole
grid. The next run needs that stage's time measured before the change goes into ``make signoff``.

``make`` itself was not used for the top's stages, because the tile's placement stamp changed with
``flow/scan.tcl`` in b5fec7e and would have rebuilt the tile, which has no fence and is unchanged by it.
Not run: detailed route and extraction of the new placement, any sign-off run, and flat
timing, so the crossing and the dispatch path have no extracted or flat figure after the change. The top's
ECO stage keeps ``ECO_REPAIR`` 0. Detailed routing of the bus on M6, with a via stack at every pin, was
not tried.
