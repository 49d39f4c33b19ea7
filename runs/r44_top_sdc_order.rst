r44: the top's ECO and final stages read the SDC after the wires
==================================================================

On r42's routed top, flat timing failed at SS on ``tex_in[495]`` into ``u_pass_west`` (-8.0 ps), a path
that sign-off read at +5.4 ps (runs/r42_top_eco_route.rst). Its data path held two delay cells for hold,
``hold62208`` and ``hold62209`` (``HB4xp67``, 126.7 and 139.4 ps at SS), while its hold slack at FF was
57.2 ps: the ECO stage makes such a cell faster when its output has less than 25 ps of setup slack, and did
not here.

The cause
---------

The SDC's port budgets count from the register nearest the mean clock arrival, which ``at_mean_arrival``
chooses as the SDC is read. The flow's ECO and final stages read the SDC ahead of the wires, so the choice
was made on clock arrivals without wire delay. A session on r42's databases (the SDC read first, the SPEF
after it) took ``u_fetch_arbiter.g_column[4].g_next.u_merge.skid_request[11]`` and read ``tex_in[495]`` at
+29.7 ps on the routing stage's SPEF (the ECO stage's view, over its 25 ps) and +23.6 ps on the final SPEF.
A session with the SPEF first took ``u_setup.product_step``, the register that sign-off takes, and read the
same path at +6.0 ps.

The same two orders on the tile's routed database (``6_route.odb``) took two registers as well
(``leaf_path.u_rcp.g_shared.chain_in[24]`` and ``leaf_path.u_fa3.near_s1[5]``), and moved its port slacks
by about 3.5 ps.

The change
----------

Commit 7039eeb on the branch ``sdc-after-wires``:

- ``flow/eco.tcl``: with ``SDC_AHEAD_OF_WIRES`` at 0 the stage reads the routing stage's SPEF and then the
  SDC; at 1 it keeps the old order.
- ``flow/final.tcl``: at 0 it reads the ECO stage's SPEF ahead of the SDC, so that its reports and
  ``6_final.sdc`` use the register that sign-off takes.
- ``flow/flow.mk``: 0 for the top, 1 for the tile, hashed into both stages' stamps.

The tile keeps the old order because its databases are r32's, which the sign-off of r40 covers. Run with
the new order (both levels, an earlier form of the change, commit 5f9f0f8) on r42's routed tile, its ECO
and final stage gave another tile: ``6_final.odb`` differs, and the final stage read +23.7 ps and +3.5 ps
against r32's +18.9 ps and +3.6 ps. The tile is not signed off in that form, and the top's views would
change with it.

Commit 637897a adds a step to ``flow/vt_swap.tcl`` (the top's final stage), for the one path that r44's
first final database failed in flat timing (see below): paths from inputs under 20 ps take the swaps
first, and a clock gate at the end of one takes its next faster flavour. The swaps stand only if setup and
hold over the design keep their figures before them, or the margins.

The runs
--------

In a copy of r42's build folder (r40's tile; r41's top up to ``6_route.odb``), from the checkout of 5f9f0f8
with the stamps of the stages before the top's ECO held (``make -o``: that commit also moved the SDC in the
tree, global-route and route stages, which did not run, and which 7039eeb leaves as they were). The
commands of the top's ECO and final stages are the same under 7039eeb; its stage stamps differ by the new
setting, and the databases were not made again for it. 22:20 to 23:33 at the top's 8 threads, beside the
tile's run above (6 threads) and run r45::

    ECO:       worst slack max -50.0, min -19.6 (r42: -50.0 and -29.2)
               eco: 71 delay cells made faster on setup-critical paths, 0 kept (r42: 32)
               eco: hold62208 HB4xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R, setup 110.9 ps, hold 20.4 ps
               worst slack max 7.3 (repair, margin 30)    worst slack min 5.1
               eco: 565 Vt swaps, 140 new or resized cells, 284 nets to route again
    route:     eco_route.sh: attempt 1 stopped with DRT-1231 on
               u_fetch_arbiter.g_column\[3\].g_next.u_merge.skid_request\[2\]$_DFF_P_/SE   (as in r42)
               violations after each iteration: 3110, 135, 59, 0
               eco_route: 0 violations after detailed routing                  (attempt 2)
    final:     vt_swap: 12 cells to SLVT, 0 undone, setup 5.3 ps, hold 3.9 ps

The worst setup path of the final stage is r42's, the pass-through bit ``u_pass_west.data_out[110]`` to
``u_pass_east.data_out[110]`` (+5.3 ps); no ``tex_in`` path is among its five worst.

Flat timing on this first final database (``make FIGURES_STAGE=6_final flat-timing``, 23:34 to 00:12)::

    FAIL  setup worst slack -0.4 ps at slow
    FIGURE flat_hold_slack_slow_ps 14.6
    FIGURE flat_tile_port_setup_slack_slow_ps 7.1
    FIGURE flat_tile_port_hold_slack_slow_ps 26.9
    flat_timing: 1 failed at slow
    FIGURE flat_setup_slack_fast_ps 169.2
    FIGURE flat_hold_slack_fast_ps 3.3
    FIGURE flat_tile_port_hold_slack_fast_ps 16.2
    flat_timing: all passed at fast

