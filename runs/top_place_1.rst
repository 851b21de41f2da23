Top, first placement
====================

The top's first synthesis from the complete RTL was placed with the eight banks as the abstract of the
placed bank (``make top-global-place``). Global placement is wirelength-driven: with the unit regions,
the timing- and routability-driven modes did not converge (overflow still 0.34 after 2,860
iterations, at seven times the wirelength). The run failed by far and decided two RTL changes and two
flow settings.

After electrical repair, before timing repair, at SS with ideal clocks:

.. code-block:: text

   global_place: worst setup slack -1663.2 ps, total -150550.3 ps

   endpoint group                 worst (ps)  endpoints
   completion.head_mask             -1663.18        127
   ingress.ring_head                -1465.64          7
   completion.head_generation        -652.58          1
   rb_out_valid                      -641.56          1
   dsp_valid                         -627.33          1
   dsp_tag                           -596.88         15
   ingress.ing_ready                 -577.21          1
   u_bank_7/rst_n                    -403.17          1
   dispatch.pick.all_prefix          -399.73        127

The worst path starts at a slot's state, runs 13 levels of AND4 and AND5 cells (the ring head passing
retired slots one group after another), and ends at the head mask; the same logic then crossed the
whole spine through eight repeaters to a register that synthesis had named after the ingress copy of
the head, so the floorplan put it in the west region. The reset-gated port outputs and the eight bank
reset pins all hung on one synchronizer flop each, since synthesis merges equal flops.

Fixes that followed (commit "Cut the top's head search and reset fan-out paths"): the head search
became two stages of parallel prefix, each slot stores its own generation, the west end takes a
registered copy of the head, every port side and every bank stop got its own reset flop, and the
top's synthesis maps for 800 ps instead of the full period, since the mapper had stretched every path
to about 1.1 ns. A full timing repair of this placement had not ended its first pass after 25
minutes, so the repair at detailed placement is limited to the worst fifth of the failing endpoints.

The same placement was then taken through timing repair and detailed placement (the full repair, 5,300
iterations). The head search still bounded it, but repair brought the rest close:

.. code-block:: text

   final | removed 160 | resized 3760 | inserted 720 | cloned 30 | WNS -516.337 | TNS -3278.9 | 30 endpoints
   detail_place: worst setup slack -516.1 ps, total -3231.5 ps

A global route of that database had no overflow (M2 50.3%, M4 45.5%, M6 39.6% of their resources), and
the spine's own use of M4 and M6, counted across each bank column and channel by
``flow/scripts/top_spine_tracks.py``, peaked at 56.8% in the channel between columns 2 and 3, under
the 85% that review finding R8 allows.
