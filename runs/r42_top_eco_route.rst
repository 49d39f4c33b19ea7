r42: r41's channel blockages with the ECO's reroute in sessions of its own
==========================================================================

Run r41 left the channels between tiles empty up to the routed top, but the ECO stage's detailed route of
its 442 changed nets stopped eight minutes in with DRT-1231 on a scan-enable pin 130 um from any channel
(runs/r41_top_channels.rst). 'signoff help closing' (the ASAP7 notes) takes the wires of the nets on such
pins away too and routes again.

First try, in the same session
------------------------------

``flow/eco.tcl`` caught the stop, took the wires of the stopped pin's net (``net61586``, the flop's scan
enable) and called the router again in the same session, on r41's routed database. The second route
started from the first one's partial state (2,594 violations at 10% of iteration 0, against 524 in the
first) and ended all 20 iterations at 2,070 violations (1,266 shorts, 643 LEF, 155 metal spacing and 6 cut
shorts), the figure the first attempt had reached when it stopped. The stopped router leaves its partial
wires in the session, so this was not used.

The change
----------

Commit 8b46e75 on the branch ``channel-blockages``, over r41's change (43369a0, ba38a3d, rebased onto
f57d1f6, whose later commits change only documents):

- ``flow/eco.tcl``: with ``ECO_REROUTE=changed`` (the top), the stage writes ``6_eco_groute.odb`` after its
  incremental global route and does not route. With ``all`` (the tile) it routes as before.
- ``flow/eco_route.sh`` runs ``flow/eco_route.tcl`` in a session of its own for each attempt. An attempt
  that stops with DRT-1231 adds the pin to ``6_eco_route_pins.txt``, and the next attempt takes the wires of
  those pins' nets too before it routes. Any other stop, the same pin again, or a fifth stop fails the
  stage.
- ``flow/eco_fill.tcl`` holds the fill, the database and the extraction, which both paths source. The
  top's ECO step (``flow/channel_fill.tcl``, a trace on the fill) is sourced in the routing session too.

The tile's ECO was run again with these scripts on r40's routed tile, in a build folder of its own. Its
``6_eco.odb`` is the same byte for byte, and its SPEF differs only in the date line. The final stage and the
views were therefore not made again, since their stamps did not change.

The run
-------

In a copy of r41's build folder (r40's tile; r41's top up to ``6_route.odb``), ``make
build/rtu_top/6_final.odb`` at the top's 8 threads, 15:57 to 16:49::

    ECO:       worst slack max 9.6 (repair, margin 30)    worst slack min 5.1
               eco: 576 Vt swaps
               eco: 218 new or resized cells
               eco: 442 nets to route again                                    (as in r41, 3.5 minutes)
    route:     eco_route.sh: attempt 1 stopped with DRT-1231 on
               u_fetch_arbiter.g_column\[3\].g_next.u_merge.skid_request\[2\]$_DFF_P_/SE   (10 minutes)
               eco_route: the wires of net61586 (...skid_request\[2\]$_DFF_P_/SE) are taken too
               violations after each iteration: 3259, 152, 85, 1, 1, 0
               eco_route: 0 violations after detailed routing                  (attempt 2, 36 minutes)
    final:     vt_swap: 0 cells to SLVT, 0 undone, setup 5.3 ps, hold 4.2 ps

r40's final stage read +19.1 ps and +2.3 ps. The first attempt stopped on the same pin at the same point
as r41's, so the route repeats exactly.

Checks on the routed top
------------------------

Beside the sign-off run, at 3 threads (``make -j1 -k GATE_STAGE=6_final FIGURES_STAGE=6_final
CHECK_TOP_STAGE=6_final``)::

    check_floorplan (6_final.odb):
      pass  logic in the spine and the end margins only (0 cells in channels, 0 beside the rows, 0 unplaced)
      check_floorplan: all passed
    check-floorplan-top-bad: the check fails on each of its bad inputs (channel width, tile alignment,
      M8 and M9 straps)
    scan_shift: 16 chains passed, 12289 shifts at 10.0 ns
    reset_sim: passed (data inputs 0, and data inputs X)
    design_figures: all passed (SLVT 8.40% of cells, at most 5 loads on a near-critical register)
    clock_spread: 8 targets missed

So the channel cells are closed on the final database: the fourth attempt's change, with this ECO, leaves
none, and the top's floorplan check passes every item.

