Digby-RTU interface
===================

This is what is seen at the ports of ``rtu_top`` and ``rtu_tile`` and in the registers. Every port is sampled
and driven at the rising edge of its clock. The bit layouts of rays, hits, requests, tags, nodes and leaf
blocks are given in the plan (section Data formats), and the arithmetic that decides a hit in the plan
(section Numerics). A result at the hit port is checked bit for bit against the model's brute-force closest
hit over the whole scene (any of them where hits tie on both t and id), for every ray whose result the plan
specifies (section Numerics, Ray setup).

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 8 44

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - core reset, active low
   * - ``csr_clk``
     - in
     - 1
     -
     - west
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``csr_rst_n``
     - in
     - 1
     - ``csr_clk``
     - west
     - register port reset, active low
   * - ``ray_valid``
     - in
     - 1
     - ``clk``
     - west
     - a ray is offered
   * - ``ray_data``
     - in
     - 256
     - ``clk``
     - west
     - origin, direction, tmin and tmax
   * - ``ray_tag``
     - in
     - 16
     - ``clk``
     - west
     - returned as ``hit_tag``
   * - ``ray_ready``
     - out
     - 1
     - ``clk``
     - west
     - the block takes the offered ray at this edge
   * - ``hit_valid``
     - out
     - 1
     - ``clk``
     - west
     - a result is offered
   * - ``hit_data``
     - out
     - 128
     - ``clk``
     - west
     - t, triangle id, u and v
   * - ``hit_tag``
     - out
     - 16
     - ``clk``
     - west
     - the ray's tag
   * - ``hit_ready``
     - in
     - 1
     - ``clk``
     - west
     - the receiver takes the offered result at this edge
   * - ``tex_in``
     - in
     - 576
     - ``clk``
     - west
     - texture return bus, pass-through input
   * - ``tex_out``
     - out
     - 576
     - ``clk``
     - east
     - pass-through output
   * - ``l1_req_valid``
     - out
     - 1
     - ``clk``
     - east
     - a beat request is offered
   * - ``l1_req_data``
     - out
     - 64
     - ``clk``
     - east
     - beat address and tag
   * - ``l1_req_ready``
     - in
     - 1
     - ``clk``
     - east
     - the L1 takes the offered request at this edge
   * - ``l1_ret_valid``
     - in
     - 1
     - ``clk``
     - east
     - a returned beat is present
   * - ``l1_ret_data``
     - in
     - 256
     - ``clk``
     - east
     - the beat
   * - ``l1_ret_tag``
     - in
     - 16
     - ``clk``
     - east
     - the request's tag, unchanged
   * - ``csr_req``
     - in
     - 1
     - ``csr_clk``
     - west
     - register access request (four-phase)
   * - ``csr_write``
     - in
     - 1
     - ``csr_clk``
     - west
     - 1 for a write
   * - ``csr_addr``
     - in
     - 8
     - ``csr_clk``
     - west
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - ``csr_clk``
     - west
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``csr_clk``
     - west
     - register access acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``csr_clk``
     - west
     - read data, valid while ``csr_ack`` is high
   * - ``scan_enable``
     - in
     - 1
     -
     - west
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - west
     - scan chain outputs (tied to 0 in the RTL and connected by scan insertion)

Every output is driven from a register, except that ``ray_ready``, ``hit_valid`` and ``l1_req_valid`` may
pass one AND with the synchronized core reset after their register. Port timing budgets are given in the
plan (section Clocking).

Transfers
---------

The ray, hit and L1 request ports are valid/ready ports. A transfer takes place at an edge at which valid
and ready are both sampled high. Once valid is high, the data and tag hold and valid stays high until the
transfer. Ready may change at any time and does not wait for valid. The block follows this rule on its
outputs except in a core reset, which withdraws them (section Resets).

* Ray port. The block takes at most one ray every four cycles and at most two in any 18 cycles. A ray is
  invalid (see the plan, section Numerics) when a field is a NaN, when the origin, the direction or tmin holds
  an infinity, or when the direction is zero after the flush of subnormals. Such a ray is taken like any
  other, makes no fetch and returns a miss. A write to ``CTRL[0]`` performed at ``clk`` edge P acts on
  ``ray_ready`` from edge P + 2.
* Hit port. Every ray that is taken returns exactly one result, a hit or the miss encoding, with its tag.
  Results come back in any order. The scheduler must keep the tags of rays inside the block distinct, and
  results are matched to rays by tag alone.
* L1 request port. Each request reads one 32-byte beat. A node is read as two requests and a leaf block as
  three, and each request carries its own tag.
