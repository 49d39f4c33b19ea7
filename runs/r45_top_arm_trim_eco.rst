r45: the trunk's arms evened by Vt ahead of the ECO's repair (not adopted)
==========================================================================

Run r43 evened the trunk's two arms in the final stage, after the ECO's repair, by taking the earlier
(east) arm's buffers to RVT: the tile clock pins came within 7.3 ps at SS, but the mean clock arrival moved
later against the pass-through registers' own branch, and flat timing failed at SS on the input budgets
and on paths into the other half's tiles (runs/r43_top_arm_trim.rst). This run tries the other direction,
ahead of the repair: the later (west) arm's buffers take their SLVT twins, which moves the mean earlier,
and the ECO's repair then times the paths that cross between the halves.

The change
----------

Commit 2fef834 (branch ``arm-trim-eco-first``), over 5f9f0f8 (run r44's first form of the SDC order), and the same change over 637897a as e4e2c26 (branch ``arm-trim-eco``):

- ``flow/clock_trim.tcl``, sourced by the ECO stage (``ECO_FIRST_SCRIPTS``) after the SDC and the routing
  stage's SPEF, ahead of the delay-cell step and the repair and ahead of the list of changed cells, so the
  arm nets keep their wires. While the half-hubs lie more than 5 ps apart at SS, the later arm's buffers
  take their SLVT twins from the hub outward, the SPEF read again after each; a swap that does not bring
  them closer at SS, leaves them further apart at FF than before, or takes hold under its floor, is undone.

The run
-------

In a copy of r42's build folder, with the stamps of the stages before the top's ECO held as in r44, 22:22
to 23:38 at 8 threads, beside r44::

    clock_trim: before, half-hubs west less east 20.9 ps at SS and 15.8 at FF, setup -50.0 ps, hold -19.6 ps
    clock_trim: clk_arm_west_buf_0 to BUFx12f_ASAP7_75t_SL: 16.4 ps at SS and 14.3 at FF, hold -18.9 ps, kept
    clock_trim: clk_arm_west_buf_1 to BUFx12f_ASAP7_75t_SL: 10.5 ps at SS and 12.2 at FF, hold -18.6 ps, kept
    clock_trim: clk_arm_west_buf_2 to BUFx12f_ASAP7_75t_SL: 3.7 ps at SS and 9.8 at FF, hold -18.2 ps, kept
    ECO:       eco: 32 delay cells made faster on setup-critical paths (r44: 71)
               worst slack max 9.6 (repair, margin 30)    worst slack min 5.1
               eco: 574 Vt swaps, 106 new or resized cells, 218 nets to route again
    route:     attempt 1 stopped with DRT-1231 on r42's pin; attempt 2: 0 violations
    final:     vt_swap: 12 cells to SLVT, 0 undone, setup 5.3 ps, hold 1.0 ps

``make clock-spread`` on its final database::

    clock spread slow: tile clock pins 521.9 to 529.4 ps, 7.4 apart (limit 20.0)
    clock spread fast: tile clock pins 361.1 to 373.8 ps, 12.7 apart (limit 20.0)
    clock_spread: 7 targets missed

The tile-pin target is met; the seven others are r42's finer targets (the far-sink repeater's register
68.1 ps after the mean at SS, the column offsets of columns 0, 1 and 4, and a west pass-through register
6.8 ps from its group's mean).

The final stage's hold fell to +1.0 ps at FF (r44: +3.9), on ``u_pass_west.data_out[417]`` into a write
pointer of ``u_fetch_arbiter``'s column 0, whose clock the faster west arm brought earlier after the ECO's
hold repair had passed it at +5.1 ps. Fewer delay cells were made faster than in r44, since the earlier
mean gave the input paths more setup slack in the ECO's view.

The final stage ran again at e4e2c26, on the same ECO database, with 637897a's step for input paths
(02:04 to 02:11)::

    vt_swap: 5 input paths under 20.0 ps, 21 cells faster, setup 0.3 ps, hold 1.0 ps, kept
    vt_swap: input56437 back to BUFx2_ASAP7_75t_L, hold 4.1 ps
    vt_swap: 32 cells to SLVT, 1 undone, setup 5.3 ps, hold 1.0 ps

Here the step took the delay cells and input buffers of four input paths to SLVT (eight ``HB4xp67``,
among them r42's ``hold62208`` and ``hold62209`` on ``tex_in[495]``), which the ECO had left, since the
earlier mean gave them more than 25 ps in its view, and the buffer and logic of a fifth input path; the
gate of r44 was not among them.

Flat timing at SS on that final database (the command of ``make flat-timing`` for the slow corner, 02:34 to
02:49)::

    FIGURE flat_setup_slack_slow_ps 5.3
    FIGURE flat_hold_slack_slow_ps 14.6
    FIGURE flat_tile_port_setup_slack_slow_ps 14.2
    FIGURE flat_tile_port_hold_slack_slow_ps 39.5
    flat_timing: all passed at slow

So the faster later arm, with the repair after it, keeps the paths across the tile ports at SS (+14.2 ps,
against r44's +7.1 and r43's -11.2). At FF (02:50 to 03:09)::

    FIGURE flat_setup_slack_fast_ps 172.4
    FIGURE flat_hold_slack_fast_ps 1.0
    FIGURE flat_tile_port_hold_slack_fast_ps 19.7
    flat_timing: all passed at fast

Flat timing passes at both corners, with hold at +1.0 ps at FF, the final stage's figure.

No sign-off ran on it: with one sign-off and one flat session at a time, the session's time went to r44.
So r45 meets the tile-pin target and passes flat timing, but has neither a sign-off nor more than 1.0 ps of
hold, and is not adopted; ``flow/clock_trim.tcl`` stays on the branch ``arm-trim-eco``. A next attempt
would give the ECO's hold repair the paths into the faster half with a margin over what the reroute takes
back (+5.1 ps in the ECO, +1.0 ps after it), and run the sign-off.
