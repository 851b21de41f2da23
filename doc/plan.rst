Plan
====

Kaolack-TXS (``txs_top``) is the transaction scheduler of the OLTP accelerator. It queues every
declared key of a transaction on a lock list, in arrival order, and dispatches the transaction once it
holds all of its keys. The lists live in eight banks of one hardened partition, ``txs_bank``, placed as
``u_bank_0`` to ``u_bank_7`` in two rows of four. The shared logic (ingress, window, dispatch,
completion, bank stops and configuration) lies in a spine between the rows. Both levels are ASAP7 and
run on the engine clock ``clk`` at 1.111 ns (900 MHz).

Ports, registers, ordering rules and latency figures are fixed in the interface specification, and
the bank pipeline in the Bank chapter.

Function
--------

The parser offers one transaction per cycle at most. The ingress merges duplicate keys, hashes each key
to a bank and a bucket, assigns the next slot of a 128-entry ring, and sends one append per key over
four append lanes that run from the west end of the spine past all eight banks. A bank appends the key
to its lock list and grants it at once when the key is free, or when it is read-held with nobody
waiting and the append is a read. Otherwise the transaction waits in the list as a node.

Each bank returns at most one grant per cycle to the window at the east end of the spine. The window
keeps a pending count per slot and presents the oldest ready slot on the dispatch port. It finds that
slot, as a bank finds a way, by masked match with first-responder select ("Design of an Addressable
Memory Controller", chapter I, section B). When the
engine fabric returns a completion, the window checks it against the slot's state, generation and key
mask, retires the slot and sends one release per key over four release lanes from the east end. A
release decrements the holder count of its key. At zero, the bank grants the head of the list, and a
group of consecutive readers when the head is a reader.

The memory controllers' 512-bit record-read bus passes through the block from west to east with a
fixed latency of 6 cycles. A register port on its own 100 MHz clock gives identity, control, status
and counters.

Pipeline
--------

The table lists the register edges of an uncontended transaction, counted from the ingress transfer,
and of the release path, counted from the completion transfer. The release path is the round trip of
the interface specification (Latency). The bank stages are those of the Bank chapter, where an
operation is issued at edge I.

.. list-table::
   :header-rows: 1

   * - edge after ingress
     - edge after completion
     - unit
     - registers loaded
     - read and written
   * - 0
     -
     - ``txs_ingress`` (west)
     - skid buffer entry, ``ing_ready``
     - ingress payload written
   * - 1
     -
     - ``txs_ingress`` (west)
     - issue register (keys, banks, buckets, merged mask and modes, slot), ring write register
     - six 64-bit key compares, four key hashes, ring tail and head copy read, tail written
   * - 2
     -
     - ``txs_ingress`` (west)
     - append lanes
     - append credits read and taken, one key per bank per edge
   * - 2
     -
     - ``txs_window`` (east)
     - ring write input register
     - transport along the spine
   * - 3
     -
     - ``txs_window`` (east)
     - slot entry (tag, key mask, pending count, waiting), ring tail
     - slot at the tail written
   * -
     - 0
     - ``txs_completion`` (east)
     - skid buffer entry (check register, or the spare while the check register waits), ``cmp_ready``
     - completion payload written
   * -
     - 1
     - ``txs_completion`` (east)
     - release lanes, slot state
     - slot state, generation and key mask read (128-way select), four key hashes, release credits
       read and taken, slot retired
   * - 3
     - 2
     - ``txs_bank_stop``
     - append or release request register at the bank pins
     - lane select among four lanes, transport along the spine
   * - 4
     - 3
     - ``txs_bank``, issue (I)
     - bucket read address of the six bucket macros
     - queue bypassed, forwarding selects
   * - 5
     - 4
     - ``txs_bank``, match (I+1)
     - update register, credit register
     - bucket row, forwarding mux, four key compares, way select
   * - 6
     - 5
     - ``txs_bank``, update (I+2)
     - grant register (append), node read address (granting release)
     - bucket and node writes of an append
   * -
     - 6
     - ``txs_bank``, walk (I+3)
     - grant register
     - node read data (own slot, mode, next node and its mode), bucket row written
   * - 7
     - 7
     - ``txs_window`` (east)
     - grant input registers, one per bank
     - transport along the spine
   * - 8
     - 8
     - ``txs_window`` (east)
     - pending count and ready bit of each slot
     - up to four grants to one slot decoded and subtracted
   * - 9
     - 9
     - ``txs_dispatch`` (east)
     - dispatch register, or the skid entry while the dispatch register holds
     - oldest ready slot from the ring head (masked match, first-responder select), slot marked
       dispatched

While the ring has a free slot, a transaction's slot is taken at edge 1 after its ingress transfer, or
at the edge at which the last append of the transaction before it leaves, if that is later (the edge
after that transaction's slot is taken, when it has no key). Its appends leave from the next edge, one
per bank per edge. With idle keys it is loaded into the dispatch register 7 edges after its last append
leaves, and without keys 3 edges after its slot is taken, once its slot entry is written. A transaction
with idle keys in distinct banks is therefore loaded 9 edges after its ingress transfer, with two keys in
one bank 10 and with four in one bank 12, and one without keys 4. A transaction right behind one with
four keys in one bank is loaded 3 edges later than alone. The completion path meets the 9-edge goal
exactly. The further cycles for same-bank releases and reader groups are those of the interface
specification (Latency).

Edges 2 and 7 of the release path are the long spine runs, each alone in its cycle with the stop's
lane select. The check at edge 1 (a 128-way select of slot state, then the compare and the hash)
cannot share a cycle with the run to a west bank, so it has its own register stage at the east end.

The completion port has a skid buffer like the ingress port. The check register takes a completion
straight from the port, and a spare takes one while the check register waits for the releases of the
completion before it. ``cmp_ready`` says that the spare is empty, so it depends on registers and
``cmp_valid`` alone, and not on the check, the release credits or the release issue of the same cycle.
The slot, generation, key valid bits and status of the check register are loaded by enable on the
ungated clock, since the 128-way select that they drive is the longest path of the check stage. The keys
are loaded through a clock gate, and the spare through one that opens only when it takes a completion.

The dispatch unit has two entries towards the east port, the dispatch register and a skid entry
behind it. The load of a pick marks the slot dispatched in the window, and so reaches the waiting,
dispatched and ready registers of all 128 slots and the payload. It therefore depends only on the pick
and on the skid entry being empty, and not on ``dsp_ready``, which arrives 555 ps into the cycle.
``dsp_ready`` reaches only the two entries' valid bits and the dispatch register's enable. The
dispatch register takes the skid entry first, then a new pick, whenever it is empty or its content
transfers, and a pick loaded while the register holds waits in the skid entry. With ``dsp_ready`` high
the skid entry stays empty and a pick reaches the port at the edge of its load, as in the table above.
The order of dispatch is the order of loading, as the interface specification (Dispatch) states.

The reference model (``python3 -m model.txs_model``) steps these edges cycle by cycle at the level of
the ports. Where the interface specification leaves the timing open (ingress to slot assignment, ring
write transport, credit return, re-issue of a blocked append, head advance, sweep length), the model
takes it as a parameter, with the values above as its defaults. A waiting transaction takes a freed
slot 6 edges after the completion transfer in the model, one edge before the design (Margins, Window).

Memories
--------

Each bank holds eight ``fakeregfile_128x64`` macros (1R1W, 128 rows of 64 bits, bit write mask),
64 in the design, each behind ``txs_sram_128x64``. A macro is 8.36 x 33.6 um with its signal pins on
M4 along one long edge. The kit gives only a typical Liberty view (0.7 V, 25 C) with a flat
218 ps clock-to-output, so every macro timing below is an estimate. The kit's simulation model has the
wrong pins, and the project's own model returns unknown data for a read of the row written at the same
edge, so that a missing forwarding path shows in simulation.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - row index
     - row contents
     - bits used
   * - key
     - 4
     - bucket
     - key of way w in key macro w
     - 64 of 64
   * - metadata
     - 2
     - bucket
     - two ways of 32 bits: valid, mode, count (8), waiter, head (9), tail (9)
     - 58 of 64 (29 of 32 per way)
   * - link
     - 1
     - node[8:2]
     - four nodes of 16 bits: next node (9), mode of the next node
     - 40 of 64
   * - own
     - 1
     - node[8:2]
     - four nodes of 16 bits: slot (7), mode
     - 32 of 64

The field positions are given in the Bank chapter. The sizes follow from the window. The count needs
8 bits because all 128 slots may hold one key for read. A bank needs 512 nodes because the window holds
at most 128 transactions of four keys, all of which may wait in one bank, so the free map never runs
out. Head and tail address all 512 nodes, which leaves no code for an empty list, hence the waiter bit.
The link entry carries the mode of the next node rather than its slot, so that a reader walk learns one
cycle ahead whether to go on, and the walk ends without a further node read.

A bucket row spans the six bucket macros, 384 bits. Four ways take 4 x (64 + 29) = 372 bits. Five ways
would take 465 bits, and would need a fifth key macro and a third metadata macro in each bank. Three
ways deadlock. A transaction whose four keys hash to one empty bucket takes three ways and waits for a fourth,
which only the release of one of those three keys can free, and those releases follow its own
completion. Every later append of that bank then waits behind it in arrival order. With four ways, a
transaction needs at most the four ways of one bucket, and ways held by older transactions are freed
when those complete, so the oldest waiting transaction can always be granted. ``WAYS`` is therefore 4,
and elaboration fails for any other value.

Size at first synthesis
-----------------------

The first synthesis of each level from the complete RTL corrects the planned sizes. Counts leave out
buffers and tie cells; ``WAYS`` is 4 in both, so the difference is not in the ways.

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - flops
     - cause of the difference
   * - ``txs_bank``
     - 21,000
     - 13,338 (-36%)
     - 2,238
     - the flops are as planned; the mapper packs the logic into compound AO and OA cells (38% of the
       cells, 0.121 um2 on average against 0.11), so by area the bank is 23% under the plan
   * - ``txs_top`` without the banks
     - 18,000
     - 29,786 (+65%)
     - 8,694
     - the window's 128 slot entries with their tags, and a pending-count update per slot that decodes
       all eight grant ports (about 12,000 cells), were underestimated

The planned total of about 186,000 cells is therefore about 137,000 at synthesis (8 x 13,338 + 29,786),
before clock trees and repair buffers. The bank outline below was sized from the synthesized bank; the
table keeps the planned figures that the outline was first derived from.

Floorplan
---------

Bank
~~~~

The bank outline follows from its cells and macros at the specification's 52% utilization and an
aspect ratio of 2.5:1, long along the record bus.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - area
   * - standard cells (estimate)
     - 21,000 cells x 0.11 um2
     - 2,310 um2
   * - macros
     - 8 x 8.36 um x 33.6 um
     - 2,247 um2
   * - outline
     - 4,557 um2 / 0.52 = 8,764 um2, width sqrt(8,764 x 2.5)
     - 148 x 59 um (8,732 um2, 52.2%)

The outline was fixed from the first synthesis of the bank with scan, whose 1,935.0 um2 of cells and
2,247.2 um2 of macros fill 52.0% of the 141.804 x 56.700 um core (8,040.3 um2). The routed bank is held
to the specification's 52% within a band of 51.7 to 54.5% (``make check-utilization``, cells, taps and
macros over the core). The flow adds area after the outline is fixed, so the band reaches further above
52% than below it.

.. list-table:: Utilization band of the bank
   :header-rows: 1

   * - side
     - cause
     - area
     - points
   * - below
     - the core is snapped to the rows (0.27 um) and sites (0.054 um), so an outline drawn for 52% can
       come out one row and one site larger
     - 41 um2 of core
     - 0.3
   * - above
     - taps and end caps, which the kit needs and the outline's size fixes (1,659 cells)
     - 48.4 um2
     - 0.6
   * - above
     - growth of the scan netlist's cells by 8% through the clock tree, timing repair and hold buffers
     - 154.8 um2
     - 1.9
   * - band
     - 52% less 0.3 points, plus 2.5 points
     -
     - 51.7 to 54.5%

The routed bank runs so far grew the cells by 4.9 to 6.0% (2,030 to 2,051 um2), so the 8% leaves room
for one more repair round of about 40 um2. A bank past the band has outgrown its outline. The bank of
the first ``make signoff`` from a clean checkout reads 54.1%.

The macros stand in a row along the north edge in four facing pairs: key 0 and 1, key 2 and 3, the two
metadata macros, and link and own. The west macro of each pair is placed MY, so that both pin edges of
a pair face one channel, and the pair's key compares and forwarding muxes sit in that channel. The
macros take 66.9 um of the 148 um edge, and the rest forms the pair channels and the gaps between
pairs. The band between the macros and the south edge, 148 x 25.4 um, holds the queues, the match and
update registers, the walk and the free map. The record lane's registers form a column near the west
edge.

The spine-side pins are on M5 at the middle of the south edge: the append request (80 pins), the
release request (72), credits, grant, release error and ``swept`` (12), and clock, reset and test
(8), 172 pins in all. At every second M5 track (0.096 um) they take 16.5 um of the edge. The record
lane enters on the west edge and leaves on the east edge, 261 pins each on M6 over the macro band. At
every second M6 track (0.128 um) they take 33.4 um of the band's 33.6 um, and the lane uses 261 of the
525 M6 tracks across the band.

Top
~~~

The upper row is placed R0 and the lower row MX, so that every bank's spine-side edge faces the spine
and both rows carry the record bus at their macro band, the upper row at the top of the die and the
lower row at the bottom.

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - value
   * - width
     - 8 um end strip + 4 banks x 148 um + 3 channels x 12 um + 8 um end strip
     - 644 um
   * - height
     - 59 um bank + 45 um spine + 59 um bank
     - 163 um
   * - area
     - 644 x 163 um
     - 0.105 mm2

As built, the bank columns lie on a 1.728 um grid, the common pitch of the sites and of the vertical
tracks, 155.52 um apart, the widest pitch that keeps the channels within the specification's 12 um.
With the 143.964 um bank the channels are 11.556 um, the spine 44.704 um and each end strip 8.64 um.
``make check-utilization`` reads the bank instances' placement from the top's database and measures the
gap between neighbouring bank outlines in each row against 12 um.

The top's own cells are judged by their density outside the banks: standard cells and taps over the core
less the eight bank outlines. Its limit is 45%, the target density of the top's global placement
(``place_density``). A top whose own cells fill more of the area outside the banks than that can no
longer be placed at that density, and the spine, whose height was set by its wiring and not by its cells,
loses the room that the target leaves it. The figure counts the taps as used area, so it lies about 0.6
points above the placer's own. The top of the first ``make signoff`` reads 24.1% (8,245.8 of 34,193.6
um2). Utilization with the bank outlines counted (74.6% there) is not the specification's and is not
judged, since the outlines alone take 66.5% of the core.

