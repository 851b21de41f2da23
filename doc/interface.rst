Interface
=========

Kaolack-TXS (``txs_top``) accepts transactions from the parser, queues each declared key on the lock
list of its bank, and offers a transaction to the engine fabric on the dispatch port once it holds all
of its keys. The fabric returns a completion, which releases the keys. The record-read bus of the memory
controllers passes through the block with a fixed latency. A register port on its own clock gives
identity, control, status and counters.

Every port is synchronous to ``clk`` except the configuration port, which is synchronous to
``cfg_clk``, and the two resets, which are asserted asynchronously. All handshakes are valid/ready: a
transfer takes place at a rising edge of the clock at which both signals are high. A source holds
valid and its payload stable from the cycle in which valid rises until the transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - engine clock, 1.111 ns (900 MHz)
   * - ``rst_n``
     - in
     - engine reset, active low, asserted asynchronously, released synchronously inside the block
   * - ``cfg_clk``
     - in
     - configuration clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - configuration reset, active low, asserted asynchronously

``rst_n`` must stay low for at least 4 ``clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk``
cycles. Both may be asserted at any time, alone or together, in any phase of any transfer.
``cfg_clk`` may be stopped while the engine runs, also from power-up. Before the first transfer after it
starts, ``cfg_rst_n`` must be held low for its minimum length with the clock running.

The engine reset clears the ring, the pending counts, both dispatch entries, the crossbar credits, all
bank queues and pipelines and the register file. From the moment ``rst_n`` falls, before any clock
edge, ``ing_ready``, ``cmp_ready``, ``dsp_valid`` and ``rb_out_valid`` are
low, because they are gated after their registers by the asynchronously asserted reset. After release,
every bank sweeps its 128 bucket rows invalid, which takes at most 140 cycles. ``ing_ready`` and
``cmp_ready`` stay low until the sweep of all eight banks is done (``STATUS.READY``), and then rise at the
same edge, ``ing_ready`` only with ``CONTROL.INGRESS_ENABLE`` at 1. The configuration side holds
``cfg_ack`` low while the engine is in reset.

The engine fabric is not reset by ``rst_n``. Before releasing ``rst_n`` it must discard every dispatch
taken before the reset and must send no completion for one. A completion that arrives after the reset
for a slot and generation that have been dispatched again would otherwise retire the new transaction.

The configuration reset clears the configuration side of the register port only. The register file,
its counters and all engine state keep their values. A write in progress when ``cfg_rst_n`` is asserted
takes effect once or not at all. The engine side drops a request that it has not yet answered, and
``cfg_ack`` stays low until ``cfg_rst_n`` is released and a new request starts.

With both resets asserted together, each side behaves as for its own reset, and the result does not
depend on their order of release.

Ingress (west)
--------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``ing_valid``
     - 1
     - in
     - transaction offered
   * - ``ing_ready``
     - 1
     - out
     - block can take a transaction; a register, gated by the engine reset
   * - ``ing_tag``
     - 15
     - in
     - transaction tag, returned unchanged on the dispatch port
   * - ``ing_key_valid``
     - 4
     - in
     - bit i set when key position i is declared
   * - ``ing_key_write``
     - 4
     - in
     - bit i set when key position i is taken for write; ignored where ``ing_key_valid`` is clear
   * - ``ing_key``
     - 256
     - in
     - key position i in bits ``[64*i+63:64*i]``

