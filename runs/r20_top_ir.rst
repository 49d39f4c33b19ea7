r20: top IR drop
================

A scratch run on r15's routed top. We stripped the supply wires from a copy of r15's ``6_final.odb``, ran
``flow/pdn.tcl`` of this commit on it, wrote the source points with ``scripts/power_sources.tcl`` and ran
``signoff run <scratch toml> -j 1 --only ir`` on that database, with the scratch power table in place of
``signoff/rtu_top.power.toml``. The lower layers came out as in r15 (8,296 V6, 7,695 V5 and 71,296 V4 via
arrays on VDD in both). The tile counted with the 17.44 mW of its r15 sign-off run. A first attempt without
the tile's report in the build folder gave the tiles no power (36.2 mW in all) and was discarded.

Where the drop built
--------------------

r15 read::

    drop/VDD  2.6846 % (at most 2), 18.8 mV at g_tile[3].u_tile (300.456, 64.983)
    drop/VSS  2.3223 % (at most 2), 16.3 mV at g_tile[8].u_tile (901.8, 336.393)

The check feeds a tile's 24.9 mA at the middle of its 21 M6 pin strips. In r15's current map of VDD, those
42 stubs of ``g_tile[3]`` (5.0 and 5.8 um of 0.288 um M6 to the nearest M7 joins) carried 0.44 to 0.96 mA
each, 3.1 to 6.4 mV. The M7 straps carried at most 0.8 mA between a join and the next M8 strap, 1 to 2 mV.
The rest, 12 to 16 mV, lay in the M8 and M9 mesh and at the bumps: the largest currents of the whole net
(4.3 to 6.3 mA) ran in single 1.6 um M9 straps next to the source points of the bottom row of bumps, and
each bump fed one strap (192 points for 192 bumps), since the rail's straps were 21.6 um apart and the pad
is 16 um wide. The V6, V7 and V8 arrays (28, 147 and 196 cuts) are a fraction of a millivolt.

Fix
---

M8 and M9 keep their 1.6 um width and 0.8 um spacing, which the deck accepts (its wide-metal width limit is
2 um, and M8.S.8 and M9.S.8 are stock classes), and their pitch goes from 21.6 to 5.4 um. That quarters the
mesh resistance and puts about three straps of each rail under every pad (568 source points a rail).
Nothing else moves: M8 and M9 carry no signal, and the M7 straps, joins and spine grid are unchanged. The
derivation is in doc/plan.rst, Power grid.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r20
   * - source points a rail
     - 192
     - 568
   * - V7 and V8 via arrays on VDD
     - 2,128 and 1,064
     - 8,176 and 16,206
   * - VDD drop
     - 2.68% (18.8 mV at ``g_tile[3]``)
     - 1.10% (7.69 mV at ``output56013``, east edge)
   * - VSS drop
     - 2.32% (16.3 mV at ``g_tile[8]``)
     - 1.04% (7.27 mV at ``output56018``, east edge)
   * - worst tile, VDD and VSS
     - 18.8 and 16.3 mV
     - 7.26 mV (``g_tile[3]``) and 6.59 mV (``g_tile[2]``)
   * - largest segment current, VDD
     - 6.33 mA
     - 1.95 mA
   * - power
     - 245.6 mW
     - 246 mW (same netlist)

After the change 4.0 to 4.3 mV of ``g_tile[3]``'s 7.26 mV lies in its pin stubs and about 3 mV above the
joins. Both rails' worst points are now the east edge's output buffers near (1204.2, 282.2), 4 um past the
last M5 strap, fed along the M1 and M2 follow-pins (12.6 mV there in r15).

The two IR solves took 11 and 10 minutes at one thread, the whole ``--only ir`` run 45 minutes.

Not run
-------

No clean ``make signoff`` has run with this grid. A change to ``flow/pdn.tcl`` reruns the top from its
power grid stage, and M8 and M9 hold no signal, so placement and routing should not change. DRC was not
run on the denser mesh. Denser M7 straps over the tiles, which would halve the pin part, were not tried:
they would take twice the M7 tracks over the tiles and change the top's routing.