The end strips hold the record bus ports and the edge registers at each row's bus height: 261
registers per row at each end, 1,044 in all, about 95 um2 of scan flops in each 8 x 59 um strip. The
spine runs the full width. West of its middle lie the ingress, merge, hashes and slot assignment, and
east of it the completion, hashes, window, pending counts, pick and dispatch. The bank stops lie at
each bank's pins. The configuration block sits at the middle, under the north pins. The top's own
18,000 cells (1,980 um2, estimate) fill only about 7% of the spine, whose height is set by its
wiring.

.. list-table:: East-west wires at the busiest spine section (between bank columns 2 and 3)
   :header-rows: 1

   * - group
     - wires
   * - append lanes: 4 x (valid, bank 3, key 64, bucket 7, write), slot 7
     - 311
   * - release lanes: 4 x (valid, bank 3, key 64, bucket 7)
     - 300
   * - grant returns of the six banks west of the section, 8 each
     - 48
   * - credit returns crossing the section
     - 8
   * - ring write (valid, tag 15, key mask 4) and head copy (8)
     - 28
   * - release errors and ``swept`` to the configuration block
     - 16
   * - total
     - 711

The spine's east-west layers are M4 (0.048 um pitch) and M6 (0.064 um). A 45 um spine has 937 M4 and
703 M6 tracks, 1,640 in all, and 1,230 after the stock global-route adjustment of 25%. The through
wires take 58% of them, under the 60% aimed at, which leaves room for the stops' taps (8 stops x 611
lane bits, about 4,900), repeaters, the clock trunk and the grid vias. A 32 um spine would offer 875
tracks after adjustment, of which the through wires alone would take 81%.

