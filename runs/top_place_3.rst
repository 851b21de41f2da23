Top, third placement
====================

The third top placement took the RTL of commit bcfbeba, with STATUS, the counter events and the
CONTROL bits registered at their destinations (``make top-place``, output in its own folder). At SS
with ideal clocks, global placement gave -852.1 ps before repair, and timing repair at detailed
placement, limited to the worst fifth of the failing endpoints, left:

.. code-block:: text

   final | removed 31 | resized 2684 | inserted 100 | cloned 6 | WNS -86.033 | 77 endpoints
   detail_place: worst setup slack -82.6 ps, total -1434.2 ps

   endpoint group                   worst (ps)  endpoints
   register_file.status                 -82.56          2
   dsp_tag                              -70.72         14
   completion.cmp_ready                 -69.75          1
   completion.rest_pending              -53.80          3
   dispatch.pick.all_prefix             -52.27         24
   dsp_gen                              -46.17          1
   dsp_slot                             -45.16          3
   completion.lane_sent.lane_valid      -27.91          3

This is 27.6 ps short of the -55 ps target. The STATUS register is still loaded from the west-end
head copy across the die, since synthesis merged the configuration block's copy with the ingress's;
the dispatch payload pays for ``dsp_ready`` (555 ps outside) in front of the pick select; the
completion check is the 128-way slot select of review finding R7. The global route and the spine
track count of this database were started but not read before the session's records were closed.
