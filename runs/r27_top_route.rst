r27: the top of the new RTL on the balanced trunk, routed, repaired and signed off
==================================================================================

We took run r25's placed top (commit 726175b) and its tile views from r23's routed tile (Liberty at SS, TT
and FF, insertion delay 262.9, 200.8 and 166.2 ps; r25's LEF, whose pins are r23's), and ran the top's
tree, global route, route, ECO and final stages with ``make THREADS=8``, holding every earlier stage with
``-o``. Global route needed two changes, and the ECO one fix, each committed before the stage ran again
(branch top-r27, merged). Then ``signoff run signoff/rtu_top.toml -j 10``, which the kernel stopped out of
memory after its first 16 checks (``Out of memory: Killed process 21697 (python3) ... anon-rss:11362368kB``,
beside two flow runs), and the remaining checks with ``--only`` into a folder of their own at ``-j 6``.

Tree
----

::

    trunk: tile insertion delay 262.9 ps at SS, 166.2 ps at FF
    trunk: balance round 5, worst group 10.9 ps from its target
    tree:          worst slack max -42.1     tns max -5137.8    worst slack min -2.7
    clock spread slow: tile clock pins 578.3 to 581.2 ps, 2.9 apart (limit 10.0)
    clock spread fast: tile clock pins 389.5 to 392.0 ps, 2.5 apart (limit 10.0)
    clock spread slow: pass-through worst pair bit 143, launch 5.3 ps after capture (limit 15)

The tree took 5 minutes. Each column's tile registers lay 13 to 22 ps after its own registers on
placement estimates (reported, not a gate at this stage).

Global route
------------

The stage repaired slew and capacitance after the incremental start of the global router, and on the top
``repair_design`` printed no progress past its start on 62,798 nets in 40 minutes. A stack trace showed
``RepairDesign::makeRepeater`` → ``Resizer::resizeToTargetSlew`` → ``EstimateParasitics::ensureWireParasitic``
→ ``GlobalRouter::updateDirtyRoutes`` → ``FastRouteCore::run``: the router ran again for each repeater. We
stopped it and took the incremental start away, and the trace after 5 minutes was the same, since the
parasitics still came from global routes. At the top the repair now works on placement estimates with M2's
figures for every signal net, the highest resistance of the layers that global route gives the top's signals,
and the top is routed globally again after it (``flow/groute.tcl``). That attempt took 23 minutes:

::

    [INFO RSZ-0034] Found 5304 slew violations.
    [INFO RSZ-0038] Inserted 8262 buffers in 5048 nets.
    groute: 8988 pass-through nets routed again on M6 and M7
    global route:  worst slack max -71.6     tns max -2138.6    worst slack min -0.5
    groute: 90 pins over the slew limit
    clock spread: 53 trunk nets, 5266 um of guides, 98.4% on M6 and M7, lowest 96.1% (clk_spoke_end_3)
    clock spread slow: tile clock pins 570.2 to 573.8 ps, 3.6 apart (limit 10.0)
    clock spread fast: tile clock pins 380.5 to 383.5 ps, 3.0 apart (limit 10.0)

The pass-through nets are now 8,988, since repair put repeaters on the 576 nets of the bus, and every
segment is routed on M6 and M7. All 90 pins over the slew limit are tile pins ``ret_tag[0]`` to ``[5]`` and
the buffer that drives them: the zero bits of the return tag, one tie cell behind one buffer per bit for
four tiles across the die (``pair_ret_tag[13]`` drives ``ret_tag[1]`` of tiles 4 to 7, 200 by 275 um). The
tile reads none of them. The placement stage now removes such buffers and gives every load of a tie cell
its own (``flow/ties.tcl``); on a copy of this run's placed top it removed 19 buffers and took the tie cells
from 312 to 366, with a legal placement. It is not yet in a full run.

Routing and ECO
---------------

::

    routed:        worst slack max -21.1     tns max -297.5     worst slack min -27.1     tns min -266.4
                   (38 minutes of detailed route at 8 threads, 0 violations)