* L1 return port. The L1 presents at most one beat a cycle with ``l1_ret_valid``, and the block never
  refuses one. Every request that the L1 took gets exactly one return with the request's tag, in any order
  and after any delay. The L1 must not return, after ``rst_n`` rises, a beat for a request that it took
  before ``rst_n`` rose.
* Pass-through. ``tex_out`` sampled at edge k equals ``tex_in`` sampled at edge k − 2, in ``func`` and
  across every reset, because the two register stages have no reset and no logic between them. In ``shift``
  the two stages are scan cells of chains 12 to 14, and ``tex_out`` carries chain data.

The L1 data that the block reads must not change while rays are inside, because the block keeps no
coherence with it.

Registers
---------

Registers are 32 bits at byte addresses with ``csr_addr[1:0]`` = 0. They live in the ``clk`` domain and are
reset by ``rst_n``. A read of an unmapped address (including any address with ``csr_addr[1:0]`` nonzero)
returns 0. A write to a read-only or unmapped address is ignored and is still acknowledged. Bits not listed
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 14 60

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x52545501
     - identification
   * - 0x04
     - CTRL
     - RW
     - 0x00000001
     - [0] ray port enable, 0 holds ``ray_ready`` low from the second edge after the write
   * - 0x08
     - ROOT
     - RW
     - 0x00000000
     - [31:6] BVH root byte address, [5:0] read 0
   * - 0x0C
     - STATUS
     - RO
     - N_TILES << 8
     - [0] busy (a ray has been taken and its result not yet returned), [15:8] ``N_TILES``
   * - 0x10
     - RAYS
     - RO
     - 0
     - rays taken at the ray port, wrapping
   * - 0x14
     - HITS
     - RO
     - 0
     - results taken at the hit port, wrapping
   * - 0x18
     - BEATS
     - RO
     - 0
     - beats that reached the west end of the return bus, wrapping

A counter read returns the value held at the ``clk`` edge at which the read is performed, before any
increment at that edge. STATUS is read like the counters, before any transfer at the access edge. BEATS
counts a beat when it reaches the west end of the return bus, a few cycles after ``l1_ret_valid``, so a read
can miss beats that are still on the bus. ``csr_addr`` is decoded on all
eight bits.

Register handshake
~~~~~~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``csr_clk``.

#. The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and only
   while ``csr_ack`` is low.
#. The block passes the request into the ``clk`` domain and performs the access at one ``clk`` edge. A write
   takes effect at that edge. The block then raises ``csr_ack`` with ``csr_rdata`` valid.
#. The requester drops ``csr_req``.
#. The block drops ``csr_ack``. The requester may raise the next request once it has sampled ``csr_ack``
   low.

The inputs stay stable from the rise of ``csr_req`` until ``csr_ack`` is sampled high. ``csr_rdata`` is
valid while ``csr_ack`` is high after a read, and its value after a write is not specified. An access takes a few ``csr_clk`` cycles (two
synchronizers and the access edge). With both clocks at their specified periods and the core ready, a
request that is taken at ``csr_clk`` edge K (the first edge that samples ``csr_req`` high) is performed at
the third ``clk`` edge after edge K, and ``csr_ack`` is sampled high at edge K + 4. That count assumes each
synchronizer flop settles at the edge that samples its input, as in RTL simulation. In silicon each
crossing can take one edge more, so a requester waits for ``csr_ack`` and does not count edges.

Outside resets the handshake works at any ratio of the two clocks. The edge counts and minimum reset lengths
hold at the periods of the clock table. ``csr_clk`` may stop between accesses while ``csr_rst_n`` is high.

Resets
------

Both resets are active low and synchronous, and both clocks must run while either is held. At power-on both
resets must be applied together, which clears every control register from any start state.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 64 ``clk`` cycles
     - every tile, the spine, the registers and the ``clk`` side of the register port
   * - ``csr_rst_n``
     - 8 ``csr_clk`` cycles
     - the ``csr_clk`` side of the register port

The lengths are set by what each reset must clear. For ``rst_n`` that is the synchronizer (two edges), the
reset register of every tile column (``N_TILES``/2, at most eight), the tile's pin register (one), and one
register access
crossing, since a ``csr_clk`` period is 4.5 ``clk`` cycles and the done signal takes two
``csr_clk`` edges to cross. That is about 20 edges, and 64 leaves a wide margin. For ``csr_rst_n`` it is the
synchronizer (two edges), the request falling through the ``clk`` side, and the done signal falling back
(two edges), which is six edges, and 8 leaves two spare.

Core reset
~~~~~~~~~~

