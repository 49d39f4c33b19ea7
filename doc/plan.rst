Digby-RTU plan
==============

Digby-RTU is the traversal and intersection array of the ray-tracing core in one shader cluster. It takes
rays from the cluster scheduler, walks a four-wide bounding volume hierarchy held in the cluster's L1,
tests the triangles it reaches and returns one closest hit per ray. It is built on ASAP7 for 900 MHz at the
slow corner (SS, 0.63 V, 100 C) and contains no macros, so every store is made of flip-flops.

The design has two levels. ``rtu_tile`` holds four resident rays with their traversal state, a node tester
and a leaf path (decompressor, shear and triangle tester). It is hardened once and placed ``N_TILES`` times.
``rtu_top`` holds the per-ray setup, dispatch, fetch arbitration, return distribution, hit collection, the
register port and a 576-bit pass-through for the texture unit. ``N_TILES`` is 12, and 14 or 16 are allowed
because the tiles stand in two equal rows.

.. list-table:: Clocks and modes
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``clk`` (core, every tile and the spine)
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``csr_clk`` (register port), asynchronous to ``clk``
     - 5.0 ns (200 MHz)
     - 10 ns

Setup uncertainty is 3% of each period and hold uncertainty 8 ps in both modes. ``scan_enable`` is 0 in
``func`` and 1 in ``shift``. Resets are active low and synchronous. ``rst_n`` belongs to ``clk`` and
``csr_rst_n`` to ``csr_clk``, each through a two-flop synchronizer in its own domain, and both clocks must
run while a reset is held. What is seen at the ports in normal operation and across resets is specified in
doc/interface.rst.

Units
-----

.. list-table:: Tile units
   :header-rows: 1
   :widths: 18 52 15 15

   * - unit
     - function
     - rate
     - latency
   * - ray table
     - four slots, each with its ray, extent, closest hit, short stack, restart trail and in-flight state
     -
     -
   * - fetch
     - node and leaf requests, one node landing buffer per slot, two pooled leaf landing buffers, request
       credits, return decode by tag
     - at most two requests in five cycles
     -
   * - node tester
     - base unit, per-node fixed-point plane distances, child intervals and tests, ranks, decide
     - one node every 4 cycles
     - 15 cycles to an inner child, 16 to a leaf child (bound 16)
   * - leaf path
     - offset conversion and decompression, shear of the triangle's three vertices, exact edge functions,
       tie rule, det, T, reciprocal, t, u and v
     - one triangle every 8 cycles
     - 33 cycles at the tile's ports (bound 32, missed)
   * - closest hit
     - acceptance test and update of the slot's extent and hit
     - one result a cycle
     - 1 cycle

.. list-table:: Top units, placed along the spine between the two rows of tiles
   :header-rows: 1
   :widths: 20 20 60

   * - unit
     - place
     - function
   * - register port
     - west end
     - four-phase handshake on ``csr_clk``, request and done synchronizers, registers in the ``clk`` domain
   * - ray setup
     - west end
     - input flush, invalid-ray check, axis order, 1/d through one pipelined reciprocal shared by the three
       axes, Sx and Sy, root capture, a queue of two rays waiting for dispatch
   * - dispatch
     - west to east
     - four slot credits per tile, round robin over tiles with a credit, registered broadcast bus with a
       valid per tile
   * - fetch arbiter
     - along the spine to the east end
     - requests merged column by column toward the east, weighted round robin at each merge, credits back
       to the tiles, tile index inserted into the tag
   * - return distributor
     - east end to west
     - input register at the east edge, registered broadcast with a valid per tile
   * - hit collector
     - along the spine to the west end
     - hits merged column by column toward the west, one hit register per stage, acknowledge back to the tile
   * - pass-through
     - west and east edges
     - two stages of 576 flops, no reset and no logic
   * - reset
     - west end and along the spine
     - two-flop synchronizers per domain, a reset register per tile column, release counter

Every bus along the spine is registered at least once every two tile columns.

Pipelines
---------

The two latency bounds are defined at the tile's ports so that the tile testbench can measure them. Each
counts from the later of two cycles, the one in which the last beat of the node or leaf is at the ``ret_``
inputs and the first in which the tester is free to start it. A tester that starts one node every four
cycles must queue a node that lands right behind another, and that wait is not latency. In the tables,
cycle 0 is that later cycle, and cycle n is the cycle in which a stage works on the item. The tables are
read from the RTL. The node figure is measured by every run of the tile testbench, and the triangle
figure by its ``latency`` runs.

Node path
~~~~~~~~~

A node result is the tile's request for the first beat of the node's nearest hit child, with a request
credit available. The run measures 15 cycles pin to pin where that child is a node and 16 where it is a leaf
(bound 16). An inner child leaves by the fetch's bypass in the decide's cycle 14. A leaf child leaves from
the registered decide in cycle 15: a slot with no leaf in flight takes the first free leaf buffer in that
cycle, ahead of any slot waiting in its LEAF state, which takes the other buffer in the same cycle if that
one is free too. The fresh buffer's first beat goes into the request register ahead of the round-robin
pick, so ``req_valid`` comes in cycle 16. A leaf child that finds its
slot's earlier leaf in flight or no free buffer waits in the slot's LEAF state, and its beats go through
the pick.

.. list-table:: Node path as built
   :header-rows: 1
   :widths: 10 20 70

   * - cycle
     - unit
     - stage
   * - 0
     - pins
     - last beat at the ``ret_`` pins
   * - 1
     - fetch, node tester
     - pin register to the landing buffer write, tester pick into the pick register
   * - 2
     - node tester
     - start from the pick register, operands of axis x read from the landing buffer and registered
   * - 3 to 7
     - node tester
     - base unit, one axis a cycle (align, add with leading-zero count, normalize and node scale, partial
       products, product)
   * - 8
     - node tester
     - shift stage for axis x
   * - 9
     - node tester
     - multiply-add for axis x
   * - 10, 11, 12
     - node tester
     - fold of axes x, y and z into the child intervals
   * - 13
     - node tester
     - hit tests, ranks, conversion of the entries
   * - 14
     - node tester, ray table
     - decide with the same-cycle filter; an inner child into the request register
   * - 15
     - fetch, ray table
     - ``req_valid`` at the pin for an inner child; for a leaf child the registered decide, the leaf buffer
       taken and the first beat into the request register
   * - 16
     - fetch
     - ``req_valid`` at the pin for a leaf child

Beat 0 may arrive first or last, and the count is the same in both cases because both beats are in the
landing buffer when the node starts. The pick is registered so that the tester's start and its operand
selects come from registers and not from the return register's valid (section RTL freeze).

The node tester works in a fixed point of its own for each node. A common scale E is found from the
exponent bounds of the node, and every plane distance is a 28-bit fixed-point value with its LSB at
2^(E-26). The widening is 2^(E-15), which is 2 to 8 times the margin w of the definition (section Node
test) and covers every truncation error of the fixed point. A zero-flagged axis goes through the same path
with 1/d = 1.0 and a scale of its own. Entries are stored and compared as BF16 (the upper half of FP32),
rounded down, and a negative entry is stored as -inf, so every compare against the extent is conservative.

Triangle path
~~~~~~~~~~~~~

A triangle result is the closest-hit update of the leaf's first triangle. The tile bench's ``latency`` run
measures 33 cycles at the tile's ports, one over the bound of 32, and fails on it (signoff/pending). The pin
register and the landing buffer take 2 cycles, and the leaf path delivers its result 31 cycles after
``start_valid``. When the update ends the ray, ``hit_out_valid`` rises 1 cycle after it.

A block's first triangle launches in the cycle after the start handshake, as every later triangle of the
block does. Every launch then reads its vertex picks and axes from registers. In the placed tile of run r04
the path from the ready flag through the vertex multiplexers into the offset converters was 326 ps short
when the first launch shared the handshake's cycle. The extra cycle takes the triangle path from 32 to 33
cycles, over the bound, and the workload rate moved from 0.6136 to 0.6142 triangle tests a cycle.

.. list-table:: Leaf path as built, 31 cycles from ``start_valid``
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - cycles
     - units
   * - launch
     - 1
     - start handshake, picks and axes registered
   * - offset conversion
     - 1
     - offset converters
   * - decompression add
     - 2
     - adders
   * - subtraction of the origin
     - 2
     - adders
   * - shear product
     - 2, plus 1
     - three multipliers
   * - final subtraction (x' and y')
     - 2
     - adders
   * - edge products
     - 2
     - multipliers
   * - exact difference (U, V, W)
     - 3, plus 2
     - one exact-difference unit for the three edges
   * - two determinant adds
     - 4
     - adders
   * - reciprocal of det
     - 7
     - shared reciprocal
   * - t, u and v products
     - 2, plus 1
     - multipliers, held one cycle for a free one

The reciprocal cannot run beside T, because it needs the rounded determinant, so it sits on the critical
path with all seven of its cycles.

The leaf path has four FP32 adders, three multipliers (which serve both the rounded products and the exact
products of the edge functions), one exact-difference unit and one shared reciprocal. Every triangle runs
the same fixed timetable of eight cycles, and triangles launched eight cycles apart never meet on a unit.
Each triangle shears its own three vertices, and there is no vertex store. With a fixed timetable a store
would only save power, and it would cost about 770 flops plus read multiplexers.

A triangle reads the ray operands (origin and shear) up to t = 6, where the three multipliers take Sz for
the z terms of t (t counts from the cycle after the launch). The leaf path can take a start at t = 6
of a leaf's last triangle, but the fetch holds the next leaf until the block is released at t = 7, so a
new leaf starts at t = 14 at the earliest and no triangle reads the ray operands in a start cycle. The ray
operands are registers, loaded from the new leaf's slot in the start cycle, and the start takes its axes
from that slot directly. Should the fetch ever start a leaf before the release, the last triangle of the
previous leaf would read the next ray's Sz. A select that followed the start in its own cycle, as at
commit b0de5bd, would do the same.

