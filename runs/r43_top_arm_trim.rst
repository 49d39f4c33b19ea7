r43: the trunk's two arms evened by Vt in the final stage (not adopted)
=======================================================================

On r42's routed top the tile clock pins lie 23.4 ps apart at SS (17.9 at FF) against the target of 20 ps
(doc/plan.rst, Clocking), where r40 had 19.5. The clock arrivals on the ECO's extracted wires give the
cause: the west half-hub's clock comes 19.7 ps after the east's at SS and 15.0 ps at FF, while both arms'
first buffers agree to 0.2 ps. The west arm takes 4.2 ps more from its first buffer to its second and
13.1 ps more from its second to its third; global route had balanced them (the tile clock pins 4.0 ps apart
at global route in r41). Each half's columns, tile pins and top registers alike, carry the offset, so the
columns' own offsets do not change with it.

A probe on r42's final database (a session of ``scripts/clock_spread.tcl`` with swaps before its second
measurement) first took the east arm's first two buffers, BUFx12f LVT, to their RVT twins, which have the
same footprint, pins and wires: the half-hubs came to 3.6 ps apart at SS, and the tile clock pins to 7.3 ps
at SS and 11.6 ps at FF.

The change
----------

Commit 3123d1e (on the branch ``arm-trim``, over r42's flow): ``flow/clock_trim.tcl``, a step of the top's final stage
(``rtu_top_FINAL_SCRIPTS``, ahead of ``flow/vt_swap.tcl``), on the ECO's extracted wires. While the
half-hubs lie more than 5 ps apart at SS, the earlier arm's buffers take their RVT twins one at a time from
the hub outward, the SPEF read again after each. A swap that does not bring them closer at SS, leaves them
further apart at FF than before, or takes hold under 2 ps (or under its figure before the trim, if lower)
is undone and ends the trim.

The run
-------

In a copy of r42's build folder, ``make build/rtu_top/6_final.odb`` at 3 threads, beside r42's sign-off
(the top's flow sets 8; the stage was not run at 8 threads to compare), 17:33 to 17:41; the tile's timing views were written again from the same
database, since the fresh checkout's scripts were newer than them, and came out the same, so no top stage
before the final one ran::

    clock_trim: before, half-hubs west less east 19.7 ps at SS and 15.0 at FF, setup 5.3 ps, hold 4.2 ps
    clock_trim: clk_arm_east_buf_0 to BUFx12f_ASAP7_75t_R: 12.3 ps at SS and 12.4 at FF, hold 4.1 ps, kept
    clock_trim: clk_arm_east_buf_1 to BUFx12f_ASAP7_75t_R: 3.6 ps at SS and 8.7 at FF, hold 3.5 ps, kept
    clock_trim: 2 arm buffers to RVT, half-hubs 3.6 ps at SS and 8.7 at FF, setup 5.3 ps, hold 3.5 ps
    vt_swap: 0 cells to SLVT, 0 undone, setup 5.3 ps, hold 3.5 ps

``make clock-spread`` on the final database and its SPEF::

    clock spread slow: tile clock pins 537.8 to 545.2 ps, 7.3 apart (limit 20.0)
    clock spread slow: hub 254.8 to 254.8, half-hubs 414.9 to 418.5, spoke ends 491.9 to 498.9, ...
    clock spread fast: tile clock pins 367.2 to 378.8 ps, 11.6 apart (limit 20.0)
    clock spread: miss: group clk_far61721 70.5 ps from the mean at slow
    clock spread: miss: column 1 tile registers 11.3 ps off its registers at slow
    clock spread: miss: column 4 tile registers 10.1 ps off its registers at slow
    clock spread: miss: u_pass_west register 6.7 ps from its group's mean at slow
    clock spread: miss: group clk_far61721 51.2 ps from the mean at fast
    clock spread: miss: column 0 tile registers 10.7 ps off its registers at fast
    clock spread: miss: u_pass_west register 5.7 ps from its group's mean at fast
    clock_spread: 7 targets missed

The tile-pin target is met again with room (7.3 ps against 20). The other seven are the targets that r42 also missed, which
the arms do not reach: the far-sink repeater's one register, the column offsets of 10.1 to 11.3 ps, and a
west pass-through register 6.7 ps from its stage's mean.

Sign-off
--------

``make signoff-top`` in the same checkout and build (``signoff run signoff/rtu_top.toml -j 12 --record``,
with the tile's sign-off report of r40 in ``build/signoff/rtu_tile``), 18:30 to 20:05, after the top's GDS
and views::

    PASS  slack        30 of 30 items passed, 777 s
    PASS  clocks       16 of 16 items passed, 1375 s
    PASS  ir           2 of 2 items passed, 2767 s
    PASS  lvs          7 of 7 items passed, 3718 s
    PASS  drc          3 of 3 items passed, 5406 s
    PASS  routing      6 of 6 items passed, 5691 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN rtu_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

As in r40 and r42, every check passes but ``levels``. Its figures (report.json, recorded in
runs/signoff.csv): setup +0.9 ps at SS (+128.8 at TT, +184.6 at FF), hold +4.4 ps at FF (+14.5 at SS,
+11.5 at TT), clock-pin slew 54.8 ps, port skew 29.7 ps, IR drop 1.03% at 247.7 mW. Setup is 4.4 ps less
than r42's: the worst paths are now the inputs ``tex_in[495]``, ``[486]`` and ``[499]`` into
``u_pass_west`` (+0.9, +2.0 and +2.9 ps). The port budgets count from the mean register arrival, which the
later east half moved by 4.2 ps at SS (813.7 to 817.9 ps), while the clock of ``u_pass_west`` stayed. The
pass-through crossing that was r42's worst path is not among the report's five worst paths of ``clk``. Hold at FF is r42's, on the same
``csr_wdata`` input.

Flat timing and the own checks
------------------------------

``make FIGURES_STAGE=6_final flat-timing`` alone after the sign-off, at 10 threads, 20:07 to 20:23 for
the slow corner::

    FAIL  setup worst slack -15.4 ps at slow
    pass  hold worst slack 14.6 ps at slow
    FIGURE flat_tile_port_setup_slack_slow_ps -11.2
    FIGURE flat_tile_port_hold_slack_slow_ps 41.0
    flat_timing: 1 failed at slow

The fast corner was stopped unfinished once the slow one had failed. The worst path is sign-off's,
``tex_in[495]`` into ``u_pass_west.data_out[495]``, with its input delay counted from a reference
16.4 ps later than sign-off's (1,500.5 against 1,484.1 ps of external delay at SS): flat timing holds every
tile's registers too, and the six tiles of the later half moved with it. The worst tile-port path,
``u_return_dist.g_pair[1].g_next.u_stage.data_out[179]`` into ``g_tile[5].u_tile/ret_data_q[179]``, reads
-11.2 ps; r40 read +7.6 ps across the tile ports. So evening the arms takes its cost out of the paths that
cross between the halves and out of the input budgets, and r43 fails flat timing at SS, which r40 passed
with +2.8 ps. The change is not adopted: main's flow stays r42's, and ``flow/clock_trim.tcl`` stays on the
branch ``arm-trim``. A trim that keeps these paths would have to move the input budgets' reference with
it, or give the crossing paths the margin first.

Beside the flat timing, at 3 threads: the scan shift through all 16 chains, the reset simulation (data
inputs 0 and X), the design figures and the top's floorplan check passed on r43's final database.

The final stage moves no cell and no wire, so the layout is r42's (runs/r42_top_route.png).
