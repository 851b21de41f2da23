Verification
============

The top-level testbench ``txs_tb`` drives ``txs_top`` through its ports alone and judges it against
the interface specification. It was written from that specification, without reference to the RTL
beyond the port list, and it overrides no parameter, reaches into no instance and uses no DPI or file
output. Verilator builds it with ``--binary --timing``. Every run starts from both resets asserted at
time zero, runs one test chosen by ``+test=``, and ends with ``BENCH PASS`` when no check failed, or
``BENCH FAIL`` with the number of failures. A cycle limit per run ends a hung test with ``BENCH FAIL``.
Two runs of the bank level also drive a second ``txs_bank`` at its own ports (see Bank tests). One
extra run of the top level adds a probe bound into one RTL module, the configuration engine (see Access
strobe).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``tb/txs_tb_pkg.sv``
     - figures of the specification, register map, key hash and duplicate merge, random generator,
       transaction and lock-list classes
   * - ``tb/txs_tb.sv``
     - clocks, resets, the ingress and record-bus drivers, the tests and the run control
   * - ``tb/txs_scoreboard.sv``
     - model of the ring, the lock lists and the counters, fed from the ports; every check on the
       ingress, dispatch and completion ports
   * - ``tb/txs_fabric.sv``
     - engine fabric: takes dispatches under a ``dsp_ready`` policy or an edge-by-edge script, and
       returns completions after a delay, on request of a test, or with faults inserted
   * - ``tb/txs_config_master.sv``
     - four-phase master on ``cfg_clk`` and the checks of the configuration port
   * - ``tb/txs_record_monitor.sv``
     - checks of the record bus
   * - ``tb/txs_bank_env.sv``
     - a second ``txs_bank`` at its own ports with a model of its bank stop, and the bank tests (see
       Bank tests)
   * - ``tb/txs_access_probe.sv``
     - probe of the configuration engine's access strobe, bound into the RTL only for
       ``+test=config_access_reset`` (see Access strobe)

Clocks and drivers
------------------

``clk`` takes its period from ``+period_ns`` (1.111 ns in sign-off). ``cfg_clk`` runs at 10 ns with
a phase drawn from the seed. Since 10 ns is close to nine engine periods, the phase between the two
clocks drifts by about 1 ps per configuration cycle, and a long run sweeps the configuration port
through every relative phase. The drivers decide at a rising edge and change their outputs 100 ps
later, so that a combinational path from an input to a registered output shows as a change between
edges. Data lines carry random values while their valid is low. Resets are asserted and released at
random phases at least 150 ps away from any edge of either clock.

Both resets start high and fall 1 ps after time zero. Simulators model a synchronizer's asynchronous
clear by the reset's falling edge, so a reset that is low from time zero clears nothing until the first
clock edge, while the cell clears at once on the level. Gate-level runs start from random register
states, and with the resets low from time zero the first bank sign-off run failed every one of them at
the first clock edge: a synchronizer that powered up high left the window's assertions enabled while a
bank's random state granted slot 0 (runs/bank_route_1.rst).

Runs
----

