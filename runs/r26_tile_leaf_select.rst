r26: the tile with a registered leaf ray select, and the ECO repair on again
===========================================================================

We ran ``make THREADS=6 rtu_tile-gds rtu_tile-views`` at commit 6236114 with the ECO change of 82dfc95
(setup repair removes no buffer), which joins r23's flow with one RTL change: the leaf path's ray operand
select ``leaf_select_slot`` is the fetch's registered ``ray_slot_q`` in place of ``start ? select_slot_q :
ray_slot_q``, and the start axes come from ``leaf_start_slot`` (doc/plan.rst, RTL freeze). The ECO stage
repairs setup and hold again (``rtu_tile_ECO_REPAIR=1``) and then routes every net again from its guides
(``rtu_tile_ECO_REROUTE=all``). We stopped the run in the ECO's reroute, at its second iteration, once the
routed paths showed the next RTL change (run r28). No sign-off check ran on this tile.

::

    cloning: 236 registers, 400 copies, worst slack -112.3, limit 332.1
    placement:     worst slack max 12.2      tns max 0.0
    tree:          worst slack max 17.4      tns max 0.0        worst slack min 4.8
    global route:  worst slack max -54.2     tns max -3828.0    worst slack min 2.7
    route: 33,296, 6,308, 5,098, 279, 10, 0 violations (28.6 minutes at 6 threads)
    routed:        worst slack max -64.8     tns max -6082.8    worst slack min 0.7

    ECO repair:    final | 0 | 439 | 12 | 0 | 27 | +0.0% | 3.659 | ... leaf_path.u_fa2.addend[0]
    eco: 411 Vt swaps
    eco: 63 new or resized cells
    eco: 82940 nets to route again
    ECO reroute:   33,409 and 6,241 violations after its first two iterations, when stopped

Against r23 the placed tile gained 38 ps (12.2 against -25.7 ps) and the tree 56 ps (17.4 against -38.8 ps).
Global route took 72 ps back (54 in r23), and the routed tile read -64.8 ps against -79.5.

Routed paths
------------

On the routed database with its SPEF at SS (a scratch OpenSTA session, all failing endpoints by start
register), 181 of the failing endpoints started at the new select register and 84 at the block select:

::

    -64.8   181  fetch.leaf_select_slot -> leaf_path.u_fm1.sum_s1
    -31.3    84  fetch.select_n_q -> leaf_path.offset_0
    -11.0    24  slot -> hit_output.data_n_q
     -5.0     1  fetch.select_q -> leaf_path.u_fa3.addend
     -1.7     3  leaf_path.u_fm0.out_product -> hit_output.data_n_q
     -0.3     1  node_tester.slot_q -> node_tester.sort.tmin_q

The worst path leaves ``fetch.leaf_select_slot[0]`` at 370 ps and reaches the first mux cell of the ray
select at 616 ps, through an inverter, an AND gate and four buffers with 18, 27, 45 and 31 loads (BUFx5 and
three BUFx16f), since the 2-bit select picks 262 bits from four slots, 1,048 mux inputs. The shear mux and
the multiplier's partial-product tree follow. The register was launched 30 ps after the capture register's
clock (320 against 292 ps at SS), as on r23's worst path: the ungated register tree ``clk_regs`` carries
five delay buffers from the gate balance and its leaves spread from 270 to 301 ps (r23, routed), against
264 to 300 ps for the gated groups.

The select is static for the whole leaf, so run r28 loads the ray operands into registers in the start
cycle instead, and the select drives only those registers' inputs.

ECO reroute
-----------

With the changed nets alone unwired, the ECO's reroute stopped on DRT-1231 in runs r17 and r24. With every
net unwired (``ECO_REROUTE=all``) the router reran its pin access and first iterations as for a new route
(33,409 violations after the first, 6,241 after the second, against 33,296 and 6,308 in the stage's own
route), with no DRT-1231. The same reroute on r23's routed tile, in a scratch build, first stopped in the
repair with ``[ERROR GRT-0013] Net net15557 is not present in FastRouteCore structures when trying to merge
with net net10038``, on the repair's first buffer removal, so the ECO's setup repair now removes no buffer
(82dfc95). With that, r23's repair took the flow's setup from -79.5 to -39.0 ps and hold from -1.5 to
+5.0 ps, and its reroute went through three iterations (32,939, 6,372 and 5,285 violations) before we
stopped it, to free its cores for the runs below.

Not run: the end of the ECO reroute, the final stage, the views and every sign-off check of this tile.
