r17: tile stage margins, slew repair at global route and clones through buffers
===============================================================================

We ran the tile from r15's synthesized netlist (``build/rtu_tile/1_synth.v``, whose stamp matches the
committed RTL) to the routed database with ``make THREADS=4``, in a build folder of its own. The floorplan and
grid were rebuilt from r15's inputs, since the stage settings changed. The ECO stage's repair stopped in its
reroute (below), so the final views were written with ``rtu_tile_ECO_REPAIR=0`` from the routed database, and
we measured those with the sign-off command (``signoff run signoff/rtu_tile.toml -j 4 --only
slack,electrical,clocks --out build/so_timing``) and ``scripts/design_figures.tcl`` for the tile alone. The
top was not run.

Causes
------

In r15 each stage repaired setup to a margin far smaller than what the next stage took back. Placement
repaired to 20 ps and ended at -52.3 ps, the tree took 50 ps before its own repair (-102.8 ps), routing took
50 ps from the repaired tree (-79.9 to -130.1 ps), and the ECO's repair on the routed tile could not recover
it (-98.3 ps). The clock wires were estimated on M5 alone (0.0193 kohm/um), while the routed tile's clock nets
over 50 um lie 9% on M2, 20% on M3, 46% on M4 and 21% on M5 (0.0253 kohm/um). The signal figure of the
platform (0.0323 kohm/um) is the average of every net, short ones included. The signal nets over 50 um, whose
delay depends on R, lie 37% on M4 and 15% on M6 (0.0259 kohm/um).