Edges are counted in ``clk`` from edge 1, the first edge that samples ``rst_n`` low. Edge R is the first edge
that samples it high again. A port is low from edge n when the environment samples it low at edge n and at
every later edge until the stated end.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - behaviour
   * - ``ray_ready``
     - low from edge 3 through edge R + C + 8, and high at edge R + C + 9 when ``CTRL[0]`` is 1, where C =
       ``N_TILES``/2 (R + 15, R + 16 and R + 17 for 12, 14 and 16 tiles)
   * - ``hit_valid``
     - low from edge 3 until a ray taken after the reset has its result
   * - ``l1_req_valid``
     - low from edge 3 until a ray taken after the reset makes a request, even if a request was offered and
       not yet taken
   * - ``l1_ret_valid``
     - a beat sampled at edge 3 or later while the core is in reset is dropped
   * - ``csr_ack``
     - an access performed at or before edge 2 is acknowledged as usual, and any later access waits until
       edge R + C + 8 (below)
   * - ``tex_out``
     - unaffected

A core reset drops every ray inside the block without a result. Until edge 3 the outputs follow the transfer
rule, so a result or request offered at edge 1 or 2 is held or transferred, and such a transfer is part of
the traffic that the reset discards. ``ray_ready`` rises only
once every tile and the spine have left reset. The farthest tile column runs from edge R + C + 3 (two edges
of synchronizer, C column registers and the tile's pin register). The release counter counts C + 6 edges
from edge R + 2, the first at which the synchronized reset is high, so the core is ready from edge
R + C + 8. The ray port register adds one edge, which gives R + C + 9, six edges after the farthest tile
runs.

The register port waits for the core. The ``clk`` side performs no access from edge 3 until it is ready
again, and an access that is pending or arrives in that time is performed at edge R + C + 8, against the
reset values, and acknowledged after it. A read then returns the reset value. An access that was performed
at or before edge 2 is still acknowledged, and its write is then cleared by the reset.

Register port reset
~~~~~~~~~~~~~~~~~~~

Edges are counted in ``csr_clk`` from edge C1, the first that samples ``csr_rst_n`` low, and edge CR is the
first that samples it high again. ``csr_ack`` is low from edge C4 until the next access. ``csr_req`` is not
passed on from edge C3, and it is taken again from edge CR + 2. A request that is raised in the first cycle
after the reset ends is therefore held by the requester and taken at edge CR + 2. A ``csr_rst_n`` alone
changes no register and leaves the core running, with rays, hits and fetches going on as before.

Which writes land
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - write
     - outcome
   * - ``rst_n`` alone
     - performed at or before edge 2
     - acknowledged, and the value is cleared to the reset value by the reset
   * - ``rst_n`` alone
     - pending at edge 3 or raised during the reset
     - performed at edge R + C + 8, lands, then acknowledged
   * - ``rst_n`` alone
     - raised after edge R + C + 8
     - lands as usual
   * - ``csr_rst_n`` alone
     - already performed in the ``clk`` domain
     - lands and stays, and its acknowledge may be lost
   * - ``csr_rst_n`` alone
     - not yet performed when the request is cut at edge C3
     - does not land
   * - both together
     - dropped at the register port reset
     - does not land or is cleared
   * - both together
     - requested at edge CR + 2 or later
     - performed at the later of ``clk`` edge R + C + 8 and the third ``clk`` edge after the ``csr_clk`` edge
       that takes it, lands and is acknowledged

A write lands whole or not at all. Since the requester cannot tell which applies to a write interrupted by
``csr_rst_n``, it repeats that write after the reset.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives, for every port, the first edge at which a transfer can take place after each reset, so
that a testbench can check it exactly. ``clk`` edges are counted as under Core reset and ``csr_clk`` edges as
under Register port reset, and C = ``N_TILES``/2. A is the edge at which the first ray after the core reset
is taken. A result or request is presented at edge n when its valid is first sampled high at edge n. Both
resets together means that both are held at the same time, each for at least its minimum length, and
released in either order. The register port's edges assume the clocks and synchronizers of the register
handshake above.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - port
     - ``rst_n`` alone
     - ``csr_rst_n`` alone
     - both together
   * - ray (``ray_valid``, ``ray_ready``)
     - ``ray_ready`` is first high at edge R + C + 9 when ``CTRL[0]`` is 1, so A is R + C + 9 at the
       earliest (R + 15 for 12 tiles)
     - not affected
     - as for ``rst_n`` alone
   * - hit (``hit_valid``, ``hit_ready``)
     - the first result is presented at edge A + 22 when the ray taken at A is invalid, so at
       R + C + 31 at the earliest. A valid ray's result follows its fetches.
     - not affected
     - as for ``rst_n`` alone
   * - L1 request (``l1_req_valid``, ``l1_req_ready``)
     - the first request is presented at edge A + C + 23 when the ray taken at A is valid (tile 0's first
       request for the root node), so at R + 2C + 32 at the earliest. An invalid ray makes none.
     - not affected
     - as for ``rst_n`` alone
   * - L1 return (``l1_ret_valid``)
     - a beat sampled at edge R + C + 2 or later reaches its tile after the tile runs. The first beat
       that the L1 may return answers the first request and is sampled at the edge after that request's
       transfer at the earliest, R + 2C + 33.
     - not affected
     - as for ``rst_n`` alone
   * - register port (``csr_req``, ``csr_ack``)
     - ``csr_req`` is taken as usual. An access pending at edge 3 or raised later is performed at the
       later of ``clk`` edge R + C + 8 and the third ``clk`` edge after the ``csr_clk`` edge that takes
       it, and ``csr_ack`` is first sampled high at the fourth ``csr_clk`` edge after the access.
     - ``csr_req`` is first taken at edge CR + 2 and performed at the third ``clk`` edge after it, and
       ``csr_ack`` is first sampled high at edge CR + 6.
     - ``csr_req`` is first taken at edge CR + 2 and performed at the later of ``clk`` edge R + C + 8 and
       the third ``clk`` edge after edge CR + 2, and ``csr_ack`` is first sampled high at the fourth
       ``csr_clk`` edge after the access.

Every unit behind a port runs by the edge of the port's first transfer. The setup, the dispatch register,
the registers and the L1 input register run from edge R + 2. The fetch merge and hit merge of column c run
from edge R + c + 3, as do the dispatch and return stages that serve columns c and c + 1 (c even), and the
tiles of column c run from edge R + c + 4.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - returns for one slot in any order
     - Each beat lands by its tag (slot, kind, beat and leaf buffer) in the place reserved for it when the
       request was issued. A node or leaf is complete when all its beats have landed, whatever their order
       and however they interleave with other slots' beats. Between slots the order is free.
   * - a leaf hit and a node's children for one slot in one cycle
     - The closest-hit update happens first. Each child that would be pushed is compared with the extent as
       updated in that cycle, and a child whose widened entry is beyond it is not pushed.
   * - two results for one slot in one cycle
     - Cannot happen. The leaf path delivers at most one triangle result a cycle, and a slot has at most one
       leaf in flight.
   * - equal t for one ray
     - The hit with the smaller triangle id is kept, whatever the order in which the hits arrive. Of hits with
       equal t and equal id, the first to arrive is kept, and the order is free.
   * - several slots' nodes ready for the node tester in one cycle
     - One starts and the others wait for the tester. The order is free, and the wait is not counted as
       latency.
   * - two leaves ready for the leaf path in one cycle
     - One starts and the other waits. The order is free.
   * - requests of several tiles in one cycle
     - Each merge on the spine serves its two tiles and the stage from the west in a weighted round robin.
       The stage from the west of column c carries 2c tiles and may win up to 2c times in a row, so every
       tile gets an equal share of the L1 request port and no tile waits forever. The order between
       requests at ``l1_req`` is free.
   * - a write to ROOT in mid-traffic
     - Each ray takes the ROOT value held at the edge at which the ray port takes it, and keeps it for every
       restart. A ray taken after ``csr_ack`` of the write has risen uses the new root, a ray taken before
       ``csr_req`` rose uses the old one, and a ray taken in between may use either.
   * - a write of 0 to ``CTRL[0]`` while a ray is offered
     - No ray is taken after ``csr_ack`` of the write has risen. A ray taken before that completes as usual.
   * - a register access across each reset
     - As stated under Resets. An access during a core reset waits until edge R + C + 8, and an access cut
       by a ``csr_rst_n`` is repeated by the requester.
   * - a counter read in the cycle of an increment
     - The value before the increment is returned.
   * - two results ready in one cycle at the hit collector
     - Both are returned, one after the other. The order is free, and results are matched by tag.
   * - an L1 beat during a core reset
     - Dropped from edge 3. The L1 returns nothing after ``rst_n`` rises for a request taken before it rose.

Tile ports
----------

All tile pins lie on the long edge that faces the spine. Every input and output is registered at the pin,
and every port is on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset from the tile's column register
   * - ``scan_enable``
     - in
     - 1
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains (``scan_out`` tied to 0 in the RTL and connected by scan insertion)
   * - ``ray_in_valid``
     - in
     - 1
     - one-cycle pulse, a ray for this tile, sent only while the top holds a slot credit for the tile
   * - ``ray_in_data``
     - in
     - 378
     - the ray after setup (below)
   * - ``slot_free``
     - out
     - 1
     - one-cycle pulse for each slot freed, returning a slot credit
   * - ``req_valid``
     - out
     - 1
     - one-cycle pulse for each request, sent only while the tile holds a request credit
   * - ``req_data``
     - out
     - 64
     - as ``l1_req_data``, with tag [15:12] = 0
   * - ``req_credit``
     - in
     - 1
     - one-cycle pulse, one request credit back
   * - ``ret_valid``
     - in
     - 1
     - one beat for this tile
   * - ``ret_data``
     - in
     - 256
     - the beat
   * - ``ret_tag``
     - in
     - 12
     - tag [11:0] of the request
   * - ``hit_out_valid``
     - out
     - 1
     - level, a finished ray's result is presented
   * - ``hit_out_data``
     - out
     - 128
     - result in the format of ``hit_data``
   * - ``hit_out_tag``
     - out
     - 16
     - the ray's tag
   * - ``hit_out_ack``
     - in
     - 1
     - one-cycle pulse, the presented result was taken

.. list-table:: ``ray_in_data`` (378 bits)
   :header-rows: 1

   * - bits
     - field
   * - [95:0]
     - origin x, y, z (FP32, flushed)
   * - [191:96]
     - inv_d x, y, z (rcp of each direction component)
   * - [223:192]
     - Sx
   * - [255:224]
     - Sy
   * - [287:256]
     - tmin
   * - [319:288]
     - tmax
   * - [351:320]
     - root byte address
   * - [367:352]
     - ray tag
   * - [369:368], [371:370], [373:372]
     - kx, ky, kz
   * - [376:374]
     - zero flags x, y, z
   * - [377]
     - invalid (the slot returns a miss at once and makes no fetch)

Sz is inv_d[kz]. For an invalid ray only the tag and bit 377 are defined.

Tile transfers
~~~~~~~~~~~~~~

* Slot credits. After reset the top holds four slot credits for each tile. A ``ray_in_valid`` pulse uses one
  and a ``slot_free`` pulse returns one. A slot is freed once its result has been acknowledged.
* Request credits. After reset the tile holds two request credits. Each ``req_valid`` pulse uses one and
  each ``req_credit`` pulse returns one. The tile issues at most one request a cycle and has the landing
  place of every request reserved before it issues it.
* Returns. The top delivers at most one beat a cycle to a tile, and the tile never refuses one.
* Results. ``hit_out_valid`` is held with its data and tag until the top acknowledges. If the ack pulse is
  sampled at edge e, ``hit_out_valid`` is low at edge e + 2 and stays low at least until edge e + 3 before the
  next result is presented. The top sends exactly one ack for each result and takes no new result from the
  tile until it has sampled ``hit_out_valid`` low. When several slots have finished, the order in which
  they are presented is free.

Tile latency
~~~~~~~~~~~~

Both bounds count from the later of the cycle in which the last beat of the node or leaf is at the ``ret_``
inputs and the first cycle in which the tester is free to start it, and hold with request credits
available. For a leaf child the node bound holds where, 15 cycles after that later cycle, its slot has no
earlier leaf in flight and a leaf buffer is free. The stage tables are in the plan (section Pipelines). The
node figure is measured by every run of the tile testbench, and the triangle figure by its ``latency``
runs.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - path
     - result
     - measured
     - bound
   * - node
     - ``req_valid`` of the first beat of the node's nearest hit child
     - 15 where that child is a node, 16 where it is a leaf
     - 16
   * - triangle
     - closest-hit update of the leaf's first triangle, seen at ``hit_out_`` when it ends the ray, with
       ``hit_out_valid`` 1 cycle after the update
     - 33 (the ``latency`` run fails on it)
     - 32

Later triangles of a leaf follow at eight cycles each. The tile starts one node test every four cycles and
one triangle test every eight.

Tile reset
~~~~~~~~~~

The tile registers ``rst_n`` at its pin. From the second edge after it first samples ``rst_n`` low, the tile
holds ``req_valid``, ``slot_free`` and ``hit_out_valid`` low and ignores ``ray_in_valid``, ``req_credit``,
``ret_valid`` and ``hit_out_ack``. Its logic runs again from the edge after the one at which it first samples
``rst_n`` high, with every slot free and two request credits, and the top's own slot credits for the tile
return to four.