.. list-table:: Top pins
   :header-rows: 1

   * - side
     - ports
     - pins
     - placement
   * - west
     - ``clk``, ``rst_n``, ingress
     - 283
     - spine height, M4, 27.2 um at every second track
   * - west
     - ``rb_in_*``
     - 521
     - each row's bus height on M6, 261 and 260 pins, valid with the upper row
   * - east
     - dispatch, completion
     - 297
     - spine height, M4, 28.5 um at every second track
   * - east
     - ``rb_out_*``
     - 521
     - each row's bus height on M6, as on the west
   * - north
     - configuration, test
     - 115
     - middle of the edge, reaching the configuration block on M5 and M7 down the middle channel of
       the upper row (437 tracks in 12 um)

Clocking
--------

``clk`` enters on the west edge at spine height and runs along the spine as a trunk, with one tap at
each bank column. A tap feeds the clock pins of the column's two banks, which lie at the same place on
each bank's spine-side edge, and the stops and spine registers of that column. The bank is hardened
with its own tree, and the top's tree starts each bank pin early by the bank's insertion delay, read
from the bank's timing view. The stops, the banks' port registers and the window registers are
therefore balanced as one group. The paths that need this are the stop registers into the bank's
first stage and the bank's output registers into the window and the credit counters, both short in
wire and checked for hold at the fast corner.