Slew was repaired only against the global-route estimate, and routing raised it. The 153 pins over 320 ps at
SS lie on 12 nets, among them one buffer net of 64 pins (``net11299``, 255 ps at global route, 375 ps
extracted) and nine ``ret_data_n`` nets, each driven by an x1 flop with 9 to 11 loads. Extracted slew reached
1.02 to 1.52 times the global-route figure on those pins, and the flow repaired slew only to the limit itself.
The 12 pins that r15 added over r13 are all on ``ret_data_n[74]``, whose driver, loads and wire kept their
cells and length through the ECO, so the Vt swaps did not cause them. The global-route stage also started its
incremental mode after ``repair_design``, so the nets that repair changed kept no route (``EST-0026 Missing
route to pin`` on r15's guides).

Placement cloned nothing in r15 (``cloning: 0 registers``), since its window of 0.10 of the period ended at
-138.5 ps while ``leaf_path.launch`` (20 loads) and ``axes_pick`` (18) stood at +69 and -6 to +21 ps after the
placed repair_design, 250 to 330 ps above the worst. A first placement of this run with the wider window but
direct load counts cloned five other registers and none of these: with the new estimates, timing-driven
placement had buffered their outputs (``launch`` 11 loads, ``axes_pick`` 14 to 15), and later repairs can
take such buffers out again.

Fixes
-----

- Setup margins by stage, per level in ``flow/flow.mk``: 60 ps at placement (legalization 5 ps and the
  tree 50 ps), 45 ps after the tree (routing, 45 to 50 ps). Derivation in the plan (Timing).
- Wire estimates from the routed layer mix (``rtu_tile_WIRE_RC``); the top keeps the platform's signal
  figure and M5.
- ``-skip_gate_cloning`` on every ``repair_timing`` call.
- Cloning counts the loads behind buffers, keeps one load free for the scan input that the stitch adds,
  and splits within 0.40 of the period of the placed worst slack. Registers 0.10 from the routed worst
  stood up to 0.37 from the placed worst in r15 (``leaf_path.launch`` 327 ps).
- ``repair_design -slew_margin 35 -cap_margin 15`` after global route, inside the incremental mode.
- The ECO restores the old cell of every load that its repair changed on a net over the slew limit.
- ``rtu_tile_ECO_REPAIR`` is 0, since the ECO's reroute stopped (below).

Results
-------

::

    cloning: 159 registers, 268 copies, worst slack -232.2, limit 212.2
    placed:        worst slack max -3.9      tns max -31.5        worst slack min -0.2
    tree:          worst slack max -44.7 before repair, 2.7 after, tns 0.0, hold 5.1 (1,035 hold buffers)
    groute repair: Found 133 slew violations. Inserted 95 buffers in 56 nets. Resized 86 instances.
    global route:  worst slack max -50.5     tns max -3610.6      worst slack min 1.0   (0 overflow)
    groute: 0 pins over the slew limit
    route: 32,164, 6,090, 5,245, 282, 36, 2, 2, 0 violations
    routed:        worst slack max -75.9     tns max -6835.6      worst slack min 1.5
    eco repair:    final | 0 | 1426 | 10 | 0 | 14 | +0.0% | -26.861 | ... | 138 | leaf_path.u_fa0.addend[0]
    eco: 0 nets over the slew limit, 0 changed loads restored
    [ERROR DRT-1231] Pin ray_data_q\[296\]$_DFF_P_/SE does not have access point

The ECO's repair took the flow's setup from -75.9 to -26.9 ps (1,376 Vt swaps, 92 new or resized cells) and
left no net over the slew limit, so the slew guard restored nothing. Its reroute of 188 nets then stopped
three minutes in with ``DRT-1231`` on a scan-enable pin that the repair had not changed. The final views
therefore hold the routed tile without the ECO's repair, and ``rtu_tile_ECO_REPAIR`` is 0 until the reroute is
mended (destroying the wires of the nets on such pins as well and routing again is
the next step). Sign-off on those views::

    OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.075942 ns, leaf_path.start_ready$_SDFF_PN0_/QN to
          leaf_path.u_fa1.addend[0]$_DFF_P_/D; 353 of 23654 endpoints miss, by 6.836 ns in all
    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row rtu_tile:electrical: remove the row
    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 60.182 ps (at most 60), leaf_path.u_rcp.g_shared.phase[0]$_DFF_P_/CLK;
          5 of 11795 pins over

Every slew and capacitance item passed at SS, TT and FF, so the pending row of r15's slew misses is gone. The
clock-pin slew is new. The leaf net of those five registers (``clknet_leaf_12_clk_regs``) has 21 sinks over
105 um of wire, eight copies of cloned registers among them (``cross_first_select``, ``cross_second_select``),
where r15's leaf net of the same registers had 14 over 100 um. The 268 copies join the tree builder's clusters
of 20, so a smaller cluster or diameter in ``flow/cts.tcl`` is the next step. It was not run. Port skew
passed. The mean clock arrival at the registers is 264 ps at SS against 290 ps in r15.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r17
   * - placed setup (TNS)
     - -52.3 ps (8.18 ns)
     - -3.9 ps (0.03 ns)
   * - tree setup before and after repair, hold
     - -102.8 and -79.9 ps, +5.0 ps
     - -44.7 and +2.7 ps, +5.1 ps
   * - global route setup (TNS), hold, overflow
     - -116.5 ps (50.6 ns), -6.8 ps, 0
     - -50.5 ps (3.6 ns), +1.0 ps, 0
   * - routed setup (TNS), hold, router violations
     - -130.1 ps (55.0 ns), -8.8 ps, 0
     - -75.9 ps (6.8 ns), +1.5 ps, 0
   * - routed pins over 320 ps at SS (flow's SPEF)
     - 141
     - 0
   * - after the ECO
     - -98.3 ps, routed clean
     - -26.9 ps in the flow before the reroute, which stopped (not in the views)
   * - sign-off setup at SS
     - -98.3 ps, 1,120 endpoints, 43.7 ns
     - -75.9 ps, 353 endpoints, 6.8 ns
   * - sign-off hold at SS, TT, FF
     - met
     - +12.4, +8.0, +1.5 ps
   * - sign-off slew at SS, TT, FF
     - 153, 30, 32 pins over (worst 375 ps)
     - 0, 0, 0 (worst 255 ps at SS)
   * - sign-off clock-pin slew at TT
     - 51.4 ps
     - 60.2 ps on 5 of 11,795 pins (limit 60)
   * - register fanout, near-critical
     - 4 registers with 17 to 20 loads
     - 0 over, at most 14 loads (183 registers)
   * - area, SLVT
     - 12,055 um2, 10.8% of cells
     - 12,150 um2, 9.9% of cells

Stage times at 4 threads: placement 20 minutes (cloning 5 of them), tree 9, global route 2, detailed route 72,
the ECO with repair 29 until it stopped, the ECO without repair and the final views 3, sign-off of the three
checks about 15 (clocks 707 s).

The tree still costs more than its margin covers: the repair after the tree could not reach its 45 ps target
(+2.7 ps), and routing then took 79 ps, where r15 lost 50. The worst 20 paths of the final report all start at
``leaf_path.start_ready`` and end in the leaf path's adders (``u_fa0``, ``u_fa1``); the other misses were not
broken down. The ECO's repair had worked the flow's figure to -26.9 ps before its reroute stopped. The clock
RC estimate changed the tree (maximum wire 169 um against 151, register groups at 260 to 269 ps against 282 to
291 ps), and the top's trunk reads the tile's latency from the timing views, which were not rewritten in this
run.

Not run: the top, the tile's GDS and every sign-off check but slack, electrical and clocks, scan shift, reset
simulation, flat timing and the RTL miter on the new netlist. The 268 copies change the scan chains, which the
stitch rebuilds, and ``scripts/rtl_miter.py`` pairs copies by their ``_clone`` suffix, but neither was run
here.
