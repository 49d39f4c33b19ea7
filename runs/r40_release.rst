r40: the release run, make signoff from an empty build
======================================================

A checkout under a cache folder, ``build`` linked to an empty folder there, and the project's commands
only. The checkout began at commit 6497dcf, where ``make -j2 -k signoff-tile signoff-own-tile`` started at
00:41 and built the tile. While it ran, the checkout moved to 6928ac3 (01:00), d363acf (01:49), 31123b5
(02:45), 6021cb8 (02:50) and fbe9eaf (03:51). Each move changed only files of stages that had not run yet:
the ECO and final scripts before the tile's ECO began (01:54), then the top's tree scripts, then
signoff/pending and the records. Every stage's stamp holds the sha256 of its inputs, and no stage ran twice.
At 02:52, as the tile's sign-off began, that make was stopped and ``make signoff`` took over at 6021cb8. It
found the tile's stages up to date and ran the tile's sign-off and own checks, the top's flow, the top's
sign-off and the top's own checks, with the threads of ``flow/flow.mk`` (tile 6, top 8) and the sign-off
jobs of the Makefile (tile 4, top 12). The commits after fbe9eaf change records and documents only.

The tile
--------

The tile's flow took 2 h 8 min (00:41 to 02:49). Its databases are those of r32 byte for byte: the
sha256 of ``6_final.odb`` is that of r34's copy of r32's (``dcee31a5...``)::

    worst slack max 18.9        (the final stage's report)
    worst slack min 3.6

Its sign-off (``signoff run signoff/rtu_tile.toml -j 4 --record``, 02:52 to 03:23)::

    PASS  lock, placement, size, structure, design, lvs, grid, crossings, parasitics, electrical, ...
    PASS  gatesim      24 of 24 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 1689 s
    OPEN  rtl          4 of 5 items passed, 1707 s
    PASS  mutants      2 of 2 items passed, 1868 s
    SIGNOFF OPEN rtu_tile (not signed off): 26 passed; open: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures are r32's: setup +22.1 ps at SS, hold +4.5 ps at FF, 17.27 mW, IR drop 0.29%, 74,931
synthesized cells, die 21,510 um², clock-pin slew 56.4 ps, coverage 97.7% and 96.2%, mutants 96.7% and
90%, node latency 15 and triangle latency 32 cycles. The own checks on the routed tile::

    scan_shift: 8 chains passed, 1677 shifts at 10.0 ns
    reset_sim: rtu_tile passed in 28 s

The tile's release run, ``signoff run signoff/rtu_tile.toml -j 3 --release --out
build/signoff-release/rtu_tile`` (03:51 to 04:34), where a pending row does not count::

    FAIL  rtl          4 of 5 items passed, 2340 s
            fail registers: 2983 of 11841 registers' next states differ from the RTL: leaf_path.fa0_b_select, ...
    SIGNOFF FAIL rtu_tile (not signed off): 27 passed; failed: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The ``rtl`` item is the fault of the check on register copies (runs/r29_tile_rtl_check.rst, signoff/pending).

The top
-------

The top's flow began at 02:55 with synthesis, on the tile's views, and reproduced r34 up to the tree,
where the far-sink repeater of r39 went in::

    placement:     worst slack max -304.7 (global placement), -124.1 (electrical repair), +4.6 (setup repair)
    tree:          trunk: a repeater at 428.4 211.8 um for u_hit_collector.g_column\[2\].g_next.u_merge.tile_ack\[0\]$_SDFF_PN0_/CLK, 127.9 um from the driver of net61719
                   [INFO RSZ-0032] Inserted 692 hold buffers.
                   worst slack max -20.8    worst slack min -2.2
                   clock spread slow: tile clock pins 580.4 to 583.4 ps, 2.9 apart (limit 10.0)
                   clock spread slow: pass-through worst pair bit 443, launch 3.0 ps after capture (limit 15)
    global route:  Total  36123854  4645357  12.86%  0 / 0 / 0
                   worst slack max -71.7    tns max -3078.2    worst slack min -11.2
                   groute: 0 pins over the slew limit
                   clock spread slow: tile clock pins 570.7 to 574.8 ps, 4.0 apart (limit 10.0)
                   clock spread slow: pass-through worst pair bit 437, launch 1.8 ps after capture (limit 15)
    route:         route: 0 violations after detailed routing
                   worst slack max -61.6    tns max -459.5     worst slack min -24.1
    ECO:           worst slack max 10.5 (repair, margin 30)    worst slack min 5.1
                   eco: 345 Vt swaps
                   eco: 187 new or resized cells
                   eco: 395 nets to route again

Placement took 1 h 15 min (beside the tile's sign-off and its release run), the tree 5 minutes, global
route 20 and detailed route 48. Up to global route the figures are r34's to the tenth of a picosecond, apart
from the repeater's register, which the clock spread reports as a group of its own (70.5 ps from the mean
at SS on global-route estimates, a finer target, not a stop). The tile clock pins lie 4.0 ps apart and the
pass-through pair 1.8 ps, as in r34.

The ECO's reroute ended with 0 violations (06:16), and the final stage read the ECO's extracted wires::

    vt_swap: before, setup 19.1 ps, hold 2.3 ps
    vt_swap: 0 cells to SLVT, 0 undone, setup 19.1 ps, hold 2.3 ps
    worst slack max 19.1    tns max 0.0    worst slack min 2.3    tns min 0.0
    Design area 269476 um^2 56% utilization.

The reroute took nothing back this time. The ECO's repair stopped at +10.5 ps on its estimates (as in
r35, limited by a clock gate's enable), and after the reroute no path read under +19.1 ps, the two bus bits
that r35 left at -1.1 ps included, so the Vt swaps had no path under their 5 ps margin. A session at the typical corner alone on the final
database (the script of r37, not part of the flow) read the register and tile clock pins' slew::

    clock_pins: 7866 clock pins, worst 53.4 ps, 0 over 55.0 ps

``tile_ack[0]``, 63.3 ps in r34, is behind its repeater and under the worst. These are the flow's own
figures; the top's sign-off began after the GDS and the views, at about 06:25.

The top's sign-off (``signoff run signoff/rtu_top.toml -j 12 --record``), items as they ended::

    PASS  size, design, equiv, structure
    PASS  bench        16 of 16 items passed, 85 s
    PASS  electrical   13 of 13 items passed, 985 s
    PASS  slack        30 of 30 items passed, 986 s
    PASS  corners      11 of 11 items passed, 990 s
    PASS  power        4 of 4 items passed, 1017 s
    PASS  exceptions   3 of 3 items passed, 1571 s
    PASS  clocks       16 of 16 items passed, 1571 s
    PASS  constrained  19 of 19 items passed, 1571 s
    PASS  sdc          21 of 21 items passed, 1573 s

Both items that failed in r34 pass. The worst paths of the sign-off's own reports in ``func``: setup
+15.5 ps at SS, +122.6 at TT and +179.2 at FF; hold +22.9 ps at SS, +11.6 at TT and +2.3 at FF.

The own checks on the routed top, beside the sign-off::

    scan_shift: 16 chains passed, 12289 shifts at 10.0 ns
    scan_shift: rtu_top passed in 236 s
    reset_sim: rtu_top passed in 43 s
    FAIL  logic in the spine and the end margins only (55 cells in channels, 0 beside the rows, 0 unplaced)
    check_floorplan: 1 failed                  (every other item of the top's floorplan check passes)
    clock spread slow: tile clock pins 517.5 to 537.0 ps, 19.5 apart (limit 20.0)
    clock spread fast: tile clock pins 358.1 to 372.8 ps, 14.6 apart (limit 20.0)
    clock spread slow: pass-through worst pair bit 437, launch 4.5 ps after capture (limit 15)
    clock spread slow: 81 register groups, worst 75.5 ps from the mean (clk_far61721)
    clock_spread: 8 targets missed
    FIGURE rtu_top_slvt_cells_pct 8.08         (tile 6.05)
    FIGURE rtu_top_near_critical_max_loads 5   (tile 16, the limit)
    flat_timing: 1038253 cells, 67458 in the top and 80890 in each tile
    /bin/bash: line 1:  8295 Killed  ... scripts/flat_timing.tcl   (both corners)

The 55 channel cells are r34's (signoff/pending). The clock spread's finer targets miss as in r34, and
the worst group is now the repeater's one register, 75.5 ps after the mean at SS. Flat timing was stopped by
the kernel for memory at both corners, as its raised OOM score intends when the top's sign-off needs the
memory, so it has no figure from r40: the target failed, and it must run again once the sign-off is done.

The top's sign-off ended at 07:52, 1 h 32 min after it began::

    PASS  grid         7 of 7 items passed, 566 s
    PASS  rtl          7 of 7 items passed, 757 s
    PASS  gatesim      24 of 24 items passed, 286 s
    PASS  mutants      3 of 3 items passed, 303 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  lvs          7 of 7 items passed, 2803 s
    PASS  ir           2 of 2 items passed, 3687 s
    PASS  drc          3 of 3 items passed, 4996 s
            note: the deck ran on 993 of the die's 4961 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 5280 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail rtu_tile: build/signoff/rtu_tile/report.json says OPEN [open: ...]
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN rtu_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (report.json, recorded in runs/signoff.csv): setup +15.5 ps at SS (+122.6 at TT, +179.3 at
FF), hold +2.3 ps at FF (+22.2 at SS, +11.6 at TT), clock-pin slew 53.3 ps, port skew 29.9 ps, IR drop
1.03% at 247.7 mW with the twelve tiles, 28,174 synthesized cells, die 484,060 um², utilization 55.9%,
coverage 99.5% and 98.9%, mutants 93.3% and 90%, 0.61 triangle tests a cycle over 9,939 cycles. The only
open item is ``levels``, which follows the tile's ``rtl`` row. ``make signoff`` ended with rc 2, for the
own checks that failed: flat timing (stopped for memory), the clock spread (``make clock-spread``, exit
status 1 on its 8 missed targets; the tile-pin target and the pass-through pair pass) and the top's
floorplan check (the 55 channel cells).

``make handoff`` in the same checkout and build, after the sign-off::

    check_handoff: 22 views of rtu_tile rtu_top pass in build/handoff

Flat timing was started again alone after the sign-off (``make FIGURES_STAGE=6_final FIGURES_THREADS=12
flat-timing``, 07:53).

At the slow corner (07:53 to 08:1x)::

    flat_timing: 1038253 cells, 67458 in the top and 80890 in each tile
    FIGURE flat_setup_slack_slow_ps 2.8
    FIGURE flat_setup_tns_slow_ns 0.000
    FIGURE flat_hold_slack_slow_ps 14.6
    FIGURE flat_tile_port_setup_slack_slow_ps 7.6
    FIGURE flat_tile_port_hold_slack_slow_ps 40.8
    flat_timing: all passed at slow

That run was stopped at the fast corner by the end of the session, while it wrote its port reports. The
fast corner was run again alone in the same checkout and build, with the command that ``make flat-timing``
runs for it (``FLAT_CORNER=fast``, ``-threads 12``), from 08:51 to 09:09 the next session, at 30.2 GB::

    flat_timing: 1038253 cells, 67458 in the top and 80890 in each tile
    pass  every loaded driver annotated (0 not: , 8291 unloaded or ideal clock, ...)
    pass  every load of an annotated driver annotated (0 not: )
    pass  setup worst slack 167.5 ps at fast
    pass  hold worst slack 2.3 ps at fast
    FIGURE flat_tile_port_setup_slack_fast_ps 427.9
    FIGURE flat_tile_port_hold_slack_fast_ps 19.5
    flat_timing: all passed at fast

Flat timing therefore passes at both corners on r40's routed top: setup +2.8 ps (SS), hold +2.3 ps (FF),
and across the tile ports setup +7.6 ps (SS) and hold +19.5 ps (FF). Its worst hold path at FF, from
``u_pass_west.data_out[417]`` into the fetch arbiter's queue of column 0, is the sign-off's worst hold path
at FF (+2.3 ps), so the tiles' netlists change nothing there. The ``flat_timing`` row was taken out of
signoff/pending.

The tile's ``rtl`` check run again alone (``signoff run signoff/rtu_tile.toml --only rtl``, signoff 1.6d,
329 s) on the same routed tile gave the same result::

    OPEN  rtl          4 of 5 items passed, 329 s
            fail registers: 2983 of 11841 registers' next states differ from the RTL: leaf_path.fa0_b_select, ...
            note: 130 registers of the RTL have no partner: leaf_path.since_launch[3], ...
            note: 548 registers of the final netlist have no partner: fetch.buffer_sent_q[0][0], ...
    SIGNOFF PARTIAL rtu_tile (not signed off): 0 passed; open: rtl; not run: ...

Its ``tool:`` row stays (signoff/pending).

The top's release run
---------------------

``signoff run signoff/rtu_top.toml --release -j 12 --out build/signoff-release/rtu_top`` in the same
checkout and build, alone but for the flat timing of the fast corner in its first 18 minutes, from 09:09 to
10:46 the next session::

    PASS  rtl          7 of 7 items passed, 671 s
    PASS  slack        30 of 30 items passed, 993 s
    PASS  clocks       16 of 16 items passed, 1568 s
    PASS  lvs          7 of 7 items passed, 2968 s
    PASS  ir           2 of 2 items passed, 3757 s
    PASS  drc          3 of 3 items passed, 5399 s
            note: the deck ran on 993 of the die's 4961 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 5794 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rtu_tile: .../signoff-release/rtu_tile/report.json says FAIL [open: ...]
    SIGNOFF FAIL rtu_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Every check but ``levels`` passed, with the figures of the recorded run (setup +15.5 ps, hold +2.3 ps,
247.7 mW). ``levels`` reads the tile's release report, which failed on ``rtl``, so both levels' release runs
fail on the one ``tool:`` row.
