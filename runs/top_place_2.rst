Top, second placement
=====================

The second top placement took the RTL with the two-stage head search and local reset flops, and the
top's synthesis mapped for 800 ps (``make top-place``, output in its own folder). Global placement
improved the worst slack from -1,663 ps to -1,035 ps before timing repair, at SS with ideal clocks.
The placed top is shown in ``doc/images/txs_top_global_place.png``: two rows of four banks, the spine
between them with the ingress at its west end and the window at its east end, the configuration block
under the north pins, and the record-bus strips at both ends.

.. code-block:: text

   global_place: worst setup slack -1035.2 ps, total -167905.8 ps

   endpoint group                   worst (ps)  endpoints
   config_engine.read_data_held       -1035.20         32
   ingress.ingress_enable              -487.93          1
   window.ring_head                    -483.79          8
   dsp_tag                             -482.04         15
   dsp_slot                            -451.14          7
   dispatch.dispatch_enable            -431.02          1
   ingress.append_credits              -414.64         20
   stop (bank stops)                   -405.54         11
   register_file.counter               -387.65        224
   dispatch.head_mask                  -332.27        117
   dispatch.pick.all_prefix            -252.34        121

The head search is no longer among the worst paths. The worst path now is the ``STATUS`` read: the
live-slot count (tail minus head) is a ripple subtraction whose operands come from the ingress at the
west end and the window at the east end, and whose result goes through the read multiplexer of the
configuration block at the middle, 2,074 ps in all. The next fix is a registered copy of each
``STATUS`` field in the configuration block, so that a read takes the value of one cycle earlier. The
control bits written by the configuration block (``ingress_enable``, ``dispatch_enable``) and the
counters cross half the die in the same way and need a register at their destination. ``dsp_tag``
and ``dsp_slot`` leave registers with no logic after them, so their registers are placed too far
from the east pins; a placement guide for the dispatch register at the east edge is the next flow
change.

Timing repair at detailed placement, limited to the worst fifth of the failing endpoints, took 15
minutes and left:

.. code-block:: text

   final | removed 10 | resized 2567 | inserted 163 | cloned 16 | WNS -389.032 | 128 endpoints
   detail_place: worst setup slack -386.6 ps, total -6243.2 ps

   endpoint group                   worst (ps)  endpoints
   config_engine.read_data_held        -386.61          4
   completion.cmp_ready                -227.11          1
   window.snapshot_tail_mask           -211.77         13
   completion.completion_commit        -206.25          1
   completion.rest_pending             -172.38          4
   completion.lane_sent.lane_valid     -156.26          4
   ingress.ing_ready                   -131.69          1
   window.ring_head                     -98.93          2
   dsp_tag                              -92.37         15
   dispatch.pick.all_prefix             -50.61         35

A global route of the database had no overflow, and the spine's use of M4 and M6 peaked at 52.9%
(``flow/scripts/top_spine_tracks.py``), under the 85% of review finding R8. The STATUS read stayed the
worst path; the completion unit's ready and retire logic and the first stage of the head search come
next, each about 200 ps short. The STATUS fields, the counter events and the CONTROL bits were
registered at their destinations after this run (commit "Register STATUS, counter events and CONTROL
bits").
