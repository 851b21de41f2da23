Top final ECO trial on 7f35d2d's routed top
===========================================

A trial of ``flow/txs_top/final_eco.tcl`` (``make top-final-eco``) on the routing ECO's database of the make
signoff from a fresh clone of 7f35d2d (runs/release_1_3.rst), in a copy of that run's build folder, whose stages
up to the routing ECO stayed up to date. The stage is not in the chain: the final stage still fills the routing
ECO's database. No final stage, stream or sign-off ran on its result. Figures that touch the register-file macros
rest on their typical-only model and are estimates.

Before: the routing ECO's database
----------------------------------

Read in the stage's session on ``route_eco.spef``, at SS, TT and FF together, against the mean arrival of all
9,177 registers of ``clk`` (694.0, 529.5 and 436.3 ps, as sign-off read them): setup +0.8 ps, hold +4.1 ps. The
2,856 registers on paths from or to data ports stood from -69.0 to +65.4 ps of the mean at SS (-54.7 to +48.0 at
TT, -46.8 to +39.3 at FF). By the pin through which their clock can be delayed alone:

.. list-table::
   :header-rows: 1

   * - group
     - port registers
     - from the mean at SS (ps)
   * - ``upper_west.lane_gate``
     - 260
     - -69.0 to -65.5
   * - ``ingress.spare_gate``
     - 279
     - -68.0 to -64.0
   * - ``ingress.head_gate``
     - 279
     - -63.8 to -60.5
   * - ``lower_west.lane_gate``
     - 260
     - -61.9 to -57.9
   * - ``completion.spare_gate``
     - 270
     - +33.9 to +41.2
   * - ``window.slot_entry[15]``, ``[103]``, ``[58]``, ``[106]`` gates
     - 1 each
     - +51.8, +53.4, +57.6, +65.4 (all 20 registers of each gate +50 to +64 on average)

The four early gates hold the 1,078 port registers that sign-off counted over the bar.

Round 1
-------

- Trims in six rounds: 131 ``BUFx4f`` delay buffers in front of 5 gates and 48 leaves; the completion block's
  spare gate and the four slot gates moved to ungated tree nets 29 to 70 ps earlier. As the session read them
  (the new short nets without parasitics), the port registers then stood at -30.1 to +15.5 ps at SS, -27.8 to
  +15.0 at TT and -27.1 to +15.7 at FF.
- Clock slew: one net over 60 ps at SS, the leaf of ``window.slot_entry[103]`` (73.2 ps at
  ``dispatch.slot_tag[1553]``), already on ``BUFx12f``: 2 of its 12 sinks on a second driver.
- West edge: 360 cells within x 0.108 to 1.512 um over the rows y 65.88 to 96.66 um moved aside by the
  legalizer (at most 10.1 um). A blockage not on the sites' grid left 46 cells on a part-covered site, and one
  over the rows' fixed end cells failed the legalizer's check (DPL-0033); both were corrected before this round.
- Repairs: 40 input registers held to 10 ps more hold; 6 slew buffers, 47 cells resized for setup, 511 hold
  buffers (344 endpoints, most of them scan links into the delayed leaves).
- Every signal net routed again: 51,591 nets, 5 rounds, 7 router violations (3 between the west edge's ingress
  pins against 12 before, 4 at one M2 spot at x 555.5 um). 2,975 s.
- On its routed wires: setup -16.7 ps (``dispatch.head_mask[13]`` to ``dsp_gen`` through three new hold
  buffers, launched at 759.5 ps and captured at 656.2), hold -17.1 ps, total -344.8 ps (scan links such as
  ``app_key[83]`` into ``app_bucket[9]``, whose capture leaf the trims had delayed: 85 ps of skew); port registers
  -41.7 to +15.6 ps at SS, -30.4 to +14.4 at TT, -24.7 to +13.4 at FF, within the 55.6 ps bar at every corner.

Round 2
-------

From round 1's database and wires: 41 input registers held to the margin; 87 cells resized, 3 cloned, 259 hold
buffers (241 endpoints); 353 cells changed and 2,435 nets routed again. The router stopped at DRT-0206
(``checkConnectivity break, net ing_key[147]``), a west edge port net whose wires the round had kept. The fallback
routed all 52,347 signal nets again; on its wires hold was +2.0 ps, but setup -91.7 ps with a total of -5,847 ps.
Its cause was not read before the session ended. Port registers: -41.9 to +14.8 ps at SS.

What it shows
-------------

- The trims bring port skew within the bar on the routed wires, and the gate moves cure the late slot gates.
- Their cost is hold on the scan links into the delayed leaves, which the session under-reads since the delay
  chains' short nets have no parasitics; a later round then has to repair on the routed wires.
- A partial reroute on the top still stops at DRT-0206 on the west edge's port nets, and the full reroute after a
  stopped router gave setup -91.7 ps. Both need reading before the stage joins the chain.
