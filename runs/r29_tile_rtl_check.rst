r29: the tile's rtl check on registers with copies
==================================================

Run r23's tile failed the sign-off ``rtl`` check (2,665 of 11,658 registers differing or unmatched), while
its ``equiv`` check passed. We looked for the stage, the registers and the cause on copies of r23's
databases and of run r16's placed tile, which has no copies (its cloning window of 0.10 gave 0 clones) and
the same synthesized netlist as r23, byte for byte. Each check ran as ``signoff run build/rtl_NAME.toml
--only rtl --out build/rtl_NAME -j 1`` under ``nice -n 5``, two at a time, where ``rtl_NAME.toml`` is a copy
of signoff/rtu_tile.toml with ``[files] odb`` pointed at the database under test. Nothing in the flow was
changed, and no stage was rebuilt.

Stage
-----

.. list-table::
   :header-rows: 1

   * - database of r23
     - rtl
     - time
   * - ``3_pdn.odb`` (the synthesized netlist, no scan flops, no copies)
     - pass, 36 points rest on the random runs (35 on r16's tile)
     - 314 s
   * - ``4_place_unrepaired.odb`` (scan swap, 305 copies, chains)
     - fail, 2,662 of 11,655 registers
     - 331 s
   * - ``4_place.odb``
     - fail, 2,671 of 11,658 registers
     - 276 s
   * - ``5_cts.odb``
     - fail, 2,665 of 11,658 registers
     - 289 s
   * - ``6_final.odb``
     - fail, 2,665 of 11,658 registers
     - 289 s (999.7 s in r23's whole sign-off run at ``-j 6``)

The first database that fails is the first one with copies. Its points are close to r23's (2,599 unmatched,
63 differing in ``leaf_path.offset_0/2/3`` and ``axes_pick[1]``, 504 on one side only, against 2,608, 57 and
496), so the later stages add nothing of weight.

Copies
------

Every one of the 305 copies in ``4_place_unrepaired.odb`` has its original's D and CLK nets, and its SE
reaches ``scan_enable`` through buffers. Five were upsized by repair (SDFHx2 against SDFHx1).
``flow/clone.tcl`` names a copy after its original, including Yosys's cell suffix
(``leaf_path.age\[0\]$_SDFF_PN0__clone1``), and r23's point list shows every copy but two as "only in the
final netlist". In 11 registers the original's own next state
reads one of its copies, since the copy took the load that closes the hold or count loop (``axes_pick[1]``
from ``_clone2``, ``fetch.candidate[0]`` from ``_clone1`` and ``_clone2``, ``launch``, eight of
``held_picks``).

A scratch script (``build/scratch/merge_clones.tcl``, not committed) merges copies back on a copy of the
database: each copy's logic loads go to the original's QN net, a scan SI pin or ``scan_out`` on it goes to the
copy's own SI net so that the chain skips it, and the copy is deleted. With all 305 merged,
``4_place_unrepaired.odb`` passes (317 s), and so does r23's routed ``6_final.odb`` (268 s, 36 points on the
random runs as before). We then kept sets of copies on ``4_place_unrepaired.odb`` and merged the rest:

.. list-table::
   :header-rows: 1

   * - copies kept (registers)
     - copies
     - rtl
   * - the first 80 registers by name (fetch, leaf path picks and selects)
     - 156
     - fail, 945 registers
   * - the last 80 (node tester, ray slots, ``held_picks``, ``launch``, ``u_cross``)
     - 149
     - fail, proof passes, 34 differences in the random runs
   * - registers 1 to 40, 41 to 80
     - 93, 63
     - fail (634), pass
   * - ``axes_pick[1]`` alone; registers 1 to 40 without it
     - 2, 91
     - pass, pass
   * - ``axes_pick[1]`` with ``fetch.candidate[0]`` and ``leaf_path.age[0]``
     - 8
     - fail, 430 registers
   * - ``axes_pick[1]`` with either of the two
     - 5, 5
     - pass, pass
   * - ``fetch.candidate[0]`` and ``leaf_path.age[0]``
     - 6
     - fail, 429 registers
   * - ``fetch.candidate[0]`` alone, ``leaf_path.age[0]`` alone
     - 3, 3
     - pass, pass
   * - ``candidate`` ``_clone1`` and ``_clone2`` with ``age`` ``_clone1``
     - 3
     - fail, 429 registers
   * - ``candidate`` ``_clone0`` with ``age`` ``_clone1`` to ``_clone3``
     - 4
     - fail, 431 registers
   * - ``candidate`` ``_clone0`` or ``_clone1`` with ``age`` ``_clone1``
     - 2, 2
     - pass, pass
   * - ``candidate`` ``_clone2`` with ``age`` ``_clone1``
     - 2
     - pass
   * - ``node_tester.base.b_zeros[0]`` and ``c_man[0]`` (synchronous reset, as ``age``)
     - 2
     - pass

Each run took 241 to 298 s, 437 to 490 s where the check read the RTL a second time (its ``read_*-optimised``
folders), and 91 s where the random runs failed.