``cfg_clk`` has a local tree inside the configuration block. The register file itself is in the
engine domain. Only the request synchronizer's destination, the acknowledge and the read data holding
register are clocked by ``cfg_clk``. The request crosses into ``clk`` through two flops, and the
acknowledge returns through two flops in ``cfg_clk``, so a transfer takes about four engine cycles and
three configuration cycles (about 35 ns), within the 8 configuration cycles (80 ns) that the interface
specification allows. Each side learns of the other's reset through a synchronizer. The engine's access
strobe, which enables the register writes and counter clears, takes the configuration reset through two
more flops in ``clk``, so that the reset's asynchronous assertion reaches those registers only at a clock
edge and a write in progress takes effect once or not at all.

``rst_n`` is asserted asynchronously and released through ``txs_reset_sync`` (two flops), whose
released reset is copied into a third stage for each block that it resets (ingress, window, dispatch,
completion, each bank stop, configuration engine, register file and the four record-bus edges), so
that no register's synchronous fanout crosses the die in one cycle; every copy is asserted with the
port and released in the same cycle. Each stop retimes the reset of its bank. After release each bank
sweeps its 128 bucket rows, one per edge. With 3 synchronizer edges, 1 at the stop, 128 of sweep and
about 3 register stages to the port registers, the ports open about 135 edges after release, within
the specification's 140.

