Interface
=========

The partition search engine receives the rate-distortion candidates of one
64x64 superblock from mode decision, forms their costs, merges the coding
tree bottom-up and returns the winning partition tree with the mode records
of its leaf blocks. Everything seen at the ports and registers is defined
here, including the outcome wherever two requests meet on one address or
resource. The top module is ``pse``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     - 
     - core reset, active low, asynchronous assertion
   * - ``cfg_clk``
     - in
     - 1
     - 
     - register port clock, 4 ns, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - 
     - register port reset, active low, asynchronous assertion
   * - ``cand_valid``
     - in
     - 1
     - core_clk
     - candidate beat offered
   * - ``cand_ready``
     - out
     - 1
     - core_clk
     - candidate beat accepted when both are high
   * - ``cand_header``
     - in
     - 1
     - core_clk
     - the beat is a superblock header
   * - ``cand_data``
     - in
     - 480
     - core_clk
     - header or four candidate records
   * - ``dec_valid``
     - out
     - 1
     - core_clk
     - decision item offered
   * - ``dec_ready``
     - in
     - 1
     - core_clk
     - decision item taken when both are high
   * - ``dec_data``
     - out
     - 160
     - core_clk
     - decision item
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - register request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - register acknowledge, four-phase
   * - ``reg_we``
     - in
     - 1
     - cfg_clk
     - write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - cfg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode: reset synchronisers bypassed
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - scan chain outputs, chain 15 holds the cfg_clk domain

In functional mode ``scan_mode`` and ``scan_en`` are held low.

Both handshakes on ``core_clk`` are the usual valid/ready pair. A beat or
item is transferred at a rising edge where valid and ready are both high.
The sender holds valid and data stable until the transfer or until
``core_rst_n`` falls. ``cand_ready`` and ``dec_valid`` depend only on
registers, never on the same cycle's inputs.

Superblock stream
-----------------

A superblock is sent as one header beat followed by 213 record beats.
``cand_header`` is high on the header beat and low on record beats.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``cand_data``
     - Field
   * - 15:0
     - lambda, unsigned
   * - 16+2k+1 : 16+2k
     - partition context of node k, k = 0 to 84
   * - 479:186
     - reserved, ignored

Record beat
~~~~~~~~~~~

Record slot j (j = 0 to 3) of beat b lies at ``cand_data[120j+119:120j]`` and
carries record index ``i = 4b + j``.

.. list-table::
   :header-rows: 1

   * - Bits of the slot
     - Field
   * - 9:0
     - shape code, equal to the record index i
   * - 37:10
     - D, distortion (SSE), 28 bits unsigned
   * - 55:38
     - R, rate in 1/512-bit units, 18 bits unsigned
   * - 119:56
     - mode record, 64 bits, returned unchanged with the leaf block

There are 849 records (indices 0 to 848). Beat 212 carries record 848 in slot
0. Its slots 1 to 3 are unused and carry shape code 1023.

Nodes and record order
~~~~~~~~~~~~~~~~~~~~~~

The 85 nodes of the quad tree are numbered in arrival order.

.. list-table::
   :header-rows: 1

   * - Nodes
     - Size
     - Size code s
     - Children
   * - 0 to 63
     - 8x8, in Z order
     - 3
     - none
   * - 64 to 79
     - 16x16, node 64+m in Z order
     - 2
     - 8x8 nodes 4m to 4m+3
   * - 80 to 83
     - 32x32, node 80+q
     - 1
     - nodes 64+4q to 64+4q+3
   * - 84
     - 64x64
     - 0
     - nodes 80 to 83

In Z order the four children of a node are top-left (child 0), top-right
(child 1), bottom-left (child 2) and bottom-right (child 3). The 8x8 node n
lies at x = {n[4], n[2], n[0]} and y = {n[5], n[3], n[1]} in units of
8 pixels.

An 8x8 node n owns records 9n to 9n+8 and a larger node k (k = 64 to 84) owns
records 576 + 13(k-64) to 576 + 13(k-64) + 12. The shape number t is the
record's offset inside its node.

.. list-table::
   :header-rows: 1

   * - t
     - 8x8 node
     - 16x16, 32x32 and 64x64 nodes
   * - 0
     - 8x8 block (NONE)
     - square block (NONE)
   * - 1, 2
     - top and bottom 8x4
     - top and bottom horizontal halves
   * - 3, 4
     - left and right 4x8
     - left and right vertical halves
   * - 5 to 8
     - 4x4 blocks in Z order
     - horizontal quarter strips, top to bottom
   * - 9 to 12
     - 
     - vertical quarter strips, left to right