``fetch.candidate[0]`` is the netlist's name for the RTL's ``fetch.pointer_q[0]`` (Yosys named the flop
after the arbiter's loop variable, whose last value is the pointer), and the RTL's ``pointer_q[2:0]`` and
``buffer_sent_q`` pair with other netlist registers by function, not by name. ``age[0]`` is the leaf path's
launch delay, with a synchronous reset. The two registers lie in different units. When both sets of copies
are present, the check reports the RTL's renamed and merged registers without partner
(``fetch.pointer_q[0..2]``, ``buffer_sent_q``, and ``origin_pick_*[0..1]``, which synthesis merged into
``axes_pick``) and 429 registers of the fetch unit, the leaf path and the node tester as unmatched, with the
note::

    note every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or
    recoded them, keep their names or list them in [[retimed]] (signoff help logic)

No property of the copies separates the failing sets from the passing ones. Synchronous reset, enable, the
number of copies and loops through a copy occur in both.

Smallest cases
--------------

A second scratch script (``build/scratch/replicate_clones.tcl``, not committed) adds chosen copies of r23
to r16's placed tile: each gets the original's D, CLK, SE and SI and takes the same logic pins as in r23,
found through the buffers.

.. list-table::
   :header-rows: 1

   * - r16's placed tile with
     - rtl
     - time
   * - no copy (run r16's check)
     - pass
     - 310 s
   * - ``leaf_path.since_launch[0]`` copied by hand (r23's record)
     - pass
     - 263 s
   * - ``fetch.candidate[0]`` ``_clone1`` and ``_clone2``, ``leaf_path.age[0]`` ``_clone1`` (49 logic pins)
     - fail, 429 of 11,520 registers
     - 287 s
   * - ``slot[0].ray_slot.best_t_n_q[31]`` ``_clone1`` (13 logic pins)
     - fail, 1 difference in the random runs
     - 91 s

::

    FAIL  rtl          4 of 5 items passed, 287 s
            fail registers: 429 of 11520 registers' next states differ from the RTL: fetch.credits_q[0], fetch.credits_q[1], fetch.node_beat_q[0], fetch.node_beat_q[1], fetch.node_beat_q[2] and 424 more
            note: 19 registers of the RTL have no partner: leaf_path.axes_pick[5], leaf_path.axes_pick[2], leaf_path.origin_pick_x[1], leaf_path.origin_pick_x[0], leaf_path.origin_pick_y[1] and 14 more

The first case is the smallest set that fails on r23's own placed tile, and no copy can be taken out of it:
``candidate``'s ``_clone1`` or ``_clone2`` with ``age``'s copy passes, and ``candidate``'s three copies
alone pass. The second case is the other form of the fault, which r23's last 80 registers also show (34
differences, four of them on the slots' ``top_beyond`` in cycle 0)::

    FAIL  rtl          5 of 6 items passed, 91 s
            fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: slot[0].ray_slot.top_beyond in cycle 0

The proof passes there (every register's next state equal from matching start states), and the random runs
then find ``top_beyond`` different in cycle 0. ``best_t_n_q`` has no reset and is clocked through the slot's
``best_gate``, and ``top_beyond`` compares the stack top's key with the extent's key, which holds that
bit, in every cycle. The copy and its original take the same D on the same gated clock, so they agree from
the first enabled edge on. Before that edge the RTL's register is unknown (it has no reset), and
``top_beyond`` is used only in the states of a loaded ray.

Diagnosis
---------

The netlist is equivalent to the RTL. Every copy takes its original's D on its original's clock, so copy
and original hold the same value in every cycle after the first enabled edge, from any start. r23's own
``equiv`` proved all 11,902 registers of the routed tile, copies included, and its 211 outputs equal to
``1_synth.v``::

    registers pass 11902 of 11902 registers' next states proved equal to the synthesised netlist

and ``1_synth.v`` passes ``rtl`` (``3_pdn.odb`` above, and r16's placed tile). ``rtl`` fails on copies in
two ways. With copies on some pairs of registers, the proof finds no partner for registers that synthesis
renamed or merged, and reports what they feed as unmatched. With the proof passing, the random runs report
differences in cycle 0 behind a copy of a register without reset, before the copy's first clock edge.
Neither is a fault of ``flow/clone.tcl`` or of another flow script, so the flow is unchanged.

We did not list the renamed registers under ``[[retimed]]``, as the note offers. They pair without copies,
so the listing would only move what they feed onto the random runs, and the random runs fail on the copies
too. Names kept by synthesis (``fetch.pointer_q[0]`` for ``fetch.candidate[0]``) were not tried, since that
needs a new synthesis and placement.

Proposed text for the row ``rtu_tile:rtl`` of signoff/pending::

    rtu_tile:rtl          tool: the check fails on register copies that equal the RTL. Run r23: 2,665 of 11,658 registers differ or are unmatched on the routed tile, whose equiv proves all 11,902 registers, copies included, equal to the synthesized netlist, which passes rtl (r23's 3_pdn.odb, run r29). r23's placed and routed tiles with their 305 copies merged back pass. Smallest cases (run r29) on r16's placed tile of the same netlist, which passes: two copies of fetch.candidate[0] (the RTL's fetch.pointer_q[0]) and one of leaf_path.age[0] from r23, each on its original's D and clock, fail 429 of 11,520 registers as unmatched, while either register's copies alone pass; one copy of slot[0].ray_slot.best_t_n_q[31] (no reset, gated clock) passes the proof and fails the random runs, slot[0].ray_slot.top_beyond in cycle 0. Stands in: equiv on the routed tile and rtl on the synthesized netlist

Not run: ``rtl`` on ``2_floorplan.odb`` (its netlist is that of ``3_pdn.odb``), any flow run, and the
project's own checks. The random runs' differences in the last 80 registers were not reduced beyond the one
copy above, and the bisection was not repeated on the routed tile.