The limits give no port skew of their own, so the bar is sign-off's for ASAP7: every register on a port
path within 5% of the clock's period or 30 ps of the clock's mean arrival, whichever is larger. For
``clk`` at 1.111 ns that is 55.6 ps, and for the 10 ns clocks 500 ps, as sign-off's reports of the first
``make signoff`` state (0.05555 ns at both levels). The own clock-tree check holds each level and the
flat design, where a bank's registers are reached through the top's tree, to the same bar. A fixed
30 ps, the smaller of the two figures, would be tighter than the specification and fails the bank of
that run (31.8 ps at SS) where sign-off passes it.

In scan shift every clock runs at 10 ns. ``test_mode`` bypasses the reset synchronizers and holds the
test enables of the clock gates (``txs_clock_gate``, ``ICGx1_ASAP7_75t_R``).

Power
-----

A bank routes signals on M1 to M6 and ends its grid on M6: M1 and M2 rails, M5 and M6 straps, M5
over the macros' M4 supply pins, and block pins on the M6 straps. The M6 strap pattern is symmetric
about the bank's horizontal centre line, so R0 and MX copies meet the same top straps. The top routes
signals to M7, drops M7 straps onto the bank pins, and feeds them from an M8 and M9 mesh at the chip's
bump pitch.

The specification's static IR limit of 3% per rail is split as 0.8% in the bank and 2.2% in the top,
since the drops of the two levels add. At 0.7 V these are 5.6 mV and 15.4 mV. Each level's share is the
``ir_drop_pct`` of its limits, which sign-off judges at that level, and ``make check-ir-total`` adds the
two levels' figures against 3%.

The register files are counted at their Liberty view. It gives 1.345 pJ on each rising and each falling
edge of both clock pins (``rclk``, ``wclk``), 4.84 mW at 900 MHz, and 0.13 mW of leakage, 4.97 mW per
macro. That is above the 2 mW per SRAM that the specification takes, so no power is added to them. The
view is typical only, so every figure below that contains the macros is an estimate.