Framing
~~~~~~~

The engine expects a header, then 213 record beats, then a header again.

* A record beat that arrives where a header is expected is accepted, dropped
  and counted in the status register. Its shape codes are not checked.
* A header beat is always accepted into a holding register when ``cand_ready``
  is high. It is admitted, and its superblock starts, within four ``core_clk``
  cycles after the admission rule below holds. ``cand_ready`` stays low while
  a header is held and not yet admitted.
* A header that arrives before the 213th record beat of a superblock aborts
  that superblock. The sticky framing error bit is set, its resources are
  freed, it emits no decision item, and the new header is then held and
  admitted under the normal rule.
* A record whose shape code differs from the expected code (the record index,
  or 1023 for an unused slot) sets the sticky shape error bit. The record is
  still used at the position given by its index.

A header is admitted when all of these hold:

* at most one superblock is in flight, so the superblock two before it has
  finished its decision items (a superblock is in flight from admission until
  its last decision item is transferred, and an aborted superblock leaves at
  its abort);
* no register write to the table or the masks is held or being synchronised;
* no node of an aborted superblock is still in a merge lane.

Record beats of an admitted superblock are accepted whenever ``cand_ready`` is
high. Between headers ``cand_ready`` is high unless the block is in reset.

Cost rules
----------

All values are unsigned integers. ``>>`` is a right shift with the bits
shifted out discarded.

Record cost
  ``c = D + ((R x lambda + 256) >> 9)``. It is below 2^29, so it never
  saturates.

Symbol cost
  The table holds the rate ``rate[s][ctx][p]`` (12 bits, 1/512-bit units) of
  partition p for size code s and context ctx. The symbol cost is
  ``S(s, ctx, p) = (rate[s][ctx][p] x lambda + 256) >> 9`` with the
  superblock's lambda.

Saturation
  Every partition sum below is formed at full precision and then clamped to
  2^32 - 1.

Partitions are numbered as in AV1.

.. list-table::
   :header-rows: 1

   * - p
     - Partition
     - Sum for 16x16, 32x32 and 64x64 nodes
   * - 0
     - NONE
     - c0 + S0
   * - 1
     - HORZ
     - c1 + c2 + S1
   * - 2
     - VERT
     - c3 + c4 + S2
   * - 3
     - SPLIT
     - b0 + b1 + b2 + b3 + S3
   * - 4
     - HORZ_A
     - (b0 - N0) + (b1 - N1) + c2 + S4
   * - 5
     - HORZ_B
     - c1 + (b2 - N2) + (b3 - N3) + S5
   * - 6
     - VERT_A
     - (b0 - N0) + (b2 - N2) + c4 + S6
   * - 7
     - VERT_B
     - c3 + (b1 - N1) + (b3 - N3) + S7
   * - 8
     - HORZ_4
     - c5 + c6 + c7 + c8 + S8
   * - 9
     - VERT_4
     - c9 + c10 + c11 + c12 + S9

Here ct is the cost of the node's record with shape number t, Sp is
``S(s, ctx, p)`` with the node's own size code and context, bk is the best
cost of child k, and Nk is the child's NONE symbol cost
``S(s+1, ctx_k, 0)`` with the child's context. An A/B partition codes its
quarter squares as single blocks without a partition symbol, and
``bk - Nk`` is then exactly the child's NONE record cost. A negative full
sum can only occur for an ineligible partition and is clamped to 0.

An 8x8 node has partitions 0 to 3 only: NONE = c0 + S0, HORZ = c1 + c2 + S1,
VERT = c3 + c4 + S2 and SPLIT = c5 + c6 + c7 + c8 + S3 (the four 4x4 blocks,
which carry no symbol of their own).

Choice of partition
~~~~~~~~~~~~~~~~~~~

Partition p is eligible at a node when

* bit p of the enable mask for the node's size is set,
* the node's size allows it (8x8 nodes: p at most 3), and
* for HORZ_A, HORZ_B, VERT_A and VERT_B, every child square it uses chose
  NONE (HORZ_A: children 0 and 1, HORZ_B: 2 and 3, VERT_A: 0 and 2,
  VERT_B: 1 and 3).

The node takes the eligible partition with the lowest sum. Ties go to the
lower partition number. When no partition is eligible, the node takes NONE
with the sum c0 + S0. The node's best cost is the sum of the partition it
took.

An A/B partition is judged with the children's NONE costs only when all of
its children chose NONE. When such a child chose another partition, the A/B
partition is not eligible even if its NONE cost would have won.

Decision items
--------------