Signing off uses these twelve runs, each one Verilator invocation with ``+period_ns=1.111`` added.
At the bank level, ``+test=smoke`` and ``+test=record_bus`` also carry a bank test,
``+bank_test=free_map`` and ``+bank_test=release_queue`` (see Bank tests), which starts when the top's
test has ended. The top level runs the twelve without them.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - run
     - what it checks
     - covers
     - figure
   * - ``+test=smoke``
     - register reset values, a few transactions with and without keys, a conflicting pair, a reader
       pair, duplicate keys, counters and ``STATUS`` at the end
     - basic operation
     -
   * - ``+test=conflict``
     - 300 transactions over six hot keys (two in one bucket, three in one bank) with random modes
       and duplicates; a reader group and a writer after readers; a release followed by a read append
       on the same key, swept over 14 relative cycles; two buckets of one bank released on successive
       cycles while appends arrive, swept over 7 cycles, with every transaction dispatched; in every
       bank a reader joining read holders with nobody waiting (dispatched while they are live) and a
       reader behind a waiting writer; a release of a write-held key in its match stage behind a
       read append that takes a free way of the bucket and a second read append that joins it, swept
       over 17 relative cycles and three gaps between the appends, after which the key is taken
       again and ``RELEASE_ERRORS`` is unchanged
     - R1, R2, lock order, first and fourth Murphi counterexamples
     -
   * - ``+test=bucket``
     - four holders fill a bucket, ten appends to it wait, the holders' completions must be taken
       within 60 cycles; four keys of one transaction in one bucket, with a second such transaction
       and readers behind it; a full bucket with a release between two appends of one key, swept over
       14 cycles, checking the grant order; a waiter list emptied and refilled, and an eight-deep list;
       in every bank, three times, a blocked append with a later append of its bank held behind it
       and one of another bank passing, a release in another bucket of the bank that must not
       release it, and the freeing completion swept over three cycles, with the blocked transaction
       loaded no earlier than 11 edges after it; one transaction holding all four ways of a bucket in
       both modes with nine appends waiting behind it; in every bank a writer holding four keys of
       one bucket with 127 transactions queued on all four (508 list nodes linked at once), then 256
       more transactions on the same keys while the lists drain, so that freed nodes are taken again
     - R4, R6, R12, R14, second Murphi counterexample
     -
   * - ``+test=window``
     - 128 live transactions fill the ring, the next waits, completions in reverse order keep the
       head at the oldest slot, the last one frees the whole ring; slot and generation through
       several wraps with completions out of order and the ring full at times; ``STATUS``; the
       oldest ready slot in the wrapped part of the ring (at slot 3 and at a random slot of 0 to 7)
       while every slot from the head to it waits; ``STATUS`` read while the ring head passes slot
       127, with the completion that moves it swept over 24 cycles around the read, each read
       matching the status before or after the move and both seen
     - R15
     -
   * - ``+test=errors``
     - completion for a waiting slot, with a mask bit missing, with the wrong generation, repeated
       before and after the slot is reused; a duplicate key completed with both copies and a
       duplicate merged to write completed with one; releases of keys nobody holds;
       ``CMP_ERRORS``, ``RELEASE_ERRORS`` and the other counters read through the configuration
       port; the waiters behind each faulty completion must not be dispatched; a repeated completion
       sent two ring wraps later, while its slot holds a waiting transaction of the same generation
     - R3, third Murphi counterexample
     -
   * - ``+test=backpressure``
     - with ``dsp_ready`` low, a younger slot in the dispatch register and another in the skid entry
       while an older slot becomes ready, and the exact order of the following dispatches; ready slots
       collected under backpressure, of which the first waits in the skid entry and the rest leave
       oldest first; both entries full while an older and two younger slots become ready, then
       ``dsp_ready`` toggled edge by edge, with the payload checked before every edge (a slot loaded
       into the skid entry while the register holds, none loaded while both are full, the skid entry
       moving in at the transfer, order of loading); random ``dsp_ready`` with conflicts; in every bank six
       completions of four keys each, taken back to back, whose 24 releases each grant a pair of
       readers, so that the release queue fills and the release credits run out
     - R10, R13
     -
   * - ``+test=resets``
     - ``rst_n`` alone in mid-traffic (minimum and random lengths, a second reset inside the sweep,
       dispatches outstanding and discarded by the fabric, a completion offered through the reset);
       ``cfg_rst_n`` alone in mid-traffic; each reset alone and both together in each ``cfg_clk``
       cycle of a write and of a read, with the outcome of the interrupted transfer (minimum lengths,
       except that the combined case draws the engine reset's length so that either reset may be
       released first);
       both together from a random start in random order of release; an access on every port in the
       first cycle after each reset ends; a ``STATUS`` read started as an engine reset ends, which
       must read 0 (``READY`` low, ring empty) when acknowledged within the 128-row sweep; an engine
       reset while an append waits in a full bucket of every bank, after which every bank grants
       appends; both resets and the configuration port with ``test_mode`` at 1 and ``scan_en`` at 0;
       ``cfg_rst_n`` asserted inside the engine's access cycle of a ``CONTROL`` write and of a clear of
       each counter, at seven phases from 5 ps after the clk edge that starts the cycle to 5 ps before
       the edge that ends it
     - R5
     -
   * - ``+test=config``
     - every register and its reset value, writes to read-only and unmapped addresses (including
       aliases above bit 9), ``CONTROL`` bits and their effect on ingress and dispatch, dispatch order
       when ``DISPATCH_ENABLE`` rises, ``STATUS`` with a dispatch offered, every counter, clear on
       write, counter reads under traffic
     - configuration port, crossing
     -
   * - ``+test=record_bus``
     - random words at several densities, a walking one and a walking zero over the 512 data and 8 tag
       bits, engine resets with words in flight, then 300 cycles at half density with ``test_mode`` at 1
       and ``scan_en`` at 0, across an engine reset, in which the samples taken with ``rb_in_valid``
       low must appear as well
     - record bus, ``test_mode``
     -
   * - ``+test=round_trip``
     - the Latency table of the interface specification: keys in distinct banks with the dependent in
       every bank and key position, four grants to one slot in one cycle (one transaction holding
       four keys in four banks, all freed by one completion), two and four keys in one bank, earlier
       releases that grant from a list, reader groups
     - R7, R11, four notifications in a cycle
     - ``round_trip_cycles``
   * - ``+test=workload``
     - four uniform random keys a transaction, ``dsp_ready`` high, completions 4 cycles after each
       dispatch; dispatches counted over 4,000 cycles after 600 of warm-up; the record bus carries
       words at half density for its activity, and is judged by ``+test=record_bus`` alone
     - R13, activity for power
     - ``dispatches_per_kcycle``
   * - ``+test=random +seed=7``
     - six phases of random traffic (hot and cold keys, duplicates, empty transactions, gaps, random
       ``dsp_ready``, completion delays, statuses and repeated completions), counter reads under
       traffic, engine and configuration resets between phases
     - mixed
     -

``+trace`` prints every transaction, dispatch, completion and configuration event of a run.

Completion timing
-----------------

``+test=completion_timing`` drives completions that reach the check within three edges of an event
that changes the slot state it reads. The fabric model offers each one a set number of edges after the
ingress or dispatch transfer of a transaction, and offers one timed 0 edges after a dispatch transfer
in the cycle in which the dispatch is offered and taken, so that both transfer at the same edge. The
test then finds each completion in the scoreboard's log at its planned edge, prints what was driven,
the edge and the model's verdict, and counts the cases below at distances 0 to 3. It fails when a case
is not reached, or when the model's verdict differs from the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - distance counted from
     - expected
   * - completion of the slot
     - its dispatch transfer
     - accepted
   * - repeat of an accepted completion (1 to 3 only, since one completion transfers per edge)
     - the accepted completion's transfer
     - dropped
   * - previous generation of a reused slot
     - the slot entry write (edge 3 after the ingress transfer in the plan's pipeline table)
     - dropped
   * - previous generation of a reused slot
     - the new transaction's dispatch transfer
     - dropped
   * - new generation of a reused slot
     - its dispatch transfer
     - accepted
   * - a key of the slot's mask missing from ``cmp_key_valid``
     - the slot entry write
     - dropped
   * - a key of the slot's mask missing from ``cmp_key_valid``
     - its dispatch transfer
     - dropped

A distance from the slot entry write counts only where the transaction is loaded at the plan's edge (9
with idle keys, 4 without), since the write itself is not seen at the ports. The transactions hold four
keys in four banks, with two writers queued behind the first key, so that a completion that the model
drops but the design accepts dispatches the second writer beside the first, which the scoreboard
fails. Dropped completions carry abort and fault statuses and accepted ones commit, so that each kind
of wrong verdict moves its own counter, and the counters are read after the first use of the slots,
after the reuse cases and at the end. The cases also cover two holders dispatched on successive edges
and completed one edge apart, a dispatch held three cycles by ``dsp_ready`` low, a merged duplicate key
completed without its merged position, and a full ring whose head is completed while the next
transaction waits for its slot, with repeats of the head's completion 1 to 3 edges later and right
after the slot is written again. In one more round a completion whose four keys lie in one bank
keeps the next completion waiting in the check register for three edges. A repeat of that completion
then fills the spare, and a second repeat is held off until the spare empties. ``cmp_ready`` must
follow the interface specification edge by edge (high, high, then low for three edges, then high),
and the repeats are checked one and two edges behind the accepted completion.

