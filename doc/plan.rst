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
     - one request a cycle
     -
   * - node tester
     - base unit, per-node fixed-point plane distances, child intervals and tests, ranks, decide
     - one node every 4 cycles
     - 14 cycles (bound 16)
   * - leaf path
     - offset conversion and decompression, shear of the triangle's three vertices, exact edge functions,
       tie rule, det, T, reciprocal, t, u and v
     - one triangle every 8 cycles
     - 32 cycles at the tile's ports (bound 32)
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
read from the RTL, and the figures are measured by the tile testbench's ``latency`` run.

Node path
~~~~~~~~~

A node result is the tile's request for the first beat of the node's nearest hit child, with a request
credit available. The run measures 14 cycles pin to pin (``bench_node_latency_cycles=14``, bound 16).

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
     - pin register to the landing buffer write, tester start decision, operands of axis x registered
       (beat 0 is taken from the return register when it is the last beat)
   * - 2 to 6
     - node tester
     - base unit, one axis a cycle (align, add with leading-zero count, normalize and node scale, partial
       products, product)
   * - 7
     - node tester
     - shift stage for axis x
   * - 8
     - node tester
     - multiply-add for axis x
   * - 9, 10, 11
     - node tester
     - fold of axes x, y and z into the child intervals
   * - 12
     - node tester
     - hit tests, ranks, conversion of the entries
   * - 13
     - node tester, ray table
     - decide with the same-cycle filter, into the request register
   * - 14
     - fetch
     - ``req_valid`` at the pin

Beat 0 may arrive first or last, and the count is the same in both cases because the last beat is taken
from the return register.

The node tester works in a fixed point of its own for each node. A common scale E is found from the
exponent bounds of the node, and every plane distance is a 28-bit fixed-point value with its LSB at
2^(E-26). The widening is 2^(E-15), which is 2 to 8 times the margin w of the definition (section Node
test) and covers every truncation error of the fixed point. A zero-flagged axis goes through the same path
with 1/d = 1.0 and a scale of its own. Entries are stored and compared as BF16 (the upper half of FP32),
rounded down, and a negative entry is stored as -inf, so every compare against the extent is conservative.

Triangle path
~~~~~~~~~~~~~

A triangle result is the closest-hit update of the leaf's first triangle. The run measures 32 cycles at the
tile's ports (``bench_triangle_latency_cycles=32``, bound 32). The pin register and the landing buffer take
2 cycles, and the leaf path delivers its result 31 cycles after ``start_valid``. When the update ends the
ray, ``hit_out_valid`` rises 1 cycle after it.

A block's first triangle launches in the cycle after the start handshake, as every later triangle of the
block does. Every launch then reads its vertex picks and axes from registers. In the placed tile of run r04
the path from the ready flag through the vertex multiplexers into the offset converters was 326 ps short
when the first launch shared the handshake's cycle. The extra cycle uses the last cycle of margin to the
bound, and the workload rate moved from 0.6136 to 0.6142 triangle tests a cycle.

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
exact zero sum is +0 and every NaN result is 0x7FC00000. The operations are fadd, fsub, fmul and rcp(x), the
correctly rounded 1/x, with rcp(±0) = ±inf and rcp(±inf) = ±0.

Ray setup
~~~~~~~~~

Setup flushes every input field. kz is the index of the largest \|d\|, with ties going to the higher index
(z before y before x). kx = (kz + 1) mod 3 and ky = (kx + 1) mod 3, and kx and ky are swapped if d[kz] is
negative. inv_a = rcp(d_a) for each axis, Sz = inv_kz, Sx = fmul(d[kx], Sz) and Sy = fmul(d[ky], Sz). The zero
flag of axis a is set when d_a is zero after the flush.

A ray is invalid when any field is a NaN, when the origin, the direction or tmin holds an infinity, or when
the direction is all zero after the flush. An invalid ray makes no fetch and returns a miss. tmax = +inf is
a valid unbounded extent. A ray whose tmax is below its tmin or is -inf is valid and returns a miss.

Results are not specified for rays whose computations leave the finite range, namely a nonzero direction
component whose reciprocal flushes to zero (\|d_a\| of 2^126 or more) or a sheared vertex that overflows. The
model flags such rays and scenes, and no test uses them.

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
id, so the result does not depend on the order of traversal. A slot that ends with best_id = 0xFFFFFFFF
returns the miss encoding.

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

The sum is below 25u × M. The widening of 256u × M covers it about ten times, and it still culls every box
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
children is finished, is marked last = 1 and leads to another empty-stack step. This is the restart trail of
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
(0, −3, 3), with tmax = 45 for every fifth ray and +inf for the others.

The return port carries one beat a cycle and binds first. A node costs two beats and a leaf three, so with n
nodes per leaf and m tests per leaf a test costs b = (2n + 3)/m beats, and 0.5 tests a cycle needs 0.5 × b
beats a cycle. The port allows at most b = 2. We keep b at or below about 1.6, so that the port runs at 80% or
less and the start and the tail of the run fit in the margin. Above that, the builder's leaf fill is raised
first. The model's report for the scene (tests/cases/workload/report.txt, written by ``make cases``) gives
1.45 beats a test with 3.3 nodes per leaf and 6.6 tests per leaf, so the port is busy 73% of the time at the
required rate and limits the rate to about 0.69.

