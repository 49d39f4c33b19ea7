r10: top routing, final stage and GDS
=====================================

The top of run r07 (fenced placement, fixed trunk) was routed with the split stages, ``make THREADS=8
ROUTE_END_ITER=12 rtu_top-route`` after ``rtu_top-groute`` at 4 threads, with the tile's views of r05's tree
held by ``make -o``. The ECO stage ran with ``ECO_REPAIR=0`` (sweep and fill only), and the final stage and
the GDS then read the routed tile's views of r09 (``make -o`` held the top's routed database, since the
stamps of its tree stage follow the tile's views).

Global route
------------

The first global-route stage ended at ``EST-0005``: ``repair_antennas`` finds no diode in the kit
(``GRT-0246``) and leaves no global routes behind, so the estimate after it failed and no database was
written. The antenna step is gone from ``flow/groute.tcl``, and antennas are only checked after routing. The
second run::

    Total         36126983       4623426           12.80%             4 /  6 / 94
    worst slack max -228.7
    tns max -76389.6
    worst slack min -94.4

All 94 overflowing edges lie within 50 um of the west edge, where the ``u_pass_west`` fence and the 576
``tex_in`` pins meet. The top's repair at global route (electrical only) took about 15 minutes.

Detailed route
--------------

Pin access took 4 minutes. The first try of the routing stage stopped in the fill with ``DPL-0050`` (no
fillers for the RVT rows), after its detailed route, and was run again with fillers of every Vt and a saved
database after the router::

    iteration   violations   elapsed
    0           14,147       18:25
    1            2,532       19:58
    2            1,860        6:09
    3              121        2:35
    4               62        1:06
    later           19, 6     2 to 3 minutes each
    route: 6 violations after detailed routing

    Viol/Layer          M4     M5     M6
    EOL                  1      0      1
    Metal Spacing        2      1      1

Final stage
-----------

With the routed tile's views and the top's extracted parasitics::

    Design area 267111 um^2 55% utilization.
    worst slack max -230.6
    tns max -26172.3
    worst slack min -84.7       tex_in[13] -> u_pass_west.data_out[13]
    tns min -74508.0

The hold misses are the input ports' (a minimum delay of 0 from the mean clock arrival, which pays the
derate on the whole insertion delay) that repair after the tree left (``RSZ-0064``). No timing repair ran
after routing. The routed tile's insertion delay is 406.4 ps at SS, against the 401.0 ps that the top's tree
was balanced to.

.. image:: r10_top_route.png

*Routed top, run r10 (tiles grey, registers of the spine coloured by unit).*

Sign-off figures are in runs/README.rst and the README, and the misses in signoff/pending.

Own checks on the routed netlists: the scan shift simulation passes on all 16 chains (chains 0 to 11 through
the tiles' stubs, 12 to 14 of 2,597 or 2,598 ``clk`` flops, 15 of 7 ``csr_clk`` flops), the four-state reset
simulation passes, and ``make FIGURES_STAGE=6_final design-figures`` passes (SLVT 6.9% of cells, at most 2
loads on a near-critical register).

Flat timing of the routed netlists (1,169,634 cells, each tile copy with its SPEF) was killed by the kernel
for memory at 27 GB, beside the top's first sign-off run, whose own layout trace (44 GB) was killed in the
same minute. The sign-off run was repeated alone; flat timing was not repeated.

Sign-off
--------

``signoff run signoff/rtu_top.toml -j 6`` ran twice. Both runs were killed by the kernel for memory after the
corners check, the run's own process at 44 GB beside flat timing the first time and at 47 GB alone the
second, on a machine of 47 GB::

    Out of memory: Killed process 6845 (python3) ... anon-rss:43817956kB
    Out of memory: Killed process 12189 (python3) ... anon-rss:47402744kB

Routing, LVS and DRC never reported and stand open as ``tool:`` rows in signoff/pending. The checks that
finished in the second run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - passed
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, structure (with the listed constant outputs and
       unread inputs), placement, grid (fed at the bump pattern of ``signoff/rtu_top.power.toml``), parasitics,
       power, corners
   * - crossings
     - the register port loads its hold registers with ``csr_req`` itself as the enable, ahead of its
       synchronizer, and the synchroniser entry fails on those 60 first stages; the other crossings are
       listed since this run
   * - rtl
     - 72 differences in 64 random runs, at the tiles' unread inputs ``ray_in_data[325:320]`` in cycle 0
   * - macros
     - the top was placed with the tile abstract of its placed database, which differs from the routed tile's
       in the implant-layer obstructions (12 differences)
   * - electrical
     - 249 pins over the slew limit at SS, worst 543 ps
   * - slack
     - setup -230.6 ps at SS (450 endpoints, 26.18 ns, ``u_pass_west`` into ``u_pass_east`` across the die),
       hold -52.5 ps at FF (1,321 endpoints, 29.44 ns, mostly scan inputs) and -27.5 ps at SS
       (``l1_ret_tag`` into the return stage)

The first run, with the same layout, had failed grid and ir for want of supply sources. The bump pattern
is now generated by ``scripts/power_sources.tcl``.

A partial run of the checks that the killed runs never reached (``--only
clocks,sdc,constrained,exceptions,ir,levels,goals,record``) gave: sdc and exceptions pass; clocks fail on
clock-pin slew, 172.6 ps at TT on 17 of 7,800 pins; constrained fails because the functional SDC's setup
false path from ``scan_in`` also removes the ``clk`` to ``csr_clk`` bound on the path from ``scan_in[15]``
into ``u_csr.request``. The drop analysis of that run had not reported when these records were written.

Crossings and constraints, rerun on the same database
-----------------------------------------------------

The crossing check had failed on 60 first stages behind ``csr_req``. ``csr_req`` has an input delay on
``csr_clk`` and is sampled on ``csr_clk`` (doc/interface.rst), so it is no asynchronous input, and the
``[[crossing]]`` entry that named it was wrong. The register port's real crossings, ``u_csr.request`` and
``u_csr.done`` through their synchronizers and the held fields as qualified data, were already listed.
The entry is gone, and no RTL change was needed.

The last top chain holds only ``csr_clk`` flops, so ``scan_in[15]`` and ``scan_out[15]`` now count from
``csr_clk`` in both modes. The path from ``scan_in[15]`` into ``u_csr.request`` is then a ``csr_clk`` path
under the setup false path of the scan inputs, and no crossing loses its bound. The ``other`` entry from
``u_reset_sync_csr.rst_n_out`` to ``scan_out`` then matched no crossing and went too.

``signoff run signoff/rtu_top.toml --only crossings,sdc,constrained,exceptions`` on this database passed
sdc and exceptions, and constrained failed only on its stale pending row. Crossings failed there on the
``other`` entry, and ``--only crossings`` without it failed only on its stale pending row. Both rows are gone
from signoff/pending.