Two further passes take every slot in both generations, one transaction every 4 cycles, with keys in
every position of a bucket of their own, one to four keys a mask and merged duplicates. Each slot gets
a completion right after its slot entry write (missing a mask key in the first pass, of the previous
generation in the second), the accepted completion 0 to 3 edges after its dispatch transfer and a
repeat 1 to 3 edges behind it, while the next transactions' slot entries are written. The second pass
takes the first pass's keys again, and a third round declares all four keys of each slot, so that a
key that a completion left held, for example one released by another slot's key mask, stops the
drain. The port's traffic moves about a quarter of these completions from their planned edges. Every
one is still judged by the model and the counters, and the passes are counted apart from the cases
above. These passes and the round with the spare were added after mutant runs. The run alone had missed
a mutant that writes slot 103's key mask at every edge but its own fill (default draw), since it used
the key masks of about 25 slots only. It had also missed one that inverts the spare's valid bit in its
next-state term (draw of seed 3), since it never filled the spare. It catches both now.

The design's bench holds the tool's limit of twelve runs, so this run is listed under
``[[extra_bench]]`` in the top's sign-off configuration. The mutant and coverage checks run it, the
bench check and a release do not.

Access strobe
-------------

The access strobe of the configuration engine enables the ``CONTROL`` write and the counter clears, on
registers that the configuration reset does not clear. It must therefore change only at clk edges,
even when ``cfg_rst_n`` falls inside the access cycle. Otherwise some bits of a register could take the
write and others not. A zero-delay simulation always shows one outcome or the other at the ports, so
the strobe itself is judged by ``tb/txs_access_probe.sv``. This file binds a probe into
``txs_config_engine`` that fails on any change of ``access`` other than at a rising edge of ``clk`` or
with the engine reset, which clears the same registers. It also counts the configuration resets that
fall inside an access cycle.

The design's bench reaches into no instance, so the probe is not one of its files. The run
``+test=config_access_reset`` (the configuration reset case of ``+test=resets`` alone) is listed under
``[[extra_bench]]`` with the probe added. The coverage check runs it on the RTL, where the probe must count
every reset that the test placed. The mutant check runs it on a flattened design, where no instance takes
the probe, and only the outcome is then judged. Gate-level runs never judge the strobe.

``make access-probe``, which ``make test`` runs, builds the top's RTL with the probe in Verilator and
runs the case alone. It fails unless the bench passes, exactly one probe instance reports itself and the
probe counts every reset that the test placed, so a rename that leaves the probe unbound fails the test
command. ``make access-probe-bad`` builds the engine of 4e91c6f (``tests/cases/access_probe_bad_engine.sv``)
in its place and passes only when the run fails with the probe's message.

.. list-table::
   :header-rows: 1

   * - configuration engine
     - result of ``+test=config_access_reset``
   * - before the strobe took the configuration reset through a synchronizer (4e91c6f)
     - ``BENCH FAIL: 14 errors``, one for each reset, for example ``access strobe of the configuration
       engine changed between clk edges, at 1264.878 ns, 0.005 ns after the edge at 1264.873 ns``
   * - with the synchronizer (f37d0d5)
     - ``BENCH PASS``, 14 of 14 resets placed and counted by the probe, and all 14 writes took effect

Both rows come from Verilator 5.046 builds of the bench with the probe, run with
``+verilator+seed+1 +test=config_access_reset +period_ns=1.111``, the older row with that commit's
configuration engine in place of the current one.
``make access-probe`` and ``make access-probe-bad`` at a51cc07 gave the same two results, in 73 s and
71 s, of which the Verilator build took 70 s and 68 s.

Scoreboard
----------

The scoreboard watches the ports and rebuilds what the specification fixes, independent of the
stimulus.

*Ring.* Every ingress transfer gives a transaction the next sequence number, so its slot and
generation follow in ring order from slot 0, generation 0 after each engine reset. A transaction
enters the ring once the slot's previous occupant has retired and the head has passed it. Taken
transactions that still wait for a slot (in the ingress buffers) may number at most 8, and
``ing_ready`` must be low once the ring has held 128 live transactions for 16 cycles with no
completion accepted. The last rule is left out in the 508-node case of ``+test=bucket``, where reader
walks hold the bank's issue for up to a ring of grants, so that the appends of the last transaction
taken, and with them its entry into the ring, can wait longer than that.

*Locks.* Each key value has a list of the transactions that declared it, in arrival order, with the
merged mode of each. A transaction holds a key when it is a writer at the head of the list, or a
reader with only readers ahead of it. The appends of each bank wait in arrival order. An append whose
bucket already has four keys with holders or waiters, and none of its own key, waits until a way frees,
and the later appends of that bank wait behind it. A transaction is ready in the model when all its
appends are placed and it holds every key.

*Dispatch.* The load of the dispatch register is seen when ``dsp_valid`` rises or stays high after a
transfer. The loaded slot must hold a waiting transaction of that generation and tag, and that
transaction must be ready in the model. Because the lists keep arrival order, this one check gives
exclusion (no two conflicting transactions live at once) and order (the older of two conflicting
transactions first). The skid entry is not seen at the ports. A slot that enters the register at a
transfer that ends a hold may have been picked at any edge of that hold, and the scoreboard records
that range, while any other slot was picked at the edge that loads the register. While ``dsp_valid``
is high and ``dsp_ready`` low, the payload must hold and valid must not fall. The skid entry is empty
at every edge that follows one at which the dispatch register was empty or transferred, so the oldest
ready slot is loaded there. A ready transaction must be loaded within 1,000 such edges, so a lost grant, or a pick
lost from a full skid entry, ends the run.

*Completion.* A completion is accepted in the model when its slot was loaded, the generation matches
and ``cmp_key_valid`` covers the key mask. It then retires the slot, counts its status and releases the
key given in ``cmp_key`` at each mask position. A release of a key that nobody holds counts in
``RELEASE_ERRORS``, and the transaction's own key stays held. Any other completion counts in
``CMP_ERRORS``. The fabric raises an error when a completion waits 300 cycles for ``cmp_ready``.

