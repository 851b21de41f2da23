Top placement trials: the completion check's slot state and the window's grant decode
=====================================================================================

Release 1.0's top missed setup at SS in sign-off by 117.1 ps on ``completion.held_slot[2]`` into the
completion outcome registers, and by 50.5 ps on ``window.grant_slot[4]`` into a slot's ready bit
(runs/release_1_0.rst). Read on its routed path: the held slot's bits fanned out through four repair buffers
over 364 ps to the 128-way select of the window's slot state, whose entries lay at x 442 to 567 um while the
check register sat at x 617 to 621 um beside the completion port; the select itself took 330 ps and the
gathering of its result 200 ps. The check register cannot move west: the completion port's input budget of
600 ps left the port path to it at -1.1 ps in sign-off. The grant path ran from the grant registers through a
seven-bit compare per slot and bank, the count of hits and the pending count check.

Each trial ran the top's stages from synthesis to detailed placement by hand (the stage scripts of its
checkout, four threads, a build folder of its own), with release 1.0's bank views. Placement slack is the
flow's own at SS on estimated wires with ideal clocks, after the stage's repairs; the repairs take every path
to their margin, so a trial is read by the structure of its paths and by the worst slack of each endpoint
group, and a placement trial shows no routed figure.

.. code-block:: text

   trial          change                                   worst slack at detailed placement, ps
                                                           outcome  rest    lane    window   pick
                                                           regs     pending valid   count    request
   base           main at 78c5afd                           +49.3   +23.1   +20.3    -3.1    +11.0
   check copy     completion reads a copy of the slot       +42.7   +26.9   +26.0   +22.7     +7.7
                  state beside the check register
   + predecode    and the grant predecode                   +13.9   +16.3   +21.6   +85.8    +16.2
   + region A     and a 40 um region at the east edge     -1388 (ring tail into the window's tail mask)
                  for the check's registers, the event
                  registers and the copy
   + region B     the region without the event registers   -1038 (held slot into the outcome registers)
   predecode      main with the grant predecode alone       +21.6    +9.4   +28.8   +75.1    +12.9

Read:

- Check copy: the copy of the slot state (dispatched bits, generations and the key masks, one edge behind the
  window and corrected by the registered fill, dispatch and retire events) was placed by the
  wirelength-driven global placer at x 427 to 470 um, further from the check register than the window's own
  entries, and the held slot's fan-out still took 390 ps of repair buffers. A high-fanout select net costs the
  placer only its bounding box.
- Region A put the copy beside the check register (x 588 to 624 um), but the event registers and the ring
  tail's registers (which synthesis names after the check's input) spread over 160 um, and the tail mask's
  decode then zig-zagged across the spine (40 levels, -1388 ps).
- Region B left the event registers free; the copy stayed east, but the select's upper levels, the event
  compares and the outcome registers were placed up to 180 um west, and the path crossed the spine twice
  (-1038 ps).
- The grant predecode (each slot's hit one AND of two predecoded register bits) took the count registers'
  worst slack from -3.1 to +75.1 ps on main's flow, and the other groups stayed within the placement's noise.
  It is on main (2d64573).
- The check copy is not on main: it needs the check stage's whole cone (the copy, the event registers, the
  select, the accept logic and the outcome and release registers) held together at the east end, or a
  timing-driven placement with the regions, which did not converge before (flow/txs_top/global_place.tcl).
  The completion path stays open in release 1.0's terms.