The round trip of a fetch decides how many requests must be in flight. From ``req_valid`` at a tile's output
to ``l1_req_valid`` at the east edge the request passes at most four registers (three merges and the output
register), and from ``l1_ret_valid`` to the ``ret_`` inputs of the farthest tile the beat passes three (the
input register and two broadcast stages). With the L1's 24 cycles the round trip is at most 31 cycles, and a
node costs about 31 + 1 + 14 = 46 cycles of its slot's time from request to the next request.

The landing buffers must hold every beat that is in flight.

* Node buffers. A node buffer is reserved when the request is issued and freed when the node tester has
  read the children, so it is held for about 31 + 1 + 12 = 44 cycles. With one
  buffer per slot, a slot never waits for a buffer, and the tile can keep four nodes in flight. The array then
  has room for 48 × 2 / 44 = 2.2 beats a cycle of node traffic, well above the port. With one pooled buffer
  per tile, as first planned, a tile had one node in flight, the array at most 12 × 2 / 44 = 0.55 beats a
  cycle of nodes, and this scene needs about 2 × 3.3 / 6.6 = 1.0 node beats a test, so the rate would stop
  near 0.55 before any queueing. A slot waiting for the pooled buffer also missed the node bound (design
  review S3).
* Leaf buffers. A leaf buffer is held from the request through the landing (about 33 cycles) until the leaf
  path has read the vertices of the leaf's last triangle, 6 cycles after that triangle starts, because every
  triangle shears its own vertices. A leaf of 6.6 triangles holds its buffer for about 33 + 8 × 5.6 + 7 = 85
  cycles plus any wait for the leaf path. Two per tile give room for 24 / 85 = 0.28 leaves a cycle. The
  required rate needs 0.5 / 6.6 = 0.08 leaves a cycle.
* Request credits. A tile holds two credits, and a credit comes back two to four cycles after its request
  leaves the tile, so a tile can issue about one request a cycle.

The testers are far from their limits on this scene. Per tile, the node tester runs 243 nodes at four cycles
(about 1,000 cycles) and the triangle tester 488 tests at eight cycles (about 3,900 cycles), against a run of
at least 11,700 cycles at the required rate. Each merge is a weighted round robin, in which the stage from
the west of column c carries 2c tiles and may win up to 2c times in a row, so every tile gets an equal
share of the request port when it is full. Dispatch sends new rays to tiles with free slots.

The top testbench's ``workload`` run measures 0.614 triangle tests a cycle (bound 0.5) over
``bench_cycles`` = 9,881. The RTL tests more triangles than the model (6,644 against 5,851), because a pop
compares its entry against an extent that a leaf still in flight has not yet shortened.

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

Clocking
--------

Tile
~~~~

The tile's tree is built by OpenROAD's tree builder from the clock pin at the middle of the spine edge, with
BUFx4 to BUFx12 buffers and the clock wires estimated on M5 (``flow/cts.tcl``). The tile has 96 clock gates.
The builder balances the gates against each other at their clock pins and not at the registers below them,
so the mean arrivals of the gates' register groups lay 256 to 339 ps apart in run r05. A script of our own
(``flow/gate_balance.tcl``) then puts delay buffers ahead of each early group's gate until every group lies
within about 18 ps of the latest. That brought the mean insertion delay to about 400 ps at SS, which the
top's trunk allows for.

Top
~~~

``clk`` enters the west edge at the spine's centre line. The tiles leave the tree builder's clock net, which
is built for the top's own registers alone and balanced group by group as in the tile. A script
(``flow/trunk.tcl``) then lays a repeated trunk from the port to a hub at the middle of the die, and a
fishbone with one arm buffer in each half and one tap per tile column on the spine's centre line. Each tile's
clock pin is at the middle of its spine edge, so the north and south tiles of a column share their tap. The
register tree hangs from the hub through its own feed buffer. The script reads the tile's insertion delay from
the tile's timing-view session (``rtu_tile_latency_slow.txt``) and puts delay buffers ahead of the earlier
branch at the hub, and ahead of each early tap, until the tiles' registers and the top's meet within one
small stage. Flat timing across the hierarchy is the check. ``csr_clk`` has a tree of its own from the
builder.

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
mean. The registers on port paths must lie within the window that sign-off allows around the mean, so we take
their clock from a branch near their edge (the trunk near the entry for the west edge and the east end of the
fishbone for the east edge) and balance that branch to the mean. The second review found that ``tex_out``
needed about 510 ps against 467 ps with its register at two thirds of the width, once the insertion delay was
counted (S4). With the register at the edge the wire term falls from several hundred picoseconds to about 40.

Inside the tile, every port is registered at the pin, and the tile's constraints leave 65% of the period to
the top, so a tile port has 0.35 × 1,111 − 33 = 356 ps inside the tile.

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
