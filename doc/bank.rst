Bank
====

A bank (``txs_bank``) keeps the lock lists of the keys that hash to it. It takes appends and releases
from its bank stop in the spine, performs one list operation per cycle, and returns grants, credits and
release errors. Each bucket row holds four ways, one for each distinct key value with a holder or a
waiter. A way records the grant mode and the number of holders, and points at a list of waiting
nodes. A granted transaction leaves the list, so the list holds waiters only. The bank also carries
one row of the record bus through a register stage.

The ports are given in the interface specification (Bank partition ports). This chapter gives the
memories, the pipeline and the cycle of every event, counted in rising edges of ``clk``.

Memories
--------

Eight ``fakeregfile_128x64`` macros (1R1W, 128 rows of 64 bits, bit write mask) sit behind
``txs_sram_128x64``. A read captures its address at an edge and presents the row after that edge. A
write takes effect at the edge at which its address and data are presented. A read of a row that is
written at the same edge returns unknown data, so the pipeline never uses such a read without
forwarding.

.. list-table::
   :header-rows: 1

   * - macro
     - row
     - contents
   * - key 0 to 3
     - bucket
     - key of way w in key macro w
   * - metadata 0
     - bucket
     - ways 0 and 1, 32 bits each, way 0 in bits [31:0]
   * - metadata 1
     - bucket
     - ways 2 and 3, 32 bits each, way 2 in bits [31:0]
   * - link
     - node[8:2]
     - four nodes of 16 bits, node n in bits [16*n[1:0]+15:16*n[1:0]]
   * - own
     - node[8:2]
     - four nodes of 16 bits, placed as in the link macro

.. list-table:: Way metadata
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - valid
     - the way holds a key
   * - [1]
     - mode
     - 1 when the holders hold for write
   * - [9:2]
     - count
     - number of holders, at least 1 in a valid way; at most 128 plus the releases still queued or in
       flight, since a retired slot can be granted again before its release arrives
   * - [10]
     - waiter
     - the list holds at least one node
   * - [19:11]
     - head
     - oldest waiting node, meaningful while waiter is 1
   * - [28:20]
     - tail
     - youngest waiting node, meaningful while waiter is 1
   * - [31:29]
     -
     - written 0

.. list-table:: Node fields
   :header-rows: 1

   * - macro
     - bits
     - field
   * - own
     - [6:0]
     - slot of the waiting transaction
   * - own
     - [7]
     - mode, 1 for write
   * - link
     - [8:0]
     - next node, meaningful when the node is not the tail
   * - link
     - [9]
     - mode of the next node
   * - own, link
     - [15:8], [15:10]
     - written 0

A node's own entry is written when the node is appended. Its link entry is written when the next node
is appended behind it, so the link entry of the tail is stale. The link entry carries the successor's
mode rather than its slot, because a reader walk must know one cycle ahead whether the next node is a
reader (see Reader walk). The successor's slot is read from the successor's own entry when it is
granted.

The metadata macros are always written together with the whole row, so that a forwarded row replaces
both macros' outputs at once. A key macro is written only when a way is taken for a new key.

Operations
----------

An append carries a key, its bucket, the slot and the mode. Its outcome depends on the way that holds
its key, or on the first free way when none does.

.. list-table::
   :header-rows: 1

   * - case
     - effect
   * - no way holds the key, a way is free
     - the first free way takes the key: valid, mode of the append, count 1, no waiter; grant
   * - read append, way read-held, no waiter
     - count + 1; grant
   * - any other append to a way that holds the key
     - a node is taken from the free map and linked at the tail; no grant
   * - no way holds the key, no way is free
     - the bucket is full: the append waits (see Full bucket)

Linking writes the new node's own entry (slot, mode). When the way already has a waiter, the same
cycle writes the link entry of the old tail (next = new node, next mode = mode of the append); a way
without a waiter takes the new node as head. The tail becomes the new node and waiter becomes 1.

A release carries a key and its bucket.

.. list-table::
   :header-rows: 1

   * - case
     - effect
   * - no valid way holds the key, or its count is 0
     - ``rel_error`` pulse; nothing is written
   * - count above 1
     - count - 1
   * - count 1, no waiter
     - the way is freed (valid 0)
   * - count 1, waiter
     - the head node is granted, and a reader walk may follow (a granting release)

