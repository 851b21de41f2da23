Protocol models
===============

The lock protocol is checked by two Murphi models, verified with Rumur. ``murphi/messages.m`` models
the messages between the spine and the banks, one list operation at a time. ``murphi/bank_pipeline.m``
models one bank cycle by cycle as the :doc:`bank` chapter describes it. Both are reduced to the
smallest size at which requests collide, and both are explored exhaustively. ``make model`` runs them.

Message model
-------------

The model holds the window (ring, slot state, generation, key mask, pending count, oldest-ready
dispatch, completion check), the ingress and completion senders, the bank stop with separate append
and release credits, and a bank with its append and release queues and one bucket of lock lists. A
bank step takes one request from a queue and applies it whole: append (grant, link at the tail, or wait
at the queue head while the bucket is full), release (decrement, free the way, or grant the head
waiter), and one step of a reader walk. A grant reaches the window in the step that makes it. The
fabric completes any live transaction, and it can repeat one earlier completion of its choice.

A message that the receiving state does not expect stops the run with an error: a grant for a slot
that is not waiting or for a key it did not declare, a second grant of one key to one slot, a release
that matches no way or finds a count of zero, a release with no retired holder behind it, a repeated
completion that is accepted, and a request that finds its queue full. Cover properties make a run
fail unless it reaches an append waiting at the queue head for a full bucket, a reader walk, and a
granted count above the number of slots.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - check
     - form
   * - exclusion
     - no two live transactions share a key unless both read; no write holder shares its key; the
       way's count and mode equal the holders, retired holders with a release in flight included
   * - arrival order
     - at every grant of a key, every older transaction in the ring that declared the key already
       holds it
   * - pending count
     - equals the declared keys minus the keys granted, never goes below zero, and is zero exactly
       when every declared key is held
   * - repeated completion
     - a repeated completion is never accepted
   * - deadlock
     - from every reachable state the window can drain to empty (liveness), and no state has only
       transitions back to itself

Pipeline model
--------------

The model has one firing per rising edge of ``clk``. Its state is the bank's registers and memories:
the metadata and key macros per bucket, the own and link macros per node, the append and release
queues with the candidate select and the queue bypass, the match, update and last-write registers,
the walk register, the full-bucket block, the free map with its prefetch register, the credit
registers, and the bank stop's request registers and credit counts. At each edge the environment may
present one append (next transaction, any key and mode) and one release (any granted transaction),
within the stop's credits.

Each stage follows the :doc:`bank` chapter: issue priority and holds, forwarding selects decided at
the issue edge, squash of the operation behind a granting release or behind a blocked append,
replay from the queue, bucket writes at I+2, node reads of the walk at I+2 to I+2+k, one grant per
walk edge, and the walk's final row at I+3+k. No stall or bypass is added beyond the chapter's. A
read of a macro row that is written at the same edge returns unknown, and a decision that uses such a
value stops the run. Fields of an invalid way, key macro entries of a freed way, and node entries
before they are written or after their node is granted are undefined in the model, so a read of any
of them is an error.

A sequential reference applies each operation whole, in issue order, when it leaves the match stage
unsquashed and unblocked. The forwarded row and keys that an operation sees in its match stage must
equal the reference row of its bucket, and every grant at the port must be one that the reference
owes.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - check
     - form
   * - exclusion
     - at every grant no conflicting holder of the key exists; invariant over all holders
   * - arrival order
     - at every grant every older transaction on the key has been granted
   * - port use
     - at most one read and one write per macro per edge, no node row read and written at one
       edge, at most one grant per edge
   * - forwarding
     - the row and keys at the match stage equal the sequential reference
   * - no lost grant
     - when no operation is in the pipeline, the reference owes no grant
   * - deadlock
     - from every reachable state every transaction can be granted and released (liveness)

Cover properties make each run fail unless it reaches a reader walk of three readers, a blocked
append with a squashed append behind it, an operation squashed behind a granting release, both
forwarding selects at once, and a full append queue and a full release queue.

Sizes and runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
   * - ``messages``
     - 2 slots, 3 keys in one bucket of 2 ways, up to 2 keys per transaction, queues of 1,
       repeated completions
     - 2,958,651
     - 141 s
   * - ``messages_three_slots``
     - 3 slots, 1 key per transaction, no repeated completions, otherwise as above
     - 1,443,330
     - 66 s
   * - ``bank_pipeline``
     - 4 transactions, 2 buckets of 2 ways, 3 keys in bucket 0 and 1 in bucket 1, 4 nodes in one
       node row, queues of 2
     - 3,211,139
     - 169 s

Times are wall-clock seconds with 4 threads, from one ``make model`` run on a loaded machine. ``make model`` copies each
model to ``build/model/``, sets the run's constants, generates the verifier with ``rumur --threads 4``,
compiles it with ``cc -O2 -mcx16`` and runs it under a limit of 300 s. It fails when Rumur or the
compiler is missing, when a run exceeds the limit, when a run expected to pass reports an error or
misses a cover, and when a run expected to fail passes or fails for another reason.