.. list-table:: Power at 900 MHz (estimate)
   :header-rows: 1

   * - item
     - derivation
     - mW
   * - register file
     - Liberty view, clock pins and leakage
     - 4.97
   * - register files of a bank
     - 8 x 4.97
     - 39.8
   * - bank
     - 61.3 mW at the bank's sign-off in the first ``make signoff`` (workload run, TT), less the 2 mW then
       added to each of its eight register files
     - 45.3
   * - top's own cells
     - 514.0 mW at the top's sign-off in the same run, less eight banks at 61.3 mW
     - 23.6

The bank's figure is not yet a run of its own but that sign-off's less the 16 mW added there. A bank
draws 45.3 mW / 0.7 V = 64.7 mA, the same current on VDD and on VSS.

Sign-off loads each bank's power at one node at the bank's centre, so the top's grid must feed every
bank centre directly. Its budget is the top's share at that load: the drop at a bank's centre stays
within 2.2% of 0.7 V, 15.4 mV, at 64.7 mA. The effective resistance from the bumps to a bank's centre
must therefore stay within 15.4 mV / 64.7 mA = 0.238 ohm on each rail. It is effective because the
other banks and the top's own cells draw through the same mesh, so it is the drop at the node over that
bank's current with every load on, not the resistance of one path. Within the bank, the 0.8% share
allows 5.6 mV / 64.7 mA = 0.087 ohm from the bank's M6 pins to its worst node on each rail.

.. list-table:: Effective grid resistance per rail, budget and the first ``make signoff`` (estimate)
   :header-rows: 1

   * - level
     - budget
     - drop in that run, at 61.3 mW a bank (87.6 mA)
     - effective resistance
     - the same grid at 45.3 mW a bank
   * - top, bump to bank centre
     - 15.4 mV, 0.238 ohm
     - 50.7 mV on VDD, 53.1 mV on VSS
     - 0.579 ohm, 0.606 ohm
     - about 38 and 40 mV (5.4%, 5.7%)
   * - bank, pins to worst node
     - 5.6 mV, 0.087 ohm
     - 6.01 mV on VDD, 6.51 mV on VSS
     - 0.069 ohm, 0.074 ohm
     - about 4.4 and 4.8 mV (0.63%, 0.69%)

The last column scales each drop by the level's total current (the top's 514.0 mW to 386.0 mW, the
bank's 61.3 to 45.3 mW), since a static drop is linear in the loads. The bank's grid then meets its
share. The top's effective resistance must fall to about 0.4 of that run's, which the mesh over the
banks' centres has to provide.

The fifth top route, with a VDD strap of M7, M8 and M9 stacked over every bank's centre, still dropped 3.37%
on VSS at a bank's centre and 3.12% on VDD at the west end strip's outer corner. Its current tables show why.
Sign-off attaches a bank's load at the middle of each of the bank's M6 supply pins, on the centre column. On
VDD, that point lay under the M7 strap. On VSS, the current crossed 0.736 um of each 0.288 um pin (0.97 ohm) to
its M7 strap, and since M7 is 0.74 ohm/um, only the three VSS rows under an M8 strap carried much of it (11.7,
11.0 and 8.1 mA of 64.7 mA). The end strips' rows reached the mesh only through 58 um of M5 down to the spine.

The present grid answers each of these (Floorplan, Power grid). An M8 pair over every supply row of the bank
lets 20 of the 21 rows at the centre reach M8 through their own via arrays, a second VSS strap of M7 east of
the centre halves the pin's resistance, and the VSS strap of M9 over the centre takes VSS up without a run
along M8. The strips' rows reach M7 through M6 pairs in the rows' logic bands and along the north and south
edges. The drop at a bank's centre over the bank's 64.7 mA gives the effective resistance to it.

.. list-table:: Top grid, static drop on the fifth route's placement (estimate)
   :header-rows: 1

   * - grid
     - worst VDD
     - worst VSS
     - at the worst bank centre, VDD and VSS
     - effective resistance, VDD and VSS
   * - fifth route
     - 3.12%, west strip corner
     - 3.37%, ``u_bank_4``
     - 8.4 mV, 23.6 mV
     - 0.130 ohm, 0.365 ohm
   * - present
     - 0.86%, ``u_bank_3``
     - 0.67%, every bank
     - 6.0 mV, 4.7 mV
     - 0.093 ohm, 0.073 ohm