Once the 64x64 node is decided, the tree is walked depth first from node 84
and one item is emitted per block, in the order a decoder reads them.
Visiting a node emits its partition item and then its blocks in order:

.. list-table::
   :header-rows: 1

   * - Partition
     - Blocks in order
   * - NONE
     - record t=0
   * - HORZ
     - records t=1, t=2
   * - VERT
     - records t=3, t=4
   * - SPLIT, 8x8 node
     - records t=5, 6, 7, 8
   * - SPLIT, larger node
     - visit children 0, 1, 2, 3
   * - HORZ_A
     - child 0 as a leaf, child 1 as a leaf, record t=2
   * - HORZ_B
     - record t=1, child 2 as a leaf, child 3 as a leaf
   * - VERT_A
     - child 0 as a leaf, child 2 as a leaf, record t=4
   * - VERT_B
     - record t=3, child 1 as a leaf, child 3 as a leaf
   * - HORZ_4
     - records t=5, 6, 7, 8
   * - VERT_4
     - records t=9, 10, 11, 12

A child as a leaf is its NONE record (t=0 of the child node), emitted as a
leaf item with no partition item of its own. A superblock yields at least 2
items (node 84 NONE) and at most 341 (every node split down to 4x4: 85
partition items and 256 leaf items).

.. list-table::
   :header-rows: 1

   * - Bits of ``dec_data``
     - Partition item
     - Leaf item
   * - 63:0
     - 0
     - mode record of the leaf's record
   * - 73:64
     - 0
     - record index
   * - 80:74
     - node number
     - number of the node that owns the record
   * - 84:81
     - partition p
     - 0
   * - 85
     - 0
     - 1
   * - 86
     - first item of the superblock
     - first item of the superblock
   * - 87
     - last item of the superblock
     - last item of the superblock
   * - 159:88
     - 0
     - 0

Superblocks leave in the order their headers were admitted.

Register port
-------------

The register port runs on ``cfg_clk`` with a four-phase handshake. The
requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, the engine raises ``reg_ack`` when the access is done (with
``reg_rdata`` valid for a read), the requester lowers ``reg_req``, and the
engine lowers ``reg_ack``. The requester raises ``reg_req`` again only after
``reg_ack`` is low. Address, write enable and write data may change only while
``reg_req`` is low.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000 to 0x09F
     - RATE
     - read, held write
     - none
     - bits 11:0 rate[s][ctx][p] at address 40s + 10ctx + p
   * - 0x100 to 0x103
     - MASK
     - read, held write
     - 0x3FF
     - bits 9:0 enable mask for size code s at 0x100 + s (64x64, 32x32,
       16x16, 8x8); bits 9:4 of the 8x8 mask are stored and unused
   * - 0x200
     - STATUS
     - read
     - 0
     - see below
   * - 0x201
     - CLEAR
     - write
     - 
     - any write clears the sticky bits, with the decision stall of release
       1.3, the dropped-beat count and the count of completed superblocks
       (release 1.1); reads as 0
   * - others
     - 
     - 
     - 
     - read as 0, writes ignored

Unused bits read as 0. With a write, ``reg_rdata`` returns the addressed
register's value from before the write. An error event or a decision stall
in the same cycle as a CLEAR write is kept, and so is a superblock completed
in that cycle, so the count of completed superblocks then reads 1. STATUS
holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - busy: a superblock is in flight or a header is held
   * - 2:1
     - superblocks in flight, 0 to 2
   * - 3
     - sticky shape error
   * - 4
     - sticky framing error (a superblock was aborted)
   * - 5
     - sticky decision stall (release 1.3; 0 in releases 1.0 to 1.2)
   * - 15:8
     - dropped record beats, saturating at 255
   * - 31:16
     - completed superblocks, modulo 65,536 (release 1.1; 0 in release 1.0)
   * - 7:6
     - 0

A superblock is complete when the decision port transfers its last item
(``dec_valid`` and ``dec_ready`` high with bit 87 of ``dec_data`` set). An
aborted superblock is not counted.

The decision stall is set at the end of any ``core_clk`` cycle in which
``dec_valid`` is high and ``dec_ready`` is low.

A STATUS read returns each field as it stood in one core cycle between the
rise of ``reg_req`` and the rise of ``reg_ack``. An event at the ports
reaches STATUS within three ``core_clk`` cycles.