Each model keeps its fault switches as constants, all off in the checked configuration. ``make model``
runs each switch once and expects the named error. In the run above each of them stopped within
3 s.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - expected and seen
   * - ``messages_shared_credits``
     - one credit count for appends and releases
     - deadlock
   * - ``messages_generation_only_check``
     - completion accepted on a generation match alone
     - repeated completion accepted
   * - ``messages_read_past_waiter``
     - read append joins read holders although a writer waits
     - grant overtakes an older transaction
   * - ``messages_late_repeat``
     - repeat allowed after the slot is dispatched again in the same generation
     - repeated completion accepted
   * - ``bank_pipeline_row_key_forwarding``
     - keys forwarded with the row, not per way
     - compare with an unknown key
   * - ``bank_pipeline_no_update_forwarding``
     - no forwarding from the update stage
     - forwarded row differs from the reference
   * - ``bank_pipeline_no_squash``
     - no squash behind a granting release
     - forwarded row differs from the reference
   * - ``bank_pipeline_no_walk_hold``
     - issue not held during a reader walk
     - forwarded row differs from the reference

Findings
--------

**Key forwarding (pipeline model).** The first text of the :doc:`bank` chapter took the forwarded row
with only the key that its own writer wrote, and the other keys from the key macros. When the
operation issued at J-2 takes a free way, it writes that way's key macro at J, and the operation issued
at J-1 writes the row of the same bucket without a key, the operation issued at J takes the metadata
from the update stage and reads the first key from its macro at the edge it is written. The result is
unknown, and the compare of a valid way uses it. Keys must be forwarded per way: key w comes from the
update stage when it writes key w, else from the last-write register when the write of edge J wrote
key w, else from key macro w. Both sources are registers and their selects are known at the issue
edge, so the macro output still passes one 2:1 mux. The RTL (``txs_bank_match``) already selected
keys this way; the chapter now states it, and ``KEY_FORWARD_PER_WAY`` defaults to 1. The run
``bank_pipeline_row_key_forwarding`` keeps the old rule and must fail with this counterexample.

**Repeated completion after two ring wraps (message model).** The generation is one bit. A completion
repeated after its slot has been used again and dispatched in the same generation, two wraps later,
passes the check, retires the running transaction and releases its keys. The interface specification
(Completion) now states that the fabric sends a repeated completion, if at all, before its slot is
dispatched again with the same generation. The checked model makes that assumption.

**Granted count above 128 (message model).** A completion retires its slot before its releases reach
the bank, so the slot can be reused by a reader that joins the same read-held way while the old
release is still queued. A way's count is therefore bounded by the 128 live transactions plus the
retired holders whose release has not yet been applied (at most the release queue's 5 entries and one
release at the stop), not by 128. The 8-bit count holds this; the :doc:`bank` chapter states the
bound.

Counterexamples
---------------

Each is a bench case. Keys K0, K1, K2 hash to one bucket. Edges in the pipeline cases count from the
first request presented by the stop.

1. Key forwarding. Edge 2: append K1 write (T0) issued, granted at 4. Edge 4: append K0 read (T1)
   issued. Edge 5: append K0 read (T2) issued. Edge 6: T1 takes the free way, writes key macro 1 and
   is granted; T0's release of K1 is issued. Edge 7: T2 joins the readers of K0 and writes the row; the
   release, in its match stage, takes T2's row and compares K1 with key macro 1 as read at edge 6,
   which is unknown. Expected: the release finds K1's way, frees it, and ``RELEASE_ERRORS`` stays 0.
2. Shared credits (review R4). T0 takes K0 for read and K1 for write and fills both ways. T1 appends
   K2, finds the bucket full and waits at the queue head with the only credit. T0 completes, and its
   releases find no credit. With separate classes the releases pass and T1 is granted.
3. Late repeat. T0 in slot 0 generation 0 completes. Slot 0 is used in generation 1 and completed, then
   again in generation 0 by T4, which is dispatched. The fabric repeats T0's completion: it must be
   counted in ``CMP_ERRORS`` under the stated rule, and the model shows that the check alone accepts it.
4. Read past a waiting writer. T0 holds K0 for read, T1 waits for K0 for write, T2 appends K0 for read
   and must wait behind T1.

Decisions
---------

These points were not settled by the documents and were fixed for the models.

- Message model: the bank takes its requests in any order between the two queues (a superset of the
  stated priority), and the walk goes first. Credits return in the step that frees the entry and
  grants reach the window in the step that makes them; a delay of either only removes behaviours. The
  dispatch register is loaded and transferred in one step, so the skid entry behind it and
  ``dsp_ready`` are not modelled. The order of dispatch enters none of the checks, which are taken at
  the grants. Ingress sends all appends of one
  transaction before it takes the next. Duplicate keys are merged before the model sees them, and a
  completion always covers the key mask.
- Pipeline model: the stop counts a credit pulse in the edge it arrives, the fastest loop the
  interface allows. The update-stage select applies only when that stage writes, and the last-write
  select only when the writer of the issue edge has the same bucket. A release that frees a way in the
  blocked bucket clears the block at its I+2, and the blocked append is issued from the next edge at
  the earliest. A release error never happens, since the window releases only held keys, and the
  model treats one as an error. The model starts after the sweep.

What the reduced size leaves out
--------------------------------

- Two ways instead of four, and one bank with one bucket in the message model. With two banks and
  four keys the message model explored over 16 million states in 400 s without finishing, so that
  size is not run.
- Two or three slots instead of 128, and one generation bit exercised only over those slots. The
  pipeline model uses each of its four transactions once, with one key in the bank; slot reuse is
  checked only in the message model.
- Queues of one (messages) and two (pipeline) instead of five, and four nodes instead of 512, so the
  prefetch register never runs empty.
- Several keys of one transaction in one bank in the pipeline model, release errors, the sweep,
  resets, the record lane and the window's absorption of four grants in one cycle.
