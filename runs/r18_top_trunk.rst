r18: the top's clock on a balanced trunk
========================================

Run r15 closed neither its top's setup nor its clock targets, and much of that was the clock. Its fishbone
took ``clk`` from the hub to each column on a rib of 0 to 500 um and evened the ribs with 0 to 8 BUFx4
cells ahead of each tap and column head, balanced at SS on placement estimates. At the tree stage its tile
clock pins lay 4.5 ps apart at SS and 26.2 ps at FF, and after routing 28.4 and 24.2 ps, since wire and cells
scale differently both with routing and between corners. The pass-through paid OCV on about 595 ps of
unshared clock on each side, and one port register lay 74.2 ps from the mean (sign-off's port skew). The
plan's Clocking section was rewritten for a balanced trunk, reviewed (doc/design_review.rst, rows C1 to C11)
and fixed, and this run builds it.

We ran ``make THREADS=4 rtu_top-cts`` and ``make THREADS=4 rtu_top-groute`` in the clock-top worktree on a
copy of run r15's build (``rtu_tile``, ``rtu_top`` and the unpacked Liberty), with the tile's LEF, timing
views and latency files held by ``make -o``, so that the top's placement is r15's. The tree stage took
3 min 52 s and global route 25 min 26 s. The detailed route was not started (see the end).

Fix
---

- ``flow/trunk.tcl`` lays the trunk of the plan by query: 6 repeated stages from the port to the hub midway
  between the outer columns, an arm of 3 stages to each half-hub, two stages of 100.2 um to every spoke end
  (the half-hub's own column detoured out and back), and one tap a tile. Its 69 BUFx12f sit at fixed sites
  and are do-not-touch with their nets, which carry a rule of minimum width and 0.072 um spacing on M6 and
  M7.
- Both pass-through stages hang from a branch of their own: a shared part at the hub, a split, and two
  mirrored legs of 583.6 um in 6 stages to the fences, with a builder tree over each stage.
- Each column's register groups are balanced to its tile registers (tap output, the tap wire's Elmore delay
  and the tile's insertion delay from its SS and FF views) at both corners: 0 or 2 folded M6 stages and
  cells ahead of the column head, groups more than 45 ps after the column's median on an early head that
  skips the branch, and BUFx2 and BUFx4 cells in LVT and SLVT ahead of each feed or gate, chosen for the
  worse corner with delays learnt from the cells placed. The register trees are SLVT.
- ``flow/clock_spread.tcl`` measures the targets. The tree stage reports them, and the global route stage
  fails on the tile clock pins over 10 ps, a pass-through pair over 15 ps or a trunk net under 95% on M6
  and M7. ``make clock-spread`` runs the whole check on a routed top.

Iterations
----------

The first attempts showed four faults, each fixed before the final run:

- With LVT register trees the columns needed 68 ps at SS but 64 ps at FF ahead of their trees, a ratio
  that no buffer reaches. SLVT trees brought it to about 0.7, which repeated stages meet.
- The column delay first followed the latest group, and 9 gated groups with deep trees (dispatch stages of
  372 and 378 registers, return stages of 266, hit merges of 144) lay 45 to 140 ps after their column's
  median. They now move to the early head.
- A gated group moved to the early head was far from it, and the stage's later wire repair sped it up by
  17 ps after the balance. The repair now runs before the rounds that measure.
- Global route stopped with a segmentation fault in the parasitics of a trunk net on a layer that the rule
  did not name. The rule now names every routing layer.

The first complete global route (setup -125.8 ps, hold -7.9 ps, 0 overflow) kept the tile clock pins within
3.1 ps at SS and 2.8 ps at FF, but the column registers came 18 to 27 ps after their tile registers at SS,
and the stage failed on the hub's net at 72.7% of M6 and M7. Two causes, both fixed:

- The placement estimate gave the 80 um M7 tap wire 33 ps at both corners against 15.7 ps at global route
  (15.6 ps as an Elmore delay), so the balance had aimed every column 17 ps late. The targets now count the
  tap wire from its length.
- The layer share counted each pin's via stack as wire. It now counts only wire runs, on the 59 trunk nets
  with 80 um of runs or more. On that database it reads 98.4%, lowest 96.0%.

Tool lines
----------

Tree stage, ``build/rtu_top/logs/5_cts.log``::

    trunk: 6 tile columns at x 99.909, 300.357, 500.805, 701.253, 901.701, 1102.149 um, 1762 other sinks of clk
    trunk: hub at x 601.029 um, spine centre line y 200.796 um, spoke 200.4 um
    trunk: pass-through legs of 583.6 um in 6 stages
    trunk: tile insertion delay 269.6 ps at SS, 171.5 ps at FF
    trunk: column 3 needs 101.1 ps at SS and 71.5 at FF: 2 stages, cells 0 0 0 0
    trunk: pass-through needs 178.2 ps at SS and 117.9 at FF: 2 stages, cells 2 1 0 0
    trunk: balance round 3, worst group 11.1 ps from its target
    trunk: 235 delay cells in the balance
    worst slack max -17.8
    tns max -2178.8
    worst slack min 2.6
    clock spread slow: tile clock pins 579.0 to 583.0 ps, 4.1 apart (limit 10.0)
    clock spread slow: pass-through worst pair bit 224, launch 8.4 ps after capture (limit 15)

Global route stage, ``build/rtu_top/logs/6_groute.log``::

    worst slack max -112.6
    tns max -20744.8
    worst slack min -2.0
    clock spread: 55 trunk nets, 5563 um of guides, 98.3% on M6 and M7, lowest 96.0% (clk_spoke_end_1)
    clock spread slow: tile clock pins 571.0 to 574.5 ps, 3.5 apart (limit 10.0)
    clock spread slow: hub 284.8 to 284.8, half-hubs 435.2 to 436.6, spoke ends 524.0 to 526.4, ...
    clock spread slow: column 4 tile registers 842.1 ps, -7.1 from its 384 registers
    clock spread slow: pass-through worst pair bit 101, launch 6.5 ps after capture (limit 15)
    clock spread fast: tile clock pins 381.2 to 384.5 ps, 3.3 apart (limit 10.0)
    clock spread: miss: group clk_column_1 -11.4 ps from the mean at slow
    clock spread: miss: u_pass_east register 7.1 ps from its group's mean at slow
    clock spread: miss: u_pass_east register 5.9 ps from its group's mean at fast

Results
-------

Arrivals midway between early and late. Run r15's global-route figures are the same check run on its
``6_global_route.odb`` with global-route parasitics from its guides (scratch session), and its routed figures
come from ``scripts/clock_spread.tcl``, the script of ``make clock-spread``, on its ``6_final.odb`` with its
SPEF (``SPREAD_ODB``, ``SPREAD_SPEF`` and ``TILE_DIR`` set to r15's build).

.. list-table:: Top, SS / FF (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - figure
     - r15 tree
     - r18 tree
     - r15 global route
     - r18 global route
     - r15 routed
   * - tile clock pins apart (target 20, 10 at global route)
     - 4.5 / 26.2
     - 4.1 / 3.8
     - 31.7 / 5.3
     - 3.5 / 3.3
     - 28.3 / 24.2
   * - pass-through, worst bit's launch after capture (15)
     - not measured
     - 8.4 / 6.0
     - 16.5 / 14.9
     - 6.5 / 5.9
     - 26.0 / 19.9
   * - pass-through register from its stage's mean (5)
     - not measured
     - 5.8 / 4.6
     - 23.3 / 17.4
     - 7.1 / 5.9
     - 21.1 / 16.6
   * - worst register group from the mean (10)
     - not measured
     - 9.0 / 8.0
     - 35.9 / 19.2
     - 11.4 / 7.1
     - 32.3 / 17.6
   * - worst column, tile registers against its registers (10)
     - not measured
     - 19.4 / 23.0 (tap wire estimate)
     - 19.3 / 12.9
     - 7.1 / 3.7
     - 7.6 / 17.6
   * - mean of the top's registers
     - not measured
     - 834.0 / 542.0
     - 878.5 / 550.0
     - 845.8 / 553.0
     - 893.3 / 581.5
   * - setup WNS at SS, TNS (ns)
     - -55.3, -11.88
     - -17.8, -2.18
     - -125.7, -24.26
     - -112.6, -20.74
     - -123.0, -3.55 (sign-off)
   * - hold WNS
     - -69.5
     - +2.6
     - -48.1
     - -2.0
     - -48.9 at FF (sign-off)
   * - TT slew at register clock pins, worst (pins over 60)
     - 138.5 (25), estimate
     - 144.3 (33), estimate
     - 74.2 (4)
     - 121.4 (3)
     - 61.2 (1, sign-off)
   * - TT slew at the tile clock pins, worst
     - 120.7, estimate
     - 104.9, estimate
     - 69.2
     - 52.7
     - 83.9

Both global routes ended with 0 overflow, and r18's top is 267,637 um² (55%) at global route. The trunk has
69 fixed BUFx12f, 12 feed BUFx12f and 235 delay cells (BUFx2 and BUFx4, 187 of them SLVT). The TT slews
come from a scratch session with the typical views (placement estimates at the tree stage, global-route
parasitics from the guides), as does r15's routed tile pin figure; the sign-off figures are its run's.

Setup at global route is still the pass-through. The worst bit (530) launches at 906.7 ps and captures at
796.6 ps with 59.5 ps of credit for the shared part, so the clock costs it 50.6 ps, against 79 ps for r15's
bit 562. Its data path takes 1,107 ps (78.7 ps from clock to output), 124 ps over the 983 ps that the plan
leaves it, and that belongs to the pass-through's repeaters and layers. Hold at global route went from
-48.1 to -2.0 ps, and the tree stage's TNS from -11.9 to -2.2 ns.

That run on r15's routed top fails with 15 misses (exit status 1) in 67 s. ``make clock-spread
FIGURES_STAGE=6_final`` in this build, whose ``6_final.odb`` and SPEF are r15's unchanged, fails in the same
way in 63 s, among them::

    clock spread slow: tile clock pins 603.8 to 632.1 ps, 28.3 apart (limit 20.0)
    clock spread slow: pass-through worst pair bit 537, launch 26.0 ps after capture (limit 15)
    clock_spread: 15 targets missed

What failed or was not run
--------------------------

- The detailed route was not started. Its condition, global route within about 20 ps of met with the spread
  targets held, is not reached (setup -112.6 ps, on the pass-through's data path), so the routed figures of
  r18, ``make clock-spread`` on them, DRC of the trunk rule, sign-off's port skew and flat timing were not
  run.
- Listed open at global route: one register group 11.4 ps from the mean at SS (``clk_column_1``, the 31
  ungated registers of column 1, early by less than the smallest cell), and the ``u_pass_east`` registers
  within 7.1 ps of their stage's mean against 5 ps. The builder's tree over the 576 registers of each stage
  sets that spread, and the balance does not touch it.
- Listed open: 3 register clock pins over 60 ps at TT at global route (worst 121.4 ps,
  ``u_return_dist.g_pair[1].g_next.u_stage``), leaf nets of a builder tree under a gate. A bound on the
  builder's clusters (20 sinks within 40 um, as in the tile) spread one pass-through stage's registers over
  28.6 ps and was taken out again.
- At the tree stage the check reads the columns 15 to 23 ps off, since it measures the estimated tile pins,
  whose tap wire the estimate gives 33 ps against 15.7 ps at global route. The stage only reports there.
- The balance leaves many groups 4 to 15 ps early at FF against their targets while they sit within a few
  ps at SS, since cells scale by 0.56 to 0.64 from SS to FF and the groups' own gaps by up to 0.8. At global
  route every group lies within 7.1 ps of the mean at FF, so this stays within the target but uses most
  of it.
- The first complete global route (same placement, the tile targets still on the estimated tap wire) read
  setup -125.8 ps and hold -7.9 ps, columns 18 to 27 ps off at SS, and stopped on the layer share as first
  measured (the hub's net at 72.7%, pin via stacks counted). Both were fixed as above and the stages run
  again.
- Not run: 14 or 16 tiles, TT through the flow's own corners (the flow times SS and FF only).