The tile bench's case ``shear_switch`` (runs ``r4`` and ``backpressure``) covers this. Four rays with
pairwise different Sz (kz on z twice, on x and on −y) each reach one leaf of eight triangles, and the last
triangle of each leaf is the ray's closest hit. The generator checks that every ray's t changes if that
triangle takes another ray's Sz. We checked the timing with a simulation monitor outside the bench. In the
``r4`` run, 31 of the case's 32 leaf starts fall at t = 14 of the previous leaf's last triangle with another
slot and another Sz, and the RTL of b0de5bd and that of 6236114 (a registered select, the step before the
operand registers) give the same leaf results in every cycle of every tile bench run. With the fetch
changed, outside the repository, to start a leaf at t = 6, the select of b0de5bd fails ``r4`` on this case
alone, whose first error is ray 0 with t ``40b00000`` against ``408c0000``, and the registered select
passes every run. The operand registers of the present RTL pass the tile bench, and were not run with
that changed fetch.

Cell count
----------

The estimates in the requirements are 27,000 cells a tile and 16,000 in the top. The figures below are from
Yosys synthesis with ``flow/synth.tcl`` on the ASAP7 SS library. The tile totals are from the synthesis of
the whole tile, and the per-unit figures from a synthesis of each unit alone, so they do not add up exactly.
The totals are from run r04. The per-unit figures are from run r01, before the leaf path and ray setup got
their parallel-prefix adders, which took the tile from 78,264 to 75,749 cells and the top from about 23,400
to about 28,500.

.. list-table:: Tile
   :header-rows: 1
   :widths: 60 20

   * - unit
     - cells
   * - ``rtu_tile`` (11,527 flops)
     - 75,749
   * - control, in unit synthesis
     - about 39,100
   * - ray slots (4 × 2,233)
     - 8,932
   * - node landing buffers (4 × 430)
     - 1,720
   * - leaf landing buffers (2 × 731)
     - 1,462
   * - fetch
     - 1,435
   * - node tester (slab 8,062, base 3,856, sort 2,546, decide 2,748)
     - 16,360
   * - closest hit
     - 1,646
   * - hit output
     - 1,052
   * - leaf path, in unit synthesis
     - about 32,500
   * - FP32 adders (4 × 2,005)
     - 8,020
   * - multipliers (3 × 3,071)
     - 9,213
   * - exact-difference unit
     - 2,367
   * - reciprocal
     - 1,278
   * - leaf path's own logic
     - 4,916
   * - holding registers
     - about 2,100

.. list-table:: Top, with the tile as a black box
   :header-rows: 1
   :widths: 60 20

   * - unit
     - cells
   * - ``rtu_top`` without the tiles
     - about 28,500
   * - ray setup (reciprocal 4,275, multiplier 2,971)
     - 11,119
   * - fetch arbiter
     - 4,123
   * - hit collector
     - 3,590
   * - dispatch
     - 1,605
   * - pass-through
     - 1,152
   * - register port
     - 917
   * - return distributor
     - 845

The tile is about 2.9 times the estimate of 27,000 cells. The arithmetic of a 30-cycle triangle path and a
node test every four cycles cannot be time-shared further within the latency bounds, and the two testers
alone are about 49,000 cells. The flops are about 11,500 and not the 8,500 first planned, because there is
one node landing buffer per slot (after the second review), two leaf landing buffers and the pipeline
registers of both testers. Nothing was added or removed to reach a size. The tile stays under the synthesis
cap of 1.5 × 54,000 = 81,000 cells, with little margin.

``N_TILES`` stays at 12, the smallest count allowed. The whole array is about 12 × 75,700 + 28,500 =
937,000 cells, against about 340,000 in the requirements. The top is about 28,500 cells against 16,000
estimated, most of the difference being the pipelined reciprocal and the multiplier of ray setup.

Data formats
------------

FP32 is IEEE binary32 with the sign in bit 31. Every field is little-endian within its word (bit 0 is the
least significant).

.. list-table:: Ray (``ray_data``, 256 bits)
   :header-rows: 1

   * - bits
     - field
   * - [31:0], [63:32], [95:64]
     - origin x, y, z
   * - [127:96], [159:128], [191:160]
     - direction x, y, z
   * - [223:192]
     - tmin
   * - [255:224]
     - tmax

.. list-table:: Hit (``hit_data``, 128 bits)
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - t
   * - [63:32]
     - triangle id
   * - [95:64]
     - u
   * - [127:96]
     - v

A miss is t = 0x7F800000 (+inf), id = 0xFFFFFFFF and u = v = 0. ``ray_tag`` comes back unchanged as
``hit_tag``.

.. list-table:: Fetch request (``l1_req_data``, 64 bits) and tag
   :header-rows: 1

   * - bits
     - field
   * - request [31:0]
     - byte address of one 32-byte beat, [4:0] = 0
   * - request [47:32]
     - tag
   * - request [63:48]
     - 0
   * - tag [15:12]
     - tile index
   * - tag [11:10]
     - slot
   * - tag [9]
     - kind (0 node, 1 leaf)
   * - tag [8:7]
     - beat (0 to 2)
   * - tag [6]
     - leaf landing buffer (0 or 1), 0 for a node
   * - tag [5:0]
     - 0

The L1 returns the tag unchanged on ``l1_ret_tag``. Inside the tile, ``req_data`` has the same layout with
tag [15:12] = 0, and ``ret_tag`` is tag [11:0].

A node is 64 bytes in two beats, 64-byte aligned. Beat 0 is the beat at byte offset 0.

