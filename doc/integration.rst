Integration
===========

``txs_top`` is delivered as one hard block with its own power mesh on M8 and M9. It contains eight
copies of the hardened partition ``txs_bank``, all from one view. This chapter gives what the chip
needs to place, connect, constrain and test it. Ports and their behaviour are in the interface
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - entry
   * - ``clk``
     - 1,111 ps
     - quarter-rate clock of the DDR5-7200 memory controllers
     - west edge, at spine height
   * - ``cfg_clk``
     - 10 ns
     - configuration clock, asynchronous to ``clk``
     - north edge, at the middle

The block balances its own tree from the ``clk`` pin, with the banks' insertion delay taken from their
view. The chip's tree must deliver ``clk`` to the pin with the latency assumed by the port budgets
below, which count from the mean clock arrival at the block's registers. The two clocks are never
timed together: every crossing inside the block is synchronized, and its delay is bounded by
``set_max_delay`` in the block's constraints.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released inside the block through
two-flop synchronizers. Their minimum lengths, and what each does alone, are in the interface
specification. The engine fabric must discard every dispatch taken before an engine reset and must
send no completion for one after it. After the release of ``rst_n`` the ports stay closed for the
bank sweep, at most 140 ``clk`` cycles; ``STATUS.READY`` reads 1 once they open.

Port budgets
------------

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with at least 4 fF. Delays are the time
taken outside the block, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - input
     - output
   * - ingress (``ing_*``)
     - west
     - 400 ps
     - 400 ps
   * - record bus in (``rb_in_*``)
     - west
     - 390 ps
     -
   * - record bus out (``rb_out_*``)
     - east
     -
     - 500 ps
   * - dispatch (``dsp_*``)
     - east
     - 555 ps
     - 555 ps
   * - completion (``cmp_*``)
     - east
     - 600 ps
     - 600 ps
   * - configuration (``cfg_*``)
     - north
     - 40% of ``cfg_clk``
     - 40% of ``cfg_clk``
   * - test (``scan_*``, ``test_mode``), shift mode
     - north
     - 40% of 10 ns
     - 40% of 10 ns

Inside the block every input goes straight into a register and every output leaves a register,
except ``ing_ready``, ``cmp_ready``, ``dsp_valid`` and ``rb_out_valid``, which are gated after their
registers by the engine reset, and ``dsp_ready``, which takes part in the load of the dispatch
register as the valid/ready rule requires.

Floorplan and power
-------------------

The block is two rows of four banks with the spine between them. The floorplan chapter gives the
outline, the pin sides and the heights of the record-bus rows. The record bus enters on the west edge
and leaves on the east edge at the height of its bank row: bits ``[255:0]`` and tag ``[3:0]`` in the
upper row, ``[511:256]`` and ``[7:4]`` in the lower row. Signals are routed up to M7. M8 and M9 carry
the supply mesh, which the chip feeds from its bumps. The static drop budget is 3% of the supply, of
which the block takes 2.0% for its own mesh and each bank 1.0%.

Test
----

Scan is full, with 16 chains. Chain k enters at ``scan_in[k]``, passes the spine's own flops and then
the two-chain pair of bank ``k/2`` (its chain ``k%2``), and leaves at ``scan_out[k]``. In every scan
mode ``test_mode`` is 1: it bypasses the reset synchronizers and holds the clock-gate test enables.
``scan_en`` selects shift. In shift mode both clock pins carry one tester clock of 10 ns and are
timed together, since the chains pass flops of both clock domains.

Views
-----

``make`` builds the hand-off views of both levels: netlist, SDC by mode, LEF, Liberty (one file per
corner, written in a session of its own), GDS and SPEF. The bank's views are used for all eight
copies; the upper row is placed R0 and the lower row MX.
