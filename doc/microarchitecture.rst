Microarchitecture
=================

The engine is one clock domain (``core_clk``) apart from the cfg side of the
register port. A superblock passes through four stages that overlap across
superblocks: input and cost formation, merging, traceback and output. Two
superblocks can be in flight. Each one owns a slot (0 or 1), which selects
its header copy, its half of every cost bank, its mode-record buffer and its
half of the decision store.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pse_cand_in``
     - header holding register and admission, framing, beat counter, shape
       check, header copies per slot, mode records to the mode-record buffer,
       D, R and lambda to cost formation
   * - ``pse_cost_form``
     - four cost units, two register stages, writes to the cost banks
   * - ``pse_cost_bank`` (8)
     - wrapper of ``fakeregfile_128x64``, write arbitration
   * - ``pse_sched``
     - node readiness, dispatch, read address sequence, lane selection
   * - ``pse_cost_xbar``
     - rotation of the eight bank words into operand order, shared by the
       lanes
   * - ``pse_merge_lane`` (``LANES``)
     - operand registers, symbol costs, ten sums, compare, write-back
   * - ``pse_sym_table``
     - RATE table; for each lane a row read port and four child NONE read
       ports; the register read port
   * - ``pse_decision_store``
     - partition of each node, both slots
   * - ``pse_traceback``
     - depth-first walk, mode-record reads, decision items
   * - ``pse_mode_buffer`` (2)
     - wrapper of ``fakeram7_256x256``
   * - ``pse_dec_out``
     - item FIFO and output register
   * - ``pse_reg_port``
     - cfg side of the handshake, crossing, core side access, masks, status
   * - ``pse_sync``, ``pse_reset_sync``, ``pse_clock_gate``
     - synchroniser, reset synchroniser, clock gate wrappers

Cost bank layout
----------------

Bank word address bit 6 is the slot. Word bits 31:0 are half 0 and 63:32 are
half 1, each written through its own write mask.

.. list-table::
   :header-rows: 1

   * - Cost
     - Bank
     - Word (bits 5:0)
     - Half
   * - record i
     - i mod 8
     - i >> 4 (0 to 53)
     - (i >> 3) mod 2
   * - best of 8x8 node n
     - (n mod 4) + 4 ((n >> 2) mod 2)
     - 54 + (n >> 4)
     - (n >> 3) mod 2
   * - best of 16x16 node 64+m
     - (m mod 4) + 4 ((m >> 2) mod 2)
     - 58
     - (m >> 3) mod 2
   * - best of 32x32 node 80+q
     - q
     - 59
     - 0
   * - best of node 84
     - 4
     - 59
     - 0

The four records of beat b go to four banks of group b mod 2 (banks 0 to 3
or 4 to 7) in one cycle, so consecutive beats always write different groups.
The four children of any node have their best costs in four different banks.

Merge pipeline
--------------

Edges are counted from edge 0, where the banks sample the node's first read
address.

.. list-table::
   :header-rows: 1

   * - Edge
     - Operand path
     - Symbol path
   * - 0
     - read 1 sampled by the banks; node descriptor into the lane
     - 
   * - 1
     - read 1 data rotated into operand registers; read 2 sampled
     - rate row and the four children's NONE rates registered
   * - 2
     - read 2 data into operand registers; read 3 (children) sampled
     - rate x lambda + 256 registered (14 products)
   * - 3
     - read 3 data into operand registers
     - products >> 9; A/B terms Sp - Nk - Nk' registered
   * - 4
     - ten sums, clamped, with eligibility bits
     - 
   * - 5 to 7
     - compare in three stages (5 pairs, 3 groups, winner)
     - 
   * - 8
     - best cost sampled by its bank's write port, or at 9 when cost
       formation writes that bank's group at 8; decision store and done bit
       written at the same edge
     - 
   * - 9
     - first read that can return the best cost (10 at most)
     - 

