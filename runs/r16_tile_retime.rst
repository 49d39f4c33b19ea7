r16: tile pick retimed
======================

From run r09 on, the routed tile's worst path ran from the return register's valid into the node tester's
operand registers. In r15 it was the worst path after the ECO repair::

    Startpoint: ret_valid_q$_SDFF_PN0_
    Endpoint: node_tester.origin[0]$_DFF_P_
            -98.3   slack (VIOLATED)

Its 18 to 20 gates were the landing buffer write decode, the node-ready flags, the tester's round-robin pick,
``start``, ``operand_select`` and the 12-way selects of origin, 1/d and the node frame. The same ``start``
also drove the enable of the operand clock gate. The decision to start a node and the operand select all
hung on ``ret_valid_q`` in one cycle.

Changes
-------

The RTL changed in one synthesis (doc/plan.rst, RTL freeze, gives each change with its report line):

- The node tester registers its pick (``picked_q``, ``picked_slot_q``), and the node starts from those
  registers in the next cycle. Start, the operand selects and the operand clock gate's enable leave flops,
  and the frame is read from the landing buffer, so the bypass of the first beat from the return register
  is gone. ``can_pick`` also counts the pick register, so the tester still starts one node every four
  cycles. The node path is one cycle longer, and the triangle path is unchanged.
- ``hit_out_valid`` comes from a port register of its own, held inverted, and the 146 result registers load
  on ``busy_q``.
- The request register keeps only its live bits, ``fetch.select_hot_q[1]`` (a copy of ``fetch.select_q``)
  is gone, the reciprocal's unused Q + 1 incrementer is gone, and the trail reads of ``rtu_ray_slot`` stay
  inside levels 1 to 24.

We ran ``make THREADS=4 rtu_tile-synth``, the benches, coverage and mutants
(``signoff run signoff/rtu_tile.toml -j 2 --only design,bench,coverage,mutants``), the top's benches
(``signoff run signoff/rtu_top.toml -j 2 --only design,bench``), ``make MITER_STAGE=1_synth rtl-miter``
and ``rtl-miter-bad``, ``make THREADS=2 rtu_tile-place`` with placement setup repair, the sign-off ``rtl``
check on the placed database, and ``make THREADS=3 rtu_tile-cts``.

Function
--------

Every run of both benches passes. The tile bench's ``latency`` run measures 15 cycles on the node path (14
before, bound 16) and 32 on the triangle path (bound 32). The top bench's ``workload`` run gives 0.610
triangle tests a cycle over 9,939 cycles, with 6,063 tests (0.614 over 9,881 cycles and 6,644 tests
before). Coverage is 97.7% of lines and 96.2% of branches.

Mutants are 93.3% caught of all (28 of 30) and 75% of control (15 of 20), against 85% and 70% (96.7% and 75%
in r15). The draw holds r15's mutants, shifted by a place or two where the hit output's mutants changed, and
mutant 3, the same change as r15's mutant 3, now survives::

    3,all,survived,,"rtl/rtu_node_sort.v:107: bit 1 of the value after 'leading_zeros = 5'd26 - j[4:0];'
    stuck at 0 ... in the logic of node_tester.sort.entry_short"

In r15 only ``test=random,seed=7,tight,park_rotate`` caught it. With the node path one cycle longer that
run's traffic changed, and no run now reaches an entry whose wrong BF16 conversion changes a result. The
bench needs a case for it. The other six survivors are r15's.

``make MITER_STAGE=1_synth rtl-miter`` proves 11,779 points of the synthesized tile (211 outputs, 11,493
registers, 12 merged, 40 recoded, 23 constant) without the ``select_hot_q`` merge, the ``req_data``
constants or the trail limits, and ``rtl-miter-bad`` reports its one changed gate. The sign-off ``rtl`` check
on the placed database passes::

    outputs    211 of 211 outputs proved equal to the RTL
    registers  11543 of 11578 registers' next states proved equal to the RTL
    random     0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 35 of 34825 compare points rest on 20000 random cycles (leaf_path.offset_0[0], ...)

Timing
------

Synthesis gives 75,552 cells (75,749 in r15) with 11,823 flops, and the floorplan the same outline as
r15 (188.784 x 113.940 um). Placement with setup repair ends::

    final |       0 |    3821 |       48 |     34 |   163 |    +0.2% |  -32.582 | ... | leaf_path.u_rcp.g_shared.chain_in\[113\]$_SDFF_PN0_/D
    Design area 11600 um^2 55% utilization.
    worst slack max -40.5
    tns max -7426.1
    worst slack min -0.2