The clock spread check misses 8 targets, as on r40, but a different set. The tile clock pins lie 23.4 ps
apart at SS (r40: 19.5, limit 20) and 17.9 ps at FF (r40: 14.6). The columns' tile registers lie up to
11.3 ps off their own registers (target 10), the far-sink repeater's one register 74.7 ps after the mean,
and a west pass-through register 6.7 ps from its group's mean (target 5). The pass-through pair is met
(2.1 ps against 15). The cause of the tile pins' spread is read from the arrivals at SS (``6_final.spef``):
the west half-hub's clock comes 19.7 ps after the east's (418.6 against 398.9 ps; 15.0 ps at FF), and the
columns of the west half carry it to their tile pins. The arms' first stages agree (277.5 and 277.3 ps).
The west arm then takes 4.2 ps more from its first to its second buffer and 13.1 ps more from its second to
its third (55.8 against 42.8 ps), on wires that global route had balanced (the tile clock pins 4.0 ps apart
at global route in r41). The extraction gives the west arm's third net 3,298 ohm against the east's 2,848.
The tree stage balances the arms on estimates, and detailed routing then parts them.

Sign-off
--------

``make signoff-top`` in the same checkout and build (``signoff run signoff/rtu_top.toml -j 12 --record``,
with the tile's sign-off report of r40 in ``build/signoff/rtu_tile``), 16:50 to 18:29, after the top's GDS
and views::

    PASS  slack        30 of 30 items passed, 812 s
    PASS  clocks       16 of 16 items passed, 1454 s
    PASS  lvs          7 of 7 items passed, 2803 s
    PASS  ir           2 of 2 items passed, 3899 s
    PASS  drc          3 of 3 items passed, 5124 s
            note: the deck ran on 993 of the die's 4961 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 5453 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN rtu_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is r40's: every check passes but ``levels``, which follows the tile's ``rtl`` row. Its figures
(report.json, recorded in runs/signoff.csv): setup +5.3 ps at SS (+121.5 at TT, +180.2 at FF), hold +4.4 ps
at FF (+20.7 at SS, +11.5 at TT), clock-pin slew 54.8 ps, port skew 30.9 ps, IR drop 1.03% at 247.7 mW with
the twelve tiles, 0 router violations. Against r40, setup is 10.2 ps less (+15.5): the worst path is now a
pass-through bit from ``u_pass_west.data_out[110]`` to ``u_pass_east.data_out[110]``, the one-cycle crossing
of doc/plan.rst, followed by two ``tex_in`` bits into ``u_pass_west`` (+5.4 and +6.4 ps). Hold is 2.1 ps
better; its worst path is a ``csr_wdata`` input into ``u_csr.wdata_hold`` at FF.

Flat timing (``make FIGURES_STAGE=6_final FIGURES_THREADS=12 flat-timing``), alone after r43's sign-off,
20:24 to 21:00::

    FAIL  setup worst slack -8.0 ps at slow
    FIGURE flat_hold_slack_slow_ps 14.6
    FIGURE flat_tile_port_setup_slack_slow_ps 5.9
    FIGURE flat_tile_port_hold_slack_slow_ps 41.0
    flat_timing: 1 failed at slow
    FIGURE flat_setup_slack_fast_ps 169.7
    FIGURE flat_hold_slack_fast_ps 3.3
    FIGURE flat_tile_port_hold_slack_fast_ps 20.3
    flat_timing: all passed at fast

Flat timing fails at SS, where r40 passed with +2.8 ps. The worst path is the same kind as r40's, a
``tex_in`` input into ``u_pass_west`` (``tex_in[495]``, -8.0 ps; r40: ``tex_in[502]``, +2.8 ps). Flat
timing counts the input budgets from the mean arrival over every register, the tiles' included, and here
that reference lies 7.7 ps later than in r40 (1,493.1 against 1,485.4 ps of external delay), since the west
half, whose arm detailed routing made 19.7 ps slower, comes later; the clock of ``u_pass_west`` comes from
its own branch and did not move with it. Sign-off, which counts from the top's own registers and the tile
views, reads the same path at +5.4 ps. Flat timing is open again (signoff/pending, ``flat_timing``).

The picture is the final database ``6_final.odb``, with the channels empty:

.. image:: r42_top_route.png
