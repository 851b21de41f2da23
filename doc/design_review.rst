Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each fault below was
shown with a failing case and fixed in the plan. Rows R17 and later were found after the review and were
handled the same way. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot 1 holds key K for write and a writer waits at node 20. Its release writes the bucket row
       before the node read returns, so a read append to K one cycle behind sees a read-held way with
       no waiter and is granted beside the new writer.
     - serious
     - A release that grants from a list writes its row once the node read returns, and issue is held
       until then.
     - murphi/bank_pipeline.m (one write per macro per cycle, exclusion), +test=conflict, latency cases
       in tests/test_model.py
   * - R2
     - Buckets 10 (two readers waiting behind a writer) and 40 (one writer waiting) get releases on
       consecutive cycles. The reader walk and the second release read the node macros in one cycle
       and grant in one cycle. A lost grant leaves a count at 1 and stops the ring.
     - serious
     - The walk holds issue until it ends. The Bank chapter gives the port use of each stage.
     - murphi/bank_pipeline.m (one grant per cycle), +test=conflict (all five slots dispatch), the
       model's one-grant assertion in tests/test_model.py
   * - R3
     - A repeated completion, or a transaction that declares K twice, releases K twice. The count
       reaches zero while a reader still holds K, and a writer is granted beside it.
     - serious
     - The window keeps slot state and the merged key mask. A completion is accepted only for a
       dispatched slot of the right generation whose mask it covers, and releases only the stored
       mask. A bank counts and drops a release that finds no way or a count of zero.
     - +test=errors, murphi/messages.m (repeated completion), tests/test_model.py
   * - R4
     - With one credit count per bank, four appends waiting on a full bucket take every credit. The
       holders' releases find none, ``cmp_ready`` stays low and the window deadlocks.
     - serious
     - Separate append and release queues, each with its own credits.
     - +test=bucket (bucket filled, append queue overfilled, holders completed), murphi/messages.m
       (queue depth 1), tests/test_model.py
   * - R5
     - ``rst_n`` falls just after an edge. With registered ready signals the parser and the fabric
       complete a transfer that the reset then erases. ``cfg_ack`` can rise inside an engine reset,
       and the engine side can act on a request while ``cfg_rst_n`` holds the other side.
     - serious
     - ``ing_ready``, ``cmp_ready`` and ``dsp_valid`` are gated by the asynchronously asserted reset.
       Each configuration side learns of the other's reset through a synchronizer, listed as a reset
       crossing. The engine's access strobe takes the configuration reset through two more flops, so
       that its assertion reaches the register writes and counter clears only at a clock edge.
     - +test=resets, +test=config, +test=config_access_reset with the access strobe probe
       (``make access-probe``), the clock-domain crossing check
   * - R6
     - With three ways, a transaction whose four keys fall into one bucket waits for a way that only its
       own completion frees, and the bank stops behind it. Five ways need 465 bits of a 384-bit row.
     - serious
     - ``WAYS`` is 4, and elaboration fails for any other value.
     - +test=bucket (four keys in one bucket), an elaboration run with another value, tests/test_model.py
       (3 ways deadlock, 4 do not)
   * - R7
     - The release to ``u_bank_0`` had to pass the 128-way slot select, the mask check, about 550 um of
       spine and the stop's lane select in one cycle, about 1.13 ns at SS.
     - serious
     - The check and hash are registered at the east end. The round trip becomes 9 cycles, at the
       limit.
     - flat timing at SS from the completion registers to the stops of ``u_bank_0`` and ``u_bank_4``;
       +test=round_trip
   * - R8
     - A 32 um spine offers 875 M4 and M6 tracks after the global-route adjustment. About 700 through
       wires take 80% of them before the stops' taps, repeaters, clock and grid.
     - serious
     - Spine of about 45 um, die 163 um tall.
     - global route of the placed top with no overflow and spine M4 and M6 use under about 85%, the
       floorplan check in CI
   * - R9
     - Four banks and three channels fill exactly 628 um, so the end banks' bus pins lie on the die edge
       where the record bus ports and 1,044 edge registers must go.
     - serious
     - An 8 um strip at each end at each row's bus height, die 644 um wide.
     - the floorplan check in CI, placement check of the placed top, record bus ports at their row's
       bus height
   * - R10
     - Slot 9 is loaded while ``dsp_ready`` is low, slot 12 is loaded behind it, and an older slot
       becomes ready. Replacing a loaded slot breaks valid/ready or loses it, and holding both
       dispatches the younger slots first with no rule given.
     - minor
     - The payload holds, a slot loaded while it holds waits in the skid entry, and no slot is loaded
       while the skid entry is full. The order is that of loading, stated in the interface
       specification and the reference model.
     - +test=backpressure (both entries full, then ``dsp_ready`` toggled edge by edge),
       tests/test_model.py
   * - R11
     - A completion with three or four keys in one bank releases them one per cycle, so a dependent of
       the last one dispatches after 11 or 12 cycles and a random round-trip check fails.
     - minor
     - The 9-cycle figure counts a dependent whose release meets no other in its bank. The interface
       specification states the added cycles.
     - +test=round_trip, latency cases in tests/test_model.py
   * - R12
     - Bucket B is full and lacks K. The append of K from slot 1 finds no way, a release then frees one,
       and the append of K from slot 2, issued two cycles after slot 1's, takes it first.
     - serious
     - Appends issue speculatively. When the oldest append in flight finds no way, the younger appends
       of that bank are squashed and replayed after it.
     - murphi/bank_pipeline.m (full bucket, release between two appends of one key), +test=bucket;
       tests/test_model.py
   * - R13
     - One dispatch every two cycles rests on queue depth and credit loop. Queues of 3 with a 4-cycle
       loop give 462 per kcycle.
     - serious
     - Queues of 5 entries for each class. The plan derives the credit loop and the rate.
     - +test=workload (``dispatches_per_kcycle``), the reference model's workload figure
   * - R14
     - Head and tail address all 512 nodes, so a way with no waiter has no code.
     - serious
     - A waiter bit in each way's metadata, 29 of 32 bits.
     - murphi/bank_pipeline.m, +test=conflict (lists emptied and refilled), tests/test_model.py
   * - R15
     - The ring head passes retired slots. If it passes the tail, or the window's tail moves before the
       slot's tag and count are written, a live slot is handed out again.
     - minor
     - The head stops at the tail, and the tail moves only with the write that fills its slot.
     - +test=window (window full, wrap, completions in reverse order), tests/test_model.py
   * - R16
     - The kit's model of the macro is single-port with other pins, and a model that returns old data
       on a read of the row being written hides a missing forwarding path.
     - minor
     - The project's own model of the 1R1W macro returns unknown data for a read of the row written
       at the same edge.
     - every bench run on that model; the pipeline model's runs without forwarding fail
   * - R17
     - The engine is reset with dispatches outstanding. After the reset the same slot and generation are
       dispatched again, and a completion of the old transaction retires the new one.
     - serious
     - The fabric discards every dispatch taken before the reset, and sends no completion for it,
       before it releases ``rst_n``.
     - +test=resets
   * - R18
     - A second release to one bank follows one cycle behind a release that grants a waiter. It is
       issued before the granting release's row is written and would read a stale row.
     - serious
     - The operation issued behind a granting release is squashed and replayed, and issue is held
       until the row is written. The interface specification gives +3 cycles for each such earlier
       release.
     - +test=round_trip, murphi/bank_pipeline.m
   * - R19
     - Two appends to one bucket issue back to back, the first taking a free way and writing its key,
       the second joining readers and writing the row without a key. A release issued next takes the
       row from the second and reads the first key from its macro at the edge it is written, so it
       compares an unknown key.
     - serious
     - Keys are forwarded way by way: from the update stage, else from the last-write register, else
       from the macro. The bank chapter states it.
     - murphi/bank_pipeline.m (its run with row forwarding fails), +test=conflict
   * - R20
     - The generation is one bit. A completion repeated two ring wraps later, after its slot has been
       dispatched again with the same generation, passes the check and retires the running
       transaction.
     - minor
     - The interface specification makes it the fabric's rule to send a repeat, if ever, before the
       slot is dispatched again with the same generation.
     - murphi/messages.m (its run with late repeats fails), +test=errors
   * - R21
     - The interface gave the record-bus output one edge later than the six registers of the plan
       deliver.
     - minor
     - The interface states that a word sampled at edge t leaves after edge t+5, through six registers.
     - +test=record_bus