*Counters and status.* The model keeps every counter. A counter read on a quiet engine must equal the
model. A read under traffic must lie between the model's value 31 cycles before the request and its
value at the acknowledge. ``STATUS`` is compared on a quiet engine.

*Resets.* From the fall of ``rst_n`` (5 ps after it) and at every edge while it is low, ``ing_ready``,
``cmp_ready``, ``dsp_valid`` and ``rb_out_valid`` must be low. ``ing_ready`` and ``cmp_ready`` must
stay low at the first 128 edges after the release, since every bank writes one row of its sweep per
edge from the first edge at which its reset is high, and must rise within 150 cycles of the release. The engine reset clears the model and the fabric discards
every dispatch it holds.

*Configuration port.* ``cfg_ack`` may rise only while ``cfg_req`` is high, may fall with
``cfg_req`` high only through a reset, must be low after any ``cfg_clk`` edge at which either reset is
asserted, and changes only at a ``cfg_clk`` edge or with a reset. A transfer with no reset takes at
most 8 ``cfg_clk`` cycles from the rise of ``cfg_req`` to the rise of ``cfg_ack``, and any transfer at
most 120. For a transfer interrupted by a reset, the bench accepts these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - reset
     - write of ``CONTROL``
     - read of ``CONTROL``
   * - ``rst_n``
     - reset value if acknowledged before the reset, else the written value; either when
       acknowledged in the first ``cfg_clk`` cycle after the reset fell
     - old value if acknowledged before the reset, else the reset value; either in the first cycle
       after the fall
   * - ``cfg_rst_n``
     - old or written value (once or not at all); written value if acknowledged before the reset
     - abandoned, or the old value
   * - both
     - reset value
     - abandoned, or the old value

A configuration reset asserted inside the engine's access cycle of a write abandons the transfer. The
register then reads its old value or the written value (0 for a cleared counter) in the next transfer,
which starts in the first ``cfg_clk`` cycle after the release and must complete. The access cycle is
taken to begin at the second clk edge after ``cfg_req`` rises, and the test fails when fewer than
seven of its fourteen resets could be placed so.

*Record bus.* A word taken at edge t must appear after edge t+5 with its tag and data on every lane,
and nothing else may appear. While ``rb_out_valid`` is low the output holds the last word. A word in
flight across an engine reset must not appear. Words taken in the first three edges after the release
of ``rst_n`` may be dropped, since the release passes a synchronizer, and must be correct when they
appear. With ``test_mode`` at 1 the outputs are not held. Once ``test_mode`` has been 1 for more than 6
edges, the tag and data of every sample taken with ``rb_in_valid`` low must appear 6 edges later, unless
an engine reset came between, and ``+test=record_bus`` fails when fewer than 100 such samples were
checked.

Exact cycle counts are checked only where the specification states a figure: the Latency table, the
record-bus latency, the configuration transfer and the reset lengths. Two bounds come from the
:doc:`bank` chapter: the 128 edges of the sweep, and the 11 edges from a completion whose release
frees a way in a full bucket to the loading of the append that waited there (release issued at edge
3, the blocked append issued again 3 edges later at the earliest, granted 2 edges after that, and
loaded 3 edges after the grant). The other bounds above (1,000,
300, 150, 120, 16, 8 and 3) are the bench's own, chosen well above the design's expected behaviour.

Figures
-------

``+test=round_trip`` alone prints ``FIGURE round_trip_cycles N``, the worst latency over the cases
with the completion's keys in distinct banks (including the four-grant case). It fails above 9, and
every case of the Latency table fails when it differs from its stated figure. ``+test=workload``
prints ``FIGURE dispatches_per_kcycle N`` and fails below 500.

Bank tests
----------

``txs_bank_env`` holds a second ``txs_bank``, apart from the top, and drives it at its own ports as its
bank stop does, in states that the port contract of the bank allows and that the top never reaches.
``txs_tb`` places it beside ``dut`` on the same ``clk``. Its bank stays in reset, with its checks off,
until ``+bank_test=`` names a test. The test starts once the top's test has ended, so that the top's
stimulus, drawn from the same generator, is the one of the run without it. The run ends with one verdict
for both tests, and its cycle limit grows by the bank test's own limit of 60,000 cycles. The sign-off
tool allows twelve runs per bench, so the two bank tests run after two short tests of the top instead of
in runs of their own. Both are runs of the design's own bench, so every mutant and coverage check counts
them, a release included.

The bank tests were written from the bank chapter and the interface specification (Bank partition
ports). The mutant report, which names RTL lines, chose the states that they drive, and their checks
read the bank's ports alone.

The environment keeps both credit counts of the stop, 5 of each class after every reset, and sends a
request only while it holds a credit of its class. Its model applies the append and release outcomes
of the bank chapter (Operations) to a list per key, in the order in which the requests are sent, and
records each grant that falls due. Appends and releases go in separate batches: the bench sends the
next batch only when every credit is home and every grant and release error due has arrived, so the
order in which the bank takes the requests is the order of the model. No bucket is ever full. The
contract allows the states that the runs rely on:

- a slot taken again before the releases of its last transaction are sent, since a retired slot can
  be granted again before its release arrives (bank chapter, Way metadata);
- up to 512 waiting nodes in one bank (bank chapter, Free map). The model fails above that;
- requests sent during the sweep, which are queued (bank chapter, Sweep).

