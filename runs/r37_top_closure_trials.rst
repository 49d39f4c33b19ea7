r37 to r39: the top's last setup miss, its clock pin and its channel cells
=========================================================================

Three trials on the databases of run r35 (the routed top of r34, with the ECO margin of 30 ps, on r32's
tile), each run by hand in a build of its own with the stage commands of ``flow/flow.mk`` and the
settings of r35. They decided the top's flow for the release run (r40).

r37: the ECO's clock repeater and the final stage's Vt swaps
------------------------------------------------------------

**Vt swaps on the ECO's wires.** r35's final stage read -1.1 ps on two pass-through bits
(``u_pass_east.data_out[563]`` and ``[570]``). The ECO repairs from global-route estimates of the nets it
changes, and the reroute takes 20 to 30 ps back on that bus (r34, r35, r36). ``flow/vt_swap.tcl`` runs in
the final stage, on the ECO stage's own extracted SPEF (``6_eco.spef``, written after the ECO's database):
each combinational cell on a path with less than 5 ps of setup slack becomes its SLVT twin. The twin has the
same footprint and pins, so no wire changes. A swap that leaves less than 5 ps of hold at the cell, or a pin
over its slew or capacitance limit, is undone.

On r35's ECO database, with r35's final SPEF as the ECO's SPEF (the same wires), the first version read
-931.9 ps in its own session after 21 swaps, and the same stage's extraction after the views gave +26.5 ps.
A swap drops the annotation of the nets at the cell's pins from the session. The wires do not change, so the
SPEF is now read again after each round::

    vt_swap: before, setup -1.1 ps, hold 1.3 ps
    vt_swap: pass 1 round 1, 2 endpoints under 5.0 ps, 21 cells to SLVT, setup 26.5 ps
    vt_swap: 21 cells to SLVT, 0 undone, setup 26.5 ps, hold 1.3 ps
    worst slack max 26.5        (the final stage's extraction, after the views)
    worst slack min 1.3

The 21 cells are the buffers of the two bits' paths (BUFx6f, BUFx3, BUFx12f and BUFx16f of LVT and RVT, one
INVx8). The figure in the session and the figure on the extraction after it agree.

**A repeater ahead of the clock pin at 63.3 ps.** A session at the typical corner alone listed the routed
top's register and tile clock pins over 55 ps::

    clock_pins: 7866 clock pins, worst 63.3 ps, 1 over 55.0 ps
    net61719 u_hit_collector.g_column[2].g_next.u_merge.tile_ack[0]$_SDFF_PN0_/CLK 63.3

``net61719`` is driven by ``wire61724``, a BUFx16f with 16.9 ps at its output. Its loads are five flops
within 20 um, ``tile_ack[1]`` 90 um away (53.1 ps) and ``tile_ack[0]`` 128 um away, so the slew is the leaf
wire's. The ECO stage got a step that puts a BUFx4 halfway along each listed pin's wire. Four attempts:

1. ``insert_buffer`` appends a number to the names that it is given; the script's lookup failed.
2. ``insert_buffer`` stopped the ECO session with SIGFPE in ``dpl::Opendp::pointOffMacro``, called from
   ``rsz::Resizer::insertBufferPostProcess``, after ``remove_fillers`` and global route.
3. The repeater made in the database after the session's estimates stopped the repair with EST-0104
   (inconsistent parasitics state).
4. The repeater made in the database ahead of the estimates, with ``global_route -end_incremental`` and
   ``-start_incremental`` around it so that its nets had global routes (EST-0005 otherwise), ran through.

