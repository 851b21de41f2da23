Top trial on the fifth route's placement: bank clock feeds through repeaters, and the new grid
===============================================================================================

A trial of two changes made after release 1.0, run to the detailed route and not signed off. It started from
the fifth top route's placed database (runs/top_route_5.rst: its RTL, before the credit counter change of release
1.0, and the views of the bank of runs/bank_route_6.rst). The grid was rebuilt on that database with the grid
stage's commands of commit 60f5a65 (runs/top_grid.rst), and the stages from the clock tree to the detailed route
then ran with the scripts of branch commit e900a7f, four to eight threads, in a build folder of their own.

Causes read on the fifth route
------------------------------

- Flat timing had the eastern banks' registers about 66 ps late. Each bank's clock pin arrival, read stage by
  stage at SS (the bank's registers' offset from the top's register mean, by its view's insertion delay of
  148.4 ps): at global route, on estimated wires, ``u_bank_3`` and ``u_bank_7`` stood at +21.4 and +19.0 ps;
  on the routed and extracted wires, at +98.4 and +99.5 ps, and the other six between -19.0 and +32.7 ps.
- Both eastern banks hung on one net, ``net7966``, from a repair buffer (``wire7982``) on the register tree's
  root at x 445 um to their buffers at x 547 um: 211 um routed on M4 to M7 with 96 vias, 4.96 kOhm and 39 fF.
  The tree's estimate counts clock wires at M6's resistance, and so missed about 119 ps there.
- The clock slew miss at TT (81.7 ps) was a gated leaf: ``window.slot_entry[110]``'s leaf buffer drove 12
  registers over 31.6 by 27.8 um in the spine, 107 um of wire with 68 vias.

Changes
-------

- Each bank's feed reaches its clock buffer through repeaters (BUFx8) at most 50 um apart, along the spine and
  then across, so that its delay is the repeaters' and not that of a long clock wire. The rounds that choose a
  bank's feed net count the chain's delay change with its length (0.4 ps a um), weigh a late choice twice an early
  one, and end each bank on the feed of its best round; a bank still early gets delay buffers (BUFx4f, about
  12 ps each) in front of its clock buffer (flow/lib/clock_tree.tcl, flow/txs_top/clock.tcl).
- The grid of runs/top_grid.rst.
- Splitting the top's wide leaves, gated ones included, at 25 um was tried on the clock repair stage and left
  out: it split 121 leaves, most of them for one or two far registers, and the window's gates then stood 35 to
  72 ps late against the mean (84.3 ps worst before trimming, 47.9 on the fifth route). The leaf of
  ``window.slot_entry[110]`` stays as it was.

Figures
-------

Against the fifth route's own stages (same placement, same RTL):

.. code-block:: text

   stage           fifth route                              this trial
   clock_tree      banks from the mean at SS/FF, estimated:  -15.6 to +8.1 ps at SS and FF (two banks
                   -5.4 to +30.3 ps                          with two delay buffers each)
   clock_repair    6,782 hold cells; setup -21.5, hold +8.1  2,243 hold cells; setup -16.3, hold +7.0
   global_route    0 gcells over before the repairs, 127     0 before, 54 after; setup -103.2 ps, hold
                   after; setup -150.3 ps, hold -28.1 ps     -38.7 ps (estimated)
   detail_route    violations 26,899, 6,274, 5,412, 577,     25,260, 5,585, 4,314, 352, 57, 36;
                   182, 86; 2,840 s on 8 threads             3,899 s on 8 cores shared with other runs

On the routed and extracted wires of the detailed route, in the flow's own timing (not sign-off):

.. code-block:: text

   bank clock pins from the mean, SS    fifth route: -19.0 to +99.5 ps    this trial: -26.6 to +21.3 ps
                                         (u_bank_3 +98.4, u_bank_7 +99.5)  (u_bank_3 +17.5, u_bank_7 +21.3)
   setup at SS                           -128.7 ps in sign-off              -83.4 ps (dsp_ready into
                                                                            dispatch.pick.all_covered[0]; the
                                                                            credit path -53.5 ps, its RTL fix
                                                                            not in this trial)
   hold at FF                            -35.2 ps in sign-off               -26.7 ps (append_bucket[17])
   slew misses at SS                     199 pins in sign-off               97 pins

What it decided: the repeated feeds hold the banks' clock pins within about 27 ps of the register mean on routed
wires, where the single long feed left the eastern banks 99 ps late. The hold repair inserted a third as many cells
(2,243 against 6,782), and global route's overflow after the repairs and the router's last violations fell by
more than half; which part of that the banks' clocks and which the grid caused was not separated. Neither change
has reached sign-off yet: the routing ECO, the final stage and sign-off of a full run with the release's RTL come
next.