After every rising edge the bench checks that a grant goes to a slot that is due one, that
``rel_error`` comes only for a release of a key that nobody holds, that no credit comes with all
credits home, that every output is low at an edge at which ``rst_n`` is low, that ``swept`` is low
after the first 127 edges with ``rst_n`` high and high from the 128th, that ``rb_out_*`` repeats the
record lane's valid word one edge later. It checked that ``scan_out`` is 0 too, until sign-off's gate-level
runs of the release (runs/release_1_0.rst) failed on it: the flow stitches the chains after synthesis, so that
at gate level ``scan_out`` carries each chain's last flop, and sign-off lists the scan ports as inserted. A batch
that sees no credit, grant or error for 300 cycles (a bench bound) ends the run with an error.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it does
   * - ``+bank_test=free_map``
     - four families of four keys, each family in a bucket of its own. Even slots take all four keys
       of the first family for write, odd slots those of the second, so that slots 0 and 1 hold and
       504 nodes wait. In each round every transaction that holds all its keys completes: its slot is
       taken by a new transaction before its releases are sent, so that all 512 nodes are linked at
       once, and the releases then grant the next transactions. 128 such rounds, with each
       transaction's nodes in one block of four; 128 rounds of transactions with one to four keys of
       all families in random modes, which fragment the free map; 256 rounds in which every new
       transaction takes a random family, so that the 512 nodes are linked again from a fragmented
       map; then a drain. The run fails unless all of the first 128 rounds and at least 128 of the
       last 256 reached 512 waiting nodes (128 and 213 after ``+test=smoke`` with seed 1, and none
       of the random rounds).
   * - ``+bank_test=release_queue``
     - five keys, each write-held with two readers waiting. Zero to four releases that free a way and
       zero to two releases of keys that nobody holds move the release queue's head, then the five
       granting releases are sent back to back, each holding issue for its reader walk, so that the
       queue fills. Twice from each start position. Then four times: seven granting releases in
       flight, an engine reset of 4 to 12 cycles 2 to 8 cycles later, the next appends sent during the
       sweep, and each start position again.

In the bench check of commit d476d35 (``signoff run signoff/txs_bank.toml -j 4 --only design,bench``),
``+test=smoke +bank_test=free_map`` ran 1,807 cycles of the top's test and 26,918 of the bank test in
3.6 s, and ``+test=record_bus +bank_test=release_queue`` 4,313 and 3,284 cycles in 0.8 s. The top is
simulated through the bank test as well, which sets these times. The bank tests do not check the cycle
of a grant, only that it falls due, nor full buckets, releases that find a count of zero, the record
lane's idle samples or ``test_mode``.

Building by hand
----------------

The sign-off tool builds the bench from the design description, with ``--x-initial unique
--x-assign unique``, and runs it with ``+verilator+seed+1``. For a run outside it, every file under
``rtl/`` (``txs_pkg.sv`` and ``txs_bank_pkg.sv`` first), the seven bench files (package first) and a
simulation model of ``ICGx1_ASAP7_75t_R`` are given to ``verilator --binary --timing --timescale
1ns/1ps --top-module txs_tb -Wno-fatal`` with the same two options, so that unknown values resolve as
in sign-off. The kit's Verilog model of that cell drives its clock path through timing-check
notifiers that Verilator does not model, so a behavioural latch model takes its place. A bank test
runs after any top test, for example ``+test=smoke +bank_test=free_map``.

.. list-table:: Simulation time of the twelve runs together (``rtl_simulation_s``), four threads
   :header-rows: 1

   * - level
     - runs
     - commit
     - time
   * - ``txs_bank``
     - without the bank tests
     - 91090dc
     - 16.4 s
   * - ``txs_bank``
     - with the bank tests
     - d476d35
     - 21.9 s
   * - ``txs_top``
     - without the bank tests
     - d476d35
     - 19.3 s

Each figure comes from ``signoff run signoff/LEVEL.toml -j 4 --only design,bench`` on a machine shared
with other runs, so the times vary by a few seconds between runs. The sign-off tool's bound is 40 s for
all runs of a bench. ``+test=bucket`` is the longest run, at 5.8 s, and the bank level's bench check took
125 s with its build.

What the bench does not check
-----------------------------

- The internal order of bank operations, the reader walk and the forwarding paths are judged only by
  their effect at the ports. A fault that delays a grant without losing it passes unless it breaks a
  Latency figure or the order of loading.
- The order of loading among ready transactions that do not conflict is checked exactly only in
  directed cases (``+test=backpressure``, ``+test=config``), since in random traffic the cycle at
  which a transaction becomes ready inside the design is not known. The edge at which a slot enters
  the skid entry is not seen at the ports, and is judged only through the payload and order of the
  dispatches that follow.
- A release of a key that another transaction holds, and a release that finds a way with a count of
  zero, are outside the model; no run makes them.
- Counter wrap at 32 bits and the scan ports are not exercised. ``test_mode`` is set to 1 only in
  ``+test=resets`` and ``+test=record_bus``, with ``scan_en`` at 0 and no transactions. The clock
  gates are then held open, which the specification leaves unspecified at the ports except on the
  record bus. ``+test=resets`` therefore judges only the resets, the readiness of the ports and the
  ``ID`` register, and ``+test=record_bus`` the record bus, whose idle samples are checked outside
  reset only.
- The configuration engine's access strobe is judged between clk edges only in
  ``+test=config_access_reset`` on the RTL. The design's runs, the mutant runs and the gate-level runs
  judge only the outcome of a write interrupted by ``cfg_rst_n``.
- Only the typical-corner behavioural SRAM model is simulated, without timing.
- A stale completion that comes back two generations later is accepted by the design as the
  specification allows, and is not sent.
- A completion that transfers at the edge that loads its slot into the dispatch register, before the
  fabric can see the dispatch, is not sent. The interface specification checks it against the slot's
  state at the edge of its check, one edge later, when the slot is dispatched, while the scoreboard
  judges a completion by the slot's state at its transfer and would drop it.
- The sweep is checked against a bound of 150 cycles from the release of ``rst_n``, not against the
  140 cycles of the specification alone, because the release synchronizer adds cycles that the
  specification does not count.
- Some rules of the interface specification are held only to the bench's looser bounds. The fall of
  ``cfg_ack`` is held to 120 ``cfg_clk`` cycles after the fall of ``cfg_req``, not to 8. Transactions
  waiting in the ingress buffers for a slot are held to at most 8, not to one beyond a full ring.
  ``ing_ready`` and ``cmp_ready`` are each held to rise within 150 cycles of the release, not to rise at
  the same edge. ``cfg_clk`` is never stopped.

Coverage
--------