The ``tex_in`` paths were closed; the one path left, at -0.4 ps (TNS -0.0004 ns), was ``l1_ret_tag[14]``
into the enable of ``u_return_dist.g_pair[2].g_input.u_stage.u_data_gate.u_icg``, which the final stage
read at +13.1 ps. Flat timing counts the input budgets from a reference 13.5 ps later: the mean over every
register, the tiles' included, where sign-off counts the top's own registers. The path's cells were
already SLVT (a ``BUFx16f`` 117 um from the east-edge pin, a ``NAND2x2`` and an ``AND2x6``); the gate, an
RVT ``ICGx2``, needs 81 ps of enable setup at SS. A probe on this database swapped it in place: its LVT
twin gave the enable +39.3 ps (SLVT +47.7 ps), with its clock output 5.2 ps earlier at SS (SLVT 8.3 ps),
and left the design's setup (+5.3 ps) and hold (+3.9 ps) as they were.

With 637897a the final stage ran again on the same ECO database (00:09 to 00:13)::

    vt_swap: 1 input paths under 20.0 ps, 1 cells faster, setup 0.0 ps, hold 3.9 ps, kept
    vt_swap: input path cell u_return_dist.g_pair\[2\].g_input.u_stage.u_data_gate.u_icg ICGx2_ASAP7_75t_R -> ICGx2_ASAP7_75t_L
    vt_swap: 13 cells to SLVT, 0 undone, setup 5.3 ps, hold 3.9 ps

Flat timing at SS on it (the command of ``make flat-timing`` for the slow corner, 00:14 to 00:30)::

    FIGURE flat_setup_slack_slow_ps 5.3
    FIGURE flat_hold_slack_slow_ps 14.6
    FIGURE flat_tile_port_setup_slack_slow_ps 7.1
    FIGURE flat_tile_port_hold_slack_slow_ps 27.1
    flat_timing: all passed at slow

and at FF, alone after the sign-off (02:16 to 02:32)::

    FIGURE flat_setup_slack_fast_ps 174.5
    FIGURE flat_hold_slack_fast_ps 3.3
    FIGURE flat_tile_port_setup_slack_fast_ps 447.3
    FIGURE flat_tile_port_hold_slack_fast_ps 16.4
    flat_timing: all passed at fast

Flat timing passes at both corners: setup +5.3 ps at SS, on the pass-through bit that sign-off reads at
the same figure, and hold +3.3 ps at FF. The ``flat_timing`` row leaves signoff/pending.

The clock spread
----------------

``make clock-spread`` on the first final database missed 8 targets, r42's: the tile clock pins 24.6 ps
apart at SS (18.7 at FF; r42: 23.4), the far-sink repeater's register 75.2 ps after the mean, the column
offsets of columns 0, 1 and 4 (up to 11.3 ps) and a west pass-through register 6.8 ps from its group's
mean. On the second, with the gate at LVT, it misses 10: the gate's register group, in column 5, comes
earlier, and column 5's tile registers lie 10.3 ps (SS) and 10.5 ps (FF) off its registers, against 8.1
and 9.8 ps before (target 10). The other eight are as before. The gate's swap trades those two column
targets of the clock spread check for flat timing.

Sign-off
--------

``make signoff-top`` on the second final database, in the same checkout (at 637897a) and build, with the
stamps held as above and the tile's sign-off report of r40 in ``build/signoff/rtu_tile``
(``signoff run signoff/rtu_top.toml -j 12 --record``), 00:31 to 02:16, after the top's GDS and views. The
tile's views were written again from the same database, since the checkout's scripts were newer than them;
no stage of either level ran again::

    PASS  slack        30 of 30 items passed, 1006 s
    PASS  clocks       16 of 16 items passed, 2825 s
    PASS  ir           2 of 2 items passed, 3079 s
    PASS  lvs          7 of 7 items passed, 3610 s
    PASS  routing      6 of 6 items passed, 5312 s
    PASS  drc          3 of 3 items passed, 5506 s
            note: the deck ran on 993 of the die's 4961 windows; --seed draws others
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN rtu_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is r40's and r42's. Its figures (report.json, recorded in runs/signoff.csv): setup +5.3 ps at
SS (+133.5 at TT, +185.4 at FF), hold +3.4 ps at FF (+11.3 at SS, +6.7 at TT), clock-pin slew 54.8 ps,
port skew 31.4 ps, IR drop 1.03% at 247.7 mW with the twelve tiles. The worst setup paths at SS are the
pass-through bits ``[110]`` and ``[537]`` (+5.3 and +12.6 ps) and ``u_setup.u_rcp`` (+13.1 ps); no input
path is among the worst. Hold at FF is a ``scan_in[12]`` input into ``u_setup.port_ray[5]`` (r42: +4.4 ps
on a ``csr_wdata`` input).

Beside the sign-off, at 3 threads (``make -j1 -k GATE_STAGE=6_final FIGURES_STAGE=6_final
CHECK_TOP_STAGE=6_final``), 00:45 to 00:55::

    scan_shift: 16 chains passed, 12289 shifts at 10.0 ns
    reset_sim: passed (data inputs 0, and data inputs X)
    design_figures: all passed (top SLVT 8.42% of cells, at most 5 loads on a near-critical register)
    check_floorplan: all passed (0 cells in channels)
    check-floorplan-top-bad: the check fails on each of its bad inputs

The tile's run beside it (``make build/rtu_tile/6_final.odb`` from r42's routed tile, at 637897a, niced,
00:33 to 01:50) gave r32's tile byte for byte: ``6_eco.odb`` and ``6_final.odb`` (``dcee31a5...``),
``6_final.v`` and ``6_final.sdc`` are the same files, and the final stage read +18.9 ps and +3.6 ps.

The picture is the second final database; the ECO changed only cells and their nets, so it looks as
r42's:

.. image:: r44_top_route.png