Transactions are accepted in order, one per cycle at most, and each takes the next slot of a
128-entry ring. The slot number (7 bits) and the generation (the ring's wrap bit, 1 bit) name a
transaction until it is retired. Slots are assigned in ring order from slot 0, generation 0, after an
engine reset.

Within one transaction, a declared key equal to a declared key at a lower position is merged into that
lower position, which is taken for write if either copy is. The positions that remain form the
transaction's key mask, and its pending count is the number of bits in the mask. A transaction with no
declared key has a count of zero and is ready for dispatch as soon as it is written into the ring.

``ing_ready`` is low while the engine is in reset or sweeping, while ``CONTROL.INGRESS_ENABLE`` is 0,
while all 128 slots of the ring are taken, and while the ingress buffers are full. A retired slot stays
taken until the ring head has passed it. The ingress buffers can take one transaction beyond a full
ring, which waits there for a slot. They also fill while a transaction waits for the appends of the
one before it, which leave one per bank per cycle and only with a crossbar credit. ``ing_ready`` never
depends combinationally on ``ing_valid``.

Key hash
--------

Each key is mapped to a bank (3 bits) and a bucket (7 bits) by folding it into 10 bits with
exclusive-or:

.. code-block:: text

   h[9:0]      = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ key[59:50]
                 ^ {6'b0, key[63:60]}
   bank[2:0]   = h[2:0]
   bucket[6:0] = h[9:3]

A key with ``key[63:10]`` zero therefore lands in bank ``key[2:0]`` and bucket ``key[9:3]``.

Lock order
----------

Every key has a lock list per key value, kept in its bank. Appends enter the list in the order of the
transactions' arrival at the ingress port. A key is granted to the transaction at the head of its list
when the key is free, and to a whole group of consecutive readers at the head when the key is free or
held by readers with nobody waiting. A reader that arrives while a writer waits queues behind the
writer, so a writer is never starved by later readers.

A transaction is ready when it holds every key in its mask. Two transactions that share a key, at
least one of them for write, are never dispatched so that both are live at once. A transaction is live
from its dispatch until its completion is accepted. Of two such transactions, the older one (earlier
at the ingress port) is always dispatched first.

Each bucket has four ways, one for each distinct key value with a holder or a waiter. An append whose
bucket has no free way and no way of its key waits in its bank until a release frees a way, and the
appends behind it in that bank wait too, so the bank's arrival order is kept. A transaction whose four
keys fall into one bucket can always be granted, since it needs at most four ways.

Dispatch (east)
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``dsp_valid``
     - 1
     - out
     - dispatch offered; a register, gated by the engine reset
   * - ``dsp_ready``
     - 1
     - in
     - fabric takes the dispatch
   * - ``dsp_slot``
     - 7
     - out
     - slot of the transaction
   * - ``dsp_gen``
     - 1
     - out
     - generation of the slot
   * - ``dsp_tag``
     - 15
     - out
     - tag given at the ingress port

The port has two entries: the dispatch register, whose content is the payload, and a skid entry behind
it. A slot is loaded at every edge at which the skid entry is empty and ``CONTROL.DISPATCH_ENABLE`` is
1, whatever ``dsp_ready`` is. It is the oldest slot, counting from the ring head, that is ready and not
yet dispatched at that edge, and it is marked dispatched when it is loaded. At an edge at which the
dispatch register is empty or its content transfers, the register takes the skid entry if that is
full, and otherwise the slot loaded at that edge. At any other edge the loaded slot goes to the skid
entry. No slot is loaded while the skid entry is full, including the edge at which it moves into the
dispatch register. ``DISPATCH_ENABLE`` stops loading only, so a slot already in the skid entry still
moves into the register.

The payload holds until it transfers, and dispatches leave in the order of loading. A slot that becomes
ready after another has been loaded is therefore offered after it even if it is older, and under
backpressure this holds for the slots in both entries. For example, with the ring head at slot 0, slot 9
in the dispatch register, slot 12 in the skid entry and ``dsp_ready`` low, slot 3 becomes ready and then
slot 14. If ``dsp_ready`` is high from edge t, slot 9 transfers at t and slot 12 moves into the
register, slot 12 transfers at t+1 and slot 3 is loaded straight into the register, and slot 3 transfers
at t+2 while slot 14 is loaded. With ``dsp_ready`` high at every edge the skid entry stays empty, and
each slot is offered from the edge at which it is loaded.

Completion (east)
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``cmp_valid``
     - 1
     - in
     - completion offered
   * - ``cmp_ready``
     - 1
     - out
     - block takes the completion; a register, gated by the engine reset
   * - ``cmp_slot``
     - 7
     - in
     - slot of the finished transaction
   * - ``cmp_gen``
     - 1
     - in
     - generation of the slot
   * - ``cmp_key_valid``
     - 4
     - in
     - declared key positions, as given at the ingress port
   * - ``cmp_status``
     - 2
     - in
     - bit 0 set: aborted; bit 1 set: execution fault; ``2'b00``: committed
   * - ``cmp_key``
     - 256
     - in
     - the keys, in their declared positions

A completion is accepted when its slot is dispatched, its generation equals the slot's, and
``cmp_key_valid`` covers the slot's key mask. The slot is then retired, a release is sent for each
position in the key mask (with the key given on ``cmp_key`` at that position), and the ring head moves
past every retired slot up to the tail. Every status releases the keys. Any other completion is
counted in ``CMP_ERRORS`` and dropped, so a repeated completion, a completion for a waiting slot or a
completion of the previous generation releases nothing. The generation is one bit, so the check cannot
tell a completion from two ring wraps earlier: the fabric must send a repeated completion, if it ever
repeats one, before the slot is dispatched again with the same generation. A release that finds no way
of its key, or a key held by nobody, is counted in ``RELEASE_ERRORS`` and dropped by its bank.

The block holds two completions, one in its check register and one in a spare. A completion that
transfers goes straight to the check register when that register is empty or is checked at the same
edge, and to the spare otherwise. The completion in the check register is checked at the first edge at
which no release of an earlier completion remains to be sent. It then sends its own releases, to one
bank one per cycle in key position order, and each edge at which some are left over delays the next
check by one edge. Completions are checked in the order of their transfers, each against the slot's
state at the edge of its check. ``cmp_ready`` is a register, high after every edge that leaves the spare
empty, except while the engine is in reset or sweeping.

Latency
-------

Edges are counted from the edge at which the completion transfers (edge 0) to the edge at which the
dependent transaction is loaded into the dispatch register. ``dsp_valid`` for it is high after that
edge. The figures hold when the completion is checked at the edge after its transfer, the dependent is
the head of each of its lists, both dispatch entries are free, and no other operation meets it in a
bank.

.. list-table::
   :header-rows: 1

   * - case
     - edges
   * - the completion's keys lie in distinct banks
     - 9
   * - each earlier release of the same completion in the dependent's bank that grants nobody
     - +1
   * - each earlier release of the same completion in the dependent's bank that grants from a list
     - +3, and +1 for each further reader granted by it
   * - the dependent is the n-th reader of a group granted by one release (n from 1)
     - +(n-1)

Record bus
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``rb_in_valid``, ``rb_out_valid``
     - 1
     - in, out
     - record word valid
   * - ``rb_in_tag``, ``rb_out_tag``
     - 8
     - in, out
     - record tag; bits ``[3:0]`` travel with data ``[255:0]`` on the upper bank row, bits ``[7:4]``
       with ``[511:256]`` on the lower row
   * - ``rb_in_data``, ``rb_out_data``
     - 512
     - in, out
     - record data

A word sampled on ``rb_in_*`` at edge t passes six registers (the west edge register, one in each bank of
its row and the east edge register) and appears on ``rb_out_*`` after edge t+5, on every lane. The latency
is therefore 6 cycles from the cycle in which the word is offered to the cycle in which it is presented. While
``rb_out_valid`` is low, ``rb_out_tag`` and ``rb_out_data`` hold the last valid word, or are unknown
after reset. With ``test_mode`` at 1 they do not hold, and the tag and data sampled at every edge t appear
after edge t+5 whether ``rb_in_valid`` was high or low.

``rb_in_valid`` must be low at the first three edges at which ``rst_n`` is high, since the release
reaches the record lanes through the reset synchronizer. Words sampled there are dropped.
``rb_out_valid`` is low while the engine is in reset and until the words sampled from the fourth edge
on arrive.

Configuration port (north)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``cfg_req``
     - 1
     - in
     - request, four-phase
   * - ``cfg_ack``
     - 1
     - out
     - acknowledge, four-phase
   * - ``cfg_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 12
     - in
     - word address
   * - ``cfg_wdata``
     - 32
     - in
     - write data
   * - ``cfg_rdata``
     - 32
     - out
     - read data, valid while ``cfg_ack`` is high after a read

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable and holds them
until it sees ``cfg_ack`` high. It then lowers ``cfg_req`` and waits for ``cfg_ack`` to fall before it
starts the next transfer. The request is brought into ``clk`` through a two-flop synchronizer, the
access is performed once in the engine domain, and the acknowledge returns through a two-flop
synchronizer in ``cfg_clk``. A read samples the register in the engine cycle in which the access is
performed. A transfer takes at most 8 ``cfg_clk`` cycles from the rise of ``cfg_req`` to the rise of
``cfg_ack`` when both clocks run at their periods, and ``cfg_ack`` falls at most 8 ``cfg_clk`` cycles
after ``cfg_req`` falls, under the same condition.

An engine reset during a transfer holds ``cfg_ack`` low. Once the engine reset is released, a request
still held high is performed on the reset register file and acknowledged.

Registers
---------

Addresses count 32-bit words. A read of an address not listed returns 0, and a write to it or to a
read-only register is ignored. A ``STATUS`` read returns values at most two engine cycles old, a counter counts
an event within three engine cycles of it, and a ``CONTROL`` write takes effect at the ingress and at the
loading of dispatches within three engine cycles of the access. Counters are 32 bits, wrap, and are cleared by a write of any value to
their address. The engine reset clears every register to its reset value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x54585301
     - block identity and revision
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x00000003
     - bit 0 ``INGRESS_ENABLE``, bit 1 ``DISPATCH_ENABLE``; other bits read 0
   * - 0x002
     - ``STATUS``
     - RO
     -
     - bits [7:0] slots from the head to the tail (tail minus head, 0 to 128, retired slots between
       them included), [14:8] head slot, [15] head generation, [22:16] tail slot, the next slot to be
       written into the ring, [23] tail generation, [24] ``READY`` (all banks swept), [25]
       ``dsp_valid``; other bits 0. The fields of one read come from one register.
   * - 0x004
     - ``TRANSACTIONS``
     - counter
     - 0
     - transactions accepted at the ingress port
   * - 0x005
     - ``DISPATCHES``
     - counter
     - 0
     - dispatch transfers
   * - 0x006
     - ``COMMITS``
     - counter
     - 0
     - accepted completions with status ``2'b00``
   * - 0x007
     - ``ABORTS``
     - counter
     - 0
     - accepted completions with status bit 0 set
   * - 0x008
     - ``FAULTS``
     - counter
     - 0
     - accepted completions with status bit 1 set
   * - 0x009
     - ``CMP_ERRORS``
     - counter
     - 0
     - completions dropped by the check
   * - 0x00A
     - ``RELEASE_ERRORS``
     - counter
     - 0
     - releases dropped by the banks, all banks together

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``test_mode``
     - 1
     - in
     - 1 in scan modes: bypasses the reset synchronizers and holds the clock-gate test enables
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``
     - 16
     - in
     - chain inputs; chain k passes through bank ``k/2``, its chain ``k%2``
   * - ``scan_out``
     - 16
     - out
     - chain outputs

In functional operation ``test_mode`` and ``scan_en`` are 0. Before scan insertion the chains are
wires through the banks and ``scan_out`` reads 0.

Bank partition ports
--------------------

``txs_bank`` is hardened once and placed eight times as ``u_bank_0`` to ``u_bank_7``. Its parameter
``WAYS`` is 4, and elaboration fails for any other value. Every input comes from a register of the
bank stop in the spine, and every output leaves a register of the bank, except the scan chain ends.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - engine clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, from the top's reset synchronizer
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - 2
     - in, out
     - the bank's two scan chains
   * - ``app_valid``
     - 1
     - in
     - append request
   * - ``app_key``
     - 64
     - in
     - key
   * - ``app_bucket``
     - 7
     - in
     - bucket of the key
   * - ``app_slot``
     - 7
     - in
     - slot of the transaction
   * - ``app_write``
     - 1
     - in
     - 1 when the key is taken for write
   * - ``app_credit``
     - 1
     - out
     - one pulse for each entry freed in the append queue
   * - ``rel_valid``
     - 1
     - in
     - release request
   * - ``rel_key``
     - 64
     - in
     - key
   * - ``rel_bucket``
     - 7
     - in
     - bucket of the key
   * - ``rel_credit``
     - 1
     - out
     - one pulse for each entry freed in the release queue
   * - ``gnt_valid``
     - 1
     - out
     - grant, at most one a cycle, with no flow control
   * - ``gnt_slot``
     - 7
     - out
     - slot granted
   * - ``rel_error``
     - 1
     - out
     - one pulse for each release dropped
   * - ``swept``
     - 1
     - out
     - 1 once the post-reset sweep is done
   * - ``rb_in_valid``, ``rb_out_valid``
     - 1
     - in, out
     - record lane valid
   * - ``rb_in_tag``, ``rb_out_tag``
     - 4
     - in, out
     - record lane tag
   * - ``rb_in_data``, ``rb_out_data``
     - 256
     - in, out
     - record lane data

The append queue holds 5 entries and the release queue 5, and the stops start with that many credits
of each class after reset. A stop sends a request only while it holds a credit of its class, so a bank
never refuses a request. An entry is freed, and its credit returned, when its operation passes the
match stage without being squashed.