An 8x8 node uses reads 1 and 2 only, and a larger node all three. Read 1
takes, from every bank, the word of the node's first record in that bank.
Read 2 takes the word of the second record in a bank where it lies in
another word. Read 3 takes the four children's best costs. Because every
node's reads are consecutive and the next dispatch waits until they end, only
one node reads the banks in any cycle, and the rotation in ``pse_cost_xbar``
is shared by the lanes. A lane accepts a node every four cycles. Dispatches
are at least two cycles apart (three after a larger node), so two write-backs
are never due at one edge, and the only conflict is with cost formation,
which alternates groups. The latency from edge 0 to the first read of the
best cost is therefore 9 or 10 cycles, within the specification's 11.

The sums are formed at 35 bits with the A/B terms signed, and clamped to
0 and 2^32 - 1. The compare keeps a valid bit with each candidate, so a
disabled or ineligible partition never wins, and a tie keeps the lower
partition number. With no valid candidate the node takes NONE.

Scheduling
----------

The scheduler keeps, for each slot, the number of record beats whose costs
have been written to the banks, the next 8x8 node, the next 16x16 node, the
next 32x32 node and whether node 84 is pending, together with a done bit for
each of the 85 nodes. A node is ready when the beat holding its last record
has been written at an earlier edge and, for a larger node, its four children
are done. The older slot goes first, and within a slot the larger node goes
first. A node is dispatched to a lane that is free for four cycles, and only
when the previous node's reads have ended.

Admission and resources
-----------------------

A header waits in the holding register until at most one superblock is in
flight, no register write is held or being synchronised, and no node of an
aborted superblock is still in a lane. It then takes the next slot, and its
lambda and contexts are copied into that slot's header copy. An aborted
superblock gives its slot back, so superblocks keep their order through the
traceback. A slot is free once the last decision item of its superblock has
been transferred.

Traceback and output
--------------------

The traceback starts on a slot when that slot's node 84 is done and the
previous slot's walk has ended. It walks the tree with a stack of four levels
and issues one item a cycle. For a leaf it reads word i >> 2 of the slot's
mode-record buffer and selects record i mod 4 one cycle later. Items enter a
FIFO in front of the output register, and the walk stops while the FIFO
cannot take the items already issued.

Register access
---------------

The cfg side registers the request, holds address and data, and raises a
request level that crosses to ``core_clk`` through a two-flop synchroniser.
The core side copies address and data when it sees the level rise, carries
out the access, and raises an acknowledge level that crosses back. A busy
level crosses back as well, and the cfg side starts no request while it is
high. RATE and MASK writes wait in the core side while any slot is merging,
and hold header admission meanwhile.

A RATE or MASK write also holds header admission before the core side has
it. The cfg side raises a second level while such a write is requested and
its own request level is not yet up, which covers the time an earlier
request takes to finish (a repeat after a core reset, or a request that a
cfg reset left in the core side). This level crosses through its own
synchroniser and holds headers there. It falls one ``cfg_clk`` edge after
the write's request level has risen, so the core side sees the request level
before the hold ends.

The cfg side also sees the core reset, through a reset synchroniser of
``core_rst_n`` on ``cfg_clk`` with one plain flop after it, so that it knows
of the reset from the second ``cfg_clk`` edge after the fall. Until the reset
has ended there, it takes no acknowledge, so one that was crossing when the
reset came is dropped and the core side repeats the request from the held
level after the reset. A request that was acknowledged and still requested
when the reset came is marked for repeating. If the requester releases it
during the reset, ``reg_ack`` falls as usual but the request level stays high
until the core side has acknowledged the repeat.

Resets and clock gates
----------------------

Each reset passes through a two-flop synchroniser with asynchronous assertion
and then two plain flops on the same clock (one for the cfg side's view of
the core reset). Only the last flop's output is used: it gates
``cand_ready``, ``dec_valid`` and ``reg_ack``, opens the clock gates of
registers that have a reset value, and resets the logic synchronously.
With ``scan_mode`` high the synchronisers are bypassed. Valid bits,
counters and state machines run on the free-running clock. The RATE
table's clock gates stay closed in reset and open only for a table write, so
a reset never writes the table. No functional flop has an asynchronous
reset. The two synchroniser flops of each reset synchroniser are the only
asynchronously cleared flops, and they stay off the scan chains.