Reads and writes other than RATE and MASK writes are acknowledged at once.
``reg_ack`` then rises within eight ``cfg_clk`` cycles after ``reg_req`` rises
and falls within eight after ``reg_req`` falls. A RATE or MASK write is held,
without acknowledge, while any superblock lies between the admission of its
header and the write-back of its node 84, or its abort. No header is admitted
while such a write is held or is being synchronised. A header transferred
within twelve ``core_clk`` cycles after ``reg_req`` rises may still be
admitted ahead of the write. A write therefore never takes effect within a
superblock's merge. With the input streaming, the wait ends about 40 core
cycles (170 to 430 at ``LANES`` = 1, where merges queue in the one lane)
after the last record beat of the superblock being received, whatever the
decision port does. A table read returns the stored value even while lanes
read the table.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block, through a synchroniser and two further register stages on its own
clock. The block acts on a reset at a rising edge of its clock, at most three
edges after the reset input falls, and leaves it at the fourth to sixth edge
after the input rises. ``core_rst_n`` must stay low for at least 32
``core_clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles.
While ``scan_mode`` is high the reset inputs act directly.

Core reset alone
  Every superblock in flight and any held header are dropped, and no further
  item of them is emitted. ``cand_ready`` and ``dec_valid`` are low from the
  edge where the reset acts until after it is left. STATUS clears, with the
  count of completed superblocks of release 1.1 and the decision stall of
  release 1.3, and the masks return to 0x3FF. The RATE table keeps its
  contents and is never written by a reset. The first header after the reset
  starts a new stream.

Cfg reset alone
  The register handshake returns to idle and ``reg_ack`` is low while in
  reset. Superblocks, the table, the masks and STATUS, with the count of
  completed superblocks of release 1.1 and the decision stall of release 1.3,
  are not disturbed.

Requests across a reset
~~~~~~~~~~~~~~~~~~~~~~~~

* A request whose rising edge the core side has seen is carried out in full
  from its own copy of address and data, even when a cfg reset follows. A
  request raised at least three ``cfg_clk`` cycles before ``cfg_rst_n`` falls
  has been seen, and one cut off sooner may be dropped. Once the cfg side
  leaves reset it starts no new request until the core side has finished that
  request and seen the request fall. A request that a cfg reset has left in
  the core side can still be held behind a merge when a core reset comes, and
  the core reset drops it if it is not yet done.
* A request that is pending when a core reset occurs is carried out again
  after the core reset ends, before the first header is admitted, and is then
  acknowledged. A request is pending from the rise of ``reg_req`` until it is
  acknowledged, and also while it is acknowledged and not yet released
  (``reg_req`` still high). The core reset occurs when ``core_rst_n`` falls.
  An acknowledge that rises at the first ``cfg_clk`` edge after the fall may
  still carry the state from before the reset. A request counts as released
  when ``reg_req`` is low just before that edge. A repeated write stores the
  same value. A read whose acknowledge the cfg side had not yet raised returns
  the value read after the reset. Once ``reg_ack`` is high the handshake
  completes with the data already given. A pending request that is released
  during the reset is still carried out after it, and a new request waits
  until that is done.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - RATE or MASK write while a superblock is merging
     - the write waits until no superblock is merging; headers wait for it
   * - header offered while a RATE or MASK write is held
     - the header is held, the write is done, then the header is admitted
   * - header offered in the first cycle after a core reset, with a
       register write pending across the reset
     - the write is done first, then the header is admitted
   * - RATE or MASK write raised while an earlier request is still being
       finished (a repeat after a core reset, or a request that a cfg reset
       left in the core side)
     - the write waits for that request, and a header transferred more than
       twelve ``core_clk`` cycles after the write's ``reg_req`` rose waits
       for the write
   * - header and record beat in the first cycles after a core reset
     - ``cand_ready`` is low until the reset is left; the header is then
       accepted as the first beat
   * - register access in the first cycle after a cfg reset
     - the request is taken once the cfg side has left reset and no earlier
       request is still in the core side
   * - STATUS read while a superblock runs
     - served at once with the current state
   * - superblock completed in the cycle of a CLEAR write (release 1.1)
     - the count of completed superblocks reads 1 after the clear
   * - decision stall in the cycle of a CLEAR write (release 1.3)
     - the decision stall reads 1 after the clear
   * - RATE read while lanes read the table
     - served at once
   * - early header during a superblock's records
     - the superblock is aborted as above
   * - cost bank word read in the cycle it is written
     - the read returns the old word; the half left out of the write mask
       keeps its value (internal, not visible at the ports)

Throughput
----------

With ``LANES`` = 2 and both ports always ready, the interval between
superblocks is set by the traceback, which emits one item a cycle: about 341
cycles when every 8x8 node splits to 4x4, and no fewer than the 214 cycles of
the input stream. The specification's limit is 384 cycles. The testbench
measures the mean number of core cycles between the last items of
consecutive superblocks.