.. list-table:: Node beat 0
   :header-rows: 1

   * - bits
     - field
   * - [31:0], [63:32], [95:64]
     - node origin x, y, z (FP32)
   * - [103:96], [111:104], [119:112]
     - exponent x, y, z (int8, two's complement)
   * - [127:120]
     - 0
   * - [128+32c +: 32], c = 0 to 3
     - child c: [1:0] type (0 empty, 1 inner, 2 leaf, 3 empty), [4:2] = 0, [31:5] address bits [31:5]

.. list-table:: Node beat 1
   :header-rows: 1

   * - bits
     - field
   * - [48c +: 48], c = 0 to 3
     - child c: [7:0] lo x, [15:8] hi x, [23:16] lo y, [31:24] hi y, [39:32] lo z, [47:40] hi z (unsigned q)
   * - [255:192]
     - 0

A plane of axis a is the exact real number origin_a + q × 2^exponent_a. The builder picks q so that the
planes enclose the child's decompressed vertices, rounding outward. Inner nodes are 64-byte aligned and leaf
blocks 32-byte aligned.

A leaf block is 96 bytes in three beats, viewed as one 768-bit vector B with beat k = B[256k +: 256].

.. list-table:: Leaf block
   :header-rows: 1

   * - bits of B
     - field
   * - [31:0], [63:32], [95:64]
     - anchor x, y, z (FP32)
   * - [103:96]
     - exponent (int8, two's complement)
   * - [107:104]
     - vertex count (1 to 8)
   * - [111:108]
     - triangle count (1 to 8)
   * - [143:112]
     - base triangle id
   * - [144+9i +: 9], i = 0 to 7
     - triangle i: [2:0] i0, [5:3] i1, [8:6] i2
   * - [255:216]
     - 0
   * - [256+48j +: 48], j = 0 to 7
     - vertex j: [15:0] x offset, [31:16] y offset, [47:32] z offset (int16, two's complement)
   * - [767:640]
     - 0

Unused triangle and vertex fields are 0. Triangle i has id = base + i with a 32-bit wrap. The id 0xFFFFFFFF
is reserved for the miss, and the builder never assigns it. The BVH is at most 24 levels deep below the
root, which the restart trail relies on.

Numerics
--------

The model and the RTL implement the definitions in this section bit for bit, except for the node test, which
may be computed in any way that culls no more than the definition.

Arithmetic
~~~~~~~~~~

Every FP32 operation reads a subnormal input as a zero of the same sign, rounds the exact result to 24
significant bits with round to nearest even and an unbounded exponent, flushes a rounded magnitude below
2^-126 to a zero of the result's sign, and turns a rounded magnitude at or above 2^128 into an infinity. An
exact zero sum is +0, −0 + −0 included, and every NaN result is 0x7FC00000. The operations are fadd, fsub,
fmul and rcp(x), the correctly rounded 1/x, with rcp(±0) = ±inf and rcp(±inf) = ±0.

Ray setup
~~~~~~~~~

Setup flushes every input field. kz is the index of the largest \|d\|, with ties going to the higher index
(z before y before x). kx = (kz + 1) mod 3 and ky = (kx + 1) mod 3, and kx and ky are swapped if d[kz] is
negative. inv_a = rcp(d_a) for each axis, Sz = inv_kz, Sx = fmul(d[kx], Sz) and Sy = fmul(d[ky], Sz). The zero
flag of axis a is set when d_a is zero after the flush.

A ray is invalid when any field is a NaN, when the origin, the direction or tmin holds an infinity, or when
the direction is all zero after the flush. An invalid ray makes no fetch and returns a miss. tmax = +inf is
a valid unbounded extent. A ray whose tmax is below its tmin or is -inf is valid and returns a miss.

Results are not specified for rays whose computations leave the finite range: a nonzero direction component
whose reciprocal flushes to zero (\|d_a\| of 2^126 or more) or a sheared vertex that overflows. Results are
also not specified for a ray if, for any triangle of the scene, an edge function, det or T overflows or
flushes a nonzero exact value to zero (vertices within about 2^-40 of the ray origin, or sheared coordinates
beyond about 2^42). The model flags a direction component whose reciprocal flushes, a sheared vertex that is
not finite and a det that is not finite, and no test uses a ray that it flags. It does not flag the other
cases of this paragraph.

The case ``far_t`` (top bench ``directed`` runs, tile bench ``random`` runs) puts T of each of its
triangles in the top binade of FP32 (biased exponent 254: 2^127, 1.5 × 2^127, the largest finite value and
three more), where t = fmul(T, r) is still finite and the hit is kept; one more triangle has T in the
binade below. A multiplier that takes an operand of exponent 254 for an infinity or a NaN drops these hits.
The setup's multiplier meets no such operand in a ray whose results are specified: its operands d[kx] and
d[ky] are at most \|d[kz]\| in magnitude, below 2^126, and a direction component of exponent 255 makes the
ray invalid.

Decompression and shear
~~~~~~~~~~~~~~~~~~~~~~~

A vertex coordinate is v_a = fadd(anchor_a, offset_a × 2^exponent), in which the product is exact unless it
falls below 2^-126 in magnitude (zero) or overflows (infinity).

The shear works on each decompressed vertex once, from world positions alone, so a vertex that two leaf
blocks share gets one ray-space value. The builder must encode such a vertex to the same FP32 value in both
blocks. With a = fsub(v, origin) per axis:

* z' = fmul(Sz, a[kz])
* x' = fsub(a[kx], fmul(Sx, a[kz]))
* y' = fsub(a[ky], fmul(Sy, a[kz]))

Triangle test
~~~~~~~~~~~~~

For a triangle (i0, i1, i2) with sheared vertices A, B and C, the edge functions are

* U = Cx × By − Cy × Bx (edge B to C)
* V = Ax × Cy − Ay × Cx (edge C to A)
* W = Bx × Ay − By × Ax (edge A to B)

Each is formed exactly and rounded once to FP32. The two products are exact 48-bit significands, and their
difference is formed in a fixed-point adder of about 100 bits, in which a product that falls below the
window contributes only a sticky bit. The sign is therefore exact, an exact zero is +0, and a tiny result is
flushed like any other. An edge is computed from its two vertices alone in a fixed operand order, so two
triangles that share it get exactly opposite values and no ray passes between them.

det = fadd(fadd(U, V), W), and det = 0 is a miss. With s the sign of det, an edge value e of the edge from P
to Q is inside when e is nonzero with sign s, or when e is zero and the edge is top-left. For the tie rule,
dx and dy are the signs of Qx − Px and Qy − Py (exact compares of the FP32 values), both negated when s is
negative, and the edge is top-left when dy > 0, or dy = 0 and dx < 0. A triangle is hit when all three edges
are inside. Then

* T = fadd(fadd(fmul(U, Az), fmul(V, Bz)), fmul(W, Cz))
* r = rcp(det), t = fmul(T, r), u = fmul(V, r), v = fmul(W, r)

A hit whose t is not finite is dropped.

Closest hit
~~~~~~~~~~~

Each slot starts with best_t = tmax, best_id = 0xFFFFFFFF and u = v = 0. A hit is accepted when t ≥ tmin and
either t < best_t, or t = best_t and id < best_id (IEEE compares, so −0 equals +0). Equal t keeps the smaller
id, so the result does not depend on the order of traversal where the ids differ. Of hits with equal t and
equal id, the first to arrive is kept, and which one that is is free. A slot that ends with
best_id = 0xFFFFFFFF returns the miss encoding.

Node test
~~~~~~~~~

For each axis a whose zero flag is clear,

* base_a = (node_origin_a − o_a) × inv_a and step_a = 2^exponent_a × inv_a (exact reals),
* the distance of plane q is t(q) = base_a + q × step_a,
* the near plane is lo when inv_a ≥ 0 and hi otherwise.

One widening is computed per node,

   w = 2^-16 × max over the unflagged axes of (\|base_a\| + 255 × \|step_a\|).

A child's entry is the largest near distance minus w, and its exit the smallest far distance plus w. On a
flagged axis a, the child stays in play when o_a lies within [plane_lo − w'_a, plane_hi + w'_a] with
w'_a = 2^-16 × (\|node_origin_a\| + 255 × 2^exponent_a + \|o_a\|), and the axis then bounds nothing. Otherwise
the child is culled. So no 0 × inf or inf − inf reaches a compare.

A child is hit when its type is not empty, entry ≤ exit, exit ≥ tmin and entry ≤ best_t of the slot. Hit
children are sorted by widened entry with ties going to the smaller child index. The entry that is stored on
the stack and compared against the extent is the widened one. The RTL must compute an entry no larger and an
exit no smaller than these, and so may round outward and use reduced precision. Hits at the ray port are
compared bit for bit with the model's brute-force closest hit, and the node test's own values are not
compared.

Why the node test is widened
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The triangle tester does not see the exact ray. It decides a hit on sheared coordinates that carry the
rounding of the shear and of 1/d, and it reports a t that carries the rounding of T, the reciprocal and the
final product. A triangle inside a box can therefore be hit by a ray that misses the box by a rounding
error, and its t can lie slightly before the box's entry (design review R1). The widening must cover these
errors, expressed as distances along the ray.

Let u = 2^-24 and, for one node, M = max over the unflagged axes of (\|base_a\| + 255 × \|step_a\|), so that
w = 2^-16 × M = 256u × M. Every plane distance of the node satisfies \|t(q)\| ≤ M, and every vertex of a
triangle below the node lies within the node's planes. The error terms, to first order in u, are:

* Decompression adds nothing. The builder encloses the decompressed FP32 vertex itself, so its rounding is
  already inside the planes. Its magnitude enters only through the bound \|v_a\| ≤ \|node_origin_a\| +
  255 × 2^exponent_a used for flagged axes below.
* 1/d. inv_a is within a relative u of 1/d_a, so every plane distance that the node test uses is within u × M
  of the plane's distance along the exact ray.
* Shear. z' is the vertex's distance along the dominant axis, which is a plane distance of axis kz, so
  \|z'\| ≤ M(1 + 3u) and its three roundings (a, Sz and the product) add at most 3u × M. x' and y' carry at most
  six roundings (the two subtractions from the origin, Sz, Sx or Sy, the product and the difference) of terms
  no larger than \|d_kx\| × M, and an error δ in x' moves the crossing point by δ/\|d_kx\| along the ray, so each
  adds at most about 6u × M.
* Hit distance. T has three products and two sums, so its error is at most 3u × (\|U\|\|Az\| + \|V\|\|Bz\| +
  \|W\|\|Cz\|) ≤ 3u × M × (\|U\| + \|V\| + \|W\|). For a hit, U, V and W have the sign of det or are zero, so
  \|U\| + \|V\| + \|W\| = \|U + V + W\| ≤ (1 + 2u)\|det\| and T/det errs by at most about 3u × M. The single roundings
  of U, V and W move the barycentric weights by a relative u, worth another u × M, and the reciprocal and the
  product t = T × r add 2u × \|t\| ≤ 2u × M.

The sum is below 25u × M. The analysis holds inside the range in which results are specified (section Ray
setup), where no edge function, det or T overflows or is flushed to zero. The widening of 256u × M covers it about ten times, and it still culls every box
that the ray misses by more than 2^-16 of the node's scale, which loosens the culling by a negligible
amount.

The bound scales with M and not with t, because T is a weighted sum of the vertices' z' and a large triangle
has vertices far from the point that is hit. In the floor case of the design review (S5), a floor triangle
at y = 0 spans x and z from −1,000 to 1,000, and a ray from (0, 0.001, 0) along (0, −0.001, 1) hits it at
t = 1. The dominant axis is z, the floor's vertices have z' = −1,000 and 1,000, and each rounding of T can be
worth 2^-24 × 1,000 ≈ 6 × 10^-5 in t. A margin of 2^-16 relative to the entry distance is 1.5 × 10^-5 at t = 1,
below a single such rounding, so a triangle in a neighbouring flat box could be culled or kept depending on
order. The node that holds the floor has z planes at ±1,000, so M ≥ 1,000 and w ≥ 0.015, far above the error.

On a flagged axis a (never kz), the ray keeps the coordinate o_a, and the tester sees x' = fsub(v_a, o_a)
because Sx or Sy is zero. Its rounding is at most u(\|v_a\| + \|o_a\|) ≤ u(\|node_origin_a\| + 255 × 2^exponent_a +
\|o_a\|), and w'_a is 256 times that.

Traversal
---------

Each slot walks the tree on its own. A slot has at most one node and one leaf in flight, and the root, which
is captured at the ray port handshake, is an inner node at level 0.

Processing a node at level L gives its hit children h[0] to h[k−1] in sorted order. If the node is being
revisited on a restart path, j is the index recorded for level L+1, otherwise j = 0. If j ≥ k the node is
finished. Otherwise the slot goes to h[j], records {j, last = (j = k−1)} for level L+1, and pushes h[k−1]
down to h[j+1], far to near. Each entry holds the address, type, level L+1, index i, last = (i = k−1) and the
widened entry. An inner child is fetched and processed at level L+1. A leaf child is handed to the leaf path
(waiting if the slot already has a leaf in flight), and the slot pops its next entry at once.

A pop takes the top entry, records {index, last} for its level, ends the restart path at that level, and
finishes the entry at once if its widened entry is beyond the slot's extent. The stack holds four entries,
and a push to a full stack drops the bottom (oldest) entry. We drop the oldest and not the farthest, because
a deeper node can push children farther away than older entries (design review R2).

When the stack is empty, the slot looks for the deepest level l, from 1 to the current depth, whose record
has last = 0. If there is none, the ray ends once its leaf (if any) is done. Otherwise the record of level l
becomes {index + 1, last unknown} and the slot restarts from its own root, following the recorded indices of
levels 1 to l. Levels deeper than l start at 0. A level whose recorded index is at or beyond its count of hit
children is finished, is marked last = 1, and the slot pops its next entry, or takes another empty-stack step
if the stack is empty. This is the restart trail of
"Restart Trail for Stackless BVH Traversal" (Laine, HPG 2010), widened to four children with one record of
three bits per level. It works because the sort is stable (ties by child index), so the same node gives the
same order on every restart. The trail has 24 records, one per level of the deepest tree allowed.

When a leaf's closest-hit update and a node's children for the same slot land in one cycle, each push
compares the child's widened entry with the extent as updated in that cycle, and a child beyond it is not
pushed. The nearest child has already been requested by then, and it is finished by the pop rule if it is
beyond the extent.

When the ray ends, the slot presents t, id, u, v and the ray tag at ``hit_out_``, holds them until they are
acknowledged and then frees the slot.

Throughput
----------

The sustained rate is measured by the top testbench's workload run. Its L1 model is always ready and returns
every beat exactly 24 cycles after its request. Every triangle of a fetched leaf is tested, so the testbench
counts the tests from the leaf blocks it served. The rate is the tests over the cycles from the first ray
accepted to the last hit returned, and it must be at least 0.5.

The scene is generated by the model (``make cases``, case ``workload``). The mesh is a displaced height field
of 40 by 40 quads (3,200 triangles) over ±20 units. Leaf blocks are grown greedily from shared vertices to at
most eight vertices and eight triangles, and the tree is built by a four-wide binned SAH builder. The rays are
384 primary rays of a 24-by-16 pinhole camera with a 44 degree field of view, from (1.5, 13, −31) toward
(0, −3, 3), with tmax = 45 for every fifth ray and +inf for the others. The committed case files define the
scene exactly. tmax = 45 applies to rays 0, 5, 10 and so on in raster order, and the 44 degree field spans
both the width and the height.

The return port carries one beat a cycle and binds first. A node costs two beats and a leaf three, so with n
nodes per leaf and m tests per leaf a test costs b = (2n + 3)/m beats, and 0.5 tests a cycle needs 0.5 × b
beats a cycle. The port allows at most b = 2. We keep b at or below about 1.6, so that the port runs at 80% or
less and the start and the tail of the run fit in the margin. Above that, the builder's leaf fill is raised
first. The model's report for the scene (tests/cases/workload/report.txt, written by ``make cases``) gives
1.45 beats a test with 3.3 nodes per leaf and 6.6 tests per leaf, so the port is busy 73% of the time at the
required rate and limits the rate to about 0.69.

The round trip of a fetch decides how many requests must be in flight. With C columns, a request from a
tile of column c passes its column's request queue and one merge register per column up to the east edge,
C − c + 1 registers (7 for column 0 with 12 tiles, 8 with 14 and 9 with 16), and ``l1_req_valid`` is the last
merge's register. A return passes ceil(C/2) − floor(c/2) registers, one for each pair of columns from the
east end to the tile's own, from ``l1_ret_valid`` to the tile's ``ret_`` inputs (3, 4 and 4 for column 0). Measured with one ray on tile 0 and the L1 at 24 cycles, the edge that
presents an inner child's request at ``l1_req_`` follows the edge that sampled its node's last beat at
``l1_ret_`` by 25, 27 and 28 edges with 12, 14 and 16 tiles, and by 18 at the east column. The round trip of
column 0 is therefore 34, 36 and 37 cycles, and with 12 tiles a node costs about 34 + 1 + 15 = 50 cycles of
its slot's time from request to the next request. These turnarounds hold for inner children; a leaf child's
request comes 1 cycle later (section Node path).

The landing buffers must hold every beat that is in flight.

* Node buffers. A node buffer is reserved when the request is issued and freed when the node tester has
  read the children, so with 12 tiles it is held for about 34 + 1 + 13 = 48 cycles in column 0. With one
  buffer per slot, a slot never waits for a buffer, and the tile can keep four nodes in flight. The array then
  has room for 48 × 2 / 48 = 2.0 beats a cycle of node traffic, well above the port. With one pooled buffer
  per tile, as first planned, a tile had one node in flight, the array at most 12 × 2 / 48 = 0.50 beats a
  cycle of nodes, and this scene needs about 2 × 3.3 / 6.6 = 1.0 node beats a test, so the rate would stop
  near 0.50 before any queueing. A slot waiting for the pooled buffer also missed the node bound (design
  review S3).
* Leaf buffers. A leaf buffer is held from the request through the landing of its third beat (about 39 cycles
  in column 0 with 12 tiles, since the third request follows the first by five cycles) until the leaf path
  has read the vertices of the leaf's last triangle, 6 cycles after that triangle starts, because every
  triangle shears its own vertices. A leaf of 6.6 triangles holds its buffer for about 39 + 8 × 5.6 + 7 = 91
  cycles plus any wait for the leaf path. Two per tile give room for 24 / 91 = 0.26 leaves a cycle. The
  required rate needs 0.5 / 6.6 = 0.08 leaves a cycle.
* Request credits. A tile holds two credits. A credit comes back at the tile's pin two edges after its
  request and is counted the edge after that, and the next request reaches the pin two edges later, five
  cycles a credit, so a tile issues at most two requests in five cycles.

The testers are far from their limits on this scene. Per tile, the node tester runs 243 nodes at four cycles
(about 1,000 cycles) and the triangle tester 488 tests at eight cycles (about 3,900 cycles), against a run of
at least 11,700 cycles at the required rate. Each merge is a weighted round robin, in which the stage from
the west of column c carries 2c tiles and may win up to 2c times in a row, so every tile gets an equal
share of the request port when it is full. Dispatch sends new rays to tiles with free slots.

The top testbench's ``workload`` run measures 0.619 triangle tests a cycle (bound 0.5) over
``bench_cycles`` = 9,795, with the node path of 15 cycles to an inner child and 16 to a leaf child. The RTL
tests more triangles than the model (6,063 against 5,851), because a pop compares its entry against an extent that a leaf still in flight has not yet
shortened.

Reference model
---------------

The reference model in ``model/`` is Python 3, with NumPy for a fast candidate filter ahead of the brute
force. It holds the FP32 arithmetic of the testers, bit-exact with rounding to nearest even (``fp32.py``),
the node and leaf-block formats and the tree builder (``bvh.py``), the node tester, the watertight triangle
tester and the short-stack traversal with its restart trail (``rtu.py``), and the scenes (``scene.py``,
``workload.py``, ``directed.py``). It has no notion of cycles. It gives the hit that each ray must return
and the traffic that its traversal makes.

``make cases`` runs ``model/gen_cases.py --out tests/cases``, which writes one folder a case with the
memory image (``mem.hex``), the rays at the top's port and at a tile's port (``rays.hex``,
``tile_rays.hex``), the root and ray count (``meta.hex``) and the expected hits (``hits.hex``), and for the
workload scene a report of its traffic (``report.txt``). Each ray is checked twice. Its expected hit comes
from a brute-force closest hit over every triangle of the image, and the model's traversal must reach the
same hit. A mismatch is listed and the command fails. Both testbenches load these files and compare every
hit bit for bit. ``make check-cases``, part of ``make test``, writes the cases again into ``build/cases`` and
fails on any difference from the committed ones. ``make model-selftest`` holds the arithmetic to NumPy's
FP32, checks the traversal against brute force on random rays through every case scene, and writes the
cases again without the candidate filter that speeds up the brute force. On the commit that added this
section, ``make check-cases`` took 4 s and found no difference, and ``make model-selftest`` took 49 s, with
0 failures in 812,350 arithmetic checks, 0 mismatches in 300 random rays through each of the 19 case scenes,
and no difference in the cases written without the filter.

.. list-table:: The model on the workload scene
   :header-rows: 1

   * - figure
     - value
     - made by
   * - triangle tests
     - 5,851
     - ``make check-cases`` (report.txt)
   * - beats at the return port
     - 8,510
     - ``make check-cases`` (report.txt)
   * - beats per triangle test
     - 1.454
     - ``make check-cases`` (report.txt)
   * - nodes per leaf
     - 3.281 (2,920 nodes, 890 leaves)
     - ``make check-cases`` (report.txt)
   * - triangle tests a cycle, at most
     - 0.688
     - one beat a cycle over 1.454 beats a test
   * - triangle tests a cycle, measured
     - 0.614
     - top testbench ``test=workload``, sign-off run of r15
   * - mismatches against brute force
     - 0 of 384 rays
     - ``make check-cases`` (report.txt)

The model itself gives no rate a cycle, since it is not timed. Its bound of 0.688 is what the return port
allows, and the testbench measures the rate of the RTL against it.

Floorplan
---------

Tile
~~~~

The tile is a 5:3 rectangle, and its outline is derived by ``flow/floorplan.tcl`` from the synthesized cell
area. The core area is (cell area + scan swap) × (1 + ``TILE_GROWTH``) / ``TILE_UTILIZATION``, with
``TILE_GROWTH`` = 0.10 for repair buffers, clones and the clock tree and ``TILE_UTILIZATION`` = 0.58. The
flow run of the tile through placement gives an outline of 190.9 by 114.5 um, a planned utilization of
0.525 before repair and 55% after placement repair (``report_design_area``).

Every tile pin lies on the south edge, on M5 and M3, in the order of the spine's buses, with ``clk`` at the
middle of the edge. There are about 880 signal pins on 190.9 um. Data flows away from the pin edge.

Top
~~~

The top is a 3:1 rectangle, also derived by ``flow/floorplan.tcl``, from the tile's outline. Column c holds
tile 2c in the north row, placed R0 with its pins facing south, and tile 2c + 1 in the south row, placed MX
with its pins facing north. The spine between the rows holds the top's logic. With tile width w_t, tile
height h_t, N_TILES/2 = C columns, channel ``TILE_CHANNEL_UM`` = 12 and margin ``TOP_MARGIN_UM`` = 6, each
snapped up to the placement grid:

* width = C × w_t + (C − 1) × 12 + 2 × 6,
* height = width / 3,
* spine = height − 2 × (6 + h_t).

The top's floorplan run gives 1,217.808 by 406.080 um with a spine 164.160 um tall. Each column is placed on
the 0.432 um grid, rounding down, so the gaps between columns in that run are 12.096 um and, between the
last two columns, 11.664 um. The first exceeds the 12 um limit on channels by one grid step, and the
placement must round the pitch rather than each position to stay within it. No signal needs the channels,
because every tile pin faces the spine, and they hold the tile halos, taps and filler.

West-edge and east-edge pins lie within the spine's span, on M4 and M6. The pass-through registers sit at
the edges, the first stage near the ``tex_in`` pins on the west edge and the second near the ``tex_out`` pins
on the east edge, so the 576 wires between them cross the whole width in one cycle. The register at every
two tile columns of the other spine buses is about 406 um from the next.

Timing
~~~~~~

The placed tile has a worst slack of −31.3 ps at SS (run r04), within the −56 ps allowed at placement, after
the wide adders became parallel-prefix trees and a block's first triangle moved one cycle after the start
handshake. After the clock tree the worst slack is −85 ps (run r05). The tree's insertion delay of about
400 ps, with 5% OCV on the part that registers of different clock gates do not share, costs both setup and
hold, and hold repair inserted about 10,000 buffers. The top's clock reaches about 1.1 ns because it must
meet the tiles' 400 ps after about 600 ps of repeated wire (run r06). Timing at sign-off is open.

Each stage repairs setup to a margin that covers what the next stage costs, so that no stage hands on a
miss that only a later stage can see. The tile of run r15 gives the costs:

.. list-table:: Tile setup margins (ps)
   :header-rows: 1

   * - stage
     - cost measured in run r15
     - margin
   * - placement
     - legalization 5 (-47.0 to -52.3), tree 50 (-52.3 placed to -102.8 before the tree's repair)
     - 60
   * - clock tree
     - global and detailed routing 50 (-79.9 after the tree's repair to -130.1 routed)
     - 45
   * - global route
     - slew from the estimate to extraction, up to 1.52 times
     - slew 35% below the limit
   * - ECO
     - the reroute of every net after the repair: -21.4 ps in run r28 (+6.2 to -15.2), +0.1 ps in run r30
     - 25 (top 30, which reroutes only its changed nets: at 5 the top read -18.9 ps after its reroute in run r34, at 30 -1.1 ps in r35)

The margins are ``rtu_tile_PLACE_SETUP_MARGIN`` and ``rtu_tile_CTS_SETUP_MARGIN`` in ``flow/flow.mk``. The
top keeps 20 and 15 ps until its own stages are measured again. The estimates before routing use the
length-weighted layer mix of the routed tile's nets over 50 um (``rtu_tile_WIRE_RC``). Signal nets lie
mostly on M3 and M4 with 15% on M6, 0.0259 kohm/um against the platform's 0.0323, which averages every net.
Clock nets lie 46% on M4 and 21% on M5, 0.0253 kohm/um, where M5 alone (0.0193) had been assumed.
With them the tile of run r17 read -3.9 ps placed, +2.7 ps after the tree, -50.5 ps at global route and
-75.9 ps routed, so the tree still loses more than its margin, since its repair ends near 0 ps and not at
45 ps. With the leaf ray operands in registers (RTL freeze) the tile of run r28 read +19.6 ps placed, +30.6
ps after the tree, -16.1 ps at global route and -40.3 ps routed, and the ECO's repair to 25 ps, which ended
at +12.1 ps, gave +12.2 ps at sign-off after every net was routed again (run r30). The ECO margins are
``rtu_tile_ECO_SETUP_MARGIN`` and ``rtu_top_ECO_SETUP_MARGIN``.

Pass-through crossing
~~~~~~~~~~~~~~~~~~~~~

The 576 wires of the texture bus run 1,198 um from ``u_pass_west`` to ``u_pass_east`` in one cycle. With
the clock of both stages taken from the hub on one branch, the data path from the launch clock pin to D
may take 983 ps at SS (Clocking, Top). We size the wire for the earlier budget of 948 ps, with 75 ps of OCV
and 20 ps of spread, which leaves 35 ps of margin. The flop's clock to output and its first buffer take
about 115 ps before the first long segment, so the wire may take 833 ps, or 0.70 ps/um.

We measured repeated wires at SS on chains of LVT buffers at fixed spacings, with each layer's resistance
and capacitance from the platform, placement parasitics and the 5% late derate:

.. list-table:: Repeated wire at SS
   :header-rows: 1

   * - layer
     - best repeater and spacing
     - ps/um
     - 1,198 um (ps)
   * - M2
     - BUFx12f, 75 um
     - 0.83
     - 997
   * - M4
     - BUFx12f, 100 to 125 um
     - 0.57
     - 680
   * - M6
     - BUFx12f, 125 to 150 um
     - 0.43
     - 512
   * - M7
     - BUFx12f, 150 um
     - 0.39
     - 472

BUFx16f is 4 to 7% slower per um than BUFx12f on every layer, because its input loads the stage before it,
and BUFx6f at 125 to 150 um on M6 gives 0.49 ps/um. M7 runs north to south in this kit, so it carries only
the short vertical hops of the bus. Only M4 and M6 meet 0.70 ps/um, and M6 with margin: 115 + 1,198 × 0.49
≈ 700 ps with the BUFx6f repeaters that repair inserts.

In run r15 layer assignment put 41% of the bus's wire on M2, 11% on M4 and 47% on M6, and the worst bit,
with 61% of its wire on M2, took 1,081 ps. Global routing therefore routes the bus again on M6 and M7 alone
(``flow/groute.tcl``), and both stages stay at their edges. Moving the stages inward instead would have
needed about 100 um on each side at the M2 rate, with no margin, taken from the 277 ps margin of ``tex_in`` and
``tex_out``, and would have left the cause in place.

Clocking
--------

Tile
~~~~

The tile's tree is built by OpenROAD's tree builder from the clock pin at the middle of the spine edge, with
BUFx4 to BUFx12 buffers and the clock wires estimated from the layers of the routed tile's clock nets
(``flow/cts.tcl``, ``rtu_tile_WIRE_RC``). The tile has 96 clock gates.
The builder balances the gates against each other at their clock pins and not at the registers below them,
so the mean arrivals of the gates' register groups lay 256 to 339 ps apart in run r05. A script of our own
(``flow/gate_balance.tcl``) then puts delay buffers ahead of each early group's gate until every group lies
within about 18 ps of the latest. That brought the mean insertion delay to about 400 ps at SS, which the
top's trunk allows for.

Clock gates are ``rtu_clock_gate`` instances (the ASAP7 ICG cell behind a wrapper), one per slot register
group, landing buffer and tester stage group, with the test enable on ``scan_enable``.

Top
~~~

``clk`` enters the west edge at the spine's centre line. A tree of our own (``flow/trunk.tcl``) takes it
through a hub midway between the outer columns to one node on the centre line at the middle of each tile
column, the column's spoke end. Every path from the hub to a spoke end has the same repeaters, the same length
of wire, the same layers and the same rule, so the spoke ends are balanced by their structure and not by delay
cells. At its spoke end each column splits into its two tile taps, one for the clock pin of its north tile
and one for its south tile, its column head, which carries the top's own registers of that column through the register
branch, and its early head (Register branches). The two pass-through stages have a branch of their own from
the hub. Delay for balance is added only below the spoke ends and in the pass-through branch. ``csr_clk``
has a tree of its own from the builder.

Every position is taken from the database: the columns from the tile clock pins, the hub midway between the
outer columns, the centre line from the port, and the ends of the pass-through legs from the two fences. In
run r15's floorplan the columns lie at x = 99.909 to 1,102.149 um, 200.448 um apart, and the hub at
x = 601.029 um.

.. list-table:: Trunk of ``clk`` with 12 tiles, on run r15's floorplan
   :header-rows: 1
   :widths: 16 38 26 20

   * - segment
     - from and to
     - wire
     - repeaters
   * - trunk
     - port (x = 0) to the hub
     - 601 um on M6
     - 6 BUFx12f, one every 100 um
   * - arms
     - hub to a half-hub at columns 1 and 4, the middle column of each half
     - 2 × 300.7 um on M6
     - 2 × 3 BUFx12f, the first at the hub
   * - half-hubs
     - one buffer driving the three spokes of its half
     - a few um
     - 2 BUFx12f
   * - spokes
     - half-hub to the spoke end of each column of its half
     - 6 × 200.4 um on M6
     - 6 × 2 BUFx12f, the first at the half-hub
   * - taps
     - spoke end to the clock pin of each tile
     - 12 × 80.6 um on M7
     - 12 BUFx12f
   * - column heads
     - spoke end to the column's register feed and gate feed, and to the early head's groups
     - a few um
     - 6 × 2 BUFx12f
   * - register branches
     - ahead of the column head
     - 0 or 2 stages of 100 um on M6, folded
     - 0 or 2 BUFx12f and cells, set by the balance
   * - pass-through branch
     - hub to a split, then two mirrored legs to the fences
     - shared part folded at the hub, 2 × 583.6 um on M6
     - split, 2 × 7 BUFx12f, and the shared part's stages and cells

The spoke of a half-hub's own column runs half a pitch toward the die's edge on the south side and back, so
that it has the same length and stages as the others. Legs that run side by side stand 20 rows (5.4 um)
apart, so their wires lie about 84 M6 tracks (5.376 um) apart. Every spoke end drives the same four
BUFx12f (two taps, the column head or its branch, and the early head). One tap a tile is used because a tap
shared by a column's two tiles gave 115 ps of TT slew at their pins on placement estimates, against 60 ps
allowed at the registers' clock pins; with one a tile the pins reach 52.7 ps at global route. From the port to any tile clock pin the clock passes 13 BUFx12f and about 1,183 um of wire
(601 + 300.7 + 200.4 + 80.6). With 14 or 16 tiles the spokes to the nearer columns must be detoured to the
outer columns' length, and with 16 tiles the pass-through needs SLVT repeaters on more widely spaced wires,
since its crossing of about 1,604 um misses with LVT and with SLVT BUFx12f every 100 um. The script stops on
an odd column count and lays no such detour yet, so with four columns a half its spokes to the far column
would be twice as long, which the spread check would report.

The trunk's buffers are fixed at their sites (the nearest free site of their row, since tap cells hold some),
and they and their nets are marked do-not-touch, so that no later repair resizes or rebuffers them. Every
net of the table except the feeds is routed under a non-default rule of minimum width and 0.072 um spacing
on M6 and M7. The platform's extraction gives a wider M6 or M7 wire no lower resistance, and the DRC deck
forbids even multiples of the minimum width, so the rule widens the spacing only, which takes the coupling
of 100 um of M6 from 26.7 to 14.8 fF. The tree stage estimates clock wires with M6's resistance and
capacitance (``set_wire_rc -clock -layer M6``).

The trunk from the port to the hub is shared by every register, so the timer's reconvergence credit removes
it from OCV. Below the hub nothing is shared between the two halves, and below a half-hub nothing between its
three columns. The pass-through's shared part sits above its split, so only its legs and trees count for OCV
between the two stages.

Register branches
^^^^^^^^^^^^^^^^^

The tile side of a column is its tap and the tile's own insertion delay, which the tile's timing-view
sessions write (``rtu_tile_latency_slow.txt``, ``_typical.txt`` and ``_fast.txt``, 269.6, 206.6 and
171.5 ps in run r15). The column's register groups, the registers of each clock gate and the column's ungated
registers, must reach the tile registers at SS and at FF. From SS to FF the tile side scales by about 0.65, a
repeated M6 stage by 0.73 and a buffer cell by 0.56 to 0.64, so the balance mixes them.

* The builder makes the trees below each feed and gate with SLVT buffers, as in the tile, since they scale
  nearer to the tile side than LVT ones.
* The latest group within 45 ps of the column's median sets the column's delay, which goes ahead of the
  column head as 0 or 2 repeated stages, folded 100 um out and back (inward at the outer columns,
  outward at the others), and cells, whichever comes nearest at the worse corner. In run r18 column 3 took
  two stages and the others cells alone. A later group, under a gate with a deep tree such as a dispatch
  stage's 378 registers, moves to the early head, which skips the branch.
* Every group is then padded ahead of its feed or gate with BUFx2 and BUFx4 cells in LVT and SLVT, chosen
  for the worse of SS and FF, with the cells' delays learnt from those already placed, until it lies within
  4 ps of its target at both corners or no cell brings it nearer.

The pass-through branch is balanced in the same way to the mean of the columns' tile registers, by repeated
stages and cells in its shared part and by cells ahead of each leg. The registers of the other port paths
stay in their columns' groups.

.. list-table:: Clock arrival in run r18, midway between early and late (ps)
   :header-rows: 1

   * - point
     - SS, tree
     - FF, tree
     - SS, global route
     - FF, global route
   * - hub
     - 281
     - 182
     - 285
     - 185
   * - half-hubs
     - 429 to 430
     - 278 to 280
     - 435 to 437
     - 285 to 286
   * - spoke ends
     - 516 to 518
     - 341 to 344
     - 524 to 526
     - 349 to 352
   * - tile clock pins
     - 579 to 583
     - 390 to 394
     - 571 to 575
     - 381 to 385
   * - tile registers (pins and the tile's insertion delay)
     - 849 to 852
     - 562 to 565
     - 841 to 844
     - 553 to 556
   * - mean of the top's registers
     - 834
     - 542
     - 846
     - 553
   * - pass-through split
     - 470
     - 302
     - 474
     - 306
   * - pass-through stages (their means)
     - 834 to 838
     - 542 to 545
     - 846 to 849
     - 552 to 555

Run r18 is the balanced trunk on run r15's placed top (runs/r18_top_trunk.rst), at the tree stage with
placement estimates and at global route with its parasitics. The mean insertion at SS falls from 878 ps at
global route (893 ps routed) in run r15 to 846 ps. The placement estimate gives each 80 um tap wire 33 ps
against 15.7 ps at global route, so the tile registers stand about 17 ps later at the tree stage than after
routing, and the balance counts the tap wire from its length (an Elmore delay, 15.6 ps) instead.

Run r15
^^^^^^^

Run r15 took the clock from the hub to each column on a rib of 0 to 500 um and evened the ribs with 0 to 8
BUFx4 delay cells ahead of each tap and column head, balanced at SS on placement estimates with the clock
wires on M5. We measured its databases at SS and FF, the tree stage (``5_cts.odb``) with placement
parasitics and the routed top (``6_final.odb``) with its SPEF, taking the arrival midway between early and
late as sign-off's mean does.

.. list-table:: Run r15, tile clock pins (ps)
   :header-rows: 1

   * - database
     - SS
     - FF
   * - tree stage
     - 658.0 to 662.5, 4.5 apart
     - 438.2 to 464.4, 26.2 apart
   * - routed
     - 603.8 to 632.1, 28.4 apart
     - 410.8 to 435.0, 24.2 apart

The ribs were routed on M6 (98% of each 100 um segment) and five of the six taps on M7, none of them under a
rule. After routing the outer columns, whose delay was nearly all wire, came 41 and 54 ps earlier than
estimated, and the middle columns 2 and 3, whose delay was mostly BUFx4 cells, 35 and 31 ps. Because the cells
and the wire also scale differently between corners, the order of the columns changed between SS and FF. Column
0 reached its tiles 5 ps before column 2 at SS and 23 ps after it at FF. Ribs 0 and 5, of the same length and
buffers, differed by 16 ps at SS. Inside a column the top's registers lay up to 96 ps apart (column 5 at SS),
and one register of the return distributor's input stage came 74.2 ps before the mean, which sign-off reports.

The setup miss on the pass-through in run r15 is not a skew between columns. The two registers of bit 562 lie
6 ps apart at SS, midway. The path launches at 964.0 ps, late, and captures at 841.4 ps, early, with 37.5 ps
of credit for the shared trunk, so 79 ps of the clock's cost is OCV on about 595 ps of unshared clock path on
each side. That is 6.6% a side, since the derate also slows the edges. Flat timing's worst path into tile 11
is of the same kind. The pass-through's data path takes 1,081 ps (72.9 ps from clock to output and 1,008 ps
for 1,198 um through eleven buffers), which misses by 37.8 ps even with ideal clocks.

Targets
^^^^^^^

After routing, at SS and at FF, with arrivals taken midway between early and late as sign-off's mean counts
them:

* the twelve tile clock pins lie within 20 ps of each other (10 ps at global route);
* each column's tile registers (its clock pins plus the tile's insertion delay at that corner) lie within
  10 ps of the mean of that column's top registers;
* every register group of the top lies within 10 ps of the mean of the top's registers;
* every register of each pass-through stage lies within 5 ps of its stage's mean, and for every bit the
  launch in ``u_pass_west`` comes at most 15 ps after the capture in ``u_pass_east``;
* every port register lies within sign-off's port-skew bound of the mean at SS, TT and FF. Sign-off's report
  on run r15's top gives that bound as 0.05555 ns, 5% of the period.

The spread counts once in every path between columns, and OCV counts on the unshared part of the clock. Two
budgets are tight. The first is the pass-through's one-cycle crossing from the west edge to the east edge,
whose clocks part at the split of their own branch.

.. list-table:: Pass-through crossing at SS (ps)
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,111
   * - setup uncertainty, 3%
     - −33
   * - register setup (SDFHx1 in run r15)
     - −34
   * - OCV, 6.6% of 352 ps on each side
     - −46
   * - a bit's launch after its capture, at most
     - −15
   * - left for clock to output and 1,198 um of wire
     - 983

The crossing therefore closes only with its data path at 983 ps or less, 98 ps below run r15's
1,081 ps. That belongs to the pass-through's repeaters and layers. As an estimate, a BUFx12f (LVT) every
100 um of densely packed M6 gives about 62 ps for each 100 um at SS with the derate, which with 73 ps of clock
to output comes to about 813 ps, so the clock leaves the data path about 170 ps. In run r18 at global route
the worst bit's clock cost 50.6 ps (launch at 906.7 ps, capture at 796.6 ps, 59.5 ps of credit for the shared
part) and its data path 1,107 ps, for a slack of −112.6 ps.

The second is hold at FF into the tile ports. The tile's constraints give each input a minimum delay of 0
from the tile's mean arrival, so the tile covers its own hold uncertainty of 8 ps. In the top, a register
that feeds a tile port of its own column has only its clock to output and its wire to set against the tile
registers' offset and against OCV below the spoke end, 6.6% of about 204 ps on each side at FF
(27 ps). A spine bus has one register every two columns, so a register also feeds the neighbouring
column's tiles, and between columns 2 and 3 the clocks part at the hub, about 369 ps above the tile
registers at FF, for 49 ps of OCV. Clock to output of an SDFHx1 at FF is only 39 to 47 ps, so those paths
rest on the tree stage's hold repair at both corners, which puts delay on them, and on flat timing at fast.
The RTL is frozen, so the buses keep one register every two columns. The setup of the tile ports has room.
The top side has 65% of the period (722 ps) against about 380 ps planned (80 ps of clock to output and 300 ps
for up to 400 um of wire), less 74 ps of OCV and 10 ps of spread. Run r15's worst tile port path
(−206.7 ps in flat timing) spends 796 ps in one stage, a long top wire into a hold buffer of tile 11, which
no clock can recover.

The spread check (``flow/clock_spread.tcl``) measures these targets at SS and FF, except the port skew,
which sign-off's check covers. The tree stage reports it on placement estimates. The global route stage
fails when the tile clock pins lie more than 10 ps apart, when a pass-through bit launches more than 15 ps
after its capture, or when a trunk net with 80 um of wire runs or more has less than 90% of them on M6 and
M7, and it reports the other targets and a trunk net under 95%. The layer gate is for a trunk that leaves
the upper layers, as the tap of column 0 did in run r33 (0.0%), and its figure is 90% since run r34, whose
column node 1 ran 94.3% on M6 and M7 with the tile clock pins 4.0 ps apart at SS against the stage's 10. ``make clock-spread`` (``scripts/clock_spread.tcl``) runs the whole
check on the routed top with its SPEF, also in ``make signoff``. On run r15's routed top it fails on 15
counts, among them the tile clock pins 28.3 ps apart at SS and a pass-through bit launched 26.0 ps after its
capture. Flat timing (``scripts/flat_timing.tcl``) times the paths across the tile ports.

*The arms after routing.* The tree stage balances the trunk's two arms from the hub to the half-hubs on
estimates, and detailed routing can part them: on r42's final wires the west half-hub's clock came 19.7 ps
after the east's at SS (15.0 ps at FF), 13.1 ps of it between the west arm's second and third buffers, and
the tile clock pins lay 23.4 ps apart against 20, where global route had put them 4.0 ps apart. Every
register of a half, top and tile alike, carries its half-hub's offset, so it shows at the tile pins and not
in the columns' own offsets. Evening the arms by Vt in the final stage, on the ECO's extracted wires (two
east arm buffers to RVT, r43), took the tile clock pins to 7.3 ps at SS, but the later half took its cost
out of the paths that cross between the halves and out of the input budgets, which count from the mean
register arrival: sign-off setup fell from +5.3 to +0.9 ps, and flat timing failed at SS (-15.4 ps on a
``tex_in`` input into ``u_pass_west``, -11.2 ps across the tile ports). Making the later (west) arm
faster instead, by SLVT ahead of the ECO's repair (r45, branch ``arm-trim-eco``), took them to 7.4 ps at
SS and 12.7 ps at FF, with the ECO's repair seeing the crossing paths, and flat timing passed at both corners,
but hold was +1.0 ps in the final stage and in flat timing at FF, and no sign-off has run on it. So the arms stay as routed, and the
tile-pin target stays open with them (signoff/pending, ``clock_spread``).

Port budgets
^^^^^^^^^^^^

Port budgets count from the mean clock arrival at the registers. The inside budget of a port is the period
minus the outside share and the setup uncertainty.

.. list-table:: Top port budgets in ``func`` (ps)
   :header-rows: 1

   * - ports
     - outside
     - inside budget
     - planned use
     - margin
   * - ``ray_*``
     - 45%
     - 578
     - 190
     - 388
   * - ``l1_*``
     - 50%
     - 522
     - 190
     - 332
   * - ``hit_*``
     - 40%
     - 634
     - 190
     - 444
   * - ``tex_in``, ``tex_out``
     - 55%
     - 467
     - 190
     - 277
   * - ``csr_*`` (of ``csr_clk``)
     - 45%
     - 2,600
     - 190
     - 2,410

The planned use of an output is the register's arrival up to 30 ps after the mean, about 80 ps of clock to
output, about 40 ps of wire from a register within 20 um of its pin, and about 40 ps for the port buffer into
10 fF. An input uses the same with setup in place of clock to output and the arrival up to 30 ps before the
mean. The registers on port paths must lie within the window that sign-off allows around the mean, so the
pass-through stages have a branch of their own and the other port registers are balanced to the mean with
their columns' groups (Register branches). The second review
found that ``tex_out`` needed about 510 ps against 467 ps with its register at two thirds of the width, once
the insertion delay was counted (S4). With the register at the edge the wire term falls from several hundred
picoseconds to about 40.

Inside the tile, every port is registered at the pin, and the tile's constraints leave 65% of the period to
the top, so a tile port has 0.35 × 1,111 − 33 = 356 ps inside the tile.


The tile's timing view has scalar checks, taken at one input edge, so it charges the top nothing for a slow
edge at a tile pin. The top's flow holds every tile pin to 320 ps (``constraints/rtu_top.flow.sdc``).
The view still takes setup at a sharp edge: taken at 320 ps it would cost up to 107 ps at inputs whose
real edge is sharp, so flat timing, with the tiles' netlists, is the check of the slower edges. In run r15 one BUFx3 drove ``ray_in_data[34]`` of tiles 9 and 11
through about 360 um of wire (60 fF), with a 1,059 ps edge at tile 11's pin, and the path from that pin to
its register took 485 ps where the view had counted 148 ps.

Clock gates are ``rtu_clock_gate`` instances (the ASAP7 ICG cell behind a wrapper), one per slot register
group, landing buffer and tester stage group, with the test enable on ``scan_enable``.

Power grid
----------

The tile grid has M1 and M2 follow-pins, M5 vertical and M6 horizontal straps, and its supply pins on M6. Its
static drop budget is 1.0% of the supply. The top has the same grid in the spine, M7 straps across the die
that join the tiles' M6 pins, and an M8 and M9 mesh over the whole die. M8 and M9 carry no signal. The top's
budget is 2.0%, so the drops of the two levels add to 3%.

The top is fed at the cluster's bump pattern and not along whole straps, because a grid fed over all its top
straps shows almost no drop. The bump pattern gives each rail a bump every 50 um in x and y, with VSS half a
pitch east of VDD, and a 16 um pad. Each bump is modelled as source points on the M9 straps of its net under
its pad, which ``scripts/power_sources.tcl`` writes from the routed top to ``signoff/rtu_top.power.toml``.
The current comes from the workload run's activity, and each tile counts with its own run's power. The
routed tile drops 0.21% at its workload power of 17.44 mW (run r15).

.. list-table::
   :header-rows: 1

   * - layer
     - straps of each rail
     - resistance
   * - M6, tile pins
     - 0.288 um every 5.4 um, 21 a tile
     - 1.32 ohm/um
   * - M7
     - 0.544 um every 10.8 um
     - 0.74 ohm/um
   * - M8, M9
     - 1.6 um every 5.4 um
     - 0.25 ohm/um, 1.35 ohm a square as a mesh

The sheet resistance is the kit's 0.4 ohm a square on M7 to M9. The drop at a tile is made of three parts:

- Tile pins. Sign-off feeds a tile's current at the middle of its M6 pins. In ``g_tile[3]`` that point lies
  5.0 and 5.8 um from the nearest M7 joins on either side, so 42 paths of about 7 ohm carry its 24.9 mA
  (17.44 mW at 0.7 V). That is about 4.2 mV, whatever the mesh.
- M7. Each strap carries the current of its joins to the nearest M8 strap, at most 2.7 um away at an M8
  pitch of 5.4 um, so this part stays under 1 mV.
- Mesh and bumps. A bump over a tile serves 2,500 um² and about 2.9 mA. Taken as a disk of the same area
  (radius R = 28 um) fed at a radius r0, the drop to its edge is ρI/2π × (ln(R/r0) − 1/2), with ρ the mesh's
  sheet resistance. At a pitch of 5.4 um (ρ = 1.35 ohm), three straps of each rail lie under every pad and
  spread the feed over about r0 = 5 um, which gives about 1 mV.

The expected drop is therefore about 6 mV (0.9%) at a tile. With the M8 and M9 straps 21.6 um apart (run r15)
the mesh had four times the resistance and often one strap under a pad, and the drop was 18.8 mV (2.68%) on
VDD and 16.3 mV (2.32%) on VSS, 12 to 16 mV of it in M7, the mesh and the bumps. With the mesh at 5.4 um, run
r20 measured 1.10% on VDD and 1.04% on VSS. The worst tile drops 7.3 mV, 4.1 mV of it in its pins. The worst
point of each rail is at the east edge's output buffers (7.7 and 7.3 mV), which lie 4 um past the last M5
strap and are fed along the follow-pins. M7 straps every 5.4 um over the tiles would halve the pin part, but
they would take a quarter of the M7 tracks there instead of an eighth.

Scan
----

Scan is full and is inserted by the project's own script after synthesis. Flops are swapped to SDFHx1 scan
flops, which have QN only, so the chains invert, and stitched in order of placement. The tile has 8 chains, and the
tile's placement (run r04) stitches 1,440 or 1,441 flops into each (11,527 in all). The top has 16
chains, declared in the RTL with ``scan_out`` tied to 0 until the flow stitches them. Chains 0 to 11 each run through the 8 chains of one tile in series (about 11,500 flops),
chains 12 to 14 hold the top's own ``clk`` flops, and chain 15 holds every ``csr_clk`` flop, so no chain
crosses between the clocks. No chain ends on the first stage of a synchronizer. At 100 MHz a load of the
longest chain takes about 115 us.

The flow's constraints leave ``scan_enable`` free, so that shift paths get hold repair, because the timer
passes no edge through an ICG whose test enable is held at 1. Sign-off's modes hold it by case analysis.

Threshold voltage
-----------------

LVT is the default for flops, the top's clock tree and most logic. The tile's clock tree is SLVT (run r08). SLVT is used only where timing needs it, on the
critical paths of the arrays, the exact-difference adders and the reciprocal, and is limited to 35% of each
level's cells. RVT is allowed. The share is taken from the placed design by the flow's check script.

RTL freeze
----------

The RTL is frozen at commit 730180a. The runs after it (r05 to r15) called for no RTL change: what they
left open lies in the clock trees, the floorplan, the constraints and routing, and each fix went into the
flow. A change to the RTL from here on needs a written reason and a new pass of the benches, coverage and
mutants at both levels.

After run r15 the tile's RTL changed once, in one synthesis (run r16, runs/r16_tile_retime.rst). Each change
and the report line that called for it:

* Node tester pick. The worst path of the routed tile ran from the return register's valid through the
  landing buffer write, the tester's round-robin pick, ``start``, the operand select and the 12-way selects
  into the tester's operand registers, 18 to 20 gates:

  ::

      Startpoint: ret_valid_q$_SDFF_PN0_
      Endpoint: node_tester.origin[0]$_DFF_P_
              -98.3   slack (VIOLATED)                     (r15, after the ECO repair)

  The pick is now registered, and the node starts from that register in the next cycle, so the start, the
  operand selects and the enable of the operand clock gate come from registers. Both beats are in the
  landing buffer by then, and the bypass of the first beat from the return register is gone. The node
  latency rises from 14 to 15 cycles (bound 16), and the tester still starts one node every four cycles.
  The triangle path is unchanged.
* Hit port register. ``hit_out_valid`` missed its output budget in r15's sign-off
  (``slack max output setup -0.026069 hit_out_valid hit_output.hit_valid``). The port register also drove
  the load enable of the 146 result registers, so the pin hung behind an inverter and a buffer shared with
  20 other loads. The result registers now load on a register of their own (``busy_q``), and the port
  register is held inverted, so that the flop's output drives the pin. The two registers have opposite
  polarity, so synthesis keeps them apart.
* Request register. The sign-off ``rtl`` check reported ``31 of 211 outputs differ from the RTL:
  req_data[0], ...``, bits that the request register held without reset and only ever loaded with 0. Only
  the address and tag bits [11:6] are registered now, and the other bits are constant 0.
* Block select. The ``rtl`` check reported ``513 of 11604 registers' next states differ``, all of them
  readers of ``fetch.select_hot_q[1]``, which held the value of ``fetch.select_q`` and was merged into it by
  synthesis. The duplicate is removed. Its complement (``select_n_q``) stays, because it drives the other
  half of the 768-bit block select.
* Reciprocal rounding. The incrementer that formed Q + 1 in ``rtu_rcp`` was never selected: the digit table
  rounds up only with X taken from Q minus one, and Q minus one plus one is Q. It is removed.
* Trail reads. Yosys reported ``Wire rtu_ray_slot.\trail_index[0] [1] is used but has no driver``, since a
  read addressed by a 5-bit level could fall outside levels 1 to 24. Both trail reads now compare the level
  with each record, so every read is driven, and a level outside the range reads 0.

After run r23 the tile's RTL changed once more, in the leaf start (run r26):

* Leaf ray operands. Of the 537 endpoints that failed setup in r23's sign-off, 279 started at the leaf
  path's ready register, through ``start``, the ray operand select (``start ? select_slot_q : ray_slot_q``)
  and a buffer tree of 65 loads, into the origin and shear muxes of the adders and multipliers:

  ::

      Startpoint: leaf_path.start_ready$_SDFF_PN0_
      Endpoint: leaf_path.u_fa1.addend[0]$_DFF_P_
              -0.0795   slack (VIOLATED)                    (r23, sign-off at SS)

  A registered select (run r26) took ``start`` off the path, but the select still fanned out to 1,048 mux
  inputs through four buffer levels (about 245 ps), and it was the worst start point of r26's routed tile,
  with 181 of its failing endpoints::

      Startpoint: fetch.leaf_select_slot[0]$_SDFFE_PN0P_
      Endpoint: leaf_path.u_fm1.sum_s1[19]$_DFF_P_
                             -64.8   slack (VIOLATED)       (r26, routed, before the ECO repair)

  The ray operands (origin and the three shears, 192 bits) are now registers behind their own clock gate,
  loaded from the started leaf's slot in the start cycle, and the start axes come from the same select.
  Triangles read the operands at t = 1 to 6, and the fetch holds the next start until the block is
  released at t = 7 of the last triangle, so a start comes at t = 14 or later and no triangle reads the
  operands in a start cycle. The tile bench's case ``shear_switch`` starts leaves of rays with four
  different Sz back to back (31 of its 32 starts at t = 14 with another slot in run ``r4``), with each
  leaf's last triangle the closest hit, so that a wrong Sz changes the returned distance. The node and
  triangle latencies and the bench cycle count (62,515) are unchanged. Tile bench 15 of
  15, coverage 97.7% of lines and 96.2% of branches, mutants 96.7% (control 90%; survivors 2, 95 and 102,
  as before the change), from ``signoff run signoff/rtu_tile.toml -j 3 --only
  lock,design,bench,coverage,mutants``; top bench 16 of 16 (0.61 triangle tests a cycle).

After run r47 the tile's RTL changed once more, in the leaf request (run r48):

* Leaf child request. A leaf child is requested from the registered decide (section Node path). That path
  starts at registers: the decide's, the slot's state and ``leaf_busy_q``, and the leaf buffers' states. A
  slot waiting in its LEAF state takes a buffer that the fresh child leaves free, so its grant waits on the
  fresh child's decide as well as on its own extent compares.

The outlines that the 58% planned utilization gives, from ``flow/floorplan.tcl`` on the synthesized netlists
of that commit:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (mm²)
     - core (um)
   * - ``rtu_tile``
     - 188.784 × 113.940
     - 0.02151
     - 187.920 × 112.860
   * - ``rtu_top``
     - 1,204.848 × 401.760
     - 0.48406
     - 1,203.984 × 400.680

The top's die holds the twelve tiles, so the array takes 0.484 mm² in all.

Top changes after r15
~~~~~~~~~~~~~~~~~~~~~

The sign-off's ``rtl`` check of the top failed in run r15 (as in r10) on its random runs, at the tile pins
that carry the zero bits below the root address:

.. code-block:: text

   random  72 differences from the RTL in 64 random runs of 20000 cycles: g_tile[9].u_tile/ray_in_data[320]
           in cycle 0, g_tile[9].u_tile/ray_in_data[321] in cycle 0, ... and 67 more
   undecided registers u_dispatch.dispatch_data[320] ... [325]
   undecided registers g_dispatch[1].u_stage.data_out[320] ... [325], g_dispatch[2].u_stage.data_out[320] ... [325]

Bits [325:320] of ``ray_in_data`` are 0 by format, and they rode through the three dispatch data registers,
which have no reset. Synthesis keeps those 18 flops with D tied low, because the constant comes from the
setup through the module boundary, while the check's read of the RTL folds them to 0. The netlist's flops
then start from any value and differ at the tile pins in the first cycle. The setup's queue head and the
dispatch bus now carry only the 372 live bits, and the top ties the six bits to 0 at each tile's
``ray_in_data``, so no register without reset holds a constant on that path. No tile reads the bits.

The top's bench passes every run with the workload unchanged (9,872 cycles, 0.6142 triangle tests a cycle).
Coverage (99.6% of lines, 99.0% of branches) and mutants (90% of all and 90% of control mutants caught, the
same five survivors as in r15) are unchanged, from ``signoff run signoff/rtu_top.toml --only
design,bench,coverage,mutants``. The change touches no file of the tile, whose bench reads only its own.
Synthesis has 7,782 registers against 7,800 and 26,851 cells without buffers and ties against 26,903. The
sign-off count with them is 28,180 against 28,172, because the 72 constant tile pin bits each get a tie cell.
The sign-off's ``rtl`` check, run from a copy of ``signoff/rtu_top.toml`` whose ``files.odb`` is the
floorplan database of this synthesis, passes every item, with 0 differences in its 64 random runs and 19
undecided points against 37. The ``rtu_top:rtl`` row is therefore gone from signoff/pending. The check has
not yet been run on a routed top with the change.

The edge at which ``ray_ready`` rises after a core reset was traced through the synchronizer, the column
reset registers, the tiles' pin registers and the release counter, and the top bench's reset runs measure
R + 15 at 12 tiles. The RTL raises it at edge R + C + 9, six edges after the farthest tile runs, so no port
takes a transfer while the logic behind it is in reset. The interface had counted the release counter one
edge long and given R + C + 10, and R + C + 9 for the delayed register access, which the RTL performs at
R + C + 8. The interface now gives the RTL's edges and a table of the first transfer at every port after
each reset, and the RTL is unchanged.

Top closure after r34
~~~~~~~~~~~~~~~~~~~~~

Run r34's top sign-off failed on two items, both at the top and neither in the RTL (runs/r34_top_signoff.rst,
runs/r37_top_closure_trials.rst).

*Setup on the pass-through bus.* The ECO repairs the nets it changes from their global-route estimates, and
its reroute took 20 to 30 ps back on the bus that crosses the die (-18.9 ps with a margin of 5 ps, -1.1 ps
with 30). The final stage now makes each combinational cell on a path under 5 ps of setup slack its SLVT
twin (``flow/vt_swap.tcl``), on the ECO stage's extracted wires (``6_eco.spef``). The swap keeps the
footprint, pins and wires, so its figure is the wires' own. A swap that leaves a cell's hold under 5 ps at
any corner, or a pin over its slew or capacitance limit, is undone. On r35's ECO database it took 21
buffers of the two bits to SLVT and setup from -1.1 to +26.5 ps, with hold unchanged (r37). SLVT stays far
under its 35% (7.7% of the top's cells in r34).

*Clock-pin slew.* One register, ``u_hit_collector.g_column[2].g_next.u_merge.tile_ack[0]``, hung on a leaf
net 128 um from its driver, and its clock pin read 63.3 ps at TT against 60, all of it in the leaf wire. A
repeater halfway along halves each wire and quarters its RC. Put in by the ECO on the routed top, it met the
slew there, but the reroute of the leaf net lengthened another register's clock wire from 16.4 to 29.6 ps at
FF, which broke that register's hold (-9.6 ps) and took its slew to 89.6 ps at TT (r37). So the tree stage
puts the repeater in (``flow/trunk.tcl``, far sinks), after the balance and ahead of every repair and of
routing: each register clock pin more than 100 um from its net's driver. In r34 the pins 75 to 93 um from
their drivers read at most 53.1 ps after routing. On r35's placed top the tree stage then ended as r35's
did (r39).

*Channel cells.* Three attempts, each recorded, missed the 55 repair buffers at the channels' mouths. The
fourth (r41) makes hard placement blockages over the channels' free row sites at the placement stage's
legalization, after global placement, leaving out the rows' fixed edge cells (``flow/channels.tcl``,
``flow/fence.tcl``), and takes them away just before the ECO's fill, since the filler placer keeps out of
them too (``flow/channel_fill.tcl``). It left the channels empty at placement, global route and routing,
with r40's slack to within a picosecond up to global route. The ECO's detailed route of the changed nets
then stopped with DRT-1231 on a scan-enable pin 130 um from any channel. That route now runs in sessions of
its own (``flow/eco_route.sh``), and an attempt that stops on such a pin gives that pin's net to the next
attempt to route too: a second route in the stopped session had kept the stopped attempt's partial wires
(2,070 violations). On r41's routed top the second attempt routed clean, and the final database holds no
cell in the channels (r42).

*Port budgets in the flow.* The SDC's port budgets count from the register nearest the mean clock arrival,
which is chosen as the SDC is read. The ECO and final stages read it ahead of the wires, on arrivals
without wire delay, and so took another register than sign-off does: ``tex_in[495]`` read +29.7 ps in the
ECO's view and +6.0 ps on the same wires with sign-off's register. Its two delay cells (``HB4xp67``,
266 ps at SS, for 57 ps of hold slack at FF) were therefore not made faster, and flat timing failed at SS
(r42: -8.0 ps). The top's ECO and final stages now read the SDC after the SPEF (``SDC_AHEAD_OF_WIRES`` in
``flow/flow.mk``). The tile keeps the old order while its databases are r32's: with the new order its ECO
gave another tile. The tree and global-route stages still read the SDC ahead of their estimates, so their
repairs of port paths count from another register; the ECO corrects that on the routed wires.

Flat timing counts the input budgets from the mean over every register, the tiles' included, which lay
13.5 ps after the mean over the top's own registers at SS in r44. The final stage therefore first treats
paths from inputs under a margin of 20 ps: their cells take the SLVT swaps, and a clock gate at the end of
such a path takes its next faster flavour, since the RVT ``ICGx2`` needs 81 ps of enable setup at SS. The
swaps stand only if setup and hold over the design keep their figures. On r44 one gate went to LVT, and
flat timing passed at SS (+5.3 ps). That gate's register group came 5.2 ps earlier, which took column 5's
tile-register offset over its 10 ps target (r44).