On the routed database (a scratch OpenSTA session with the routing stage's SPEF at SS and FF), the setup
misses were ``u_setup.u_rcp.g_pipelined.state_r`` into itself (-21.1 ps, 23 endpoints), ``tex_in`` into
``u_pass_west`` (-13.1 ps, 7), and the reset synchronizer into ``ray_ready`` (-11.0 ps); the hold misses
were input ports into their first registers (``scan_in`` -27.1 ps, ``l1_ret_data`` -10.8 ps, ``ray_data``
-6.3 ps on 71 endpoints, ``ray_tag``, ``ray_valid``).

The top's ECO stage repaired hold alone (``ECO_REPAIR=hold``). Its slew guard crashed on the first tile pin
over the limit (``invalid command name "NULL"``): it escaped the brackets of the pin name as well as of the
instance name. It now escapes only the instance name and stops with an error on a name it cannot find. The
top also repairs setup now (``rtu_top_ECO_REPAIR=1``), and hold with plain buffers and 10 ps of setup margin
as before; buffers are not removed (run r26). The changed nets alone are routed again:

::

    ECO repair:    final | 0 | 49 | 0 | 0 | 0 | +0.0% | -4.852 | ... u_return_dist.g_pair[2].g_input ...
    eco: 18 nets over the slew limit, 0 changed loads restored
    ECO hold:      final | 0 | 97 | 0 | +0.0% | 5.078 | 0.000 | u_csr.wdata_hold[19]
    worst slack max -6.2       worst slack min 5.1
    eco: 36 Vt swaps
    eco: 203 new or resized cells
    eco: 406 nets to route again   (0 violations)
    final:         worst slack max -0.4      tns max -0.4       worst slack min 4.4

Sign-off
--------

::

    PASS  rtl          7 of 7 items passed, 628 s
    OPEN  electrical   11 of 13 items passed, 713 s
            fail slew/func/SS: 18 pins over; worst _30432_/Y 0.4919 ns (at most 0.32), _30425_/Y 0.4213 ns
    OPEN  slack        29 of 30 items passed, 716 s
            fail setup/func/SS: -0.012855 ns (at least 0), tex_in[474] to u_pass_west.data_out[474]$_DFF_P_/D;
            13 of 23383 endpoints miss, by 0.06938 ns in all

- Setup -12.9 ps on 13 endpoints, all ``tex_in`` into ``u_pass_west``: two HB4xp67 delay cells from the tree
  stage's hold repair take 141 and 142 ps at SS on ``tex_in[474]``. Hold is met at every corner (the
  input-port misses of r15, -56.4 ps at SS and -48.9 at FF, are gone). The tree stage of the top now
  repairs hold with plain buffers and 10 ps of setup margin, as its ECO does; not yet run.
- Slew: 18 pins over at SS, every one a buffer of the zero tag bits (``_30432_`` drives ``pair_ret_tag[13]``,
  0.492 ns), which ``flow/ties.tcl`` removes; r15 had 293 (worst 611 ps at ``_30271_/Y``, the same kind of
  net).
- ``rtl`` passes on the routed top (19 of 32,073 points rest on the random runs).
- Bench, coverage, mutants, equivalence, gate-level simulation, crossings, placement, power, parasitics and
  corners pass.

The remaining checks, run again with ``--only`` into ``build/signoff/rtu_top_rest`` at ``-j 6``:

::

    PASS  grid         7 of 7 items passed, 454 s
    PASS  macros       7 of 7 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 1566 s
    FAIL  clocks       16 of 17 items passed, 2950 s
            fail pending/*: nothing fails under the pending row rtu_top:clocks: remove the row
    PASS  exceptions   3 of 3 items passed, 2951 s
    PASS  constrained  19 of 19 items passed, 2951 s
    PASS  sdc          21 of 21 items passed, 2954 s
    PASS  ir           2 of 2 items passed, 3292 s

- Clocks pass every item: r15's port skew (74.2 ps against 55.6 ps) and its clock pin at 61.2 ps are gone,
  and the row goes from signoff/pending.
- IR drop passes with 0.96% on ``VDD`` and 1.03% on ``VSS``, but at 40.8 mW, the top's own power: the build
  folder held no sign-off run of the tile, so the check had no power for the twelve tiles (r20 read 1.10%
  and 1.04% at 245.6 mW with them).
- Routing passes (6 of 6 items, after 92 minutes) and DRC passes (3 of 3, after 159 minutes, on 993 of the
  die's 4,961 windows, with 874,500 markers in 20 rules that stock blocks break too, which are not judged).
- ``levels`` is open, since no sign-off run of r23's tile lay in this build folder, and ``goals`` could not be
  judged in the second run, which measured neither the die area nor the bench figure (``error die_area_um2:
  this run measured no figure die_area_um2``); the die is r15's, 484,060 um², against 485,000.

::

    PASS  routing      6 of 6 items passed, 5512 s
    PASS  drc          3 of 3 items passed, 9528 s
    SIGNOFF FAIL rtu_top (not signed off): 9 passed; failed: clocks, goals, record; open: levels; ...

Clock spread after routing
--------------------------

``make clock-spread`` on the final database with its SPEF (the project's own check):

::

    clock spread slow: tile clock pins 507.1 to 517.1 ps, 10.0 apart (limit 20.0)
    clock spread fast: tile clock pins 347.9 to 354.1 ps, 6.1 apart (limit 20.0)
    clock spread slow: pass-through worst pair bit 143, launch 11.6 ps after capture (limit 15)
    clock spread fast: pass-through worst pair bit 453, launch 10.0 ps after capture (limit 15)
    clock spread: miss: group u_pass_east -25.8 ps from the mean at slow
    clock spread: miss: column 1 tile registers 20.9 ps off its registers at slow
    clock spread: miss: u_pass_west register 6.6 ps from its group's mean at slow
    clock_spread: 11 targets missed

The tile clock pins, 123 to 133 ps apart in r15, are 10.0 ps apart at SS and 6.1 ps at FF after routing,
within the plan's 20 ps. The pass-through pair stays within its 15 ps. Eleven finer targets of the check
miss: the pass-through groups lie 15 to 26 ps before the mean of the top's registers, three columns' tile
registers 11 to 21 ps after their own, and single pass-through registers up to 6.6 ps from their group
against 5. The floorplan check of the routed top (``make CHECK_TOP_STAGE=6_final check-floorplan-top``)
passes every item but the 40 repair cells in the channels, as in r25.

Not run: flat timing, scan shift and the reset simulation on this top; a top on the tile views of r28.