The way match compares the key with the four keys of the row and takes the first valid way that
matches, else the first way that is not valid, by masked match with first-responder select ("Design of
an Addressable Memory Controller", chapter I, section B.4).

Pipeline
--------

Edges are counted from the issue edge I of an operation, at which the six bucket macros capture the
bucket index as read address and the match register captures the operation.

.. list-table::
   :header-rows: 1

   * - stage
     - between edges
     - work
   * - issue
     - I-1 and I
     - select the operation (walk hold, release, append), queue bypass, forwarding selects
   * - match
     - I and I+1
     - bucket read data, one forwarding mux, four 64-bit compares, way select; at I+1 the update
       register takes the forwarded metadata row, the matching and the first free way, and the flags
       for a granting release and a full bucket; the credit register and the queue head are updated
   * - update
     - I+1 and I+2
     - new way fields; at I+2 the bucket write, the node writes, an immediate grant, the node read of
       a granting release, ``rel_error`` and the free-map update
   * - walk
     - I+2 and I+3+k
     - a granting release only: node read data, one grant per edge at I+3 to I+3+k, the bucket write
       at I+3+k

The match stage carries only the macro read, the forwarding mux, the compares and the way select.
Every other decision of the following cycles starts from registers, except the walk, which forms the
next node address, the grant, the walk end and the final bucket row from the node macros' outputs.

.. list-table:: Port use of one operation issued at edge I
   :header-rows: 1

   * - edge
     - bucket read
     - bucket write
     - node read
     - node write
     - grant
   * - I
     - all six bucket macros
     -
     -
     -
     -
   * - I+2, append, free way or reader joining readers
     -
     - key macro of the new way (new key only), both metadata macros
     -
     -
     - slot of the append
   * - I+2, append linked at the tail
     -
     - both metadata macros
     -
     - own (new node), link (old tail, when a waiter exists)
     -
   * - I+2, release without a grant
     -
     - both metadata macros (not on an error)
     -
     -
     -
   * - I+2, granting release
     -
     -
     - own and link, head node
     -
     -
   * - I+3+j, 0 <= j < k, granting release
     -
     -
     - own and link, next reader
     -
     - slot of node j
   * - I+3+k, granting release
     -
     - both metadata macros
     -
     -
     - slot of node k

Here k is the number of readers granted after the head by a walk (0 when the head is a writer or
the walk ends at the head). One operation is issued per edge at most, and every operation uses each
port at a fixed offset from its issue edge, so two operations issued at different edges never meet on
a port. A granting release holds the edges I+1 to I+2+k for itself: the operation issued at I+1 is
squashed before it writes anything, and nothing is issued at I+2 to I+2+k. The next operation is issued
at I+3+k at the earliest, reads the bucket macros at I+3+k, and makes its own writes and grant at
I+5+k. Each macro therefore sees at most one read and one write per edge, and the grant register is
loaded at most once per edge. A node row is never read and written at the same edge, because node
writes happen only at I+2 of an append and node reads only at I+2 to I+2+k of a granting release.

Issue
-----

At every edge at most one operation is issued, in this priority:

1. continuation of a reader walk, which holds issue (see below);
2. the oldest release not yet issued;
3. the oldest append not yet issued, unless appends are blocked by a full bucket.

Issue is held at an edge when the update register holds a granting release (edge I+2 of that release),
or when a reader walk is in progress and does not end with the node read at the previous edge (edges
I+3 to I+2+k). Nothing is issued before the sweep is done.

Each queue presents one candidate: the entry at its head, or the entry after the head when the match
register holds an operation of that queue. When the queue holds no such entry and a request is on the
bank inputs, the request itself is the candidate (queue bypass). Every request is written into its queue
at the edge after the stop presents it, whether it is issued at that edge or not, so a request that the
stop register presents after edge I-1 can be issued at edge I.

Forwarding
----------

An ordinary operation writes its bucket row at I+2, so an operation issued at J finds the macros one
or two operations behind. The match stage takes, in this order of priority:

1. the row that the operation issued at J-1 writes at J+1, formed in the update stage from the update
   register, when that operation has the same bucket and writes;
2. the row written at edge J, kept in the last-write register, when it has the same bucket;
3. the macro outputs.

The metadata row is forwarded whole. Keys are forwarded way by way, with the same priority: key w
comes from the update stage when that operation writes key w, else from the last-write register when
the write at J wrote key w, else from key macro w. Two operations in a row can each write a different
key of one bucket, so a key written at J must still be taken from the last-write register while the
row comes from the update stage; otherwise the macro's unknown read of that row would be compared. The
bucket comparisons are made at the issue edge against the
operation in the match stage and against the writer of edge J (the update stage, or the walk when
it ends at J), so the selects are registers and the macro outputs pass through one 2:1 mux. The
last-write register is loaded with every bucket write, including the final write of a walk, so the
operation issued at I+3+k behind a granting release takes that row from it.

Node entries need no forwarding. An append links at I+2 and a granting release issued at I+1 or later
reads at I+3 or later, by which time the link and own entries are in the macros.

Squash and replay
-----------------

The match stage detects a granting release (count 1 with a waiter) and registers the fact at I+1.
The operation issued at I+1 is then squashed: it leaves the pipeline without writing, granting or
freeing its queue entry, and it is replayed from its queue. Issue is held at I+2, and at the edges of
the walk, and resumes at I+3+k.

A further release of the same bank behind a release that grants nobody is issued one edge later, so
it is delayed by one cycle. Behind a granting release it is issued at I+1, squashed, and issued again
at I+3+k, so it is delayed by three cycles and one more for each further reader of the walk. These are
the figures of the interface specification (Latency).

Reader walk
-----------

A granting release reads the head node at I+2, with the head and tail of the way from the update
register. The node's own entry gives its slot and mode, and its link entry gives the next node and its
mode. The slot is loaded into the grant register at I+3. The walk continues when the granted node is a
reader, is not the tail, and its next node is a reader; the next node's address then goes to the node
macros at I+3, and it is granted at I+4. The walk ends at the first node for which one of these fails.

At the edge of its last grant, I+3+k, the walk writes the bucket row: valid, mode of the granted
nodes, count k+1, waiter 1 with the next node as head when the last granted node was not the tail,
waiter 0 otherwise, and the tail unchanged. The other three ways are written back as they were read.
Each granted node is returned to the free map at the edge of its grant.

The decision that the walk ends is taken from the node macros' outputs in the cycle before I+3+k, so
the next operation can be issued at I+3+k.

Full bucket
-----------

An append that finds no way of its key and no free way is blocked. It passes the match stage without
freeing its queue entry, and the update register marks the bucket full. The append issued behind it at
I+1, if any, is squashed and stays in its queue. From I+2 no append is issued until a release frees a
way in the blocked bucket; that release's update stage clears the block at its edge I+2, and the
blocked append, which is at the head of the append queue, is issued again from the following edge.
Releases are issued as usual throughout, so a full bucket never stops the releases that empty it, and
the appends of the bank keep their arrival order.

Free map
--------

The 512 nodes are tracked by a 512-bit free map, all free after reset. One free node is always held in
the prefetch register. At every edge at which the prefetch register is empty, or its node is taken by
an append linked at that edge, it is loaded with the lowest-numbered free node, whose bit is cleared.
The walk sets the bit of each node that it grants. A bank never holds more than 512 waiting nodes,
because the window holds 128 transactions of at most four keys, and a node is freed when its waiter is
granted, before the transaction can be completed and its slot reused.

Queues and credits
------------------

The append queue and the release queue hold 5 entries each. An entry is written at the edge after the
stop presents a request and freed at the edge that ends its operation's match stage, when that
operation is neither squashed nor blocked by a full bucket. A release that ends in ``rel_error`` is
freed like any other. The credit register of the queue's class is loaded at that edge, so
``app_credit`` or ``rel_credit`` is high for the one cycle after I+1.

Sweep
-----

After reset the bank writes both metadata macros of every bucket row to zero, one row per edge,
rows 0 to 127 at the first 128 edges at which ``rst_n`` is sampled high. ``swept`` rises after the last
of these edges, and operations are issued from the next edge. Requests that arrive during the sweep are
queued. The key, link and own macros are not initialized: a way that is not valid is never compared,
and a node entry is read only after it is written.

Record lane
-----------

``rb_in_valid``, ``rb_in_tag`` and ``rb_in_data`` are registered once and drive ``rb_out_*``. The tag
and data registers are clocked through ``txs_clock_gate`` enabled by ``rb_in_valid``, so they hold the
last valid word. The valid register is reset. The lane is its own unit so that its registers can be
placed as a column near the west edge.

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - edges
   * - request presented by the stop after edge A-1 to issue, queue empty, no hold
     - A
   * - issue to credit register
     - I+1
   * - issue to immediate grant (free way, or reader joining readers)
     - I+2
   * - issue to ``rel_error`` register
     - I+2
   * - issue of a granting release to grant of the head node
     - I+3
   * - issue of a granting release to grant of the j-th further reader
     - I+3+j
   * - issue of a granting release to the next issue
     - I+3+k
   * - issue of a release behind a release that grants nobody
     - I+1
   * - issue of a release freeing a way to re-issue of a blocked append in that bucket
     - I+3 at the earliest
   * - record lane, ``rb_in_*`` to ``rb_out_*``
     - 1
   * - first edge with ``rst_n`` high to ``swept``
     - 128

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - function
   * - ``txs_bank_queue``
     - ``u_append_queue``, ``u_release_queue``
     - request queue with candidate select, bypass and credit register
   * - ``txs_bank_issue``
     - ``u_issue``
     - issue priority, bucket read address, match register and forwarding selects
   * - ``txs_bank_match``
     - ``u_match``
     - forwarding mux, key compares, way select, update register, queue frees
   * - ``txs_bank_update``
     - ``u_update``
     - new way fields, bucket and node writes, last-write register, squash, hold, full bucket,
       grant and error registers
   * - ``txs_bank_walk``
     - ``u_walk``
     - node reads, reader walk and its final bucket row
   * - ``txs_bank_free_map``
     - ``u_free_map``
     - free map and prefetch register
   * - ``txs_bank_sweep``
     - ``u_sweep``
     - post-reset sweep and ``swept``
   * - ``txs_bank_record_lane``
     - ``u_record_lane``
     - record bus register stage
   * - ``txs_sram_128x64``
     - ``g_key[0..3].u_key``, ``g_meta[0..1].u_meta``, ``u_link``, ``u_own``
     - macro wrapper

Parameters and test
-------------------

``WAYS`` is 4, and elaboration fails for any other value. ``scan_out`` is 0 before scan insertion,
and ``scan_en`` is used only by the inserted chains. ``test_mode`` drives the test enable of the record
lane's clock gate.
