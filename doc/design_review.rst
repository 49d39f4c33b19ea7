Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked only from the
requirements and the plan. Rows R1 to R10 come from that review. A second review of the revised plan gave
rows S1 to S5. Rows P1 to P6 are design faults that the project found in its own runs and tests after
the first full sign-off run (r15). Every fix is in the plan or doc/interface.rst. The last column names the testbench run or flow
run that covers the case. The bench runs are selected with ``+test=NAME``. Every bench run named below
passes on ``signoff run --only lock,design,bench`` at both levels, except the tile's ``latency``, which fails
on the triangle latency (R4). At the tile these are ``latency``,
``r1``, ``r2``, ``r4``, ``r5``, ``backpressure``, ``random`` and ``workload``, and at the top ``workload``,
``directed``, ``stress``, ``root_switch``, ``registers``, ``reset_core``, ``reset_csr``, ``reset_both`` and
``reset_sweep``. R10 and S4 are covered by the routed runs r09 and r10.

The top's clock architecture was then replaced by the balanced trunk of the plan (Clocking, Top), and that
plan was reviewed in the same way. Rows C1 to C11 come from that review, and run r18
(runs/r18_top_trunk.rst), the trunk on run r15's placed top to global route, covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 28 27

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two triangles share the edge x = −1 of a wall at z = 7, and one lies in a leaf whose box is flat at
       z = 7. A ray aimed at the shared edge shears both edge vertices to x' = 0 and the tie rule gives the
       hit to that leaf, but the box's far x distance rounds to 6.99999952 against a near z of 7 and the box
       is culled, so the ray misses a closed mesh. A t below its box's exact entry makes coplanar hits in
       separate flat boxes depend on timing.
     - high
     - Every child interval is widened by a margin that bounds the rounding of the shear, 1/d and hit
       distance, and the same margin applies in every compare with the extent (plan, Node test).
     - tile bench ``r1`` (cases ``r1_shared_edge``, ``r1_coplanar``), tile bench ``random``, top bench
       ``directed``, all passing
   * - R2
     - The root has children P (entry 1), Q (10) and S (20), and P has P1 (2) to P4 (50). Pushing P's
       children overflows the stack, and dropping the farthest entry loses P4, which holds a hit at t = 55
       that the trail never reaches.
     - high
     - A full stack drops its bottom (oldest) entry (plan, Traversal).
     - tile bench ``r2`` (case ``r2_far_deep``), tile bench ``backpressure``, both passing
   * - R3
     - The node path counted the plane distances as three cycles and left out both pin registers. Counted
       pin to pin it took 16 to 17 cycles, and a node landing right behind another waited for the tester and
       took 19.
     - high
     - Latency counts from the later of the last beat and the tester being free. The base is computed while
       beat 1 arrives, planes are issued by axis and children are sorted as their intervals complete, for
       14 cycles pin to pin, and 15 since the tester's pick is registered for timing (plan, Pipelines). A
       leaf child leaves from the registered decide, with its buffer taken in the same cycle, for 16.
     - tile bench ``latency``, which measures 15 cycles to an inner child and 16 to a leaf child (it fails on
       the triangle latency, R4); on r09's routed tile's netlist, in sign-off's gatesim check, the same run
       passed at 14 cycles
   * - R4
     - With the first triple (0, 6, 7) and vertices decompressed one a cycle in stored order, the first
       closest-hit update came 33 or 34 cycles after the last beat.
     - medium
     - Every triangle decompresses and shears its own three vertices on a fixed timetable, for 33 cycles at
       the tile's ports (plan, Pipelines), one over the bound of 32 (signoff/pending).
     - tile bench ``r4`` (case ``r4_late_vertices``), passing, and tile bench ``latency``, which measures 33
       cycles on the RTL and fails on the bound
   * - R5
     - A ray along (0, 0, 1) from (0.5, 0.5, −5) through a box spanning [0, 1] in x and y gets 1/dx = +inf and
       a near distance of 0 × inf = NaN, which an integer compare ranks above +inf, so the box is culled.
     - high
     - Setup flags zero and flushed direction components. On a flagged axis the child stays in play when the
       origin lies within the widened planes and is culled otherwise. A ray with an all-zero, NaN or
       infinite direction returns a miss (plan, Numerics).
     - tile bench ``r5`` (case ``r5_axis_rays``), tile bench ``random`` (case ``invalid_rays``), both
       passing
   * - R6
     - The synchronizer and the spine's reset pipeline keep ``l1_req_valid`` live for about five edges after
       ``rst_n`` falls, so requests issued after the fall were not covered by the L1 rule, and a stale beat
       could fill a new ray's landing place. ``ray_ready`` and ``hit_valid`` stayed high two edges after
       the fall, against the stated rule.
     - high
     - Each port's behaviour is stated in edges counted from the first edge that samples ``rst_n`` low, and
       the L1 rule covers every request taken before ``rst_n`` rises (interface, Resets).
     - top bench ``reset_core``, ``reset_csr``, ``reset_both`` and ``reset_sweep``, all passing, and the
       top's gatesim check on its routed netlist (r10), passing
   * - R7
     - A ray overflows its stack, the root is rewritten for the next frame, and the ray's restart reads the
       new root while following a trail recorded on the old tree.
     - medium
     - Each slot keeps its own root, and a restart reads it (plan, Traversal). S1 moved the capture to the ray
       port.
     - top bench ``root_switch``, passing
   * - R8
     - Landing space of 4 × 1,280 bits a slot, four slots and the pin registers came to about 10,200 scan
       flops, 77% of the planned cell area, and a fully parallel triangle path needed about 17 product
       arrays. The tile would pass 50,000 cells.
     - high
     - Landing buffers are sized to what is in flight and arithmetic is time-shared within the initiation
       intervals. The planned size is corrected with its reason to the synthesized 75,749 cells a tile (run r04),
       under the cap of 81,000 (plan, Cell count).
     - Yosys synthesis of ``rtu_tile`` with ``flow/synth.tcl`` and of each unit alone. The tile is
       75,749 cells, about 2.8 times the requirement's estimate, and the array about 937,000 cells.
   * - R9
     - At 0.5 tests a cycle a test may cost two beats. With six triangles a block and four nodes per leaf the
       demand is 0.92 beats a cycle, and with five triangles 1.1, so the rate cannot be met.
     - medium
     - The model measures beats per test and nodes per leaf on the named scene with the four-entry stack, and
       above about 1.6 beats a test the builder's leaf fill is raised (plan, Throughput).
     - the model's report for case ``workload`` (``make cases``), top bench ``workload``, passing at the
       rate given in the plan (Throughput)
   * - R10
     - With ``scan_enable`` held at 1, the timer passes no edge through the clock gates, so the flow never
       repairs hold on shift paths and sign-off finds them.
     - low
     - The flow's constraints leave ``scan_enable`` free, and sign-off's modes hold it (plan, Scan).
     - shift-mode timing of the routed tile's sign-off run (r09): setup passes at every corner, and hold misses
       by 60.8 ps at a scan input of the capped route, with no repair after routing (signoff/pending).
   * - S1
     - A ray is taken before a write to ROOT but dispatched after it, and the slot latches the new root at
       dispatch.
     - high
     - The root is captured with the ray at the ray port handshake and carried through setup and dispatch
       (interface, Where requests meet).
     - top bench ``root_switch``, passing
   * - S2
     - The first invalid-ray rule treated any infinity as invalid, so every ray with tmax = +inf returned a
       miss.
     - high
     - Only a NaN in any field, an infinity in the origin, direction or tmin, or an all-zero direction makes a
       ray invalid. tmax = +inf is a valid unbounded extent (plan, Ray setup).
     - tile bench ``random`` (cases ``inf_tmax``, ``invalid_rays``), top bench ``workload`` (four rays in five
       have tmax = +inf), both passing
   * - S3
     - With one node landing buffer pooled per tile, a slot waited for another slot's node to be read before
       it could request its next node, which broke the node latency bound, and one node in flight per tile
       limited the rate to about 0.55 before any queueing.
     - high
     - One 512-bit node landing buffer per slot (plan, Throughput).
     - tile bench ``backpressure`` and top bench ``workload``, passing, and tile bench ``latency``, which
       measures 15 cycles to an inner child and 16 to a leaf child and fails on the triangle latency (R4)
   * - S4
     - The top's port budgets left out clock insertion delay. ``tex_out`` from a register at two thirds of
       the width needed about 510 ps against an inside budget of about 467 ps.
     - medium
     - Pass-through and port registers are placed near their edges and clocked from branches near their
       edge, balanced to the mean arrival, and each port's budget counts the register's clock arrival (plan,
       Clocking).
     - the pass-through stages are fenced to their edges (run r07), and port timing of the routed top is in
       its sign-off run (r10). The top bench's assertion on ``tex_out`` checks the function and not the
       budget.
   * - S5
     - A margin relative to the entry distance cannot bound the hit-distance error of a large triangle. A
       floor spanning ±1,000 hit at t = 1 has vertices with z' = ±1,000, so one rounding of T is worth about
       6 × 10^-5 against a margin of 1.5 × 10^-5.
     - high
     - The widening is scaled by the node's plane-distance magnitudes, w = 2^-16 × max(\|base\| +
       255\|step\|) (plan, Why the node test is widened).
     - tile bench ``random`` (case ``floor_large``), tile bench ``r1``, both passing
   * - P1
     - The node tester's start and operand selects were decoded in the same cycle from the return register's
       valid, through the landing buffer's ready, the round-robin pick and the 12-way operand selects, 18 to
       20 gates into ``node_tester.origin_q``. That path was the tile's worst from r09 on and stood at
       −98.3 ps after r15's routing and repair.
     - high
     - The pick is registered and the node starts from it one cycle later, so start and the selects come
       from flops. The node path has the cycle to spare (15 of 16). ``hit_out_valid`` gets its own port
       register (plan, RTL freeze).
     - placed and tree timing of run r16 (the path at +509.4 and +478.9 ps), tile bench ``latency``, which
       measures 15 cycles to an inner child
   * - P2
     - The sign-off ``rtl`` check found 31 tile outputs and 513 registers differing from the RTL in r15, and
       72 random differences at the tiles' ``ray_in_data[325:320]`` at the top. The tile's request register
       has no reset and holds constants on 31 bits, ``fetch.select_hot_q[1]`` duplicated ``fetch.select_q``,
       and three dispatch registers without reset carried the six constant bits below the root address.
     - medium
     - Only the live request bits are registered, the duplicate is removed, and the dispatch bus carries only
       the 372 live ray bits, with the constant bits tied at the tile pins (plan, RTL freeze).
     - sign-off ``rtl`` check on the placed tile of run r16 and on the synthesized top, both passing
   * - P3
     - ``ray_ready`` rose at edge R + 15 after a core reset while doc/interface.rst gave R + C + 10 = R + 16,
       and no test checked it. Tracing the reset pipeline shows the farthest tiles run from R + C + 4, so the
       port may accept from R + C + 9 without a transfer meeting logic in reset.
     - medium
     - doc/interface.rst gives R + C + 9 and a table of the first transfer at every port after each reset.
     - top bench reset runs ``reset_core``, ``reset_both`` and ``reset_sweep``, which assert each edge
   * - P4
     - The scan stitch looked up each flop's clock by its database name, whose bus brackets are escaped,
       among the timer's names, which are not. r15's top chain 13 held 67 ``csr_clk`` flops between ``clk``
       flops with no lockup latch. Shift timing checks no hold between the two clocks and the shift
       simulation has no delays, so neither saw it.
     - high
     - The stitch compares unescaped names and stops on a flop of no clock (plan, Scan).
     - ``scripts/check_floorplan.tcl`` holds every chain to one clock, and fails on r15's placed and routed
       top; the top has not been placed again since the fix
   * - P5
     - The top's column taps at the two ends of the die arrived 123 to 133 ps apart after routing, though
       ``flow/trunk.tcl`` had balanced them to about 10 ps on placement estimates with delay buffers on ribs
       of unequal length. That skew gave the top's worst setup (−123.0 ps) and flat timing's (−206.7 ps) in r15.
     - high
     - A balanced trunk of equal spokes and repeaters (plan, Clocking), reviewed on its own (rows C1 to C11).
     - spread check of the top's tree and global route (run r18)
   * - P6
     - The ray operand select of the leaf path followed the start in its own cycle (commit b0de5bd). The
       multipliers read Sz at t = 6, so a start at t = 6 of a leaf's last triangle would give that triangle
       the next ray's Sz and a wrong distance. The fetch holds a start until the block's release at t = 7,
       so the earliest start is t = 14 and no port sequence reaches the fault.
     - low (not reachable at the ports)
     - The ray operands are registers loaded in the start cycle, and the start axes come from the same
       select (plan, Triangle path, and RTL freeze).
     - tile bench ``r4`` and ``backpressure`` (case ``shear_switch``), which fails the old select once the
       fetch is changed to start at t = 6
   * - C1
     - The pass-through budget took 20 ps for the spread between the two edge groups' means, while each
       port register could lie 30 ps from the mean. Bit b launched at +30 ps in ``u_pass_west`` and captured
       at −30 ps in ``u_pass_east`` meets every target, and with the data path at the 948 ps budget its slack
       is −40 ps. The check reported only group means.
     - high
     - Both pass-through stages hang from a branch of their own (C9), every one of their registers must lie
       within 5 ps of its stage's mean, and a bit's launch may come at most 15 ps after its capture. The
       spread check reports the worst launch and capture pair over the 576 bits and fails on a miss (plan,
       Targets). The budget is redone with that pair and with repeaters every 100 um on the data side
       (plan, Pass-through crossing).
     - run r18: worst pair 6.5 ps at SS and 5.9 ps at FF at global route; the stages' registers lie within 7.1 and 5.9 ps of their means, over the 5 ps target (listed open); the same check on run r15's routed top reads 26.0 ps at SS and fails
   * - C2
     - The tile's insertion delay was given as about 400 ps at SS in the tile's section and as 269.6 ps in
       the top's. With 400 ps the crossing's OCV is 92 ps, not 75, the register branches need about 300 ps
       ahead of their trees, and hold OCV at FF is 40 ps, not 29.
     - medium
     - The figure is the tile's timing views of run r15: 269.6 ps at SS, 206.6 ps at TT and 171.5 ps at FF.
       The trunk reads the SS and FF views at run time and balances each column to its tile registers at
       both corners. The branches, the crossing and the hold room are redone from it (plan, Clocking).
     - run r18: each column's tile registers within 7.1 ps of its registers at SS and 3.7 ps at FF at global route
   * - C3
     - A spine bus has one register every two columns, so a register also feeds the neighbouring column's
       tiles. Between columns 2 and 3 the clocks part at the hub, 387 ps above each side's tile registers at
       FF, so OCV is 51 ps and the targets allow 30 ps more. That path needs 81 ps of clock to output and
       wire, against 39 to 47 ps from an SDFHx1.
     - medium
     - RTL is frozen, so the buses keep their registers. The plan budgets 51 ps of OCV and the measured
       spread for those paths, and the tree stage's hold repair at both corners puts delay on them (plan,
       Hold into the tile ports).
     - run r18: hold at global route −2.0 ps (run r15: −48.1 ps); run r40: flat timing of the routed top at FF, hold +2.3 ps, +19.5 ps across the tile ports
   * - C4
     - Padding with whole BUFx4 cells (about 22.5 ps at SS) cannot bring a group 34 ps early within ±10 ps.
       At FF a cell gives 0.58 of its SS delay while the tile side scales by 0.64 to 0.71, so a group padded
       by four cells ends 6 to 12 ps early at FF.
     - medium
     - The balance picks cells from BUFx2 and BUFx4 in LVT and SLVT (about 11 to 17 ps at FF, 18 to 27 ps at
       SS) for the worse of SS and FF, learns their delays from the cells placed, and sets each column's
       mix of repeated M6 stages and cells against its tile registers at both corners. The register trees
       are SLVT, as the tile's are, so they scale nearer to the tile side (plan, Register branches).
     - run r18: 235 cells; at global route every group within 7.1 ps of the mean at FF and all but one within 10 ps at SS (``clk_column_1``, 31 registers, −11.4 ps, listed open)
   * - C5
     - The sign-off manual gives the port-skew bound as "5% or 30", which could mean 30 ps and leave a 30 ps
       target no margin.
     - medium
     - Sign-off's port-skew report on run r15's top reads 74.2 ps "at most 0.05555" ns at SS, so the bound is
       5% of the period, 55.6 ps, at every corner. The reserve that shifted the edge groups is gone (C9).
     - sign-off run of r15 (port skew at SS, TT and FF)
   * - C6
     - "Balanced by structure after routing" rested on placement estimates. In run r15 ribs 0 and 5 had the
       same length and buffers and still differed by 16 ps at SS after routing, and the tile pins went from
       4.5 ps at the tree stage to 28.4 ps routed. The trunk script and the global route stage only printed.
     - medium
     - The trunk's buffers are fixed at mirrored sites found by query and marked do-not-touch with their
       nets, so no later repair resizes or rebuffers them. The global route stage fails when the tile clock
       pins lie more than 10 ps apart, when a pass-through bit launches more than 15 ps after its capture
       or when a trunk net has less than 90% of its guide runs on M6 and M7 (``flow/clock_spread.tcl``; plan,
       Clocking). The global router takes every net in one
       pass, so the trunk nets are not routed ahead of the others.
     - run r18: tile clock pins 4.1 and 3.8 ps apart at the tree stage, 3.5 and 3.3 ps at global route (run r15: 4.5 and 26.2, 31.7 and 5.3 ps), and the stage's check passes
   * - C7
     - With the platform's extraction rules 100 um of M6 has 1,188 ohm at 0.032, 0.064 or 0.16 um width, so a
       double-width rule halves nothing that sign-off sees, and 0.064 um is not an allowed width of M6 or M7.
     - low
     - The trunk's rule keeps the minimum width and sets 0.072 um spacing on M6 and M7, which takes 100 um of
       M6 from 26.7 to 14.8 fF (plan, Top).
     - run r18: global route with the rule on every trunk net; a DRC run of the routed trunk, not run in r18
   * - C8
     - The trunk's figures did not match the floorplan section (column pitch, tap length, the column 0
       position inside the margin), a folded branch of 150 um toward the die's edge did not fit at columns 0
       and 5, and 5.4 um is not a multiple of M6's 0.064 um pitch.
     - low
     - The trunk takes the columns from the tile clock pins, the hub midway between the outer columns, the
       spine's centre line from the port and the legs' ends from the fences, all by query. The outer
       columns' branches fold inward. Parallel legs stand 20 rows (5.4 um) apart, so their wires lie about
       84 M6 tracks (5.376 um) apart.
     - run r18: the trunk laid on run r15's placed top, with 69 fixed BUFx12f
   * - C9
     - Shifting the edge groups by ±15 ps for the crossing moved every edge register: paths from the east
       group lost 15 ps of setup and paths from the west group about 9 ps of hold at FF.
     - low
     - The pass-through stages have a branch of their own from the hub. It takes its delay at the hub, where
       both stages share it, and then parts into two mirrored legs to the fences. The other edge registers
       stay in their columns' groups.
     - run r18: the worst bit's clock costs 50.6 ps at global route, against 79 ps in run r15
   * - C10
     - One BUFx12f drives 2 × 80.6 um of M7 and two tile clock pins. At about 15 fF a pin the TT slew at the
       pins is about 60 ps, the limit.
     - low
     - The tile's typical view gives its clock pin 9.5 fF. A shared tap still gave 115 ps of TT slew at the
       pins on placement estimates, so each tile has a tap of its own (6 more BUFx12f).
     - run r18: TT slew at the tile clock pins 52.7 ps at global route (run r15: 69.2 ps); 3 register clock
       pins over 60 ps at TT (worst 121.4 ps), listed open
   * - C11
     - With seven columns the middle column sits under the hub, and the plan gave no detour for it. With 16
       tiles the crossing is about 1,604 um and closes neither with LVT nor with SLVT BUFx12f every 100 um.
     - low
     - The plan states that 14 or 16 tiles need spokes detoured to the outer columns' length, and that
       16 tiles need SLVT repeaters on wider-spaced wires for the pass-through (plan, Top). The trunk script
       stops on an odd column count, and with four columns a half its spokes to the far column would be
       twice as long, which the spread check would report.
     - not run; only 12 tiles were built