The sign-off tool's coverage check builds the bench with Verilator line coverage, runs the twelve runs
above and needs 90% of the RTL's lines and 90% of its branches at each level, all runs together. The
bank's nine instances in ``txs_tb`` count as one, the eight in the top and the one of the bank tests.
``make coverage`` runs the check at
both levels (``signoff run signoff/LEVEL.toml --only coverage``, output in
``build/ci/coverage/LEVEL``) and fails unless the verdict of each is ``PARTIAL`` or ``PASS``.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``txs_top``
     - 532 of 532 (100%)
     - 188 of 188 (100%)
   * - ``txs_bank``
     - 208 of 208 (100%)
     - 89 of 89 (100%)

The figures come from ``signoff run signoff/LEVEL.toml -j 4 --only coverage`` on the present RTL, each
level in two to three minutes. The bank's figures were read again with the bank tests in the bench, at
commit d476d35, in 141 s. No line or branch is
left, so neither coverage file holds an exclusion. Constant functions are not counted (the level
count of ``txs_prefix_or``, two points), nor is the bench. Coverage shows that code ran, not that its
effect was judged. The mutant runs measure that.

The check was seen to fail with the bench cut to ``+test=record_bus`` alone (a copy of the top-level
configuration under ``build/``): 84.8% of lines and 74.5% of branches, ``SIGNOFF FAIL``, and
``make coverage-txs_top`` stopped with an error.

Mutants
-------

The sign-off tool's mutant check draws 30 mutants over all modules of a level and 20 more in control
logic, runs every run of the benches on each, and needs 26 and 14 of them caught, a mutant being caught
when a run fails or hangs. At the bank level a mutant is placed in ``txs_bank``, and so in all nine of
its instances in ``txs_tb``. The top's tests see it only where it reaches the top's ports, and the bank
tests at the bank's own ports.

.. list-table::
   :header-rows: 1

   * - level, runs
     - all modules
     - control logic
     - time
   * - ``txs_bank``, the top's tests alone
     - 25 of 30 (bar 26)
     - 17 of 20 (bar 14)
     - 378 s, after 147 s to build and run the bench
   * - ``txs_bank``, the top's tests and the bank tests
     - 27 of 30 (bar 26)
     - 18 of 20 (bar 14)
     - 350 s

The first row comes from ``signoff run signoff/txs_bank.toml -j 4 --only lock,design,bench,mutants``
with the top's tests alone (verdict ``OPEN`` under a pending row). The second comes from ``signoff run
signoff/txs_bank.toml -j 4 --only mutants`` at commit d476d35, with the bank tests in the design's own
bench, and passes both bars (verdict ``PARTIAL``). A release counts every run of the design's own bench,
so these are the figures that bind there, and the report notes no lower figure for a release. The tool
refuses ``--release`` together with ``--only``, and no full release run of the bank has been made with
the bank tests.

At the top level the sign-off run of release 1.4 (runs/release_1_4.rst, the bench of commit 15e7cd1)
caught 29 of 30 mutants and 18 of 20 in control logic (bars 26 and 14). Two survivors, 97 and 105, are
free-map mutants in ``u_bank_6`` (a node hidden from the first-free select, line 28 of
``txs_bank_free_map.sv``), which show only when nearly all 512 nodes of one bank are linked. The bank
tests catch that class at the bank level, and the top's tests link at most 508. The third, 21, holds the
first stage of the configuration engine's edge synchronizer (``config_reset_edge_sync``) at 1, so that
the access strobe and the acknowledge never see the configuration reset. ``armed``, which the reset
clears, still drops an unanswered request within a cycle, and the strobe still changes only at clock
edges, since ``armed`` is a register. The mutant differs only in letting the first access after a
release come two engine cycles earlier, which reaches ``cfg_ack`` through its synchronizer at most one
``cfg_clk`` cycle earlier and only in some phases of the two clocks. No run of the bench checks that,
and no test was written for it. ``signoff run signoff/txs_top.toml -j 4 --only
lock,design,bench,mutants`` on the bench with the dispatch port's skid entry gave the same figures
and the same three survivors in 613 s. Its one mutant in the dispatch unit (11, the skid entry's valid
bit never set) was caught by ``+test=random +seed=7``.

``+bank_test=free_map`` catches the three mutants of the free map, which show only when all 512 nodes
are linked in one bank at once.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - how the bank test shows it
   * - 18
     - node 263 never returned to the free map (``txs_bank_free_map.sv``, line 38)
     - once node 263 has been granted, a full round needs one node more than the map offers; the run
       fails with a grant to slot 67, which is due none, at 5,283 ns
   * - 27
     - node 307 cleared from the free map at every load of the prefetch register (line 37)
     - the first full round needs the lost node; a grant to slot 127, which is due none, at 7,840 ns
   * - 96 (control)
     - nodes 224 to 227 hidden from the first-free select while nodes 228 to 231 are all taken
       (line 28)
     - a full round after the fragmenting rounds needs a hidden node; a grant to slot 83, which is
       due none, at 15,577 ns

The figures are those of the second row's mutant runs, in which the bank test follows
``+test=smoke``, which ends at 2,008 ns. Read from the RTL, a bank with a node short links an append to
a node that is still waiting, so that one list runs into another. The top's tests link at most 508 nodes in one bank (``+test=bucket``): all 512 would need the releases of a retired
slot to reach the bank after the appends of that slot's next transaction, which the top's ordering of
completions and ingress does not produce, by the reasons read from the RTL before the bank tests were
written.