The present grid's figures are what-if runs on the fifth route's database (runs/top_grid.rst): its supply
wiring is replaced by the present grid, the signal wiring and every instance's power are that run's, and the
drop is solved as sign-off solves it. Sign-off's own grid and IR checks on that database read the same 0.86%
and 0.67%. Both rails are within the 0.238 ohm budget, at 0.39 and 0.31 of it. The top's own cells drop at most
0.84% on VDD and 0.65% on VSS, in the end strips. With the bank's 0.746% from its
own sign-off (runs/top_route_5.rst), the two levels add to 1.61% of the 3%.

Test
----

Scan is full: every flop except a synchronizer's is a scan flop. ASAP7's scan flop has no asynchronous
reset, so the RTL resets synchronously, and only the reset synchronizers hold asynchronous flops. The
top has 16 chains. Chain k passes through bank k/2 by that bank's chain k%2, and the top's own flops
are stitched into the same 16 chains around the bank segments.

A bank holds about 2,000 flops (estimate, from the planned queues, stage registers, free map and
record lane), and the top about 8,000 (slot entries 3,200, stops 1,200, edge registers 1,044, ingress
and completion registers 1,800, the rest in lanes, counters and the register file). Spread over 16
chains, that is about 1,500 flops a chain, or 15 us per load at the 10 ns shift clock (estimate).

Margins
-------

Round trip
~~~~~~~~~~

Completion to a dependent dispatch takes 9 edges against a goal of 9, so the plan has no cycle in
hand. A cycle can be won back where it is shown safe, for example by a speculative bucket read whose
update waits for the check, or by merging the count update into the pick. Each further release of the
same completion in the dependent's bank adds 1 edge, or 3 when it grants from a list, and a reader
group adds 1 edge per reader, as the interface specification states. These cases lie outside the goal.

Macro path
~~~~~~~~~~

The match stage of a bank carries the SRAM read, one forwarding mux, four 64-bit key compares and the
way select. The forwarding select is a register, decided a cycle early from the bucket index. The gate
figures are from the ASAP7 RVT library at SS (0.63 V, 100 C) with 10 to 20 ps input slew and 1 to
3 fF load.

.. list-table:: Match stage at SS (estimate)
   :header-rows: 1

   * - step
     - ps
   * - SRAM clock to output, 218 ps typical x 1.1
     - 240
   * - forwarding mux, one AO22
     - 45
   * - bit compare, XOR2
     - 45
   * - 64-bit AND, three levels of 4-input gates
     - 165
   * - way select, valid mask and first responder of four ways
     - 90
   * - select fan-out into the update register
     - 80
   * - wire within the pair channel
     - 20
   * - setup of the capturing scan flop
     - 35
   * - sum, and 5% OCV on the 480 ps of logic
     - 744
   * - available, 1,111 ps less 35 ps setup uncertainty
     - 1,076

The path keeps about 330 ps. The SRAM figure rests on the typical-only model. With a factor of 1.5
instead of 1.1 the slack would still be about 240 ps.

Spine runs
~~~~~~~~~~

The longest run is from the east end (x = 636 um) to the stop of ``u_bank_0`` (x = 82 um), about
560 um. After the clock-to-output of the lane register (85 ps), the stop's lane select (two levels,
90 ps), the capturing flop's setup (35 ps) and the setup uncertainty (35 ps), 866 ps remain for the
repeated wire, about 1.5 ps per um (estimate). Flat timing across both levels decides it.

Queues, credits and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request leaves the end of the spine at edge s, reaches the stop at s+1 and is issued at s+2. The
bank's credit register is loaded at s+3, the end registers the returned pulse at s+4, and the credit
can be spent again at s+5. The credit loop is therefore 5 cycles, and a queue of 5 entries lets a bank
take one request of each class per cycle without waiting for credits. Appends and releases have
separate queues and credits, so appends waiting on a full bucket never hold a release's credit.

At one dispatch every two cycles with four uniform keys, each bank receives 0.25 appends and 0.25
releases per cycle, half of its one operation per cycle. The ends of the spine send a transaction's
keys to one bank one per edge, so each end needs on average as many edges per transaction as the
largest number of its four keys in one bank. Over eight banks that is 6,752 / 4,096 = 1.65 edges, a
limit of 607 transactions per thousand cycles at each end.

.. list-table:: Reference model, four uniform keys, fabric execution 16 cycles, 20,000 cycles
   :header-rows: 1

   * - credit loop
     - dispatches per kcycle
   * - 4 cycles
     - 593
   * - 5 cycles (as planned)
     - 584
   * - 6 cycles
     - 571
   * - 7 cycles
     - 550

