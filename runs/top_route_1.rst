Top, first clock tree (stopped)
===============================

The top of the flow at commits 758b5a9 to d6223f9, on the views of the first routed bank
(runs/bank_route_1.rst), taken through detailed placement and into the clock tree stage
(``make top-gds``, four threads a stage). The run was stopped in the clock tree's setup repair, so
the top has no routed database yet.

Detailed placement
------------------

.. code-block:: text

   global_place:  worst setup slack -884.7 ps (wirelength-driven placement, before repair)
   detail_place:  worst setup slack -6.2 ps, total -6.2 ps; hold +10.6 ps (SS, ideal clocks)
                  repair limited to the worst fifth of 862 failing endpoints, 1,054 s
   congestion:    no overflow after 18 extra rounds; M2 53.0%, M4 47.0%, M6 39.9%, M7 0.2%

Against the third placement (-82.6 ps, runs/top_place_3.rst) the changes were the register file's
own copy of the ring pointers (commit 531ab02) and SLVT for the resizer (commit c93078a). Every port
now meets a buffer first.

Clock tree
----------

The builder put 3,823 registers and 145 other sinks on the engine clock, with 295 delay buffers to
balance the registers against the banks' insertion delay (211 ps at SS from the bank's view), and
built a branch below each of the 137 clock gates: one per window slot (20 or 21 registers each), the
lanes' record registers (261 to 266), and the ingress and completion blocks (276 to 331). The gated
branches came from 340 ps early to 120 ps late against the other registers' mean. A first try moved
one gate at a time by timing (about a minute a gate, over two hours for 137) and, choosing among all
clock nets, hung a gate below another gate's branch; both were mended (commits e9480fc and 758b5a9).
Moved all at once to the ungated net whose arrival centres each gate's registers, 122 of the 137
gates stayed moved, and the worst gated branch came to 149 ps from the mean, 55 of them within 30 ps.

With the tree built, the first setup path was -3,632 ps at the configuration port's ``cfg_ack``, and
the setup repair made no headway on it in 12 minutes, so the run was stopped. The cause is not yet
read: at detailed placement, with ideal clocks, the port met its budget. The first things to read are
the cfg_clk tree (42 sinks, two levels, against seven to eight levels on the engine clock) and how
the port budget's reference pin and the crossing bounds time that path once the clocks are propagated.