The other five survivors change nothing at the top's ports or at the bank's, except 99, which
changes an output that the specification leaves free. The reasons below are read from the RTL and can
be checked there. The tool's own proof leaves the SRAM instances out and settled none of them.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - why no port shows it
   * - 5
     - bit 39 of the match register's key inverted at its output (``txs_bank_issue.sv``, line 51)
     - Every key reaches the bucket pipeline only through this register: the match stage compares it
       with the four way keys, and the update register passes it on as the data of every key macro
       write and of both key forwarding paths. With the mutant every stored or forwarded key is the
       request's key with bit 39 inverted, and every compare is between two keys so changed, which
       are equal exactly when the original keys are, since inverting one bit is a one-to-one map. No
       key reaches an output.
   * - 17
     - a way freed by a release written with a count of 32 instead of 0 (``txs_bank_update.sv``,
       line 112)
     - The way is written with valid 0. The count of a way is read only in the match stage, where it
       is combined with the match, which needs a valid way, and in the update stage for the selected
       way. A way that is not valid is selected only when no way matches, and then a release is an
       error whatever the count, a count decrement or free needs a match, an append that takes the
       way writes the whole way afresh (valid, mode, count 1), and a full bucket writes nothing. A
       walk writes the other ways back as it read them. So the count of an invalid way is never used.
   * - 29
     - the update stage's full flag loaded in every cycle instead of with the match stage's valid bit
       (``txs_bank_match.sv``, line 115)
     - Every use of the flag in the update stage is qualified by the update stage's valid bit (through
       its append, release and squash terms), and the data that it selects is written or forwarded only
       under those terms. The valid bit is loaded with the match stage's valid bit and no squash, at the
       same edge, so whenever it is 1 the flag was loaded at that edge in the design too, with the same
       value. In other cycles the two flags may differ but are not used.
   * - 99 (control)
     - ``gnt_slot`` loaded in every cycle (``txs_bank_update.sv``, line 236)
     - The mutant changes ``gnt_slot`` while ``gnt_valid`` is low, which a bank-level check could see.
       The interface specification (Bank partition ports) gives ``gnt_slot`` only as the slot granted,
       and does not say that it holds between grants, unlike the record lane's payload. The top reads it
       only with ``gnt_valid``. No test written from the specification fails on it, and the bench does
       not check what the specification leaves free.
   * - 101 (control)
     - the release queue's head reset to 1 instead of 0 (``txs_bank_queue.sv``, line 55)
     - The queue is a ring of 5 entries addressed from its head: it writes at the head plus the count
       and reads the head or the entry after it, all modulo 5, and reads an entry only while the count
       shows it written. The count and the credit do not depend on the head. Starting from 1, the
       mutant's head stays the design's plus 1 modulo 5, with the same entries one position further
       on, so the candidate, the bypass and the credit are the same in every cycle. A reset sets the
       count to 0, so an entry left from before it is never read. ``+test=release_queue`` runs bursts
       from every start position, before and after resets, and passes with the mutant, as the
       argument says it must.

X check
-------

``make xcheck`` simulates the RTL of both levels in Icarus Verilog (``iverilog -g2012``), four-state
and without delays, and fails when a control output is unknown (x or z) in any cycle after its reset
is released. Each level is built from the file list of its design description, the project's macro
model ``fakeregfile_128x64``, which returns x for a read of the row written at the same edge, and the
kit's Verilog models of the sequential cells for ``ICGx1_ASAP7_75t_R``, read where the platform keeps
them. ``tb/xcheck/xcheck.py`` builds and runs the benches ``tb/xcheck/txs_xcheck_top.sv`` and
``tb/xcheck/txs_xcheck_bank.sv``, both levels side by side, in about 30 s together. The RTL's
concurrent assertions are left out (``-gsupported-assertions``), since the Verilator runs check them.

Every input is driven to a known value from time zero. Both resets are asserted at time zero and held
for the minimum of the interface specification, ``rst_n`` for 4 ``clk`` cycles and ``cfg_rst_n`` for 4
``cfg_clk`` cycles, and each is released a quarter period after its last edge. The outputs are
sampled at the falling edge of their clock in every cycle from the first one after the release.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - level
     - known in every cycle
     - known while qualified
   * - ``txs_top``
     - ``ing_ready``, ``cmp_ready``, ``dsp_valid``, ``rb_out_valid``, ``scan_out`` (engine cycles);
       ``cfg_ack`` (configuration cycles)
     - ``dsp_slot``, ``dsp_gen``, ``dsp_tag`` while ``dsp_valid`` is high; ``rb_out_tag``,
       ``rb_out_data`` while ``rb_out_valid`` is high; ``cfg_rdata`` while ``cfg_ack`` is high after a
       read
   * - ``txs_bank``
     - ``app_credit``, ``rel_credit``, ``gnt_valid``, ``rel_error``, ``swept``, ``rb_out_valid``,
       ``scan_out``
     - ``gnt_slot`` from the first grant on; ``rb_out_tag``, ``rb_out_data`` from the first valid word on

The top has no credit, error or interrupt output of its own, so its control outputs are the four
handshake signals, the configuration acknowledge and the read data. ``gnt_slot`` and the bank's
record-lane payload are registers without reset that load only with their valid, so they are unknown
until the first one. The interface specification allows this for the record lane, and ``gnt_slot`` is
read only with ``gnt_valid``.

The top-level run idles for 250 engine cycles through the sweep, offers transactions in 90% of the
next 30 cycles and then drains for 60. Keys come from 17 hot keys (six in one bucket of bank 1, more
than its four ways, three in another bucket of that bank, one in each bank) and from random values,
with duplicates and empty transactions. The fabric takes dispatches with ``dsp_ready`` high in 85% of
cycles and completes each one 2 to 13 cycles later with a random status. The record bus carries random
words in half the cycles of traffic. The configuration master reads every register and two unmapped
addresses, and writes ``CONTROL``, a counter and an unmapped address, in turn, until it has made every
access once. The bank-level run idles for 200 cycles, sends traffic for 2,000 and drains for 300. A
model of the bank stop keeps both credit counts, appends one key for each of 128 slots, mostly from 11
hot keys in three buckets (six in one), releases each granted key 1 to 24 cycles after its grant, and
in 2% of cycles releases a key that nobody holds. The record lane carries words in half the cycles.

A level fails with a line for each signal at its first unknown cycle, for example ``XCHECK FAIL
txs_bank: swept is unknown at cycle 1 after the release of rst_n (4.448 ns)``. It also fails when it
saw too little traffic, which is fewer than 15 dispatches or 12 reads at the top and fewer than 200
grants, 5 release errors or no record word in the bank. A check that cannot run fails too, whether for
a missing tool, file or ``FLOW_HOME``, a compile error, or a simulation that crashes, ends without a
verdict or runs past 120 s. Icarus 12 leaves
the delayed signals of the kit's timing checks undriven, so every gated register reads x, and the
script refuses it. ``make xcheck-bad`` builds the bank with ``tests/cases/xcheck_bad_sweep.sv`` in
place of its sweep unit, whose done flag is left out of the reset, and passes only when the check fails
with ``swept is unknown at cycle 1 after the release of rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - run
     - result
     - time
   * - ``make xcheck``, ``txs_top``
     - pass; 1,052 engine and 114 configuration cycles, 13 reads, 19 transactions dispatched and
       completed
     - 26 to 30 s
   * - ``make xcheck``, ``txs_bank``
     - pass; 2,501 cycles, 756 appends, 756 grants, 43 release errors
     - 5 s
   * - ``make xcheck-bad``
     - the bank fails as required: ``swept`` unknown at cycle 1, then ``app_credit``, ``rel_credit``,
       ``gnt_valid`` and ``rel_error`` from cycle 203, when traffic starts
     - 2 s