The figures were made with ``workload()`` of the reference model, varying ``credit_return_edges``.
The target is 500.

Window
~~~~~~

After the completion transfer that retires a slot, the head passes the slot at edge 4 and the west end
sees the new head at edge 6, so a transaction waiting in the ingress buffers takes the slot at edge 7.
At 500 dispatches per thousand cycles, 128 slots allow each transaction 256 cycles from slot assignment
to reuse, which leaves about 200 cycles for the fabric's execution.

Under this load a slot spends 46 to 57 cycles of each occupancy outside the fabric, far more than the
uncontended edges above. A transaction is loaded 14 to 15 edges after its ingress transfer on
average, not 9, because the ingress waits on the appends of the transaction before it (same-bank keys
and append credits) in 41 to 46% of cycles. The same waits slow the ingress in taking the slots that
completions free. On average 14 to 19 slots stand free, and a slot is taken again 33 to 43 edges after
its completion transfer, 29 to 38 of them after the head has passed it.

The reference model gives these figures for four uniform 64-bit keys a transaction with random write
bits, ``ing_valid`` and ``dsp_ready`` always high, and a fabric that offers each completion in dispatch
order N cycles after its dispatch. Each run counts 12,000 cycles after 2,000 of warm-up.

.. list-table:: Reference model under the sustained load, mean cycles per slot occupancy
   :header-rows: 1

   * - N
     - seed
     - dispatches per kcycle
     - occupancy
     - slot taken to load
     - load to dispatch, completion waiting for ``cmp_ready``
     - completion to reuse
     - outside the fabric
   * - 200
     - 1
     - 501.4
     - 255.1
     - 11.9
     - 2.1
     - 41.1
     - 55.1
   * - 200
     - 2
     - 520.1
     - 246.6
     - 11.5
     - 2.0
     - 33.0
     - 46.6
   * - 210
     - 1
     - 480.3
     - 266.7
     - 12.0
     - 2.1
     - 42.6
     - 56.7
   * - 210
     - 2
     - 500.6
     - 256.3
     - 11.6
     - 2.0
     - 32.8
     - 46.3
   * - 230
     - 1
     - 449.1
     - 282.6
     - 12.0
     - 2.2
     - 38.4
     - 52.6
   * - 230
     - 2
     - 459.3
     - 278.1
     - 11.7
     - 1.9
     - 34.5
     - 48.1

The table is printed by ``python3 -m model.occupancy``, run on the model of commit f37d0d5. It drives
the load of ``workload()`` and traces the model's slot, load, dispatch and completion events and its ring
head, over every occupancy that starts after the warm-up and ends before the run does. With the argument
4 it runs ``Timing(head_copy_edges=4)``, which gives the design's 7 edges from a completion transfer to
the reuse of its slot, and every rate of the table moves by at most 1.2 per kcycle.

A pending count of 3 bits holds 0 to 4, and the window decodes the eight grant inputs per slot every
cycle, so all four notifications of a slot can arrive in one cycle.

Record bus
~~~~~~~~~~

The bus is registered at the west edge, once in each of the four banks along its row, and at the east
edge, 6 cycles on every lane against the limit of 7.

RTL freeze
----------

The RTL of both levels is frozen as of the first ``make signoff`` from a clean checkout
(runs/release_1.rst): the scan chains, clock trees, routing and GDS of both levels, the full sign-off
in both modes, flat timing with the bank's ports rebudgeted once, the own checks and coverage stand,
each miss listed in signoff/pending with its figure. A later change to ``rtl/`` needs a reason from
a report, a review or a failing test, and the runs again. The outlines, which join the limits:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core area (um2)
     - utilization
   * - ``txs_bank``
     - 143.964 x 58.912
     - 8,481.2
     - 8,040.3
     - 54.1% (band 51.7 to 54.5%)
   * - ``txs_top``
     - 627.804 x 162.592, the eight banks in two rows of four
     - 102,075.9
     - 102,043.3
     - own cells and taps 24.1% of the core less the banks (limit 45%); channels 11.556 um (limit 12)

The figures are the own check's (``make check-utilization``): at the bank, cells, taps and macros over
the core; at the top, its own cells and taps over the core less the eight bank outlines, and the gaps
between neighbouring bank outlines.