The return register's paths now end at the fetch's ``node_have_q`` and the tester's pick pointer, with
509.4 ps of slack at placement (49.5 ps into ``node_tester.origin[15]`` on r15's placed database, read the
same way). The operand registers are fed from ``start_q[0]`` with 364.8 ps to spare. ``hit_out_valid`` has
20.6 ps at placement against 1.9 ps on r15's placed database, and the port register's output drives one
buffer in front of the port buffer, one AND3, one other buffer and a scan input. The 40 worst endpoints
are all in the leaf path: the multipliers (``u_fm0``, ``u_fm1``), the adders (``u_fa0``, ``u_fa2``) and the
reciprocal's ``chain_in``. Of the 200 worst, 117 start at ``leaf_path.start_ready``, 50 at
``fetch.select_n_q``, 28 at ``leaf_path.age`` and 5 at ``leaf_path.u_fm0.out_product``::

    Startpoint: leaf_path.start_ready$_SDFF_PN0_
    Endpoint: leaf_path.u_fm1.sum_s1[19]$_DFF_P_
            -40.5   slack (VIOLATED)

The clock tree stage (``make THREADS=3 rtu_tile-cts``) ends::

    worst slack max -96.9     (tree built, before repair)
    final |       0 |    2436 |       28 |      0 |    26 |    +0.0% |  -56.367 | ... | leaf_path.u_fa0.addend\[0\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 959 hold buffers.
    Design area 12030 um^2 57% utilization.
    worst slack max -57.7
    tns max -8476.4
    worst slack min 4.8

We read both tree databases the same way, with propagated clocks and the port budgets from the mean clock
arrival, as the stage's own reports do. On r15's tree the return register still reached the operand
registers at -29.6 ps (``node_tester.inv_dir[22]``) and ``hit_out_valid`` missed by 12.7 ps. On this run's
tree the return register's worst path has 478.9 ps, the operand registers 316.3 ps and ``hit_out_valid``
15.6 ps. Of the 200 worst endpoints, 142 start at ``leaf_path.start_ready``, 42 at the block select
(``fetch.select_q`` 31, ``fetch.select_n_q`` 11) and 14 at ``leaf_path.u_fm0.out_product``, against 99 at
``fetch.pending_q`` and 27 at ``leaf_path.start_ready`` in r15.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - cells after synthesis
     - 75,749
     - 75,552
   * - node latency, triangle latency (cycles)
     - 14, 32
     - 15, 32
   * - setup, placed (ps)
     - -52.3 (``leaf_path.start_ready`` into ``u_fm1``)
     - -40.5 (``leaf_path.start_ready`` into ``u_fm1``)
   * - TNS, placed (ns)
     - -8.18
     - -7.43
   * - hold, placed (ps)
     - -0.4
     - -0.2
   * - worst path from ``ret_valid_q``, placed (ps)
     - +49.5 (into ``node_tester.origin``)
     - +509.4 (into ``fetch.node_have_q``)
   * - ``hit_out_valid``, placed (ps)
     - +1.9
     - +20.6
   * - setup, TNS, hold after the tree
     - -79.9 ps, -18.98 ns, +5.0 ps
     - -57.7 ps, -8.48 ns, +4.8 ps
   * - worst path from ``ret_valid_q``, tree (ps)
     - -29.6 (into ``node_tester.inv_dir``)
     - +478.9 (into ``fetch.node_have_q``)
   * - ``hit_out_valid``, tree (ps)
     - -12.7
     - +15.6
   * - hold buffers in the tree stage
     - 886
     - 959
   * - area, placed and after the tree
     - 11,586 and 12,020 um², 55% and 57%
     - 11,600 and 12,030 um², 55% and 57%

Not run
-------

Global and detailed routing, the ECO stage, the final stage and the whole sign-off run of the tile were not
run on this RTL, and neither were the top's coverage and mutants or its flow. The 15-cycle node path has not
run in sign-off's gatesim check. The leaf path from ``leaf_path.start_ready`` (-98.1 ps after r15's ECO,
beside the path this run removed) is now the tile's worst path at placement and after the tree. The
triangle path has no cycle to spare, so it needs another fix than a register stage.