Icarus spends 0.1 to 0.3 s on each engine cycle in which the window's ready slots or ring head change.
The stage vector of each prefix network (``txs_prefix_or``) is driven one bit at a time, and Icarus
passes the whole vector on for every bit (a trial build with a behavioural prefix network ran the same
top-level case in 3 s instead of 27 s). The top-level run is therefore kept to about 20 transactions,
and the bank-level run carries the long traffic. The check covers only
what reaches the listed outputs in the cycles run, in functional mode (``test_mode`` and ``scan_en`` at
0), on RTL without delays. Netlists are left to the sign-off tool's gate-level runs.

Scan shift
----------

The scan-shift simulation shifts a pattern through every scan chain of the gate-level netlists and
fails on any chain that does not deliver it. ``make scan-flush-bank`` runs it on the bank netlist alone
(two chains), and ``make scan-flush`` on the top netlist with the bank netlist in each of its eight
places (sixteen chains). The netlists are set by ``BANK_NETLIST`` and ``TOP_NETLIST``, which default to
``build/txs_bank/final.v`` and ``build/txs_top/final.v``. A missing netlist fails the run.

``flow/scripts/scan_trace.py`` first traces each chain in the netlist, from its ``scan_out`` bit back to
a ``scan_in`` bit, through buffers, inverters and scan flops (``QN`` to ``SI``), and at the top through
the bank chain that ends at the instance's scan output. The trace gives each chain's length and its
number of inversions, one for each scan flop (the ASAP7 scan flop drives only ``QN``) and one for each
inverter. It fails on:

- a net on the way that is undriven, tied or driven more than once, or a cell on the way other than a
  buffer, an inverter, a scan flop or a bank
- a scan flop on no chain, or passed twice
- a chain that does not start at the ``scan_in`` bit of its own index, or a top chain k that does not
  pass ``u_bank_<k/2>`` by its chain k%2, as the interface specification fixes
- a chain whose last flop is the first stage (``stage_1``) of a ``txs_sync`` or ``txs_reset_sync``

For each chain it also prints the clock of its flops, traced back through buffers and clock gates to a
clock port, the number of flops behind clock gates and the number of clock changes along the chain.

The testbench in ``tb/scan/`` holds ``test_mode`` and ``scan_en`` at 1, both resets released and every
functional input at 0, and drives ``clk`` and ``cfg_clk`` from one 10 ns shift clock. Each chain gets
its own pseudo-random pattern of runs of 1 to 5 equal bits, with an occasional run of 16. For a chain of
L flops, the bench compares ``scan_out`` after edge e with the bit driven before edge e - L + 1,
inverted when the chain inverts an odd number of times. It compares from edge L to 256 edges past the
longest chain, so a chain one flop short or long, a lost inversion, a flop that does not shift and a
clock gate that stays closed all show as mismatches.

The cell models are made at run time from the kit's Liberty files by ``flow/scripts/scan_cells.py``.
Yosys ``read_liberty`` gives the combinational cells and flops, and the script writes a latch model of
each clock gate from its state table, which ``read_liberty`` leaves out. The SRAM takes the project's
own model. Verilator builds the bench, with the bank built once for its eight copies. Verilator has two
states only, so every state element and undriven net starts at a random value drawn from the seed, and
each flush runs with two seeds. A value that the pattern does not set therefore shows as mismatches.

``make scan-flush-bad`` shows that the flush fails. ``flow/scripts/scan_break.py`` copies the bank
netlist, swaps the scan inputs of two flops so that each chain goes on in the other, and gives the last
flop of chain 1 a synchronizer's first-stage name, as ``tests/cases/scan_flush_bad.json`` describes.
The target passes only when the flush of the copy fails in the trace with the three faults of the
case, and when the bench, run on the copy against the chain figures of the intact netlist, reports
``SCAN FLUSH FAIL: 2 of 2 chains deliver a wrong sequence``.

.. list-table:: Runs on the placed netlists, four threads
   :header-rows: 1
   :widths: 30 24 30 16

   * - netlists
     - chain lengths (flops)
     - result
     - time
   * - bank
     - 1,119 and 1,119
     - pass, both seeds
     - 35 s (build 29 s)
   * - top with its eight banks
     - not traced
     - fails in the trace: every ``scan_out`` bit has two drivers
     - 7 s
   * - the same, with the sixteen bank output nets renamed in a copy
     - 1,663 (5 chains) and 1,664 (11 chains), each 1,119 in the bank and 544 or 545 in the top
     - pass, both seeds
     - 138 s (build 127 s)
   * - ``make scan-flush-bad``
     - 1,679 and 559 in the copy
     - both failures reported as required
     - 30 s

In the placed top netlist, the net from each bank's scan output to the first of the top's own flops
keeps the name of the top's ``scan_out`` bit, which the stitching moved to the last flop of the chain.
In Verilog that name is the port bit itself, so each bank's scan output is joined to the chain's output,
which the last flop drives as well. With those nets renamed in a copy, all sixteen chains trace and
shift.

Every chain is on ``clk`` except chain 2, which holds the 33 flops on ``cfg_clk`` (``cfg_rdata`` and
the acknowledge register) among the top's flops on ``clk``. The clock changes 10 times along it, with
no lockup latch. The simulation drives both clocks from one source without delays, so these links rest
on hold closure in the shift mode, whose constraints time the two clocks as synchronous. The flush
checks shifting alone. Capture, timing and the reset synchronizers' bypass are not simulated.
