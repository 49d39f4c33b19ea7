Runs
====

One row a run that decided something. Setup slack is at the slow corner (SS, 0.63 V, 100 C) with the clock at
1.111 ns and hold at the fast corner, from the flow's own reports: ideal clocks and placement parasitics up
to placement, propagated clocks after the tree, global-route parasitics at global route. Hold, overflow and
DRC have no figure before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - r01
     - rtu_tile
     - 5910cab, dfec8e1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 84,607 to 78,264 cells
   * - r02
     - rtu_tile
     - dfec8e1 (flow as in a1551d0)
     - detailed placement
     - -372
     - -209.2
     - -0.5
     - not run
     - not run
     - 11,988 um², 55%, 190.9 x 114.5 um
   * - r03
     - rtu_top
     - dfec8e1 (flow as in a1551d0)
     - detailed placement
     - -242
     - -80.3
     - -0.6
     - not run
     - not run
     - 1,217.8 x 406.1 um, 55% of the spine
   * - r04
     - rtu_tile
     - 19f1b4b
     - detailed placement
     - -31.3
     - -4.2
     - -0.4
     - not run
     - not run
     - 11,606 um², 55%, 187.9 x 112.9 um
   * - r05
     - rtu_tile
     - 730180a (tree balanced with the one-buffer version)
     - clock tree, global route; detailed route started (55,158 violations after iteration 0), not ended
     - -85.5 (tree), -107.3 (global route)
     - -26.2 (tree)
     - -29.8 (tree), -51.8 (global route)
     - 110 edges, allowed
     - see record
     - 12,720 um², 60%
   * - r06
     - rtu_top
     - 730180a
     - detailed placement, clock tree, global route
     - -22.9 (placed), -312 in ``clk`` (tree)
     - -11.6 (placed)
     - -0.3 (placed), -298 (tree)
     - 0 at global route
     - see record
     - 1,204.8 x 401.8 um, 56%
   * - r07
     - rtu_top
     - b6a3831
     - detailed placement, clock tree
     - -28.3 (placed), -19.5 (tree)
     - -0.18 (placed), -0.19 (tree)
     - -105.7 (placed), -82.0 (tree)
     - not run
     - not run
     - 267,072 um², 55%
   * - r08
     - rtu_tile
     - b6a3831 (tree stage only, from r04's placement)
     - clock tree
     - -68.7
     - -12.8
     - +3.0
     - not run
     - not run
     - 12,560 um², 59%
   * - r09
     - rtu_tile
     - b711e63 (r05's tree and global route)
     - detailed route capped at 3 iterations, ECO without repair, final, GDS, views, sign-off
     - -240.7 (sign-off)
     - -99.4 (sign-off)
     - -60.8 (sign-off, SS)
     - 110 edges at global route (r05)
     - 24,818 router violations, 154 opens
     - 12,652 um² cells, 60%
   * - r10
     - rtu_top
     - b711e63 (r07's tree)
     - global and detailed route, ECO without repair, final, GDS, sign-off
     - -230.6 (final stage)
     - -26.2 (final stage)
     - -84.7 (final stage), -52.5 at FF (sign-off)
     - 94 edges at global route
     - 6 router violations
     - 267,111 um², 55%
   * - r11
     - rtu_tile
     - this record's commit (stamps of the stages refreshed, see record)
     - placement, clock tree, global and detailed route, ECO without repair, final, GDS, views, sign-off
     - -79.9 (tree), -116.5 (global route), -130.1 (routed)
     - -19.0 (tree), -55.0 (routed)
     - +5.0 (tree), -8.8 (routed)
     - 0 at global route
     - 0 router violations
     - 12,023 um², 57%
   * - r12
     - rtu_top
     - 2b8a364 (on the tile of r11)
     - detailed placement, clock tree, global route
     - -37.5 (placed), -43.8 (tree), -287.4 (global route)
     - -0.45 (placed), -9.2 (tree), -105.6 (global route)
     - -32.6 (placed), -70.3 (tree), -69.8 (global route)
     - 0 at global route
     - not run
     - 267,665 um², 55%
   * - r13
     - both
     - e48dd04, clean checkout
     - tile to sign-off; top to detailed route, stopped with the machine in its ECO stage
     - tile -130.1 (routed), -130.1 (sign-off); top -288.1 (global route), -233.3 (routed)
     - tile -55.0 (routed); top -30.4 (routed)
     - tile -8.8 (routed), -3.2 at FF (sign-off); top -81.4 (routed)
     - 0 at global route
     - 0 router violations at both levels
     - as r11 and r12
   * - r14
     - both
     - scratch, from r11 and r12 (options in 5589201)
     - top: resistance-aware global route, detailed route, ECO with repair; tile: same global route, ECO
       with repair on r11's route
     - top -149.7 (global route), -161.9 (routed); tile -112.9 (global route), -98.3 (after ECO)
     - top -25.2 (global route), -8.4 (routed); tile -43.7 (after ECO)
     - top -39.8 (global route), -12.9 (routed); tile +0.1 (after ECO)
     - 0 at global route
     - 0 router violations (top route and both ECOs)
     - 267,785 um², 56% (top)
   * - r15
     - both
     - 5589201, clean checkout
     - both levels to GDS, views and sign-off runs (see record for the checks that reported)
     - tile -116.5 (global route), -98.3 (sign-off); top -125.7 (global route), -123.0 (sign-off)
     - tile -43.7 (sign-off); top -3.55 (sign-off)
     - tile met (sign-off); top -48.9 at FF, -56.4 at SS (sign-off)
     - 0 at global route
     - 0 router violations at both levels
     - tile 12,055 um², 57%; top 267,695 um², 55%
   * - r16
     - rtu_tile
     - b91a7fd
     - clock tree (new RTL: registered node pick)
     - -40.5 (placed), -57.7 (tree)
     - -7.43 (placed), -8.48 (tree)
     - -0.2 (placed), +4.8 (tree)
     - not run
     - not run
     - 11,600 um², 55% (placed); 12,030 um², 57% (tree)
   * - r17
     - rtu_tile
     - ecd5ab3, on r15's netlist
     - routed and final without ECO repair (stage margins, slew repair at global route, cloning window 0.40)
     - -3.9 (placed), +2.7 (tree), -50.5 (global route), -75.9 (sign-off)
     - -0.03 (placed), -3.6 (global route), -6.84 (sign-off)
     - +1.5 at FF (sign-off)
     - 0 at global route
     - 0 router violations
     - 12,150 um², 57%
   * - r18
     - rtu_top
     - 5bbd87d, on r15's placed top
     - clock tree and global route (balanced trunk); detailed route not run
     - -17.8 (tree), -112.6 (global route)
     - -2.18 (tree), -20.74 (global route)
     - +2.6 (tree), -2.0 (global route)
     - 0 at global route
     - not run
     - 267,637 um², 55%
   * - r19
     - rtu_top
     - 1d2a705, on r15's routed top
     - ECO hold repair alone, reroute clean, final extraction; sign-off not run
     - -123.3 (flow, extracted)
     - -3.68 (flow, extracted)
     - -0.4 (flow, extracted)
     - not applicable
     - 0 router violations
     - 267,745 um², 56%
   * - r20
     - rtu_top
     - ed4bc5f, on r15's routed top
     - M8 and M9 mesh at a 5.4 um pitch, sign-off IR only
     - r15's
     - r15's
     - r15's
     - not applicable
     - not run
     - die unchanged
   * - r21
     - rtu_top
     - 753d2d7 to a636b66, scratch on r15's databases
     - placement and tree; global route stopped in repair_design; bus pass scratch on r15's tree
     - -33.1 (placed), -121.2 (tree); crossing 861.8 ps at global route on r15's tree (scratch)
     - -2.12 (placed), -52.1 (tree)
     - -33.9 (placed), -21.2 (tree)
     - 17 edges at the new tree's first global route; 0 on r15's tree with the bus pass
     - not run
     - 267,134 um², 55%
   * - r22
     - rtu_tile
     - e44b940 (new RTL, r15's flow)
     - detailed route; ECO stopped in the reroute (DRT-1231)
     - -40.5 (placed), -57.7 (tree), -92.1 (global route), -93.1 (routed)
     - -7.43 (placed), -24.8 (global route), -25.6 (routed)
     - -2.6 (routed)
     - 0 at global route
     - 0 router violations
     - 12,030 um², 57% (tree)
   * - r23
     - rtu_tile
     - 39027f8 (new RTL and flow)
     - GDS, views and the tile's whole sign-off run
     - -25.7 (placed), -38.8 (tree), -70.4 (global route), -79.5 (sign-off)
     - -1.43 (placed), -11.0 (global route), -11.47 (sign-off)
     - -1.5 at FF (sign-off)
     - 0 at global route
     - 0 router violations; sign-off finds one short to VSS on M4
     - 12,118 um² of cells, 57%
   * - r24
     - rtu_tile
     - 48404fd, 554f8a1, on r17's route
     - ECO repair (reroute stopped twice with DRT-1231); tree again at a cluster diameter of 25 um
     - -26.9 (flow, ECO repair, not routed); -0.6 (tree)
     - 0.0 (tree)
     - +5.0 (tree)
     - 0 (r17)
     - ECO route stopped
     - 12,145 um² (tree)
   * - r25
     - rtu_top
     - 726175b (new RTL and flow)
     - placement, on the tile views of r22's tree stage
     - -40.6 (placed)
     - -2.66 (placed)
     - -35.0 (placed)
     - not run
     - not run
     - 40 cells in the channels; fences and chains pass
   * - r26
     - rtu_tile
     - 6236114, 82dfc95
     - route; ECO repair and its full reroute, stopped in the reroute
     - +12.2 (placed), +17.4 (tree), -54.2 (global route), -64.8 (routed), +3.7 (ECO repair, not routed)
     - 0.0 (tree), -3.83 (global route), -6.08 (routed)
     - +2.7 (global route), +0.7 (routed), +5.0 (ECO repair)
     - 0 at global route
     - 0 router violations (route)
     - 12,169 um², 57% (global route)
   * - r27
     - rtu_top
     - 726175b with the global-route and ECO changes of branch top-r27, on r25's placement and r23's tile views
     - tree, global route, route, ECO, final, GDS and the top's sign-off
     - -42.1 (tree), -71.6 (global route), -21.1 (routed), -0.4 (final), -12.9 (sign-off, tex_in)
     - -5.14 (tree), -2.14 (global route), -0.30 (routed), -0.07 (sign-off)
     - -27.1 (routed), +4.4 (final), met (sign-off)
     - 0 at global route
     - 0 router violations
     - 269,522 um² of cells, 56%
   * - r28
     - rtu_tile
     - 94f6f3d (operand registers)
     - GDS, views and the tile's whole sign-off run
     - +19.6 (placed), +30.6 (tree), -16.1 (global route), -40.3 (routed), +6.2 (ECO repair), -15.2 (sign-off)
     - 0.0 (tree), -0.41 (global route), -2.06 (routed), -0.05 (sign-off)
     - -2.8 (routed), met (sign-off)
     - 0 at global route
     - 0 router violations; sign-off routing, DRC and LVS clean
     - 12,053 um², 56%; die 21,760 um² against the goal of 21,600
   * - r29
     - rtu_tile
     - b0de5bd, on r23's and r16's databases
     - sign-off ``rtl`` check only, by stage and with copies merged back or added
     - r23's
     - r23's
     - r23's
     - not applicable
     - not applicable
     - unchanged
   * - r30
     - rtu_tile
     - 01fff5a, on r28's route
     - ECO (margin 25 ps), final, views and the tile's whole sign-off run
     - +12.1 (ECO repair), +12.2 (sign-off)
     - 0.0 (sign-off)
     - +4.2 at FF (sign-off)
     - not run
     - routing, DRC and LVS clean
     - 12,053 um², die 21,760 um²
   * - r32
     - rtu_tile
     - e41af0f (freeze outline)
     - GDS, views and the tile's whole sign-off run
     - +8.8 (placed), +23.0 (tree), -61.0 (global route), -81.4 (routed), +22.9 (ECO repair), +22.1 (sign-off)
     - -3.51 (global route), -5.72 (routed), 0.0 (sign-off)
     - -1.3 (routed), +4.5 at FF (sign-off)
     - 0 at global route
     - routing, DRC and LVS clean
     - 12,062 um², 57%, die 21,510 um²
   * - r33
     - rtu_top
     - 9543107 and two variants of its tree-stage hold repair, on r25's placement and r23's tile views; the
       clean ``make signoff`` of cbcf6ac, stopped in the tile's routing
     - tree and global route (the top); the tile to global route (the clean run, byte for byte as r32)
     - plain buffers: -62.7 (tree), -228.6 (global route); delay cells at 40 ps, then plain buffers: -42.1
       (tree), -71.6 (global route)
     - plain buffers: -5.31 (tree); delay cells: -5.13 (tree)
     - plain buffers: 7,830 hold buffers; delay cells: 17
     - plain buffers: 2,129; HB1xp67 and HB2xp67: 15; delay cells: 0
     - 
     - 
   * - r34
     - rtu_top
     - 0cbc104 and 253386b (the flow at 8 threads), on r32's routed tile
     - synthesis to GDS, views, the top's sign-off; the tile's sign-off again on r32's databases
     - +4.6 (placed), -20.8 (tree), -71.8 (global route), -60.0 (routed), +5.9 (ECO repair), -18.9 (final)
     - -1.16 (tree), -3.08 (global route), -0.58 (routed), -0.03 (final)
     - -11.2 (global route), -24.3 (routed), +1.6 (final)
     - 0 at global route
     - 0 router violations
     - 269,476 um² of cells, 56%
   * - r35
     - rtu_top
     - r34's routed top with ``rtu_top_ECO_SETUP_MARGIN=30``
     - ECO and final stage
     - +10.4 (ECO repair), -1.1 (final)
     - -0.00 (final)
     - +1.3 (final)
     - 
     - 0 router violations
     - 
   * - r36
     - rtu_top
     - as r35, with the changed pass-through nets routed globally on M6 and M7 (not adopted)
     - ECO and final stage
     - +10.4 (ECO repair), -19.9 (final)
     - -0.02 (final)
     - +2.3 (final)
     - 
     - 0 router violations
     - 
   * - r37
     - rtu_top
     - r35's routed top; the final stage's Vt swaps (6928ac3), the ECO's clock repeater (d363acf, dropped)
     - final stage (Vt swaps on r35's ECO database); ECO and final stage (repeater)
     - Vt swaps: -1.1 to +26.5 (final); repeater: +30.0 (ECO repair), +14.5 (final)
     - 0.00 (final)
     - Vt swaps: +1.3 (final); repeater: +5.0 (ECO repair), -9.6 (final)
     - 
     - 
     - 21 cells to SLVT; one BUFx4
   * - r38
     - rtu_top
     - r35's synthesized top, the channels' row pieces taken out (not adopted)
     - placement, stopped in legalization (DPL-0008 on 62 fenced cells, DPL-0033)
     - -323.5 (global placement), -152.9 (electrical repair), -8.8 (setup repair)
     - 
     - 
     - 
     - 
     - 4,328 row pieces, 9,424 end caps and taps taken out
   * - r39
     - rtu_top
     - r35's placed top, the tree stage of 6021cb8 (a repeater for each register clock pin over 100 um from its driver)
     - tree stage
     - -20.8 (tree)
     - -1.16 (tree)
     - -2.2 (tree)
     - 
     - 
     - one BUFx4 for ``tile_ack[0]``, 127.9 um from its driver
   * - r40
     - both
     - ``make signoff`` from an empty build; the tile's stages from 6497dcf to d363acf, the rest at 6021cb8
       (the record lists each move)
     - both levels to sign-off (tile OPEN on rtl, top OPEN on levels); the release runs (tile FAIL on rtl, top FAIL on levels alone); flat timing passes at both corners
     - tile: +22.1 (sign-off); top: +4.6 (placed), -20.8 (tree), -71.7 (global route), -61.6 (routed),
       +10.5 (ECO repair), +19.1 (final)
     - top: -3.08 (global route), -0.46 (routed), 0.00 (final)
     - tile: +4.5 (sign-off); top: -11.2 (global route), -24.1 (routed), +5.1 (ECO repair), +2.3 (final),
       +2.3 (sign-off, setup +15.5)
     - 0 at global route
     - clean at sign-off at both levels
     - tile: r32's databases byte for byte
   * - r41
     - rtu_top
     - r40's tile and top to the power grid; placement to the ECO at 96d0484 with the channel blockages
       (56b1a24)
     - the fourth attempt at the channel cells: 0 in the channels, floorplan check passes on the routed top;
       the ECO's detailed route stopped (DRT-1231), not adopted
     - +4.6 (placed), -20.8 (tree), -71.4 (global route), -50.0 (routed), +9.6 (ECO repair)
     - -3.05 (global route), -0.33 (routed)
     - -46.3 (placed), -2.2 (tree), -11.0 (global route), -29.2 (routed), +5.1 (ECO repair)
     - 0 at global route
     - 0 after routing; the ECO stopped
     - 
   * - r42
     - rtu_top
     - r41's routed top; the ECO and final stages with the scripts of 8b46e75 (the ECO's reroute in sessions of its own)
     - top to sign-off (OPEN on levels alone, 28 passed); 0 channel cells, the top's floorplan check passes; the clock spread check
       misses 8 targets, the tile clock pins among them (23.4 ps at SS); flat timing fails at SS (-8.0 ps)
     - +9.6 (ECO repair), +5.3 (final), +5.3 (sign-off), -8.0 (flat, SS)
     - 0.00 (final)
     - +5.1 (ECO repair), +4.2 (final), +4.4 (sign-off)
     - 
     - 0 after the ECO's second route attempt; clean at sign-off
     - DRT-1231 on the first attempt, as in r41
   * - r43
     - rtu_top
     - r42's ECO database; the final stage of 3123d1e on the branch ``arm-trim`` (the trunk's arms evened
       by Vt)
     - top to sign-off (OPEN on levels alone, 28 passed); tile clock pins 7.3 ps apart at SS and 11.6 ps at
       FF, the clock spread check misses 7 targets; flat timing fails at SS (-15.4 ps, tile ports
       -11.2 ps); not adopted
     - +5.3 (final), +0.9 (sign-off), -15.4 (flat, SS)
     - 0.00 (final)
     - +3.5 (final), +4.4 (sign-off)
     - 
     - clean at sign-off
     - two east arm buffers to RVT
   * - r44
     - rtu_top
     - r41's routed top; the ECO and final stages of 5f9f0f8 (the SDC after the wires), then the final stage
       of 637897a (input paths under 20 ps); the stages before the ECO held by their stamps
     - top to sign-off (OPEN on levels alone, 28 passed); flat timing passes at both corners (+5.3 ps at SS,
       +3.3 ps hold at FF); 0 channel cells; the clock spread check misses 10 targets, the tile clock pins
       among them (24.6 ps at SS)
     - +7.3 (ECO repair), +5.3 (final), +5.3 (sign-off), -0.4 then +5.3 (flat, SS)
     - 0.00 (final)
     - +5.1 (ECO repair), +3.9 (final), +3.4 (sign-off)
     - 
     - 0 after the ECO's second route attempt; clean at sign-off
     - 71 delay cells made faster (r42: 32); one clock gate to LVT
   * - r45
     - rtu_top
     - as r44's first final database, with 2fef834 on the branch ``arm-trim-eco`` (the later arm to SLVT ahead
       of the ECO's repair); its final stage again at e4e2c26 (637897a's input-path step)
     - final and clock spread: tile clock pins 7.4 ps at SS, 7 targets missed; hold +1.0 ps; flat timing
       passes at SS (+5.3 ps, tile ports +14.2 ps), and at FF (hold +1.0 ps); no sign-off; not adopted
     - +9.6 (ECO repair), +5.3 (final)
     - 0.00 (final)
     - +1.0 (final)
     - 
     - 0 after the ECO's second route attempt
     - three west arm buffers to SLVT
   * - r46
     - rtu_tile
     - babe203 (flow as a1ff9eb)
     - the tile bench counts ``hit_out_valid`` 1 cycle after the closest-hit update, as stated: triangle
       latency 33 cycles against 32, both ``latency`` runs fail; the tile rebuilt from an empty build and
       signed off, ``SIGNOFF OPEN`` on bench, coverage, mutants, gatesim, rtl and goals
     - -81.4 (routed), +18.9 (final)
     - 
     - +3.6 (final)
     - 
     - 0 after the ECO's reroute
     - RTL and layouts unchanged; r40's sign-off figures
   * - r47
     - rtu_tile
     - 883bb59 (flow as a1ff9eb)
     - the tile bench samples a leaf child's node latency: 18 cycles against 16 (15 to an inner child), both
       ``latency`` runs fail on it; the sign-off on r46's tile ends ``SIGNOFF OPEN`` on bench, coverage,
       mutants, gatesim, rtl and goals, as r46's
     - +22.1 (sign-off)
     - 
     - +4.5 (sign-off)
     - 
     - 
     - RTL and layouts unchanged; r40's sign-off figures
   * - r48
     - both
     - c1716e9, 9d8161e (the top's final stage)
     - a leaf child requested from the registered decide: node latency 16 cycles (15 to an inner child);
       both levels laid out again from an empty build and signed off: the tile ``SIGNOFF OPEN`` on bench,
       coverage, mutants, gatesim, rtl and goals (the triangle latency and the ``tool:`` row), the top
       ``SIGNOFF FAIL`` on clocks (3 clock pins over 60 ps at TT, 67.1 ps) and OPEN on levels
     - tile +24.4, top +29.7 (sign-off)
     - 
     - tile +1.9, top +4.7 (sign-off)
     - 0
     - 0 after the ECO's reroute at both levels
     - tile 12,030 um² of cells, 75,106 synthesized; top die 1,204.848 x 401.760 um
   * - r49
     - both
     - 8e5dbe2, f4133ba, c58c455, 73fbaa9 (the top's tree), 5e9a9be (the top's final stage)
     - a fresh leaf child takes the first free leaf buffer: node latency 16 in every tile bench run; the
       tile laid out again and signed off ``SIGNOFF OPEN`` on bench, coverage, mutants, gatesim, rtl and
       goals, as r48's; the top laid out again from its tree stage on r49's tile, with copies of long clock
       nets and the columns trimmed by Vt, and signed off ``SIGNOFF OPEN`` on levels alone (clock-pin slew
       39.7 ps); a first top on r48's tile views was stopped before its ECO, and a first sign-off of the
       top failed hold by 1.7 ps before 5e9a9be
     - tile +5.4, top +22.4 (sign-off)
     - 
     - tile +3.5, top +2.8 (sign-off)
     - 0
     - 0 at both levels
     - tile 12,053 um² of cells, 75,182 synthesized; top 10,680 um² of cells, die unchanged

Records: r01_first_synthesis.rst, r02_tile_place.rst, r03_top_place.rst, r04_tile_place.rst,
r05_tile_route.rst, r06_top_clock.rst, r07_top_fence_trunk.rst, r08_tile_tree.rst, r09_tile_route.rst,
r10_top_route.rst, r11_tile_route.rst,
r12_top_groute.rst, r13_clean_signoff.rst, r14_layers_and_eco.rst,
r15_clean_signoff.rst, r15_handoff.rst (``make handoff`` on the databases of r15), top_floorplan_check.rst
(the floorplan check of the top on r15's databases), r16_tile_retime.rst, r17_tile_margins.rst,
r18_top_trunk.rst, r19_top_hold.rst, r20_top_ir.rst, r21_top_long_nets.rst, r22_tile_new_rtl.rst,
r23_tile_new_flow.rst, r24_tile_eco.rst, r25_top_place.rst, r26_tile_leaf_select.rst, r27_top_route.rst,
r28_tile_ray_registers.rst, r29_tile_rtl_check.rst, r30_tile_eco_margin.rst,
r32_tile_freeze_outline.rst, r33_top_hold_repair.rst, r34_top_signoff.rst, r37_top_closure_trials.rst
(r37 to r39), r40_release.rst, r41_top_channels.rst, r42_top_eco_route.rst, r43_top_arm_trim.rst, r44_top_sdc_order.rst, r45_top_arm_trim_eco.rst, r46_tile_latency_count.rst, r47_node_latency_leaf.rst, r48_leaf_request.rst and r49_leaf_buffer.rst.

runs/signoff.csv holds the figures that `signoff run --record` writes in `make signoff`; this copy holds the
figures of r49's tile and top.