Attempt 4 (about 45 minutes at 8 threads, beside the tile's flow)::

    clock_repeaters: clk_repeater_0 BUFx4_ASAP7_75t_SL at 428.4 211.8 um, net clk_repeater_net_0, on net61719
    worst slack max 30.0        (the repair)
    worst slack min 5.0
    eco: 272 Vt swaps
    eco: 180 new or resized cells
    eco: 377 nets to route again
    vt_swap: before, setup 14.5 ps, hold -9.6 ps
    vt_swap: 0 cells to SLVT, 0 undone, setup 14.5 ps, hold -9.6 ps

Setup came out at +14.5 ps. Hold missed by 9.6 ps at FF, on the scan path into ``tile_ack[1]/SI``: the
reroute of ``net61719`` took the clock wire from ``wire61724`` to ``tile_ack[1]`` from 16.4 ps to 29.6 ps
at FF. At the typical corner that pin went from 53.1 ps to 89.6 ps of slew. ``tile_ack[0]``, behind its
repeater, read under 55 ps. The ECO's reroute of a clock net is therefore not usable. The ECO's repeater
step was dropped. The hook for a level's ECO steps stays in ``flow/eco.tcl``, and no level uses it. The
repeater went into the tree stage (r39).

r38: no rows in the channels
----------------------------

The routed top of r34 has 55 cells in the channels between tiles. Each is a placement repair buffer
(BUFx3 and one BUFx2) legalized into a channel row just outside the spine's edge, at y 119.3 to 120.2 um
or 281.3 to 281.6 um, at the mouths of channels 1, 3 and 5. The floorplan check wants logic in the spine and
the end margins only. Placement blockages over the channels had made the global placer diverge (GPL-0305)
or stopped legalization at the channels' end caps (DPL-0033). The third attempt took out the row pieces
themselves, with their end caps and taps: every row piece outside the spine's height and within the tiles'
span. The floorplan, the power grid and placement then ran on r35's synthesized top at 4 threads::

    floorplan: 4328 row pieces and 9424 end caps and taps taken out of the channels
    [INFO GPL-1001] Global placement finished at iteration 2125
    worst slack max -323.5      (global placement; r34: -304.7)
    worst slack max -152.9      (electrical repair; r34: -124.1)
    worst slack max -8.8        (setup repair; r34: +4.6)
    [WARNING DPL-0008] Region placement check failed (62).
    [ERROR DPL-0033] detailed placement checks failed.

The global placer converged, but legalization left 62 cells against the regions, which are the two
pass-through fences. The stage stopped, so the cause was not read further. The change was not adopted, and
the 55 channel cells stay open after three attempts (signoff/pending, ``check_floorplan``).

r39: the repeater in the tree stage
-----------------------------------

``flow/trunk.tcl`` now puts a BUFx4 (``insert_buffer``, which keeps the session's estimates) halfway to each
register clock pin more than 100 um from its net's driver. The pins 75 to 93 um from their drivers read at
most 53.1 ps after routing in r34. The tree stage ran on r35's placed top at 8 threads.

In the first version the step came ahead of the balance. There the one register's 90 to 97 ps moved its
column's mean, and the pass-through legs, which are trimmed to the columns' mean, then launched 9.3 ps after
capture against 3.0 ps. The stage's setup TNS doubled (-2.46 ns against -1.16 ns). The step now comes after
the balance::

    trunk: a repeater at 428.4 211.8 um for u_hit_collector.g_column[2].g_next.u_merge.tile_ack[0]$_SDFF_PN0_/CLK, 127.9 um from the driver of net61719
    trunk: 1 register clock pins over 100 um from their drivers get a repeater
    [INFO RSZ-0032] Inserted 692 hold buffers.
    worst slack max -20.8    tns max -1162.3    worst slack min -2.2      (r35: the same)
    clock spread slow: tile clock pins 580.4 to 583.4 ps, 2.9 apart (limit 10.0)
    clock spread slow: pass-through worst pair bit 443, launch 3.0 ps after capture (limit 15)
    clock spread slow: 81 register groups, worst 90.4 ps from the mean (clk_far61721)

The tree stage ends as r35's did, with ``tile_ack[0]`` on a net of its own, 90.4 ps (SS) and 68.0 ps (FF)
from the mean of the register groups on placement estimates. That one register's paths are repaired like any
other from here on. Routing was not run in this trial; the release run (r40) routes it.

Also in this session
--------------------

The tile's ``rtl`` check was run again with signoff 1.6d on r32's routed tile (``signoff run
signoff/rtu_tile.toml --only rtl``). It failed as before, on register copies: 2,983 of 11,841 registers
differ from the RTL, while ports, outputs (211 of 211), clocks and resets pass. The ``tool:`` row stays.
